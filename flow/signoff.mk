# Sign-off checks of the project's own

CHECKS_DIR ?= build/checks
checks_logs := $(CHECKS_DIR)/logs
SIGNOFF_PARTITION_LEF ?= $(or $(PARTITION_LEF),build/pe_array/views/pe_array.lef)
# CHIP_BUILD and CHIP_SIGNOFF name another chip layout and its sign-off run
CHIP_BUILD ?= build/aukiview
CHIP_SIGNOFF ?= aukiview

# Limits of the specification
# The utilization limit binds from RTL freeze on, which is declared.
CHECKS_UTILIZATION_PCT := 50
CHECKS_RTL_FROZEN ?= 1
CHECKS_INSERTION_NS := 3.5
CHECKS_SKEW_NS := 0.6
CHECKS_UNCERTAINTY_NS := 0.2
CHECKS_INPUT_LEAD_NS := 3.5

# Latest layout of each level
# A level's final DEF wins; else the last placed stage whose DEF is not
# older than the stage before it, since an older one is left from an
# earlier run. CHIP_DEF and PARTITION_DEF name another layout.
latest_stage = $(shell last=""; for stage in $(2); do def=$(1)/$$stage.def; \
	[ -s $$def ] || continue; [ -z "$$last" ] || [ ! $$def -ot $$last ] || break; last=$$def; done; echo $$last)
ifndef CHIP_DEF
CHIP_DEF := $(if $(wildcard $(CHIP_BUILD)/final/aukiview.def),$(CHIP_BUILD)/final/aukiview.def,$(call latest_stage,build/aukiview,place cts groute route))
endif
ifndef PARTITION_DEF
PARTITION_DEF := $(if $(wildcard build/pe_array/final/pe_array.def),build/pe_array/final/pe_array.def,$(call latest_stage,build/pe_array,place tree cts route))
endif
stage_of = $(if $(findstring /final/,$(1)),final,$(basename $(notdir $(1))))
chip_stage := $(call stage_of,$(CHIP_DEF))
partition_stage := $(call stage_of,$(PARTITION_DEF))
trees_built := $(if $(filter place,$(chip_stage) $(partition_stage)),0,1)

# Netlists and parasitics of both levels
# A final level brings its own netlist and extracted parasitics where its
# flow wrote them; every other layout is read by scripts/extract_level.sh,
# which extracts routed wires and estimates placed ones.
chip_views := $(CHECKS_DIR)/aukiview_$(chip_stage)/aukiview
partition_views := $(CHECKS_DIR)/pe_array_$(partition_stage)/pe_array
ifeq ($(partition_stage)$(wildcard build/pe_array/spef/slow.spef),finalbuild/pe_array/spef/slow.spef)
partition_netlist := build/pe_array/final/pe_array.v
partition_spef_slow := build/pe_array/spef/slow.spef
partition_spef_fast := build/pe_array/spef/fast.spef
partition_source = extracted by the partition's flow
else
partition_netlist := $(partition_views).v
partition_spef_slow := $(partition_views).slow.spef
partition_spef_fast := $(partition_views).fast.spef
partition_source = $$(cat $(partition_views).source)
endif
ifeq ($(chip_stage)$(wildcard $(CHIP_BUILD)/spef/slow.spef),final$(CHIP_BUILD)/spef/slow.spef)
chip_netlist := $(CHIP_BUILD)/final/aukiview.v
chip_spef_slow := $(CHIP_BUILD)/spef/slow.spef
chip_spef_fast := $(CHIP_BUILD)/spef/fast.spef
chip_source = extracted by the chip's flow
else
chip_netlist := $(chip_views).v
chip_spef_slow := $(chip_views).slow.spef
chip_spef_fast := $(chip_views).fast.spef
chip_source = $$(cat $(chip_views).source)
endif

$(chip_views).v: $(CHIP_DEF) scripts/extract_level.sh scripts/extract_level.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	@scripts/extract_level.sh $< $(chip_views) $(SIGNOFF_PARTITION_LEF) > $(chip_views).out 2>&1 \
		|| { tail -20 $(chip_views).out; exit 1; }
	@grep "^extract: parasitics" $(chip_views).out

$(partition_views).v: $(PARTITION_DEF) scripts/extract_level.sh scripts/extract_level.tcl scripts/read_layout.tcl
	@mkdir -p $(@D)
	@scripts/extract_level.sh $< $(partition_views) > $(partition_views).out 2>&1 \
		|| { tail -20 $(partition_views).out; exit 1; }
	@grep "^extract: parasitics" $(partition_views).out

$(chip_views).slow.spef $(chip_views).fast.spef: $(chip_views).v
$(partition_views).slow.spef $(partition_views).fast.spef: $(partition_views).v

# Take sign-off's own extraction of a final level where its run is newer
# than the level's layout, so that the flat checks time the wires as
# sign-off does: the flow's extraction read 0.275 ns worse on one path
# (run 020).
SIGNOFF_PARASITICS ?= 1
signoff_spef = $(shell f=build/signoff/$(1)/parasitics/$(2).spef; \
	[ "$(SIGNOFF_PARASITICS)" = 1 ] && [ -s $$f ] && [ $$f -nt $(3) ] && echo $$f)
ifeq ($(chip_stage),final)
ifneq ($(call signoff_spef,$(CHIP_SIGNOFF),slow_1p08V_125C,$(CHIP_DEF)),)
chip_spef_slow := $(call signoff_spef,$(CHIP_SIGNOFF),slow_1p08V_125C,$(CHIP_DEF))
chip_spef_fast := $(call signoff_spef,$(CHIP_SIGNOFF),fast_1p32V_m40C,$(CHIP_DEF))
chip_source = extracted by sign-off (build/signoff/$(CHIP_SIGNOFF))
endif
endif
ifeq ($(partition_stage),final)
ifneq ($(call signoff_spef,pe_array,slow_1p08V_125C,$(PARTITION_DEF)),)
partition_spef_slow := $(call signoff_spef,pe_array,slow_1p08V_125C,$(PARTITION_DEF))
partition_spef_fast := $(call signoff_spef,pe_array,fast_1p32V_m40C,$(PARTITION_DEF))
partition_source = extracted by sign-off (build/signoff/pe_array)
endif
endif

flat_inputs := $(chip_netlist) $(chip_spef_slow) $(chip_spef_fast) $(partition_netlist) $(partition_spef_slow) $(partition_spef_fast)

# Say which layouts the checks read, and mark every figure on estimated
# parasitics as an estimate
define checks_layouts
	@echo "checks: chip $(CHIP_DEF) ($(chip_stage)), parasitics $(chip_source)"
	@echo "checks: partition $(PARTITION_DEF) ($(partition_stage)), parasitics $(partition_source)"
endef
estimate_flag = $$(cat $(chip_views).source $(partition_views).source 2> /dev/null | grep -q estimate && echo estimate)
check_settings = CHECK_LOG_DIR=$(checks_logs) TREE_BUILT=$(trees_built)

# Commands of the checks
utilization_check = scripts/check_utilization.sh $(CHIP_DEF) $(PARTITION_DEF) $(SIGNOFF_PARTITION_LEF) \
	$(CHECKS_UTILIZATION_PCT) $(if $(filter 1,$(CHECKS_RTL_FROZEN)),frozen)
halo_check = scripts/check_halo.sh $(CHIP_DEF) $(SIGNOFF_PARTITION_LEF) $(wildcard $(CHIP_BUILD)/final/aukiview.gds)
sensor_supplies_check = scripts/check_sensor_supplies.sh $(CHIP_DEF) $(SIGNOFF_PARTITION_LEF) $(wildcard $(CHIP_BUILD)/final/aukiview.gds)
four_state_check = FOUR_STATE_SIMULATION=$(FOUR_STATE_SIMULATION) \
	scripts/check_four_state.sh $(chip_netlist) $(partition_netlist) $(CHECKS_DIR)/four_state
scan_shift_check = scripts/check_scan_shift.sh $(chip_netlist) $(partition_netlist) $(CHECKS_DIR)/scan
macro_interface_check = scripts/check_macro_interface.sh $(chip_netlist) $(chip_spef_slow) $(partition_netlist) $(partition_spef_slow) \
	constraints/aukiview_func.sdc $(CHECKS_UNCERTAINTY_NS) $(CHECKS_INPUT_LEAD_NS) $(estimate_flag)
clock_check = scripts/check_clock.sh $(chip_netlist) $(chip_spef_slow) $(partition_netlist) $(partition_spef_slow) \
	constraints/aukiview_func.sdc $(CHECKS_INSERTION_NS) $(CHECKS_SKEW_NS) $(estimate_flag)
flat_timing_check = scripts/check_flat_timing.sh $(flat_inputs) constraints/aukiview_func.sdc constraints/aukiview_shift.sdc $(estimate_flag)
density_check = scripts/check_density.sh $(CHIP_BUILD)/final/aukiview.gds
port_reset_check = scripts/check_port_reset.sh $(chip_netlist) $(partition_netlist) $(CHECKS_DIR)/port_reset
checks_all := utilization halo sensor_supplies four_state scan_shift macro_interface clock flat_timing density port_reset

.PHONY: signoff-checks $(addprefix check-,$(subst _,-,$(checks_all)))

check-utilization check-halo check-sensor-supplies check-density:
	$(checks_layouts)
	@$(check_settings) $($(subst -,_,$(@:check-%=%))_check)

check-four-state check-scan-shift check-port-reset: $(chip_netlist) $(partition_netlist)
	$(checks_layouts)
	@$(check_settings) $($(subst -,_,$(@:check-%=%))_check)

check-macro-interface check-clock check-flat-timing: $(flat_inputs)
	$(checks_layouts)
	@$(check_settings) $($(subst -,_,$(@:check-%=%))_check)

# Run every check to its end, and sum them up
define run_check
	@start=$$SECONDS; $(check_settings) $($(1)_check); status=$$?; \
		echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) check-$(subst _,-,$(1)) $$((SECONDS - start)) s" >> $(checks_logs)/summary.txt

endef

signoff-checks: $(flat_inputs)
	$(checks_layouts)
	@mkdir -p $(checks_logs)
	@rm -f $(checks_logs)/summary.txt
	$(foreach check,$(checks_all),$(call run_check,$(check)))
	@echo "signoff-checks: chip $(chip_stage), partition $(partition_stage)"
	@cat $(checks_logs)/summary.txt
	@! grep -q "^FAIL" $(checks_logs)/summary.txt

# Whole sign-off
# Each level is rebuilt to GDS and judged, the partition first, since the
# chip's levels check reads its run; then the project's own checks. Every
# part runs to its end, so that one run lists every miss.
.PHONY: signoff aukiview-signoff
SIGNOFF_THREADS ?= 8
# SIGNOFF_FLAGS=--record renews the chip's row of the run figures, as
# PE_ARRAY_SIGNOFF_FLAGS does the partition's.
SIGNOFF_FLAGS ?=

aukiview-signoff: aukiview-gds aukiview-views pe_array-final-views
	@mkdir -p $(aukiview_logs)
	@echo "signoff: aukiview, whole run into build/signoff/aukiview"
	@start=$$SECONDS; signoff run signoff/aukiview.toml --out build/signoff/aukiview -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		> $(aukiview_logs)/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|figures)|^ +(fail|error)" $(aukiview_logs)/signoff.log; \
	echo "signoff: exit $$status after $$((SECONDS - start)) s"; exit $$status

# The partition, then the chip, then the project's own checks on both
SIGNOFF_TARGETS ?= pe_array-signoff aukiview-signoff signoff-checks

signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/summary.txt
	@for target in $(SIGNOFF_TARGETS); do \
		start=$$SECONDS; $(MAKE) --no-print-directory $$target; status=$$?; \
		echo "$$([ $$status -eq 0 ] && echo PASS || echo FAIL) $$target $$((SECONDS - start)) s" >> build/signoff/summary.txt; \
	done
	@echo "signoff: summary"
	@cat build/signoff/summary.txt
	@! grep -q "^FAIL" build/signoff/summary.txt
