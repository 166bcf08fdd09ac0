# Chip GDS

# Inputs and output
# A trial can point these at a copy of a routed DEF, for example
# make aukiview-gds AUKIVIEW_GDS_DEF=build/gds_work/route.def AUKIVIEW_GDS=build/gds_work/aukiview.gds
AUKIVIEW_GDS_DEF ?= build/aukiview/final/aukiview.def
AUKIVIEW_GDS ?= build/aukiview/final/aukiview.gds
AUKIVIEW_GDS_LOGS ?= $(dir $(AUKIVIEW_GDS))logs
AUKIVIEW_GDS_PIXEL_LEF ?= macro/pixel_array/pixel_array.lef
AUKIVIEW_GDS_PARTITION_LEF ?= build/pe_array/views/pe_array.lef
AUKIVIEW_GDS_PARTITION_GDS ?= build/pe_array/final/pe_array.gds
aukiview_gds_flow := flow/aukiview
aukiview_gds_srams := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
aukiview_gds_merged := $(AUKIVIEW_GDS:.gds=.merged.gds)
aukiview_gds_sealed := $(AUKIVIEW_GDS:.gds=.sealed.gds)

# Merge the cells, pads, bond pads, memories and partition into the routed DEF
aukiview_gds_lefs := $(TECH_LEF) $(CELL_LEF) $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach sram,$(aukiview_gds_srams),$(PLATFORM)/lef/$(sram).lef) $(AUKIVIEW_GDS_PARTITION_LEF) $(AUKIVIEW_GDS_PIXEL_LEF)
aukiview_gds_layouts := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach sram,$(aukiview_gds_srams),$(PLATFORM)/gds/$(sram).gds) $(AUKIVIEW_GDS_PARTITION_GDS)

$(aukiview_gds_merged): $(AUKIVIEW_GDS_DEF) $(aukiview_gds_flow)/gds.py $(aukiview_gds_lefs) $(aukiview_gds_layouts)
	@mkdir -p $(AUKIVIEW_GDS_LOGS)
	@echo "gds: merging $(AUKIVIEW_GDS_DEF)"
	@start=$$SECONDS; LEF_FILES="$(aukiview_gds_lefs)" CELL_GDS="$(aukiview_gds_layouts)" LAYER_MAP=$(PLATFORM)/sg13g2.map \
		TOP=aukiview BLACK_BOX=pixel_array BLACK_BOX_LEF=$(AUKIVIEW_GDS_PIXEL_LEF) GDS_DEF=$(AUKIVIEW_GDS_DEF) GDS=$@ \
		$(PYTHON_EXE) $(aukiview_gds_flow)/gds.py > $(AUKIVIEW_GDS_LOGS)/gds_merge.log 2>&1 \
		|| { tail -20 $(AUKIVIEW_GDS_LOGS)/gds_merge.log; rm -f $@; exit 1; }; \
	grep "^gds:" $(AUKIVIEW_GDS_LOGS)/gds_merge.log; echo "gds: merge took $$((SECONDS - start)) s"

# Draw the kit's seal ring around the die edge, in the top cell
# The ring is the kit's PCell, which only KLayout's application with the
# kit's technology provides.
$(aukiview_gds_sealed): $(aukiview_gds_merged) $(aukiview_gds_flow)/seal_ring.py
	@start=$$SECONDS; PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout TOP=aukiview GDS_IN=$< GDS_OUT=$@ \
		klayout -n sg13g2 -zz -r $(aukiview_gds_flow)/seal_ring.py > $(AUKIVIEW_GDS_LOGS)/gds_seal_ring.log 2>&1 \
		|| { tail -20 $(AUKIVIEW_GDS_LOGS)/gds_seal_ring.log; rm -f $@; exit 1; }; \
	grep "^seal_ring:" $(AUKIVIEW_GDS_LOGS)/gds_seal_ring.log || { rm -f $@; exit 1; }; \
	echo "seal_ring: took $$((SECONDS - start)) s"

# Fill the metals, Activ and GatPoly
# Fill keeps 42 um from the die edge, 5.6 um inside the seal ring, and 30 um
# from the pixel array, whose halo holds only the sensor supplies.
$(AUKIVIEW_GDS): $(aukiview_gds_sealed) $(aukiview_gds_flow)/fill.py
	@start=$$SECONDS; TOP=aukiview GDS_IN=$< GDS_OUT=$@ HALO_CELLS=pixel_array HALO=30 EDGE_CLEARANCE=42 \
		$(PYTHON_EXE) $(aukiview_gds_flow)/fill.py > $(AUKIVIEW_GDS_LOGS)/gds_fill.log 2>&1 \
		|| { tail -20 $(AUKIVIEW_GDS_LOGS)/gds_fill.log; rm -f $@; exit 1; }; \
	grep "^fill:" $(AUKIVIEW_GDS_LOGS)/gds_fill.log; echo "fill: took $$((SECONDS - start)) s"

.PHONY: aukiview-gds
aukiview-gds: $(AUKIVIEW_GDS)
