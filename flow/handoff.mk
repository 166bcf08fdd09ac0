# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_FLOW := flow/handoff
handoff_logs := $(HANDOFF_DIR)/logs
handoff_corners := slow typ fast
handoff_spef_slow := slow
handoff_spef_typ := nominal
handoff_spef_fast := fast

# Threads of every hand-off step
HANDOFF_THREADS := 4
$(HANDOFF_DIR)/% handoff handoff-check handoff-check-demo: THREADS = $(HANDOFF_THREADS)

# Built layouts
# The hand-off reads what the layout flows left and never runs their stages.
# Each level's built files enter a key by content, so the views follow a new
# layout, and a missing file stops the hand-off with the target that builds
# it. The chip's database is the shift-mode ECO's, which wrote the final DEF,
# netlist and parasitics.
AUKIVIEW_HANDOFF_DB ?= $(AUKIVIEW_DIR)/shift_eco.odb
# HANDOFF_CHIP_DIR, HANDOFF_CHIP_GDS and HANDOFF_SIGNOFF name another chip
# layout
HANDOFF_CHIP_DIR ?= $(AUKIVIEW_DIR)
HANDOFF_CHIP_GDS ?= $(AUKIVIEW_GDS)
HANDOFF_SIGNOFF ?= signoff/aukiview.toml
PE_ARRAY_HANDOFF_DB ?= $(PE_ARRAY_DIR)/final.odb
PARTITION_VIEWS_DIR ?= $(dir $(PARTITION_LEF))

handoff_aukiview_built := $(AUKIVIEW_HANDOFF_DB) $(HANDOFF_CHIP_DIR)/final/aukiview.v $(HANDOFF_CHIP_GDS) \
	$(foreach corner,$(handoff_corners),$(HANDOFF_CHIP_DIR)/spef/$(handoff_spef_$(corner)).spef)
handoff_pe_array_built := $(PE_ARRAY_HANDOFF_DB) $(PE_ARRAY_DIR)/final/pe_array.v $(AUKIVIEW_GDS_PARTITION_GDS) $(PARTITION_LEF) \
	$(foreach corner,$(handoff_corners),$(PARTITION_VIEWS_DIR)pe_array_$(corner).lib $(PE_ARRAY_DIR)/spef/$(handoff_spef_$(corner)).spef)
handoff_aukiview_builder := make aukiview-final aukiview-gds
handoff_pe_array_builder := make pe_array-gds pe_array-final-views

# Check a level's built files and refresh its key
$(HANDOFF_DIR)/%.key: FORCE
	@mkdir -p $(@D)
	@for file in $(handoff_$*_built); do \
		[ -s $$file ] || { echo "handoff: $$file is missing or empty; $(handoff_$*_builder) writes it"; exit 1; }; \
	done
	$(call refresh_key,$(handoff_$*_built),)

# Chip
handoff_aukiview := $(HANDOFF_DIR)/aukiview
handoff_sram_corner_slow := slow_1p08V_125C
handoff_sram_corner_typ := typ_1p20V_25C
handoff_sram_corner_fast := fast_1p32V_m55C
handoff_cells_slow := $(LIBERTY_SLOW)
handoff_cells_typ := $(LIBERTY_TYP)
handoff_cells_fast := $(LIBERTY_FAST)
handoff_aukiview_libs = $(handoff_cells_$(1)) $(AUKIVIEW_DIR)/views/sg13g2_io_$(1).lib \
	$(foreach view,$(aukiview_sram_views),$(AUKIVIEW_DIR)/views/$(view)_$(handoff_sram_corner_$(1)).lib) \
	macro/pixel_array/pixel_array_$(1).lib

$(handoff_aukiview)/aukiview.gds: $(HANDOFF_DIR)/aukiview.key
	@mkdir -p $(@D)
	@cp $(HANDOFF_CHIP_GDS) $@
	@echo "handoff: $@ from $(HANDOFF_CHIP_GDS)"

$(handoff_aukiview)/aukiview.v: $(HANDOFF_DIR)/aukiview.key
	@mkdir -p $(@D)
	@cp $(HANDOFF_CHIP_DIR)/final/aukiview.v $@
	@echo "handoff: $@ from $(HANDOFF_CHIP_DIR)/final/aukiview.v"

$(handoff_aukiview)/aukiview_%.spef: $(HANDOFF_DIR)/aukiview.key
	@mkdir -p $(@D)
	@cp $(HANDOFF_CHIP_DIR)/spef/$(handoff_spef_$*).spef $@
	@echo "handoff: $@ from $(HANDOFF_CHIP_DIR)/spef/$(handoff_spef_$*).spef"

$(handoff_aukiview)/aukiview_%.sdc: constraints/aukiview_%.sdc
	@mkdir -p $(@D)
	@cp $< $@

# Write the abstract and the netlist with supply pins
# The session reads the final stage's settings, so that its netlist leaves
# out the same physical cells as the final netlist.
$(handoff_aukiview)/aukiview.lef $(handoff_aukiview)/aukiview_pg.v &: $(HANDOFF_DIR)/aukiview.key $(HANDOFF_FLOW)/abstract.tcl
	@mkdir -p $(handoff_aukiview) $(handoff_logs)
	@$(aukiview_final_settings) VIEW_DB=$(AUKIVIEW_HANDOFF_DB) VIEW_LEF=$(handoff_aukiview)/aukiview.lef \
		VIEW_SUPPLY_NETLIST=$(handoff_aukiview)/aukiview_pg.v \
		$(call lay_out,$(HANDOFF_FLOW)/abstract.tcl,$(handoff_logs)/aukiview_abstract.log) \
		|| { tail -20 $(handoff_logs)/aukiview_abstract.log; rm -f $(handoff_aukiview)/aukiview.lef; exit 1; }
	@grep "^handoff:" $(handoff_logs)/aukiview_abstract.log

# Write each corner's timing view in a session of its own
# The views are written from the functional constraints without the board's
# drivers, which would count a driving cell into every arc from an input.
# They read the partition's view of the same corner, so they follow its key
# too.
$(HANDOFF_DIR)/work/aukiview_views.sdc: $(AUKIVIEW_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@

.SECONDEXPANSION:
$(handoff_aukiview)/aukiview_%.lib: $(HANDOFF_DIR)/aukiview.key $(HANDOFF_DIR)/pe_array.key $(HANDOFF_DIR)/work/aukiview_views.sdc \
		$(HANDOFF_FLOW)/timing_view.tcl \
		$$(call handoff_aukiview_libs,$$*)
	@mkdir -p $(@D) $(handoff_logs)
	@VIEW_LIBERTY="$(call handoff_aukiview_libs,$*) $(PARTITION_VIEWS_DIR)pe_array_$*.lib" VIEW_DB=$(AUKIVIEW_HANDOFF_DB) \
		VIEW_SPEF=$(HANDOFF_CHIP_DIR)/spef/$(handoff_spef_$*).spef VIEW_SDC=$(HANDOFF_DIR)/work/aukiview_views.sdc \
		VIEW_CORNER=$* VIEW_LIB=$@ \
		$(call lay_out,$(HANDOFF_FLOW)/timing_view.tcl,$(handoff_logs)/aukiview_$*.log) \
		|| { tail -20 $(handoff_logs)/aukiview_$*.log; rm -f $@; exit 1; }
	@grep "^handoff:" $(handoff_logs)/aukiview_$*.log

handoff_aukiview_files := $(addprefix $(handoff_aukiview)/aukiview,.gds .lef .v _pg.v _func.sdc _shift.sdc \
	$(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef))

# Partition
# Its abstract, timing views and GDS are the files that the chip reads.
handoff_pe_array := $(HANDOFF_DIR)/pe_array

$(handoff_pe_array)/pe_array.gds: $(HANDOFF_DIR)/pe_array.key
	@mkdir -p $(@D)
	@cp $(AUKIVIEW_GDS_PARTITION_GDS) $@
	@echo "handoff: $@ from $(AUKIVIEW_GDS_PARTITION_GDS)"

$(handoff_pe_array)/pe_array.lef: $(HANDOFF_DIR)/pe_array.key
	@mkdir -p $(@D)
	@cp $(PARTITION_LEF) $@
	@echo "handoff: $@ from $(PARTITION_LEF)"

$(handoff_pe_array)/pe_array_%.lib: $(HANDOFF_DIR)/pe_array.key
	@mkdir -p $(@D)
	@cp $(PARTITION_VIEWS_DIR)pe_array_$*.lib $@
	@echo "handoff: $@ from $(PARTITION_VIEWS_DIR)pe_array_$*.lib"

$(handoff_pe_array)/pe_array.v: $(HANDOFF_DIR)/pe_array.key
	@mkdir -p $(@D)
	@cp $(PE_ARRAY_DIR)/final/pe_array.v $@
	@echo "handoff: $@ from $(PE_ARRAY_DIR)/final/pe_array.v"

$(handoff_pe_array)/pe_array_%.spef: $(HANDOFF_DIR)/pe_array.key
	@mkdir -p $(@D)
	@cp $(PE_ARRAY_DIR)/spef/$(handoff_spef_$*).spef $@
	@echo "handoff: $@ from $(PE_ARRAY_DIR)/spef/$(handoff_spef_$*).spef"

$(handoff_pe_array)/pe_array_%.sdc: constraints/pe_array_%.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(handoff_pe_array)/pe_array_pg.v: $(HANDOFF_DIR)/pe_array.key $(HANDOFF_FLOW)/abstract.tcl
	@mkdir -p $(@D) $(handoff_logs)
	@$(pe_array_final_settings) VIEW_DB=$(PE_ARRAY_HANDOFF_DB) VIEW_SUPPLY_NETLIST=$@ \
		$(call lay_out,$(HANDOFF_FLOW)/abstract.tcl,$(handoff_logs)/pe_array_abstract.log) \
		|| { tail -20 $(handoff_logs)/pe_array_abstract.log; rm -f $@; exit 1; }
	@grep "^handoff:" $(handoff_logs)/pe_array_abstract.log

handoff_pe_array_files := $(addprefix $(handoff_pe_array)/pe_array,.gds .lef .v _pg.v _func.sdc _shift.sdc \
	$(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef))

# Pixel array
handoff_pixel_array := $(HANDOFF_DIR)/pixel_array
handoff_pixel_array_files := $(addprefix $(handoff_pixel_array)/pixel_array,.lef .v $(foreach corner,$(handoff_corners),_$(corner).lib))

$(handoff_pixel_array)/%: macro/pixel_array/%
	@mkdir -p $(@D)
	@cp $< $@

# Check the set
# The check compares every view with the others of its level, and the
# copies with the files that the chip's sign-off configuration reads.
handoff_check = $(PYTHON_EXE) scripts/check_handoff.py --signoff $(HANDOFF_SIGNOFF) \
	--boundary-layer $(HANDOFF_BOUNDARY_LAYER) --black-box pixel_array
HANDOFF_BOUNDARY_LAYER ?= 189/4
handoff_files := $(handoff_aukiview_files) $(handoff_pe_array_files) $(handoff_pixel_array_files)

.PHONY: handoff handoff-check handoff-check-demo
handoff: $(handoff_files) pads
	@$(handoff_check) $(HANDOFF_DIR) aukiview pe_array pixel_array | tee $(HANDOFF_DIR)/check.txt

handoff-check:
	@mkdir -p $(HANDOFF_DIR)
	@$(handoff_check) $(HANDOFF_DIR) aukiview pe_array pixel_array | tee $(HANDOFF_DIR)/check.txt

# See the check fail on a set whose chip abstract lacks one pin
# Every other file of the set is linked from the built set.
HANDOFF_DEMO_PIN ?= SPI_MISO
handoff_demo := $(HANDOFF_DIR)/demo_missing_pin

handoff-check-demo:
	@for file in $(handoff_files); do [ -s $$file ] || { echo "handoff: $$file is missing; make handoff writes it"; exit 1; }; done
	@rm -rf $(handoff_demo)
	@for file in $(handoff_files); do \
		mkdir -p $(handoff_demo)/$$(basename $$(dirname $$file)); \
		ln -s $(abspath $(HANDOFF_DIR))/$$(basename $$(dirname $$file))/$$(basename $$file) $(handoff_demo)/$$(basename $$(dirname $$file))/; \
	done
	@rm $(handoff_demo)/aukiview/aukiview.lef
	@awk -v pin="$(HANDOFF_DEMO_PIN)" '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } $$1 == "END" && $$2 == pin { skip = 0 }' \
		$(handoff_aukiview)/aukiview.lef > $(handoff_demo)/aukiview/aukiview.lef
	@! cmp -s $(handoff_aukiview)/aukiview.lef $(handoff_demo)/aukiview/aukiview.lef \
		|| { echo "handoff: $(HANDOFF_DEMO_PIN) is no pin of the abstract"; exit 1; }
	@echo "handoff: $(handoff_demo)/aukiview/aukiview.lef lacks pin $(HANDOFF_DEMO_PIN)"
	@$(handoff_check) $(handoff_demo) aukiview pe_array pixel_array > $(handoff_demo)/check.txt; status=$$?; \
	cat $(handoff_demo)/check.txt; \
	if [ $$status -eq 0 ]; then echo "handoff: the check passed a set without $(HANDOFF_DEMO_PIN)"; exit 1; fi; \
	echo "handoff: the check failed on the altered set with exit $$status, as it should"

# Pad list
# doc/pads.rst is generated from the chip's final DEF, and the pad order
# must agree with the interface specification.
PADS_DEF ?= $(AUKIVIEW_GDS_DEF)
pad_list = python3 scripts/pad_list.py --def $(PADS_DEF) --lef $(PLATFORM)/lef/sg13g2_io.lef --lef $(PLATFORM)/lef/bondpad_70x70.lef

.PHONY: pads pads-check-demo
pads:
	@[ -s $(PADS_DEF) ] || { echo "pads: $(PADS_DEF) is missing; make aukiview-final writes it"; exit 1; }
	@$(pad_list) --interface doc/interface.rst --output doc/pads.rst

# See the order check fail on a copy of the specification with two pads
# swapped on the top edge
pads_demo := $(HANDOFF_DIR)/demo_pad_order

pads-check-demo:
	@[ -s $(PADS_DEF) ] || { echo "pads: $(PADS_DEF) is missing; make aukiview-final writes it"; exit 1; }
	@mkdir -p $(pads_demo)
	@sed 's/^     - CLK, RST_N, /     - RST_N, CLK, /' doc/interface.rst > $(pads_demo)/interface.rst
	@! cmp -s doc/interface.rst $(pads_demo)/interface.rst || { echo "pads: the top edge's order was not found"; exit 1; }
	@echo "pads: $(pads_demo)/interface.rst has RST_N ahead of CLK"
	@$(pad_list) --interface $(pads_demo)/interface.rst --output $(pads_demo)/pads.rst; status=$$?; \
	if [ $$status -eq 0 ]; then echo "pads: the order check passed a swapped order"; exit 1; fi; \
	echo "pads: the order check failed with exit $$status, as it should"
