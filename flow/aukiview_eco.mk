# Functional ECO on the frozen chip's routed database

AUKIVIEW_ECO_DIR ?= build/aukiview_eco
AUKIVIEW_ECO_FLOW := flow/aukiview_eco
aukiview_eco_logs := $(AUKIVIEW_ECO_DIR)/logs
aukiview_eco_edits := $(AUKIVIEW_ECO_DIR)/edits.tcl
aukiview_eco_frozen := $(AUKIVIEW_DIR)/shift_eco.odb
aukiview_eco_lefs := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(foreach sram,$(aukiview_sram_views),$(PLATFORM)/lef/$(sram).lef) $(PIXEL_LEF) $(PARTITION_LEF)
aukiview_eco_liberty := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: aukiview-eco aukiview-eco-edits aukiview-eco-gds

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

# Apply the edits to the frozen database, place, route and extract
aukiview_eco_settings := $(aukiview_final_settings) REPORT_DIR=$(AUKIVIEW_ECO_DIR)/reports \
	SPEF_DIR=$(AUKIVIEW_ECO_DIR)/spef ECO_EDITS=$(aukiview_eco_edits) FROZEN_SPEF_DIR=$(AUKIVIEW_DIR)/spef ECO_SLACK_RESERVE=0.3 ECO_MAX_FANOUT=8 ECO_LEAF_REACH=60

$(AUKIVIEW_ECO_DIR)/eco.key: $(aukiview_eco_frozen) $(AUKIVIEW_DIR)/spef/slow.spef $(AUKIVIEW_DIR)/spef/fast.spef $(aukiview_eco_edits) $(AUKIVIEW_ECO_FLOW)/eco.tcl $(AUKIVIEW_FLOW)/extract.tcl \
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
