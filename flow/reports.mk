# Reports of the last sign-off runs

REPORTS_CHIP_RUN ?= build/signoff/aukiview
REPORTS_PARTITION_RUN ?= build/signoff/pe_array
REPORTS_DIR ?= build/reports
REPORTS_SESSIONS ?= 3
reports_flat := $(REPORTS_DIR)/flat
reports_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
reports_netlists := $(REPORTS_CHIP_RUN)/layout/final.v $(REPORTS_PARTITION_RUN)/layout/final.v
reports_parasitics := $(foreach run,$(REPORTS_CHIP_RUN) $(REPORTS_PARTITION_RUN),$(foreach corner,$(reports_corners),$(run)/parasitics/$(corner).spef))
reports_timer_inputs := $(reports_netlists) $(reports_parasitics) constraints/aukiview_func.sdc constraints/aukiview_shift.sdc \
	scripts/read_flat.tcl scripts/merge_spef.py scripts/check_common.sh macro/pixel_array/pixel_array_slow.lib \
	macro/pixel_array/pixel_array_typ.lib macro/pixel_array/pixel_array_fast.lib

.PHONY: reports

# Key the timer's sessions to their inputs' content
$(REPORTS_DIR)/flat.key: FORCE
	@for file in $(reports_timer_inputs); do [ -s $$file ] || { echo "reports: missing input $$file"; exit 1; }; done
	$(call refresh_key,$(reports_timer_inputs) scripts/report_ports.sh scripts/report_ports.tcl,sessions)

$(REPORTS_DIR)/clock.key: FORCE
	$(call refresh_key,$(reports_timer_inputs) scripts/check_clock.sh scripts/check_clock.tcl,$(CHECKS_INSERTION_NS) $(CHECKS_SKEW_NS))

# Time the port and macro pins flat, both modes at three corners
$(reports_flat)/done: $(REPORTS_DIR)/flat.key
	@rm -f $@
	@REPORT_SESSIONS=$(REPORTS_SESSIONS) scripts/report_ports.sh $(REPORTS_CHIP_RUN) $(REPORTS_PARTITION_RUN) $(reports_flat)
	@touch $@

# Trace the clock flat with the project's clock check
# The check ends with exit 1 when a limit is missed, which is a result to
# report, so only a log without a verdict stops here.
$(reports_flat)/clock.done: $(REPORTS_DIR)/clock.key $(reports_flat)/done
	@rm -f $@ $(reports_flat)/clock.log
	@CHECK_LOG_DIR=$(reports_flat) scripts/check_clock.sh $(REPORTS_CHIP_RUN)/layout/final.v \
		$(REPORTS_CHIP_RUN)/parasitics/slow_1p08V_125C.spef $(REPORTS_PARTITION_RUN)/layout/final.v \
		$(REPORTS_PARTITION_RUN)/parasitics/slow_1p08V_125C.spef constraints/aukiview_func.sdc \
		$(CHECKS_INSERTION_NS) $(CHECKS_SKEW_NS) | grep -E "^(PASS|FAIL) check_clock" || true
	@grep -qE "^(PASS|FAIL) check_clock" $(reports_flat)/clock.log 2> /dev/null \
		|| { echo "reports: the clock check left no verdict in $(reports_flat)/clock.log"; exit 1; }
	@touch $@

# Write every report afresh, since each names the commit
reports: $(reports_flat)/done $(reports_flat)/clock.done
	@python3 scripts/report_timing.py --chip $(REPORTS_CHIP_RUN) --partition $(REPORTS_PARTITION_RUN) \
		--flat $(reports_flat) --out doc/reports/timing.rst
	@python3 scripts/report_clock.py --chip $(REPORTS_CHIP_RUN) --partition $(REPORTS_PARTITION_RUN) \
		--log $(reports_flat)/clock.log --out doc/reports/clock.rst
	@python3 scripts/report_ir.py --chip $(REPORTS_CHIP_RUN) --partition $(REPORTS_PARTITION_RUN) --out doc/reports/ir.rst
	@python3 scripts/report_power.py --chip $(REPORTS_CHIP_RUN) --partition $(REPORTS_PARTITION_RUN) \
		--limits signoff/aukiview.limits.toml --out doc/reports/power.rst
