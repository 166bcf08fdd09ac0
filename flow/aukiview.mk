# Chip level

AUKIVIEW_DIR ?= build/aukiview
AUKIVIEW_SOURCES ?= $(call design_files,aukiview)
AUKIVIEW_FLOW := flow/aukiview
AUKIVIEW_SDC := constraints/aukiview_func.sdc
AUKIVIEW_SHIFT_SDC := constraints/aukiview_shift.sdc
aukiview_logs := $(AUKIVIEW_DIR)/logs
aukiview_netlist := $(AUKIVIEW_DIR)/synth/aukiview.v

# Views of the blocks
# The partition's views are abstracts of its placed layout, so every figure
# that rests on them is an estimate until the partition is routed.
PIXEL_LEF := macro/pixel_array/pixel_array.lef
PIXEL_LIB := macro/pixel_array/pixel_array_slow.lib
PARTITION_LEF ?= build/pe_array/views/pe_array.lef
PARTITION_LIB ?= build/pe_array/views/pe_array_slow.lib
PARTITION_LIB_FAST ?= build/pe_array/views/pe_array_fast.lib
# The chip takes the partition's views as its flow left them: they enter the
# stage keys by content, never as prerequisites, so that a chip build never
# runs the partition's stages.
aukiview_partition_views := $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_LIB_FAST)
# The platform's pad Liberty leaves out the analog pad, so the pads' timing
# view comes from the kit itself.
aukiview_io_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# The layout reads the SRAMs' views from copies with the read data pins'
# capacitance limit in the library's unit.
aukiview_sram_views := $(foreach size,256x64 256x48,RM_IHPSG13_1P_$(size)_c2_bm_bist)
aukiview_sram_libs := $(foreach view,$(aukiview_sram_views),$(AUKIVIEW_DIR)/views/$(view)_slow_1p08V_125C.lib)
aukiview_sram_fast_libs := $(foreach view,$(aukiview_sram_views),$(AUKIVIEW_DIR)/views/$(view)_fast_1p32V_m55C.lib)

$(AUKIVIEW_DIR)/views/RM_%.lib: $(PLATFORM)/lib/RM_%.lib $(AUKIVIEW_FLOW)/sram_liberty.py
	@mkdir -p $(@D)
	@python3 $(AUKIVIEW_FLOW)/sram_liberty.py $< $@
aukiview_block_libs := $(aukiview_sram_libs) $(PIXEL_LIB) $(PARTITION_LIB)
aukiview_own_libs := $(aukiview_sram_libs) $(PIXEL_LIB)

# The fast corner's views, for hold from the clock tree on
aukiview_fast_libs := $(LIBERTY_FAST) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(aukiview_sram_fast_libs) \
	macro/pixel_array/pixel_array_fast.lib $(PARTITION_LIB_FAST)

# Synthesis reads the pads' Liberty from a copy without the analog pad's
# self arc, which it refuses. Its padres pin stays as the kit has it there:
# the direction changes nothing that synthesis maps, but it reorders the
# mapping (11,340 cells against 11,326), and release 1.0's netlist stays.
aukiview_synth_io_lib := $(AUKIVIEW_DIR)/views/sg13g2_io_synth.lib
$(aukiview_synth_io_lib): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(AUKIVIEW_FLOW)/io_liberty.py
	@mkdir -p $(@D)
	@python3 $(AUKIVIEW_FLOW)/io_liberty.py $< $@ --synthesis

aukiview_io_kit_lib_slow := sg13g2_io_slow_1p08V_3p0V_125C.lib
aukiview_io_kit_lib_typ := sg13g2_io_typ_1p2V_3p3V_25C.lib
aukiview_io_kit_lib_fast := sg13g2_io_fast_1p32V_3p6V_m40C.lib

.SECONDEXPANSION:
$(AUKIVIEW_DIR)/views/sg13g2_io_%.lib: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$$(aukiview_io_kit_lib_$$*) $(AUKIVIEW_FLOW)/io_liberty.py
	@mkdir -p $(@D)
	@python3 $(AUKIVIEW_FLOW)/io_liberty.py $< $@

# Views that sign-off reads from build/: the pads' Liberty of each corner,
# without the analog pad's arc and function on its own pin and with its
# padres pin an input, and the pads' and bond pad's joined LEF and GDS
aukiview_pad_views := $(AUKIVIEW_DIR)/views/sg13g2_pads.lef $(AUKIVIEW_DIR)/views/sg13g2_pads.gds
aukiview_signoff_views := $(foreach corner,slow typ fast,$(AUKIVIEW_DIR)/views/sg13g2_io_$(corner).lib) $(aukiview_pad_views)
.PHONY: aukiview-views
aukiview-views: $(aukiview_signoff_views)

# Pad views for sign-off
# Sign-off reads the pads' and the bond pad's LEF and GDS through one macro
# entry, so both come joined into one file each.
$(aukiview_pad_views) &: $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
		$(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds $(AUKIVIEW_FLOW)/pad_views.py
	@mkdir -p $(AUKIVIEW_DIR)/views
	@$(PYTHON_EXE) $(AUKIVIEW_FLOW)/pad_views.py $(wordlist 1,4,$^) $(aukiview_pad_views)

# Synthesis
# The partition stays a black box timed by its view, and the pixel array's
# stub is a black box of its own. Pads and scan flops are barred, as in the
# partition.
aukiview_synth_settings := SYNTH_LIBERTY="$(LIBERTY_SLOW) $(aukiview_synth_io_lib) $(aukiview_block_libs)" \
	SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_IOPad*" \
	SYNTH_RESET=RST_N SYNTH_BLACKBOX=pe_array SYNTH_EFFORT=$(SYNTH_EFFORT)

# Global routing reserves
# The placer judges crowding with 0.3 of the tracks kept on Metal1 and
# Metal2, which reach the cells' pins, 0.2 on Metal3 and 0.15 on Metal4 and
# Metal5, and the SRAM channels are sized at these reserves. Global routing
# keeps 0.1 on Metal3 and 0.05 on Metal4 and Metal5, which reach no pin: at
# 0.2 and 0.15 it ended a track or two over in about 25 tiles at the
# results ring's mouth and in the loader's logic, and with Metal3 at 0.2 a
# track over in one tile beside the macro's corner, each with free tracks
# left (run 023).
aukiview_routing_adjustments := Metal1 0.3 Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.15
aukiview_global_route_adjustments := Metal1 0.3 Metal2 0.3 Metal3 0.1 Metal4 0.05 Metal5 0.05

# Spare cells
# Groups of seven spare cells, for fixes in the metal layers alone, stand at
# the centroids of the densest 100 um bins of the chip's globally placed
# cells, at least 200 um apart. Seventeen groups make 119 spares, about 1% of
# the chip's 11,400 logic cells after synthesis, with two ties to each group.
aukiview_spare_settings := SPARE_GROUPS=17 SPARE_SPACING=200 SPARE_BIN=100

# Placement
# The logic outside the partition is small against the free core, so the
# placer packs it near its pins at a density well under the row capacity.
# The channels that hold logic carry the long wires too: at a density of
# 0.6 the loader's logic left global routing a track short in the readout
# channel. The layout tool's own settings come from a hook of its own.
AUKIVIEW_PLACE_HOOK ?= tools/aukiview_place.tcl
aukiview_place_settings := PLACE_DENSITY=0.55 PLACE_SEED=1 PLACE_HOOK=$(AUKIVIEW_PLACE_HOOK) \
	ROUTING_ADJUSTMENTS="$(aukiview_routing_adjustments)" $(aukiview_spare_settings)

# Clock tree
# Setup and hold are repaired at both corners behind the tree, with a
# little slack kept for the routes.
AUKIVIEW_CTS_HOOK ?= tools/aukiview_cts.tcl
aukiview_cts_settings := LIBERTY_FAST="$(aukiview_fast_libs)" SETUP_MARGIN=0.05 HOLD_MARGIN=0.05 CTS_HOOK=$(AUKIVIEW_CTS_HOOK)

# Shift mode
# Slew, setup and hold are repaired again under the shift constraints, with
# the same margins.
aukiview_shift_settings := LIBERTY_FAST="$(aukiview_fast_libs)" SETUP_MARGIN=0.05 HOLD_MARGIN=0.05 CLOCK_TREE_BUILT=1 \
	MODE_SDC=$(AUKIVIEW_SHIFT_SDC)

# Routing
# Detailed routing starts only from global routes without overflow; a trial
# on congested routes has to be asked for with ROUTE_CONGESTED=1.
# The rows are filled with decap cells down to 1.92 um gaps, and with plain
# fillers below that. Every filling comes ahead of a detailed route, since a
# decap cell's Metal1 placed beside routed wires breaks the kit's M1.b.
# Besides decoupling, the decap cells bring the rows' Activ and GatPoly
# towards the kit's global densities.
aukiview_route_settings := LIBERTY_FAST="$(aukiview_fast_libs)" CLOCK_TREE_BUILT=1 \
	ROUTING_ADJUSTMENTS="$(aukiview_global_route_adjustments)" \
	SETUP_MARGIN=0.05 HOLD_MARGIN=0.05 REPORT_DIR=$(AUKIVIEW_DIR)/reports DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=30 BLOCK_ANTENNA_MARGIN=15 \
	FILL_CELLS="sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1"

# Reports
aukiview_report_settings := ROUTING_ADJUSTMENT=0.3 REPORT_HOOK=$(REPORT_HOOK)

# Settings that every layout stage reads
aukiview_session := FLOW_DIR=$(AUKIVIEW_FLOW) LIBERTY_SLOW="$(LIBERTY_SLOW) $(aukiview_io_lib) $(aukiview_block_libs)" SDC_FILE=$(AUKIVIEW_SDC) \
	RC_FILE=$(RC_FILE) PIXEL_LEF=$(PIXEL_LEF) PARTITION_LEF=$(PARTITION_LEF)

.PHONY: aukiview-synth aukiview-floorplan aukiview-place aukiview-cts aukiview-shift aukiview-groute aukiview-route aukiview-reports aukiview-picture \
	aukiview-check aukiview-early

aukiview-synth: $(aukiview_netlist)
aukiview-floorplan: $(AUKIVIEW_DIR)/floorplan.odb
aukiview-place: $(AUKIVIEW_DIR)/place.odb $(aukiview_pad_views)
aukiview-cts: $(AUKIVIEW_DIR)/cts.odb
aukiview-shift: $(AUKIVIEW_DIR)/shift.odb
aukiview-groute: $(AUKIVIEW_DIR)/groute.odb
aukiview-route: $(AUKIVIEW_DIR)/route.odb
aukiview-reports: $(AUKIVIEW_DIR)/reports/place.txt
aukiview-picture: $(AUKIVIEW_DIR)/place.png

# Synthesize
$(AUKIVIEW_DIR)/synth.key: $(AUKIVIEW_SOURCES) $(AUKIVIEW_SDC) $(aukiview_synth_io_lib) $(aukiview_own_libs) tools/synth.tcl tools/flow.mk FORCE
	$(call refresh_key,$^ $(aukiview_partition_views),$(aukiview_synth_settings))

$(aukiview_netlist): $(AUKIVIEW_DIR)/synth.key
	@mkdir -p $(aukiview_logs)
	@echo "synth: aukiview from $(words $(AUKIVIEW_SOURCES)) files"
	@$(aukiview_synth_settings) $(call synthesize,aukiview,aukiview,$(AUKIVIEW_DIR)/synth,$(AUKIVIEW_SDC),$(AUKIVIEW_SOURCES),$(aukiview_logs)/synth.log) \
		|| { tail -20 $(aukiview_logs)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(aukiview_logs)/synth.log

aukiview_common_scripts := $(addprefix $(AUKIVIEW_FLOW)/,load.tcl save.tcl settings.tcl lookup.tcl)

# Run one layout stage: its key, then its script on the stage before
# $(call aukiview_stage,STAGE,INPUT,SCRIPT,SETTINGS,EXTRA_INPUTS)
define aukiview_stage
$(AUKIVIEW_DIR)/$(1).key: $(2) $(5) $(AUKIVIEW_FLOW)/$(3) $(aukiview_common_scripts) $(AUKIVIEW_SDC) \
		$(PIXEL_LEF) $(aukiview_own_libs) $(aukiview_sram_fast_libs) FORCE
	$$(call refresh_key,$$^ $(aukiview_partition_views),$(4) $(aukiview_session))

$(AUKIVIEW_DIR)/$(1).odb: $(AUKIVIEW_DIR)/$(1).key
	@mkdir -p $(aukiview_logs)
	@echo "$(1): running $(AUKIVIEW_FLOW)/$(3)"
	@$(4) $(aukiview_session) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ \
		$$(call lay_out,$(AUKIVIEW_FLOW)/$(3),$(aukiview_logs)/$(1).log) \
		|| { tail -30 $(aukiview_logs)/$(1).log; exit 1; }
	@grep -E "^(floorplan|macros|pads|power|scan|sram ties|regions|clock|cts|route|saved)" $(aukiview_logs)/$(1).log || true
endef

aukiview_floorplan_scripts := $(addprefix $(AUKIVIEW_FLOW)/,macros.tcl pads.tcl scan_swap.tcl power.tcl sensor_straps.tcl)
$(eval $(call aukiview_stage,floorplan,$(aukiview_netlist),floorplan.tcl,,$(aukiview_floorplan_scripts)))
$(eval $(call aukiview_stage,place,$(AUKIVIEW_DIR)/floorplan.odb,place.tcl,$(aukiview_place_settings),$(addprefix $(AUKIVIEW_FLOW)/,regions.tcl spares.tcl scan_stitch.tcl sram_ties.tcl clock_estimate.tcl) $(AUKIVIEW_PLACE_HOOK)))
$(eval $(call aukiview_stage,cts,$(AUKIVIEW_DIR)/place.odb,cts.tcl,$(aukiview_cts_settings),$(addprefix $(AUKIVIEW_FLOW)/,clock_trunk.tcl clock_balance.tcl) $(AUKIVIEW_CTS_HOOK)))
$(eval $(call aukiview_stage,shift,$(AUKIVIEW_DIR)/cts.odb,shift.tcl,$(aukiview_shift_settings),$(AUKIVIEW_SHIFT_SDC)))
$(eval $(call aukiview_stage,groute,$(AUKIVIEW_DIR)/shift.odb,groute.tcl,$(aukiview_route_settings),))
# Release 1.2's global routes end one track over at two tiles by the west
# channel's south mouth, one of them the corner of the first program SRAM,
# where three nets reach pins in a tile that has two free vertical tracks.
# The detailed router routes both with no marker, so the stage goes on from
# them, and the overflow stays listed as open.
ROUTE_CONGESTED ?= 1
$(eval $(call aukiview_stage,route,$(AUKIVIEW_DIR)/groute.odb,route.tcl,$(aukiview_route_settings) ROUTE_CONGESTED=$(ROUTE_CONGESTED),))

# Extraction and the last repair on the routed layout
# The repair runs only where an end misses, or a net breaks a limit, on the
# extracted wires at either corner, with 0.05 ns kept for the gap to
# sign-off's extraction, which missed by up to 0.041 ns at the SRAMs' pins
# after a repair to 0 and 0.02 ns (run 018); the nets at the router's markers are
# routed once more. It leaves the database, its DEF and a netlist without
# fillers and bond pads, and the parasitics of both corners. The diodes
# stay in the netlist, since a net's extracted resistors can pass through
# a diode's pin.
aukiview_final_settings := $(aukiview_route_settings) RCX_RULES=$(PLATFORM)/IHP_rcx_patterns.rules \
	SPEF_DIR=$(AUKIVIEW_DIR)/spef SETUP_MARGIN=0.05 HOLD_MARGIN=0.05 ANTENNA_BUFFER=sg13g2_buf_2 \
	PHYSICAL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 bondpad_70x70 sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_Corner"

$(eval $(call aukiview_stage,final,$(AUKIVIEW_DIR)/route.odb,final.tcl,$(aukiview_final_settings),$(AUKIVIEW_FLOW)/extract.tcl))

# Hold under the shift constraints on the routed layout, and the files that
# sign-off and the checks read
# The partition's scan inputs keep 0.15 ns of hold on this flow's timing,
# and give back a delay cell (0.3 ns at the fast corner) where they keep
# more than that over it. SCAN_IN[0] to the partition's first scan register
# had +0.285 ns here and -0.017 ns flat on sign-off's extraction (run 025),
# which read the clock trunk about 0.28 ns slower at the fast corner, since
# this flow's extraction took the estimates' via resistance. With the kit's
# via resistance the gap is gone, and the partition's view still reads its
# own part 0.03 ns better than flat timing.
aukiview_shift_eco_settings := $(aukiview_final_settings) MODE_SDC=$(AUKIVIEW_SHIFT_SDC) \
	PARTITION_SCAN_HOLD_MARGIN=0.15 PARTITION_SCAN_HOLD_STEP=0.30 PARTITION_SCAN_HOLD_CELL=sg13g2_dlygate4sd3_1
$(eval $(call aukiview_stage,shift_eco,$(AUKIVIEW_DIR)/final.odb,shift_eco.tcl,$(aukiview_shift_eco_settings),$(AUKIVIEW_FLOW)/extract.tcl $(AUKIVIEW_SHIFT_SDC)))
aukiview-final: $(AUKIVIEW_DIR)/shift_eco.odb
.PHONY: aukiview-final

# The final DEF and netlist, which the GDS merge and the hand-off read, are
# written by the shift-mode stage beside its database
$(AUKIVIEW_DIR)/final/aukiview.def $(AUKIVIEW_DIR)/final/aukiview.v: $(AUKIVIEW_DIR)/shift_eco.odb
	@test -s $@ || { echo "final: $@ was not written by the shift-mode stage"; exit 1; }

# Report timing, utilization, overflow and cells at placement
aukiview_reports := $(AUKIVIEW_DIR)/reports

$(AUKIVIEW_DIR)/reports.key: $(AUKIVIEW_DIR)/place.odb $(AUKIVIEW_FLOW)/reports.tcl $(AUKIVIEW_FLOW)/clock_estimate.tcl $(aukiview_common_scripts) $(REPORT_HOOK) $(AUKIVIEW_SDC) FORCE
	$(call refresh_key,$^,$(aukiview_report_settings) $(aukiview_session))

$(aukiview_reports)/place.txt: $(AUKIVIEW_DIR)/reports.key
	@mkdir -p $(aukiview_logs) $(aukiview_reports)
	@echo "reports: timing, utilization, overflow and cells of the placement"
	@$(aukiview_report_settings) $(aukiview_session) STAGE_INPUT=$(AUKIVIEW_DIR)/place.odb REPORT_DIR=$(aukiview_reports) \
		$(call lay_out,$(AUKIVIEW_FLOW)/reports.tcl,$(aukiview_logs)/reports.log) \
		|| { tail -30 $(aukiview_logs)/reports.log; exit 1; }
	@awk '/^Total/ { total = $$NF } END { if (total == "") exit 1; print "global_route_overflow " total }' \
		$(aukiview_logs)/reports.log >> $@ || { echo "reports: no congestion report in the log"; rm -f $@; exit 1; }
	@cat $@

# Draw the placement
$(AUKIVIEW_DIR)/place.png: $(AUKIVIEW_DIR)/place.odb $(AUKIVIEW_FLOW)/picture.tcl
	@echo "picture: $@"
	@PICTURE_DEF=$(AUKIVIEW_DIR)/place.def PICTURE=$@ PIXEL_LEF=$(PIXEL_LEF) PARTITION_LEF=$(PARTITION_LEF) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(AUKIVIEW_FLOW)/picture.tcl \
		> $(aukiview_logs)/picture.log 2>&1 || { tail -20 $(aukiview_logs)/picture.log; exit 1; }

# Draw the final layout for the README
# make aukiview-final-picture PICTURE_WIDTH=480 writes doc/images/aukiview_route.png.
PICTURE_WIDTH ?= 1600
.PHONY: aukiview-final-picture
aukiview-final-picture:
	@PICTURE_DEF=$(AUKIVIEW_DIR)/final/aukiview.def PICTURE=doc/images/aukiview_route.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
		PIXEL_LEF=$(PIXEL_LEF) PARTITION_LEF=$(PARTITION_LEF) FLOW_HOME=$(FLOW_HOME) \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit $(AUKIVIEW_FLOW)/picture.tcl \
		> $(aukiview_logs)/final_picture.log 2>&1 || { tail -20 $(aukiview_logs)/final_picture.log; exit 1; }
	@echo "picture: doc/images/aukiview_route.png from $(AUKIVIEW_DIR)/final/aukiview.def"

# Hold the placement to the floorplan and scan targets
aukiview-check: $(AUKIVIEW_DIR)/place.odb
	@mkdir -p $(aukiview_logs)
	@PLACED_DEF=$(AUKIVIEW_DIR)/place.def PIXEL_LEF=$(PIXEL_LEF) PARTITION_LEF=$(PARTITION_LEF) \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(aukiview_logs)/check_floorplan.log 2>&1; \
		status=$$?; grep -E "^(ok|MISS|check|Error)" $(aukiview_logs)/check_floorplan.log; exit $$status

# Constraints and taps before routing
aukiview-early: $(AUKIVIEW_DIR)/place.odb $(AUKIVIEW_SDC) $(AUKIVIEW_SHIFT_SDC)
	signoff run signoff/aukiview.toml --early $(AUKIVIEW_DIR)/place.def --out build/signoff/aukiview.early -j 4
