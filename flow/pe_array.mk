# PE array partition

PE_ARRAY_DIR ?= build/pe_array
PE_ARRAY_SOURCES ?= $(call design_files,pe_array)
PE_ARRAY_FLOW := flow/pe_array
PE_ARRAY_SDC := constraints/pe_array_func.sdc
PE_ARRAY_SHIFT_SDC := constraints/pe_array_shift.sdc
pe_array_logs := $(PE_ARRAY_DIR)/logs
pe_array_netlist := $(PE_ARRAY_DIR)/synth/pe_array.v

# Threads of every partition step
# The count enters each stage's key, so a run with another count is a new run.
PE_ARRAY_THREADS := 6
$(PE_ARRAY_DIR)/% pe_array-% ci-pe_array: THREADS = $(PE_ARRAY_THREADS)

# Synthesis
# Scan flops are barred because the swap after the floorplan puts them in,
# and the library's own bar on the clock gate is lifted by instantiation.
pe_array_synth_settings = SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_IOPad*" \
	SYNTH_RESET=rst_n SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS)

# Floorplan
# The outline is counted from the partition's own 12-row placement (run 018).
# Each PE holds 15 registers (12 memory bits, mask, carry and count), 3,840
# scan flops in all at 952.6 um2 a PE. The rest of the placed netlist, its
# logic, buffers, clock gates and the row and edge registers, comes to
# 314,400 um2 or 1,228 um2 a PE, and grows to 1,409 um2 once the tree and the
# repairs are in. At 160 sites by 11 rows the PE is 76.80 x 41.58 um
# (3,193 um2, 290.3 um2 a row), and the core 1,228.80 x 665.28 um.
# A band of 4 rows (1,161 um2) holds the flops at 82%, and the 7 rows between
# two bands (2,032 um2) hold the logic at 60% when placed and 69% routed, as
# at 12 rows. A band of 5 rows would hold the flops at 66% but leave the
# logic 6 rows, at 70% placed and 81% routed. The flops carry few pins for
# their area, so the band is packed and the logic keeps its rows.
PE_MEMORY_DEPTH := $(shell sed -n 's/.*parameter MEM_DEPTH = \([0-9]*\).*/\1/p' rtl/pe_array.v)
pe_array_floorplan_settings := CORE_ROWS=176 CORE_SITES=2560 CORE_MARGIN_SITES=9 CORE_MARGIN_ROWS=1 \
	PIN_LAYER_WEST=Metal3 PIN_LAYER_NORTH_SOUTH=Metal4 PE_REGISTERS=$(shell echo $$(($(PE_MEMORY_DEPTH) + 3))) PE_BAND_ROWS=4

# Power grid
# One VDD and one VSS strap of TopMetal1 run over each PE column, a quarter
# of the column in from its edges.
# A Metal5 strap of 3 um runs over the middle of each PE row (41.58 um),
# centred on the row's eighth rail, 22.68 um above the row's foot, where the
# signal wires of run 021 used a quarter of the Metal5 tracks against two
# thirds near the row's edges. A PE holds 11 rows, so that rail is VSS in
# one PE row and VDD in the next, and the straps take the rail's net: each
# net's pitch is two PE rows.
pe_array_pdn_settings := RAIL_WIDTH=0.44 STRAP_WIDTH=2.2 STRAP_PITCH=76.80 STRAP_OFFSET=19.20 \
	M5_STRAP_WIDTH=2.6 M5_STRAP_PITCH=83.16 M5_STRAP_OFFSET=19.49

# Placement
# The strip over the middle two and a half columns, where the clock gates
# gather, is held to the placement density while the cells are spread. Over
# one and a half columns, the gates pushed out of the strip gathered at its
# edges, and Metal3 overflowed there after the tree. The gated row copies and
# count bits add 32 row-wide gates and their trees. At a density of 0.65 the
# global routes then ran 3 to 13 tracks over on Metal3 and Metal5, and 0.62
# spread the logic rows for them. Each PE's selection of the load's bit
# where a masked write is skipped, and the columns' nets that carry that
# bit, raised the global routes' demand by 1.7%, and at 0.62 they ran 1
# track over on one gcell edge, with free tracks; at 0.60 one edge stayed
# over after the repair at global routing, and at 0.56 the placer packed
# the rows and 8 tracks ran over. 0.58 routes with none over (trials in
# run 032's record).
pe_array_place_settings := PLACE_DENSITY=0.58 PLACE_SEED=1 SCAN_BANDS_PER_ROW=2 CENTRE_STRIP_COLUMNS=2.5 CENTRE_STRIP_DENSITY=65 \
	CLOCK_GATE_CELL=sg13g2_slgcp_1

# Settings that every layout stage reads
pe_array_session = FLOW_DIR=$(PE_ARRAY_FLOW) LEF_FILES="$(TECH_LEF) $(CELL_LEF)" \
	LIBERTY_SLOW="$(LIBERTY_SLOW)" SDC_FILE=$(PE_ARRAY_SDC) RC_FILE=$(RC_FILE) SIGNAL_LAYERS=Metal2-Metal5 THREADS=$(THREADS)

.PHONY: pe_array-synth pe_array-floorplan pe_array-scan pe_array-pdn pe_array-place pe_array-reports \
	pe_array-proof pe_array-proof-place pe_array-checks pe_array-picture pe_array-views ci-pe_array \
	pe_array-cts pe_array-route pe_array-gds pe_array-final-views pe_array-signoff pe_array-checks-final

pe_array-synth: $(pe_array_netlist)
pe_array-cts: $(PE_ARRAY_DIR)/cts.odb
pe_array-route: $(PE_ARRAY_DIR)/final.odb
pe_array-floorplan: $(PE_ARRAY_DIR)/floorplan.odb
pe_array-scan: $(PE_ARRAY_DIR)/scan.odb
pe_array-pdn: $(PE_ARRAY_DIR)/pdn.odb
pe_array-place: $(PE_ARRAY_DIR)/place.odb
pe_array-reports: $(PE_ARRAY_DIR)/reports/place.txt

# Synthesize
$(PE_ARRAY_DIR)/synth.key: $(PE_ARRAY_SOURCES) $(PE_ARRAY_SDC) tools/synth.tcl tools/flow.mk FORCE
	$(call refresh_key,$^,$(pe_array_synth_settings))

$(pe_array_netlist): $(PE_ARRAY_DIR)/synth.key
	@mkdir -p $(pe_array_logs)
	@echo "synth: pe_array from $(words $(PE_ARRAY_SOURCES)) files"
	@$(pe_array_synth_settings) $(call synthesize,pe_array,pe_array,$(PE_ARRAY_DIR)/synth,$(PE_ARRAY_SDC),$(PE_ARRAY_SOURCES),$(pe_array_logs)/synth.log) \
		|| { tail -20 $(pe_array_logs)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(pe_array_logs)/synth.log

# Run one layout stage: its key, then its script on the stage before
# $(call pe_array_stage,STAGE,INPUT,SCRIPT,SETTINGS[,MORE_INPUTS])
define pe_array_stage
$(PE_ARRAY_DIR)/$(1).key: $(2) $(PE_ARRAY_FLOW)/$(3) $(PE_ARRAY_FLOW)/load.tcl $(PE_ARRAY_FLOW)/save.tcl $(PE_ARRAY_SDC) $(5) FORCE
	$$(call refresh_key,$$^,$$(pe_array_session) $(4))

$(PE_ARRAY_DIR)/$(1).odb: $(PE_ARRAY_DIR)/$(1).key
	@mkdir -p $(pe_array_logs)
	@echo "$(1): running $(PE_ARRAY_FLOW)/$(3)"
	@$$(pe_array_session) $(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ NETLIST=$(pe_array_netlist) \
		$$(call lay_out,$(PE_ARRAY_FLOW)/$(3),$(pe_array_logs)/$(1).log) \
		|| { tail -30 $(pe_array_logs)/$(1).log; exit 1; }
	@grep -E "^($(1)|floorplan|scan|place|saved)" $(pe_array_logs)/$(1).log || true
endef

$(eval $(call pe_array_stage,floorplan,$(pe_array_netlist),floorplan.tcl,$(pe_array_floorplan_settings)))
$(eval $(call pe_array_stage,scan,$(PE_ARRAY_DIR)/floorplan.odb,scan_swap.tcl,))
$(eval $(call pe_array_stage,pdn,$(PE_ARRAY_DIR)/scan.odb,pdn.tcl,$(pe_array_pdn_settings)))
$(eval $(call pe_array_stage,place_global,$(PE_ARRAY_DIR)/pdn.odb,place_global.tcl,$(pe_array_place_settings)))
$(eval $(call pe_array_stage,stitch,$(PE_ARRAY_DIR)/place_global.odb,scan_stitch.tcl,$(pe_array_place_settings)))
$(eval $(call pe_array_stage,place,$(PE_ARRAY_DIR)/stitch.odb,place.tcl,$(pe_array_place_settings)))

# Settings of the stages that time both corners
# Cells that the repairs must not pick: clock gates and latches other than
# the instantiated ones, tristate drivers, the scan flop with set and reset,
# and the diode, which only the antenna repair places.
pe_array_corner_settings = LIBERTY_FAST="$(LIBERTY_FAST)" \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sdfbbp_1 sg13g2_antennanp"
pe_array_corner_inputs := $(PE_ARRAY_FLOW)/load_corners.tcl $(PE_ARRAY_SHIFT_SDC)

# Clock tree
# Leaves of 8 at most, for the Liberty fanout limit, and 0.15 ns of skew at
# most. Hold is repaired to 0.1 ns, which covers the spread between the
# placement's wire estimate and extraction at the fast corner.
# The leaves aim at a slew of 0.10 ns at the registers, that of release
# 1.3's tree (102 ps) and under sign-off's 150 ps at the typical corner.
# With the builder's own aim of 84 ps, each gated branch, 16 registers
# across the row, took leaves of about 4 registers: 1,509 buffers, 1,128 of
# them sg13g2_buf_8, and the tree and the repairs after it added 41,600 um2.
# At 0.10 ns, with the gates clear of the straps, they add 37,200 um2 with
# 1,441 buffers. At 0.12 ns they added 31,600 um2, but the chip's clock
# insertion then read 3.585 ns by the flow's extraction, over its 3.5 ns
# limit (run 033's record).
pe_array_cts_settings = $(pe_array_corner_settings) CTS_BUFFERS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
	CTS_ROOT_BUFFER=sg13g2_buf_16 CTS_CLUSTER_SIZE=8 CTS_MAX_SKEW=0.15 CTS_MAX_SLEW=0.10 SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 \
	CLOCK_GATE_CELL=sg13g2_slgcp_1

$(eval $(call pe_array_stage,tree,$(PE_ARRAY_DIR)/place.odb,cts.tcl,$$(pe_array_cts_settings),$(pe_array_corner_inputs)))

# Hold in the shift mode, on the tree
pe_array_shift_settings = $(pe_array_corner_settings) CLOCK_TREE_BUILT=1 HOLD_MARGIN=0.1 SDC_FILE=$(PE_ARRAY_SHIFT_SDC)

$(eval $(call pe_array_stage,cts,$(PE_ARRAY_DIR)/tree.odb,cts_shift.tcl,$$(pe_array_shift_settings),$(pe_array_corner_inputs)))

# Routing
# The horizontal layers keep a smaller reserve than the vertical ones, since
# the rows carry about three times the vertical demand; the placement report
# routes with the same reserves. At 11 rows a PE, Metal3 ran over its reserve
# of 0.15 by 1 or 2 tracks on 2 gcell edges of the logic rows, each with
# free tracks, and 0.12 cleared them (run 021). The Metal5 supply straps
# take 7 of the 99 Metal5 tracks of each PE row; with them Metal3 ran over
# 0.12 by 1 track on one gcell edge, and 0.10 clears it (run 025). Lowering
# Metal5's reserve to 0.10 instead cleared it too, but left 0.13 ns less
# setup slack after routing. The gated trees of the row copies and count bits
# ran over these reserves by 1 to 4 tracks on single gcell edges, each with
# free tracks, and Metal3 at 0.08 with Metal5 at 0.10 clears them. The
# write select's cleared load bits and its 20 array-wide nets add 6% to the
# global routes' demand, and at those reserves they ran over by 26 tracks
# beside the middle strip (run 031). Metal5 at 0.04 clears them. With the
# clock tree's slew aim of 0.10 ns and the row gates clear of the straps,
# Metal3 at 0.10 held 34.8% of the die with its fill, under the kit's 35%,
# since it drew 29.0% against 30.0% before. Metal5 at 0.06 leaves Metal3
# 35.2% (fill 6.2%); Metal3 at 0.06, 0.08, 0.11 and 0.12 gave 35.0%, 34.4%,
# 34.8% and 35.4%, but at 0.12 the chip's clock insertion read 3.742 ns by
# the flow's extraction. All of them route with no edge over (run 033's
# record).
pe_array_routing_adjustments := Metal2 0.3 Metal3 0.10 Metal4 0.3 Metal5 0.06

# Signals stay on Metal2 to Metal5, with pin access on Metal1; TopMetal1
# holds the supply straps alone. The fillers hold no decoupling cells, whose
# Metal1 breaks the kit's rule M1.b.
pe_array_route_settings = $(pe_array_corner_settings) CLOCK_TREE_BUILT=1 REPORT_DIR=$(PE_ARRAY_DIR)/reports \
	ROUTING_ADJUSTMENTS="$(pe_array_routing_adjustments)" SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 \
	DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	BOTTOM_LAYER=Metal2 TOP_LAYER=Metal5 PIN_STRIP=2.0 PIN_LANE=1.0

$(eval $(call pe_array_stage,route,$(PE_ARRAY_DIR)/cts.odb,route.tcl,$$(pe_array_route_settings),$(pe_array_corner_inputs)))

# Extraction and the last repair on the routed layout
# The repair runs only where an end misses, or a net breaks a limit, on the
# extracted wires at either corner. It leaves the database that sign-off
# reads, its DEF and a netlist without fillers and diodes.
pe_array_final_settings = $(pe_array_route_settings) RCX_RULES=$(PLATFORM)/IHP_rcx_patterns.rules \
	SPEF_DIR=$(PE_ARRAY_DIR)/spef SETUP_MARGIN=0.0 HOLD_MARGIN=0.02 \
	PHYSICAL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp"

$(eval $(call pe_array_stage,final,$(PE_ARRAY_DIR)/route.odb,eco.tcl,$$(pe_array_final_settings),$(pe_array_corner_inputs) \
	$(PE_ARRAY_FLOW)/extract.tcl $(PE_ARRAY_FLOW)/port_buffers.tcl))

# Report timing, cells, utilization and overflow at placement
pe_array_reports := $(PE_ARRAY_DIR)/reports
pe_array_report_settings := ROUTING_ADJUSTMENTS="$(pe_array_routing_adjustments)" REPORT_HOOK=$(REPORT_HOOK)

$(PE_ARRAY_DIR)/reports.key: $(PE_ARRAY_DIR)/place.odb $(PE_ARRAY_FLOW)/reports.tcl $(PE_ARRAY_FLOW)/load.tcl $(REPORT_HOOK) $(PE_ARRAY_SDC) FORCE
	$(call refresh_key,$^,$(pe_array_report_settings) $(pe_array_session))

$(pe_array_reports)/place.txt: $(PE_ARRAY_DIR)/reports.key
	@mkdir -p $(pe_array_logs) $(pe_array_reports)
	@echo "reports: timing, cells and overflow of the placement"
	@$(pe_array_report_settings) $(pe_array_session) STAGE_INPUT=$(PE_ARRAY_DIR)/place.odb REPORT_DIR=$(pe_array_reports) \
		$(call lay_out,$(PE_ARRAY_FLOW)/reports.tcl,$(pe_array_logs)/reports.log) \
		|| { tail -30 $(pe_array_logs)/reports.log; exit 1; }
	@awk '/^Total/ { total = $$NF } END { if (total == "") exit 1; print "global_route_overflow " total }' \
		$(pe_array_logs)/reports.log >> $@ || { echo "reports: no congestion report in the log"; rm -f $@; exit 1; }
	@cat $@
	@python3 $(PE_ARRAY_FLOW)/pe_grid.py $(PE_ARRAY_DIR)/place.def --report $(pe_array_reports)/pe_grid.txt \
		--picture $(PE_ARRAY_DIR)/pe_grid.png

# Draw the placement
pe_array-picture: $(PE_ARRAY_DIR)/place.png

$(PE_ARRAY_DIR)/place.png: $(PE_ARRAY_DIR)/place.odb $(PE_ARRAY_FLOW)/picture.tcl
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF)" PICTURE_DEF=$(PE_ARRAY_DIR)/place.def PICTURE=$@ \
		openroad -exit -no_init -no_splash -threads $(THREADS) $(PE_ARRAY_FLOW)/picture.tcl > $(pe_array_logs)/picture.log 2>&1 \
		|| { tail -20 $(pe_array_logs)/picture.log; exit 1; }
	@echo "picture: wrote $@"

# Merge the kit's cell layouts into the routed DEF, fill it, and draw the result
pe_array_final := $(PE_ARRAY_DIR)/final
pe_array_merged := $(PE_ARRAY_DIR)/merged/pe_array.gds
pe_array_gds_settings := LEF_FILES="$(TECH_LEF) $(CELL_LEF)" LAYER_MAP=$(PLATFORM)/sg13g2.map \
	CELL_GDS=$(PLATFORM)/gds/sg13g2_stdcell.gds TOP=pe_array

$(pe_array_merged): $(PE_ARRAY_DIR)/final.odb $(PE_ARRAY_FLOW)/gds.py
	@mkdir -p $(pe_array_logs) $(@D)
	@$(pe_array_gds_settings) GDS_DEF=$(pe_array_final)/pe_array.def GDS=$@ \
		$(PYTHON_EXE) $(PE_ARRAY_FLOW)/gds.py > $(pe_array_logs)/gds.log 2>&1 \
		|| { tail -20 $(pe_array_logs)/gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(pe_array_logs)/gds.log

# Fill
# Metal fill keeps 2.5 um off the die's edge, the abstract's 2 um pin strip
# and a clearance, and the top metals' fill 5 um, clear of the top's straps
# that end at the partition. The top's TopMetal2 straps, 10 um wide and 80 um
# apart, cross the partition east to west, so TopMetal2 fill leaves a lane of
# 24 um for each, centred 40 um above the die's bottom edge and every 80 um
# up: the strap and the kit's 3 um to fill on each side, with 4 um to spare.
pe_array_fill_settings := TOP=pe_array EDGE_CLEARANCE=2.5 TOP_METAL_EDGE_CLEARANCE=5.0 \
	LANE_PITCH=80.0 LANE_CENTRE=40.0 LANE_WIDTH=24.0

$(pe_array_final)/pe_array.gds: $(pe_array_merged) $(PE_ARRAY_FLOW)/fill.py
	@$(pe_array_fill_settings) GDS_IN=$< GDS_OUT=$@ \
		$(PYTHON_EXE) $(PE_ARRAY_FLOW)/fill.py > $(pe_array_logs)/fill.log 2>&1 \
		|| { tail -20 $(pe_array_logs)/fill.log; rm -f $@; exit 1; }
	@grep "^fill:" $(pe_array_logs)/fill.log

$(PE_ARRAY_DIR)/final.png: $(PE_ARRAY_DIR)/final.odb $(PE_ARRAY_FLOW)/picture.tcl
	@QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEF)" PICTURE_DEF=$(pe_array_final)/pe_array.def PICTURE=$@ \
		openroad -exit -no_init -no_splash -threads $(THREADS) $(PE_ARRAY_FLOW)/picture.tcl > $(pe_array_logs)/final_picture.log 2>&1 \
		|| { tail -20 $(pe_array_logs)/final_picture.log; exit 1; }
	@echo "picture: wrote $@"

pe_array-gds: $(pe_array_final)/pe_array.gds $(PE_ARRAY_DIR)/final.png

# Netlist of the partition for the chip's LVS
# The chip's LVS takes a partition that is not signed off only with its
# netlist; the partition's sign-off is open on its Metal5 density (run 021).
PARTITION_CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
$(pe_array_final)/pe_array.cdl: $(PE_ARRAY_DIR)/final.odb $(PE_ARRAY_FLOW)/cdl.tcl
	@STAGE_INPUT=$< CELL_CDL=$(PARTITION_CELL_CDL) CDL_OUTPUT=$@ \
		$(call lay_out,$(PE_ARRAY_FLOW)/cdl.tcl,$(pe_array_logs)/cdl.log) || { tail -20 $(pe_array_logs)/cdl.log; exit 1; }
	@grep "^cdl:" $(pe_array_logs)/cdl.log

pe_array-cdl: $(pe_array_final)/pe_array.cdl
.PHONY: pe_array-cdl

# Prove the synthesized and the placed netlist against the RTL
# The scan outputs leave the reference, since the chains exist only in the
# layout, and the scan enable is held low.
pe_array_reference := $(PE_ARRAY_DIR)/proof/reference.v

$(PE_ARRAY_DIR)/reference.key: $(PE_ARRAY_SOURCES) tools/flow.mk FORCE
	$(call refresh_key,$^,$(LIBERTY_SLOW))

$(pe_array_reference): $(PE_ARRAY_DIR)/reference.key
	@mkdir -p $(@D) $(pe_array_logs)
	@echo "proof: reference of the RTL"
	@$(call write_reference,pe_array,$(LIBERTY_SLOW),$@,$(PE_ARRAY_SOURCES),scan_out,$(pe_array_logs)/reference.log) \
		|| { tail -20 $(pe_array_logs)/reference.log; exit 1; }

pe_array-proof: $(pe_array_netlist) $(pe_array_reference)
	@$(call prove,$(PE_ARRAY_DIR)/proof/synth,pe_array,$(pe_array_reference),$(pe_array_netlist),$(PE_ARRAY_DIR)/synth/hints,$(LIBERTY_SLOW),scan_out,scan_en=0)

$(PE_ARRAY_DIR)/place.v: $(PE_ARRAY_DIR)/place.odb $(PE_ARRAY_FLOW)/netlist.tcl
	@STAGE_INPUT=$< NETLIST_OUTPUT=$@ $(call lay_out,$(PE_ARRAY_FLOW)/netlist.tcl,$(pe_array_logs)/netlist.log) \
		|| { tail -20 $(pe_array_logs)/netlist.log; exit 1; }

pe_array-proof-place: $(PE_ARRAY_DIR)/place.v $(pe_array_reference)
	@$(call prove,$(PE_ARRAY_DIR)/proof/place,pe_array,$(pe_array_reference),$<,$(PE_ARRAY_DIR)/synth/hints,$(LIBERTY_SLOW),scan_out,scan_en=0)

# Check constraints, placement and supplies of the placed database in both modes
pe_array_checks := $(PE_ARRAY_DIR)/checks

pe_array-checks: $(PE_ARRAY_DIR)/place.odb
	@mkdir -p $(pe_array_checks)/func $(pe_array_checks)/shift
	@$(pe_array_session) STAGE_INPUT=$< CHECK_DIR=$(pe_array_checks)/func \
		$(call lay_out,$(PE_ARRAY_FLOW)/checks.tcl,$(pe_array_logs)/checks_func.log); \
		status=$$?; grep "^checks:" $(pe_array_logs)/checks_func.log; exit $$status
	@$(pe_array_session) SDC_FILE=$(PE_ARRAY_SHIFT_SDC) STAGE_INPUT=$< CHECK_DIR=$(pe_array_checks)/shift \
		$(call lay_out,$(PE_ARRAY_FLOW)/checks.tcl,$(pe_array_logs)/checks_shift.log); \
		status=$$?; grep "^checks:" $(pe_array_logs)/checks_shift.log; exit $$status

# The same checks on the routed layout, where the scan links carry the
# hold repair's delay cells
pe_array-checks-final: $(PE_ARRAY_DIR)/final.odb
	@mkdir -p $(pe_array_checks)/final_func $(pe_array_checks)/final_shift
	@$(pe_array_session) STAGE_INPUT=$< CHECK_DIR=$(pe_array_checks)/final_func \
		$(call lay_out,$(PE_ARRAY_FLOW)/checks.tcl,$(pe_array_logs)/checks_final_func.log); \
		status=$$?; grep "^checks:" $(pe_array_logs)/checks_final_func.log; exit $$status
	@$(pe_array_session) SDC_FILE=$(PE_ARRAY_SHIFT_SDC) STAGE_INPUT=$< CHECK_DIR=$(pe_array_checks)/final_shift \
		$(call lay_out,$(PE_ARRAY_FLOW)/checks.tcl,$(pe_array_logs)/checks_final_shift.log); \
		status=$$?; grep "^checks:" $(pe_array_logs)/checks_final_shift.log; exit $$status

# Write the partition's abstract and timing views from the routed layout
# Each corner gets a session of its own, with that corner's cells and
# extracted wires, from constraints without the port drivers, which the top's
# own cells replace. The typical view takes the nominal extraction.
pe_array_views := $(PE_ARRAY_DIR)/views
pe_array_view_settings := VIEW_PIN_STRIP=2.0
pe_array_spef_slow := slow
pe_array_spef_typ := nominal
pe_array_spef_fast := fast

$(pe_array_views)/pe_array_views.sdc: $(PE_ARRAY_SDC)
	@mkdir -p $(@D)
	@grep -v set_driving_cell $< > $@
	@echo "views: constraints without drivers in $@"

$(pe_array_views)/pe_array_%.lib: $(PE_ARRAY_DIR)/final.odb $(pe_array_views)/pe_array_views.sdc $(PE_ARRAY_FLOW)/views.tcl
	@mkdir -p $(pe_array_logs)
	@$(pe_array_session) $(pe_array_view_settings) STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBERTY=$(LIBERTY_$(shell echo $* | tr a-z A-Z)) \
		VIEW_SPEF=$(PE_ARRAY_DIR)/spef/$(pe_array_spef_$*).spef VIEW_SDC=$(pe_array_views)/pe_array_views.sdc \
		VIEW_LIB=$@ VIEW_LEF=$(pe_array_views)/pe_array.lef \
		$(call lay_out,$(PE_ARRAY_FLOW)/views.tcl,$(pe_array_logs)/views_$*.log) \
		|| { tail -20 $(pe_array_logs)/views_$*.log; exit 1; }
	@grep "^views:" $(pe_array_logs)/views_$*.log

$(pe_array_views)/pe_array.lef: $(pe_array_views)/pe_array_slow.lib

pe_array-final-views: $(pe_array_views)/pe_array.lef $(pe_array_views)/pe_array_slow.lib \
	$(pe_array_views)/pe_array_typ.lib $(pe_array_views)/pe_array_fast.lib

pe_array-views: pe_array-final-views

# Sign off the routed partition, a whole run
# PE_ARRAY_SIGNOFF_FLAGS=--record renews the partition's row of the run
# figures, after a change that moves them.
PE_ARRAY_SIGNOFF_FLAGS ?=

pe_array-signoff: pe_array-gds pe_array-final-views
	@mkdir -p $(pe_array_logs)
	@echo "signoff: pe_array, whole run into build/signoff/pe_array"
	@start=$$SECONDS; signoff run signoff/pe_array.toml --out build/signoff/pe_array -j $(PE_ARRAY_THREADS) $(PE_ARRAY_SIGNOFF_FLAGS) \
		> $(pe_array_logs)/signoff.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|ERROR|OPEN|N/A|signoff)|^ +(fail|error)" $(pe_array_logs)/signoff.log; \
	echo "signoff: exit $$status after $$((SECONDS - start)) s"; exit $$status

# Continuous integration: through placement, with the layout checks, the
# equivalence of the synthesized netlist and the early sign-off checks
ci-pe_array:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory pe_array-reports pe_array-checks pe_array-proof && \
	echo "ci-pe_array: early sign-off checks" && \
	signoff run signoff/pe_array.toml --early $(PE_ARRAY_DIR)/place.def --out build/signoff/pe_array.early \
		> $(pe_array_logs)/signoff_early.log 2>&1; \
	status=$$?; tail -8 $(pe_array_logs)/signoff_early.log; \
	echo "ci-pe_array: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) in $$((SECONDS - start)) s"; \
	exit $$status
