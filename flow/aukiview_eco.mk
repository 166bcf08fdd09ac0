# Functional ECO on the frozen chip's routed database

AUKIVIEW_ECO_DIR ?= build/aukiview_eco
AUKIVIEW_ECO_FLOW := flow/aukiview_eco
aukiview_eco_logs := $(AUKIVIEW_ECO_DIR)/logs
aukiview_eco_edits := $(AUKIVIEW_ECO_DIR)/edits.tcl
aukiview_eco_frozen := $(AUKIVIEW_DIR)/shift_eco.odb
aukiview_eco_lefs := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(foreach sram,$(aukiview_sram_views),$(PLATFORM)/lef/$(sram).lef) $(PIXEL_LEF) $(PARTITION_LEF)
aukiview_eco_liberty := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: aukiview-eco aukiview-eco-edits aukiview-eco-gds aukiview-eco-signoff aukiview-eco-checks aukiview-eco-picture

aukiview-eco-edits: $(aukiview_eco_edits)
aukiview-eco: $(AUKIVIEW_ECO_DIR)/eco.odb

# Find the changed cones
# The patched netlist is compared with the netlist that the frozen layout
# was built from; every endpoint of a changed cone is proved different and
# every reused net proved equal by the solver.
$(AUKIVIEW_ECO_DIR)/edits.key: $(eco_netlist) $(aukiview_netlist) $(AUKIVIEW_DIR)/final/aukiview.v \
		$(AUKIVIEW_ECO_FLOW)/cones.py $(aukiview_eco_lefs) $(aukiview_eco_liberty) FORCE
	$(call refresh_key,$^,)

$(aukiview_eco_edits): $(AUKIVIEW_ECO_DIR)/edits.key
	@mkdir -p $(aukiview_eco_logs)
	@echo "eco: cones of $(eco_netlist) against $(aukiview_netlist)"
	@python3 $(AUKIVIEW_ECO_FLOW)/cones.py --frozen $(aukiview_netlist) --patched $(eco_netlist) \
		--layout $(AUKIVIEW_DIR)/final/aukiview.v --lef $(aukiview_eco_lefs) --liberty $(aukiview_eco_liberty) \
		--scan-map $(foreach pair,1 2,sg13g2_dfrbpq_$(pair):sg13g2_sdfrbpq_$(pair) sg13g2_dfrbp_$(pair):sg13g2_sdfrbp_$(pair)) \
		--edits $@ > $(aukiview_eco_logs)/cones.log 2>&1 || { tail -20 $(aukiview_eco_logs)/cones.log; exit 1; }
	@grep -vE "^cones: (changed|round)" $(aukiview_eco_logs)/cones.log

# List the frozen chains' flops, so that the new registers keep the chains
# even
$(AUKIVIEW_ECO_DIR)/chains.txt: $(AUKIVIEW_DIR)/final/aukiview.v build/pe_array/final/pe_array.v scripts/scan_chains.py
	@mkdir -p $(aukiview_eco_logs)
	@python3 scripts/scan_chains.py $(AUKIVIEW_DIR)/final/aukiview.v build/pe_array/final/pe_array.v \
		--liberty $(aukiview_eco_liberty) $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib --members $@ \
		> $(aukiview_eco_logs)/chains.log 2>&1 || { cat $(aukiview_eco_logs)/chains.log; exit 1; }
	@grep "^scan:" $(aukiview_eco_logs)/chains.log

# Apply the edits to the frozen database, place, route and extract
aukiview_eco_settings := $(aukiview_final_settings) REPORT_DIR=$(AUKIVIEW_ECO_DIR)/reports \
	SPEF_DIR=$(AUKIVIEW_ECO_DIR)/spef ECO_EDITS=$(aukiview_eco_edits) FROZEN_SPEF_DIR=$(AUKIVIEW_DIR)/spef ECO_SLACK_RESERVE=0.3 ECO_MAX_FANOUT=8 ECO_LEAF_REACH=60 \
	ECO_SHIELD_REACH=20 ECO_SHIELD_SLACK=1.0 ECO_SHIELD_CELL=sg13g2_buf_2 ECO_LEAF_CELL=sg13g2_buf_8 \
	ECO_CHAINS=$(AUKIVIEW_ECO_DIR)/chains.txt

$(AUKIVIEW_ECO_DIR)/eco.key: $(aukiview_eco_frozen) $(AUKIVIEW_DIR)/spef/slow.spef $(AUKIVIEW_DIR)/spef/fast.spef $(aukiview_eco_edits) $(AUKIVIEW_ECO_FLOW)/eco.tcl $(AUKIVIEW_FLOW)/extract.tcl \
		$(AUKIVIEW_ECO_DIR)/chains.txt \
		$(aukiview_common_scripts) $(AUKIVIEW_SDC) $(PIXEL_LEF) $(aukiview_own_libs) $(aukiview_sram_fast_libs) FORCE
	$(call refresh_key,$^ $(aukiview_partition_views),$(aukiview_eco_settings) $(aukiview_session))

$(AUKIVIEW_ECO_DIR)/eco.odb: THREADS = $(ECO_THREADS)
$(AUKIVIEW_ECO_DIR)/eco.odb: $(AUKIVIEW_ECO_DIR)/eco.key
	@mkdir -p $(aukiview_eco_logs)
	@echo "eco: running $(AUKIVIEW_ECO_FLOW)/eco.tcl on $(aukiview_eco_frozen)"
	@$(aukiview_eco_settings) $(aukiview_session) STAGE_INPUT=$(aukiview_eco_frozen) STAGE_OUTPUT=$@ \
		$(call lay_out,$(AUKIVIEW_ECO_FLOW)/eco.tcl,$(aukiview_eco_logs)/eco.log) \
		|| { tail -30 $(aukiview_eco_logs)/eco.log; exit 1; }
	@grep -E "^(eco|saved)" $(aukiview_eco_logs)/eco.log || true

$(AUKIVIEW_ECO_DIR)/final/aukiview.def $(AUKIVIEW_ECO_DIR)/final/aukiview.v: $(AUKIVIEW_ECO_DIR)/eco.odb
	@test -s $@ || { echo "eco: $@ was not written by the ECO stage"; exit 1; }

# Stream the ECO's GDS with the chip's own merge, seal ring and fill
aukiview-eco-gds: $(AUKIVIEW_ECO_DIR)/final/aukiview.def
	@$(MAKE) --no-print-directory aukiview-gds AUKIVIEW_GDS_DEF=$< AUKIVIEW_GDS=$(AUKIVIEW_ECO_DIR)/final/aukiview.gds

# Sign off the ECO'd chip, a whole run
aukiview-eco-signoff: aukiview-eco-gds aukiview-views pe_array-final-views
	@mkdir -p $(aukiview_eco_logs)
	@echo "signoff: aukiview_eco, whole run into build/signoff/aukiview_eco"
	@start=$$SECONDS; signoff run signoff/aukiview_eco.toml --out build/signoff/aukiview_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		> $(aukiview_eco_logs)/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|SIGNOFF|figures)|^ +(fail|error)" $(aukiview_eco_logs)/signoff.log; \
	echo "signoff: exit $$status after $$((SECONDS - start)) s"; exit $$status

# The project's own checks on the ECO's layout
aukiview-eco-checks: $(AUKIVIEW_ECO_DIR)/final/aukiview.def
	@$(MAKE) --no-print-directory signoff-checks CHIP_BUILD=$(AUKIVIEW_ECO_DIR) CHIP_SIGNOFF=aukiview_eco CHECKS_DIR=build/checks_eco

# Pictures of the ECO'd chip with its new cells marked: the whole die and
# the readout channel's west end, where most of them are
aukiview_eco_area_route :=
aukiview_eco_area_zoom := 560 1100 1160 1400
aukiview-eco-picture: $(AUKIVIEW_ECO_DIR)/final/aukiview.def
	@mkdir -p $(aukiview_eco_logs)
	@for view in route zoom; do \
		area="$(aukiview_eco_area_route)"; [ $$view = zoom ] && area="$(aukiview_eco_area_zoom)"; \
		PICTURE_AREA="$$area" PICTURE_CELLS_ONLY=1 PICTURE_DEF=$< PICTURE=doc/images/aukiview_eco_$$view.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
			PICTURE_HIGHLIGHT=$(AUKIVIEW_ECO_DIR)/reports/eco_added.txt \
			PIXEL_LEF=$(PIXEL_LEF) PARTITION_LEF=$(PARTITION_LEF) FLOW_HOME=$(FLOW_HOME) \
			QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(AUKIVIEW_FLOW)/picture.tcl \
			> $(aukiview_eco_logs)/picture_$$view.log 2>&1 || { tail -20 $(aukiview_eco_logs)/picture_$$view.log; exit 1; }; \
		grep "^picture:" $(aukiview_eco_logs)/picture_$$view.log; \
	done

# Hand-off views of the ECO'd chip, beside the partition's and the macro's
.PHONY: aukiview-eco-handoff
aukiview-eco-handoff: $(AUKIVIEW_ECO_DIR)/final/aukiview.def
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_eco HANDOFF_CHIP_DIR=$(AUKIVIEW_ECO_DIR) \
		AUKIVIEW_HANDOFF_DB=$(AUKIVIEW_ECO_DIR)/eco.odb HANDOFF_CHIP_GDS=$(AUKIVIEW_ECO_DIR)/final/aukiview.gds \
		HANDOFF_SIGNOFF=signoff/aukiview_eco.toml PADS_DEF=$(AUKIVIEW_ECO_DIR)/final/aukiview.def
