Aukiview-VPU design review
==========================

The plan was reviewed before design work by reading and arithmetic against
the statement of work. Each finding below
was shown with a failing case, and the plan was changed as stated. The last
column names the test or run that covers the finding; where it does not
exist yet, the row says so. Rows R29 to R38 come from the same kind of
review of release 1.1's lost-row recovery, against the plan and the
interface specification. Rows R39 to R43 come from a review of release
1.2's clock gating plan and RTL, by reading and arithmetic against run 028;
their fixes and runs are stated in each row as they stand. Rows R44 to R46
are defects of release 1.2's RTL, each shown with a failing case against
the interface specification or the plan and mended in release 1.3 (run
031); row R47 is such a defect of release 1.3's, mended in release 1.4
(run 032). Their bench cases are in the release 1.1 bench
patch and pass on the patched RTL in the simulator, outside sign-off; the
ECO's sign-off has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A one-word SPI write completes and SPI_CS_N rises before the
       ``clk`` side has taken the word. Resetting the whole SPI domain on
       SPI_CS_N clears the held word and flips the toggle back, so the word
       is lost or a word of zeros is written.
     - Serious
     - SPI_CS_N resets only the bit counter and the shift register. The held
       word, its address and the toggle are reset by RST_N alone.
     - Bench run ``reset_cs``: one, two and three words with SPI_CS_N rising
       at the earliest allowed time, each written exactly once.
   * - R2
     - The SPI reset is released by a synchronizer on SCLK, so the first two
       SCLK edges of the first transfer after RST_N are lost.
     - Serious
     - No synchronizer in the SPI domain. It is released when SPI_CS_N
       falls, and RST_N must be released while SPI_CS_N is high.
     - Bench run ``spi_first``: a read and a write as the first transfer
       after RST_N and after a soft reset, checked bit for bit.
   * - R3
     - A soft reset during beat 9 of a row restarts frame control while the
       macro still sends beats 10 to 15, which are taken as the start of
       row 0.
     - Serious
     - The soft reset includes the sensor interface, waits for the row's
       last beat, and beats are accepted only for a row that the chip
       strobed.
     - Bench run ``reset_soft``: a soft reset at each of the 16 beat
       positions and between rows, each in a fresh frame, each followed by
       a whole checked frame, and a double request.
   * - R4
     - With the loader fixed to memory bits 7 to 0, no model can be matched
       at depth 12, and the model count does not follow the depth.
     - Serious
     - Load instructions give a base address and a byte or bit-plane mode.
       Below 16 bits the model arrives plane by plane and the absolute
       difference is counted without being stored.
     - Reference model test at depths 12, 16 and 20 against the
       models-per-tile table, and the unit bench of ``pe_array`` at depths
       12 and 20; both pass.
   * - R5
     - A four-word record holds six moments and one 32-bit SAD, although
       about ten models fit in a tile.
     - Serious
     - Eight-word records with sixteen 16-bit SAD slots and a status word.
       The ring holds 32 records.
     - Bench run ``workload``: every SAD slot and status word of two frames.
   * - R6
     - MISO launched on the falling SCLK edge leaves about -1.2 ns of slack
       at the slow corner through a 30 mA pad into 10 pF.
     - Serious
     - MISO is launched on the rising edge just after the host samples, and
       its first bit is driven when SPI_CS_N falls, leaving 30 ns.
     - Sign-off timing of the routed chip (run 020): SPI_MISO meets its
       budget of 40% of the SCLK period at the pins, and the path from
       RST_N through the reset gate to SPI_MISO keeps +0.245 ns at the
       slow corner. The bench reads every register at 20 MHz.
   * - R7
     - On a 2,460 um die the bottom pad row is 1,820 um long for 24 pads of
       80 um, because the seal ring and bond pads take 140 um a side.
     - Serious
     - The die is the core plus about 350 um a side, about 2,700 x 3,360 um.
     - All 60 pads and bond pads stand inside the seal ring's offset on the
       frozen 2,690 x 3,370 um die, with the kit's seal ring in the GDS
       (run 020). Sign-off's DRC finds nothing at the pads but the kit's
       own bond pad markers, which it does not count, and LVS passes.
   * - R8
     - The partition and the accumulator strip were planned at 62 to 80%
       and 75% utilization.
     - Serious
     - The partition is sized at about 60% from its synthesized area and
       the strip is about 150 um.
     - Partition: 62.4% at placement and no overflow once the clock gates'
       strip was capped (runs 003 and 005). Chip: 44.9% of the core less
       the macro, the SRAMs and their halos on the frozen outline, against
       the 50% asked for; global routing leaves about 30 tiles one to three
       tracks over at TRB1's and the results ring's channel mouths, which
       detailed routing clears (runs 014 and 020).
   * - R9
     - A minimum-width buffered clock from the top-left pad to the right
       column is about 5 mm long and gives about 4.0 ns of insertion.
     - Serious
     - A root buffer drives two wide-wire branches placed by script, one
       down the left column and one along the top margin.
     - The trunk is built by script; the divider hangs on a tap of its own
       and the test muxes on the SRAM taps (runs 017 and 018). The flat
       insertion and skew script on the routed chip (run 020): 3.215 ns
       and 0.576 ns over every register of both levels, the divided
       clock's and the macro's internal clock, whose pin leads the mean by
       0.772 ns.
   * - R10
     - A turned SRAM's Metal4 supply stripes run parallel to Metal5 straps,
       which never cross them.
     - Moderate
     - Each SRAM gets a macro grid with TopMetal1 straps crossing its
       stripes.
     - Partition: IR drop 0.095% against its 1.0% (run 006 and the run on
       this RTL). Chip: sign-off's grid and IR checks pass (run 020).
   * - R11
     - A threshold written over SPI cannot reach a PE operand.
     - Moderate
     - Operand B can be a bit of a threshold register that the instruction
       selects.
     - Bench run ``threshold``: two frames at different thresholds with the
       same program.
   * - R12
     - RST_N falling just after a DOUT_CLK edge cuts the high phase to about
       1 ns and changes DOUT inside the receiver's hold window.
     - Moderate
     - DOUT, DOUT_VALID and DOUT_CLK take the synchronized reset, so the
       port stops at a beat boundary with DOUT_CLK low.
     - Bench run ``dout_reset``: RST_N at several clock phases, with pulse
       widths and the DOUT window checked.
   * - R13
     - The macro inputs were budgeted 2.6 ns before the register edge
       although the macro's pin is clocked 0.9 ns early.
     - Minor
     - The views take the worse reading of each datasheet figure, and the
       inputs are budgeted 3.5 ns before the register edge.
     - Sign-off timing passes at the macro's pins (run 020). The macro
       interface script: the outputs keep 2.517 ns, and ROW_ADDR[1] is
       0.081 ns short of the 3.5 ns register-edge budget while it keeps
       +0.123 ns at the pin (listed as pending; an estimate on the typical
       views).
   * - R14
     - Nothing may enter the halo, yet the sensor supplies must reach the
       macro from the top pads.
     - Noted
     - Only AVDD, AVSS and VRST cross the top halo, straight from their
       pads.
     - Halo script on the routed chip, DEF and GDS (run 020): nothing in
       the halos or over the pixels but the seven sensor supply straps,
       each straight down from its pad. The sensor supply script: each
       strap joins its pad to its pin apart from every other net, in the
       DEF and the GDS.
   * - R15
     - A threshold written between the instructions that compare bits 3 and
       4 makes the PEs compare against a mix of old and new bits (0x7F to
       0x80 gives 0x8F), with no error flag.
     - Serious
     - The sequencer keeps an active copy of the thresholds and loads it
       only when it starts tile 0 of a frame or starts running.
     - Bench run ``threshold``: a write in the middle of a frame, with every
       tile of the frame checked against one value.
   * - R16
     - With the divider held in reset, DOUT_VALID is cleared only by the
       first ``clk_div2`` edge after RST_N is released, but DOUT_CLK rises
       half a cycle earlier, so the receiver takes a beat that was never
       sent.
     - Serious
     - The port stays in reset, with DOUT_CLK low, until ``clk_div2`` has
       risen once after the release.
     - Bench runs ``reset_rst`` and ``dout_reset``: the first DOUT_CLK edge
       after the release samples DOUT_VALID low.
   * - R17
     - RST_N pulsed just after a row is strobed lets the sensor interface
       strobe row 0 while the macro still converts the old row, whose
       beats are then stored as row 0.
     - Serious
     - After RST_N or a soft reset the sensor interface drops every beat
       and issues no strobe for 544 cycles, the longest conversion plus 16
       beats.
     - Bench run ``row_reset``: RST_N just after a strobe, with only the
       run bits written again, and the next frame checked.
   * - R18
     - On the 50% outline the chip's global routing overflowed where the
       channels beside the partition open into the strip and the readout
       channel: the results ring's channel is crossed by 177 to 203 nets
       against the 169 counted, the reset and scan enable trees of the
       strip's 5,000 registers among them.
     - Serious
     - Channels sized at the routing reserves, 20 um SRAM register bands,
       the spare width to the results ring's channel, cells kept out of
       every channel's mouth, two-column strap vias, and no rows in the
       wire-only areas.
     - Run 023: global routing without a congested tile; run 024 routes
       from those guides.
   * - R19
     - The readout channel's busiest cut carries about 490 wires against
       the 367 counted: the TRBs' shared write bus, the program writes, the
       sequencer's and registers' wires and the loader's own.
     - Serious
     - The readout channel is at least 140 um; the die is 2,680 x 3,270 um,
       still inside the area goal.
     - Run 023: no congested tile in the readout channel.
   * - R20
     - The accumulator strip came out 113.4 um high, not 120, since the rows
       snapped the stack down, and its region stood 80% full.
     - Moderate
     - The strip is a whole number of rows (120.96 um), the core holds the
       stack in whole rows, and the result port's band is 25 um.
     - Run 023: the floorplan log; run 024 places the strip.
   * - R21
     - The divider register was placed 800 um from its clock buffer and
       test mux, and hold repair put delay cells on its output ahead of
       the clock buffer: the DOUT registers were clocked 3.9 to 4.2 ns after
       the CLK pad, against the 3.5 ns limit.
     - Serious
     - The divider, its buffer and its mux stand together over the DOUT_CLK
       pad with a clock tap of their own, and the clock buffer takes the
       register's output alone, held, with the data loads behind a buffer of
       their own, so that no repair delays the divided clock.
     - The clock check on run 024's layout: insertion 3.266 ns, skew
       0.390 ns.
   * - R22
     - The VDD TopMetal2 strap through the readout channel reached the
       ring on neither side, so the readout strip's 12 mA came through one
       TopMetal1 strap: an estimated 2.56% static drop on VDD.
     - Serious
     - A VDD strap of TopMetal2 runs through the readout channel from ring
       to ring, with vias onto every VDD strap of TopMetal1 it crosses, and
       the row under the macro, whose upper rail no strap via reached, is
       cut. The first layout of run 024 read 3.6% on VDD along that row.
     - Sign-off's IR check on run 024's layout: passed.
   * - R23
     - The partition at 11 rows a PE fills 72.6% of its outline, against
       about 60% planned, and had not been laid out when the chip's outline
       was chosen.
     - Moderate
     - The partition was laid out at 11 rows a PE, 74.1% of its core
       filled; its whole sign-off run ends OPEN, with only its Metal5
       density (32.7% against 35%) open.
     - Run 021.
   * - R24
     - The plan and the README still gave the old arrangement: a 150 um
       readout channel and strip, and a die of 2,690 x 3,370 um.
     - Minor
     - The plan's Floorplan section and the README give the new outline.
     - This document set, with run 024.
   * - R25
     - The partition's Metal5 held 32.7% of its die against the kit's global
       minimum of 35%: fill 1 um wide at 0.42 um from the wires reaches only
       9.7% of the die on that layer, and channels kept free for fill ran
       global routing over.
     - Moderate
     - A 2.6 um Metal5 supply strap over the middle of each PE row, where
       the signal wires used a quarter of the Metal5 tracks, joined to the
       TopMetal1 straps that it crosses; VSS and VDD take turns. Metal3's
       global-routing reserve goes from 0.12 to 0.10 for the horizontal
       demand that the straps move onto it.
     - Run 025: Metal5 36.7% (29.6% drawn, 7.1% fill), 0 overflow, 0 router
       markers; the partition's drc passes, density on.
   * - R26
     - The partition's abstract closes TopMetal1 only over its own straps
       and leaves its edge strip open on Metal1, so the top's grid ran a
       TopMetal1 strap 2 um inside its east edge and the router ran Metal1
       wires up to 2.9 um in, where the partition's fill begins 2.5 um in:
       53 TM1Fil.c and 1 M1Fil.c markers.
     - Serious
     - The top's grid cuts TopMetal1 back to 3 um off the partition; the
       top closes Metal1, Metal2 and Metal5 over the partition's outline and
       Metal3 and Metal4 inside its 2 um pin strip.
     - Run 025: the chip's drc passes every rule but the black box's
       density rules; no router marker at the partition's pins.
   * - R27
     - SCAN_IN[0] to the partition's first scan register held -0.017 ns
       of hold at the fast corner in flat timing of both levels on
       sign-off's extraction, +0.016 ns by sign-off with the partition's
       view and +0.285 ns on the flow's extraction, which reads the clock
       trunk to the west column about 0.28 ns faster; a path from a pad
       does not share the trunk.
     - Serious
     - The shift-mode ECO puts a delay cell in front of each of the
       partition's scan inputs whose hold on the flow's timing is under
       0.40 ns. On the trunk net, sign-off's extraction sums 4,154 ohm
       and the flow's 1,512 ohm, about what the default and the doubled
       width of its wires give; that sign-off's extractor does not credit
       the non-default width is inferred from these sums, not traced.
     - Run 025: the flat check failed on make signoff's layout. Run 026,
       make signoff from a clean checkout with the ECO: one delay cell, at
       scan input 0; sign-off's hold +0.064 ns and the flat check's
       +0.064 ns at the fast corner, both at another end.
   * - R28
     - The chip's sign-off gave 108.3 mW on the workload, 13.8 mW under run
       024's: the configuration named the partition's netlist for LVS, an
       entry kept from when the partition's own run was open, and sign-off
       then took the partition as a plain macro, judged no levels and
       counted only its timing view's power, which is none.
     - Moderate
     - The netlist entry is taken out, so that LVS takes the partition as
       checked by its own passing run, levels reads that run and power adds
       its 14.1 mW.
     - Run 026: on its layout with that configuration, lvs (29 items),
       levels and power passed, 122.42 mW; the release run made with it.
   * - R29
     - ROW_PERIOD 544, a lost row, and CONTROL.SOFT_RESET written during
       the wait: the plan starts the soft reset in the cycle in which
       ``row_busy`` first falls, and ``read_start`` could take slot r + 1
       in that cycle, so ROW_READ would rise inside the soft reset and the
       macro would start a conversion at edge 544. A held slot at a lower
       row period does the same.
     - Moderate
     - No strobe while a soft reset is pending or active. The RTL of
       release 1.0 already has both terms (``slot_hold`` holds a due slot
       while the reset is pending, and the soft-reset branch of
       ``sensor_if`` wins over ``read_start`` while it is active), so the
       fix adds no cell. The plan now requires both, and the interface
       specification adds the collision.
     - Release 1.1 bench, run ``row_lost``, cases ``soft_reset`` (request
       300 cycles into row 31's wait) and ``late_reset`` (the request while
       the given-up row still sends), with ROW_READ and ROW_RESET checked
       low from the request to the restart. Both pass on the patched RTL
       and fail on release 1.0.
   * - R30
     - ROW_PERIOD 544, row r's beats 20 cycles late (edges 532 to 547):
       beats 0 to 10 are taken and the row is given up at edge 543, but
       row r + 1's strobe at 544 comes while the macro still sends, so the
       macro ignores it and row r + 1 is lost at 1,087. A row 543 cycles
       late (beats at 1,055 to 1,070) fills row r + 1's window, and row
       r + 1 completes with row r's pixels and no flag.
     - Moderate
     - The next strobe waits until DATA_VALID has been low at the edge two
       before it (edge 550 in the first case). ``row_busy`` stays high
       while ``data_valid_q`` holds a beat other than the row's 16th, which
       takes two cells and no register. A row that starts sending only
       after that check makes the macro ignore the next strobe, and the
       next row is then lost and flagged, unless the late row's beats fill
       its window. This last case is stated as a limitation, since no check
       at the chip can tell it from a good row.
     - Release 1.1 bench, run ``row_lost``, case ``late``: row 15 sends on
       edges 532 to 547 at ROW_PERIOD 544, row 16 strobes at edge 550 and
       band 1 is exact. Rows 40 and 543 cycles late are not tested, the
       second being the stated limitation.
   * - R31
     - Triggered mode, ROW_PERIOD 544 and a program of about 2,886 cycles a
       tile, so bands wait for buffers. Band 0's row 15 is lost while the
       sequencer waits for band 0, so band 0 completes at edge 543 in place
       of 528, its buffer is released 15 cycles later, and band 3 and every
       read and ROW_RESET after it move by 15 cycles. Rows reset before and
       read after the shift get 15 more cycles of exposure, so bands 3 to 7
       differ from the run without the loss and carry no flag. A late 16th
       beat inside the window does the same.
     - Moderate
     - Accepted as a limitation. The statement that later bands and frames
       are computed as with no loss is limited to frames in which no band
       waits for a buffer, and the specification states that such a wait
       can grow by up to 15 cycles.
     - Release 1.1 bench, run ``row_lost``, case ``buffer_wait``: bands
       that wait for a buffer while a row is lost, with FRAME_LATE and the
       flags checked. The 15-cycle shift of the later slots is the stated
       limitation and is not tested.
   * - R32
     - ROW_PERIOD 530, row r's 16th beat at edge 540: the row is complete,
       but ``row_busy`` stays high until edge 541 and holds slot r + 1,
       a hold that the specification defines only after a lost row. A late
       but complete last beat of row 127 also breaks the 70,000 cycles
       between frame completions.
     - Moderate
     - One rule for every row, in Frames of the interface specification:
       the next strobe comes no earlier than two edges after the 16th beat
       is taken or one edge after the row is given up, because
       ``row_busy`` falls in the cycle in which a row ends either way. Slot
       r + 1 above strobes at edge 542. The 70,000-cycle spacing is stated
       for beats at the edges 512 to 527.
     - Release 1.1 bench, run ``row_lost``: case ``late`` (16th beats at
       edges 540 and 542 at ROW_PERIOD 530, next strobes at 542 and 544)
       and case ``rows`` (beats at 528 to 543 at ROW_PERIOD 544, next
       strobe at 546).
   * - R33
     - ROW_PERIOD 530, every buffer free, row 15 lost: slot 16 is held 14
       cycles through ``slot_hold``, the signal that also holds a band that
       waits for a buffer, and the specification does not say whether
       FRAME_LATE is set.
     - Moderate
     - A hold for a row never sets FRAME_LATE. The new term goes into
       ``slot_hold`` only, and FRAME_LATE stays formed from ``band_wait``
       alone, as in release 1.0.
     - Release 1.1 bench, run ``row_lost``, cases ``frame_edge`` (row 3
       lost at ROW_PERIOD 530, not row 15) and ``late``, with FRAME_LATE
       checked at 0.
   * - R34
     - STROBE_LENGTH 4, ROW_PERIOD 530, row 1 lost and slot 2 held 14
       cycles: Frames gives STROBE 2,134 cycles (four slots) and Lost rows
       2,120 (its length in cycles).
     - Moderate
     - STROBE is defined once, in Frames, as STROBE_LENGTH times the row
       period in effect from the start of slot 0, whatever holds occur
       (2,120 cycles here). The strobe timer of release 1.0 already counts
       this way.
     - Release 1.1 bench, run ``row_lost``, cases ``frame_edge`` (5 x 530
       = 2,650 cycles over a hold) and ``late`` (STROBE_LENGTH 18, 9,792
       cycles over a hold). Both pass on release 1.0 too, whose timer
       already counts this way; both fail on a scratch copy of the RTL
       whose strobe timer pauses in a held slot.
   * - R35
     - ROW_PERIOD written as 100 acts as 530, so a lost row holds the next
       slot 14 cycles, but "544 - ROW_PERIOD" gives 444.
     - Minor
     - The hold is 544 minus the row period in effect.
     - Release 1.1 bench, run ``row_lost``, case ``frame_edge``, with
       ROW_PERIOD written as 100.
   * - R36
     - The nine flops were to join the top's scan segments "which the
       stitching orders by location". Stitching a routed database again
       reorders and reroutes whole chains, which is not a functional ECO. The
       45-net estimate left out the chain splices, the new sinks on the
       routed clock tree (skew, and hold at the fast corner), the new loads
       on ``rst_n`` and SCAN_EN, and the chain lengths that the scan shift
       check expects.
     - Moderate
     - The ECO splices each flop into the chain directly after its nearest
       existing flop and puts it on that flop's clock leaf, so no lockup
       latch is needed. The ECO's sign-off configuration states each
       chain's new length. The plan's estimate now counts the splices,
       the clock sinks, the reset and scan enable loads and the nets.
     - Not run yet. The ECO's sign-off will cover it: the scan shift check
       at the new chain lengths, hold at the fast corner in both modes, the
       clock check's insertion and skew, and the [frozen] check.
   * - R37
     - ``slot_hold`` also enables the slot timer, the row counter, the
       ROW_ADDR and ROW_RESET registers and the STROBE count, so the new
       path from the row timer ends at all of them. The new
       ``row_timer[9]`` term sits in the TRB write enable, which also drives
       the address select of all three buffers, ``u_trb2`` on the east
       corridor included. Registering the compare "if synthesis finds it
       long" does not apply to an ECO on a routed chip.
     - Minor
     - The timeout is a register from the start, set from a compare
       against 542 (10 flops in all). ``row_timer`` is cleared when its
       row ends, so ``beat_write`` is ``data_valid_q & row_timer[9]`` and
       the write enable keeps the depth of release 1.0. The plan lists the
       endpoints of the new path.
     - Not run yet. The ECO's timing sign-off: setup at the slow corner and
       hold at the fast corner, in both modes, at these endpoints.
   * - R38
     - The plan indexed ``band_lost`` by ``next_buffer``, which in
       ``sensor_if`` is the buffer that the next band takes. Read that way,
       tile ``8 b`` would take the flag of the band being filled.
     - Minor
     - The plan now names the sequencer's own ``next_buffer``, the buffer
       of the tile that WAIT_TILE takes. Indexing by ``load_buffer``, as
       first proposed, would give tile ``8 b`` the flag of band ``b - 1``,
       because ``load_buffer`` changes only at that same edge.
     - Release 1.1 bench: every case of ``row_lost`` and ``row_timeout``
       checks bit 7 of word 7 on every record, set on exactly the lost
       row's band.
   * - R39
     - The plan forms every enable from registers through a level or two of
       logic, so that it sets up at the gate's latch with the gate's clock
       up to 1 ns ahead of its registers. Many enables are deeper. The
       sequencer's decode, load, resume, loop, tile, frame and threshold
       gates take ``issue``, and the loop counter gates add the 9-bit
       ``loop_again`` compare behind it. The sensor interface's row
       address, row, beat and band gates and the two strobe gates take
       ``read_start`` or ``read_now``, the path of about eight levels
       through ``row_busy`` and ``slot_hold`` from release 1.1. The slot
       gate takes a 10-bit compare and the best-model gate a 16-bit one.
       Run 028 times the path from ``u_sequencer.next_tile[0]`` through
       ``issue`` to the decode register's hold select at 17 cells and
       +0.086 ns at the slow corner. At the latch of ``u_instruction_gate``
       the same path, credited with the a22oi and inverter that gating
       removes (about 0.3 ns), misses by about 0.6 ns at the plan's 1 ns
       lead, and by about 0.15 ns at the lead of this gate's own tree (the
       gate and one buffer level for its 44 registers, about 0.55 ns).
     - Serious
     - Give the lead a figure in the plan (the gate and the tree behind it,
       as the tree builder makes them) and gate no group whose enable path
       had less than that lead plus 0.2 ns of slack in run 028. Keep the
       hold multiplexers of the sequencer's decode fields (about 0.2 mW in
       the power breakdown) and of the registers behind ``read_start`` and
       ``read_now`` (under 0.1 mW together), or take an enable from
       registers a cycle earlier where the function allows it. List the
       deep enables that stay, with their slack, in the plan.
     - Run 030. The gates' enables were kept as the RTL has them and
       timed at every ``sg13g2_slgcp_1`` GATE pin in the func mode at the
       slow corner with propagated clocks: at global route the worst of the
       top's 65 gates had +0.82 ns, and on the routed layout with the
       flow's extraction +0.634 ns (``u_moment_acc.u_best_gate``, from
       ``sad[10]`` through the 16-bit compare), the next +0.843 ns. The
       partition's three new gate kinds have +2.52 ns at least (run 029).
       Sign-off's slack check passed every mode and corner (45 items). Not
       run: a separate list of the deep enables in the plan.
   * - R40
     - The plan says that the insertion (3.5 ns) and skew (0.6 ns) budgets
       hold over gated and ungated registers alike, although a gated
       register's clock passes one more cell. Run 028 leaves 0.143 ns of
       insertion (3.357 ns) and 0.123 ns of skew (2.880 to 3.357 ns, the
       macro's internal clock at 2.981 ns inside the range). An
       ``sg13g2_slgcp_1`` takes 0.29 ns from CLK to GCLK at the slow corner
       with 60 ps of clock slew into 39 fF. ``u_moment_acc.issued_tile[5]``,
       the latest ``clk`` register (3.264 ns), goes behind ``u_issued_gate``
       and arrives at about 3.55 ns, 0.05 ns over the insertion limit and
       0.07 ns over the skew limit. Nothing in the top's scripts evens gated
       leaves against ungated ones. ``cts.tcl`` takes each gate as a sink of
       its trunk end's tree, as a register would, and builds a tree behind
       it. ``clock_balance.tcl`` evens the taps by the mean of all their
       sinks, so gated leaves raise the target, and the SRAM taps (0.9 ns
       ahead of it) and the macro's pin (1.05 ns ahead of the mean) move
       later with it. In shift, a chain link from an ungated to a gated flop
       of one branch carries the same lead as hold skew, since the stitch
       takes both as one clock.
     - Serious
     - Make gated and ungated leaves arrive together. Reach every gate's
       CLK pin ahead of its tap's leaves by the gate and its tree (as the
       balance script already does for the macro's pin), or let the gate
       stand in place of the leaf buffer where it drives eight registers or
       fewer. Have ``clock_balance.tcl`` report the mean of gated and of
       ungated sinks on each tap and stop when they differ by more than
       0.1 ns. Derive the plan's clock budget again with the gate level in
       it (the plan's 0.8, 0.5 and 1.5 ns give 2.8 ns against the 3.357 ns
       measured).
     - cts.tcl builds the gates' trees first (commit 5881f17). On a placed
       trial the gated and ungated registers then came out at 2.89 to
       3.10 ns before the taps were balanced, against 2.72 to 4.20 ns from
       one pass. Run 030, routed: skew 0.524 ns, within 0.6 ns, once the
       divided clock's tree is delayed to the mean register arrival, and
       sign-off's clocks check and hold in both modes at the fast corner
       pass. Insertion is 3.566 ns against 3.5 ns (open, with
       ``u_moment_acc.issued_tile[1]`` behind ``u_issued_gate`` the
       latest): the mean register arrival is 3.213 ns, and gated leaves
       reach up to 0.35 ns past it, since the tree stage does not even
       them against the ungated ones. Not run: the log of gated and
       ungated means by tap.
   * - R41
     - ``u_dout_port.u_output_gate`` gates DOUT and DOUT_VALID on
       ``clk_div2``. The power breakdown lists ``dout_q`` as loading every
       cycle (0.049 mW for the whole group), so the plan's rule leaves it
       ungated. ``dout_valid_q`` is the chip's latest register (3.357 ns),
       so one gate (0.40 ns into the 17 clock pins) takes the insertion to
       about 3.76 ns. The DOUT registers already sit 0.19 ns after the
       ``clk`` mean (3.340 against 3.151 ns in the sign-off run), so they
       land about 0.59 ns from it, over sign-off's 500 ps for registers on
       port paths. ``cts.tcl`` looks for gates only on the trunk-end and
       SRAM-tap nets, and this gate hangs on the output of ``u_div2_mux``.
       It never enters ``clock_gates``, its GCLK net gets no tree and drives
       17 clock pins against the kit's fanout limit of 8, and the script's
       own check of gated branches passes it by. ``row_addr_q`` is gated
       too, though the breakdown finds only 1 of its 7 registers on a hold
       path (0.036 mW). It drives the macro's ROW_ADDR, in the group that
       kept +0.264 ns of setup at the slow corner (ROW_READ, run 028) and
       was padded for hold. ROW_ADDR's own slack is not in the reports, so
       the added 0.29 ns may or may not miss there. The register that forms
       DOUT_CLK stays ungated, as the plan says, and DOUT keeps setup to
       DOUT_CLK (+1.366 ns less the gate).
     - Serious
     - Take out ``u_output_gate`` and ``u_row_address_gate`` and keep
       ``dout_q``, ``dout_valid_q`` and ``row_addr_q`` as in release 1.1.
       Make ``cts.tcl`` walk through the clock muxes' outputs when it looks
       for gates, and stop on any ``sg13g2_slgcp_1`` that is not in
       ``clock_gates``.
     - Both gates are out (commit 1ca4f9b) and cts.tcl walks through the
       clock muxes (commit 5881f17). Not run yet on the layout: check-clock,
       sign-off's clocks and electrical checks, the DOUT port budgets in
       sign-off's slack, and check-macro-interface on ROW_ADDR.
   * - R42
     - The plan makes every enable exact, so that each gated register holds
       the value it would have held ungated, but no check shows it.
       Sign-off's equiv and rtl checks compare the netlist with the release
       1.2 RTL, where the gates already stand (proved as enables with
       SCAN_EN held at 0, as the partition's proof holds ``scan_en``), so a
       wrong enable passes them. A register-paired proof against release
       1.1 fails at states that the design never reaches. With
       ``beat_valid`` low and ``beat_data`` at 5, release 1.1 loads 5 into
       ``dout_q`` while the gate keeps it. The same holds for
       ``u_beat_gate`` (``beat_valid`` and ``beat_data`` zero outside a
       record), ``u_slot_gate`` (``slot_last`` at least 529, so that
       ``slot_timer >= slot_last`` excludes ``slot_hold``), the partition's
       count gates (count bits zero unless a count ran a cycle ago) and its
       counter gates (halves and sums zero outside the count tail).
     - Minor
     - Write each of these invariants in the plan beside its gate and
       assert it in the chip bench and the partition bench. Run one
       sequential equivalence of the release 1.1 RTL against the release 1.2
       RTL with SCAN_EN at 0, comparing the outputs only, with the proven
       invariants as assumptions.
     - In the partition, the gating testbench's probe asserts the count
       and counter invariants in every cycle, and each assertion failed on
       a scratch copy with its enable narrowed. Not run yet: the chip
       bench's runs ``workload``, ``reset_soft`` and ``dout_reset`` with the
       top's assertions, and the sequential equivalence run.
   * - R43
     - The partition gates the row copies with ``instruction_active |
       copy_active``, the cycles in which an instruction that writes a PE
       register or counts is in the input register or in the copy. An
       active instruction followed by no-ops with ``a_addr`` 5 and then 7
       leaves the copies at 5, where release 1.1 holds 7, and ``b_sel``,
       ``lut`` and the other fields stay stale until the next active
       instruction. The plan gates them by the cycles in which the
       instruction changes and keeps every gated register at its ungated
       value. The RTL also resets ``row_d_addr`` to 31 in place of 0. An
       idle copy has no write or count enable and the parked address, so
       no stale field reaches a PE register, a count or a port, and the
       difference shows only in scan and in equivalence with release 1.1.
     - Minor
     - State the partition's rule in the plan as the RTL has it. An idle
       copy keeps the last no-op it took, with the write address parked at
       31. The RTL keeps release 1.1's reset values (``row_d_addr`` at 0)
       and gates with ``instruction_active | ~copies_idle``, where
       ``copies_idle`` resets low, so the copies open on the first edge
       after reset and park the address. Every row shares the enable, so an
       idle row's operand A never feeds an active neighbour. Assert in the
       partition's gating testbench that, while ``copies_idle`` is set,
       every row copy holds write address 31 and no memory, mask, carry or
       count enable, so that none of those gates opens for it.
     - The gating testbench (seeds 1 to 3, depth 12) passes with the probe
       bound. Each of its assertions and its port checks failed on a
       scratch copy with the copy, count or counter enable narrowed, or
       with ``copies_idle`` reset high. The unit bench passes at depths 12
       and 20, and sign-off's mutants catch ``copies_idle`` inverted only
       through the gating testbench. Not run: the assertion in the chip
       bench, which is locked.
   * - R44
     - The sequencer is stopped in tile 3 before its record operation and
       started again, and tile 4 is recorded. ``moment_acc`` wrote each
       record into ring slot tile mod 32, while ``dout_port`` read the slots
       in order, one for each record written. The port sent slot 3, never
       written, at tile 4's record operation, and every later record one
       record operation late, until a reset.
     - Serious
     - ``moment_acc`` writes each record into the next slot by a 5-bit
       counter of its own, which steps after word 7 and which RST_N and the
       soft reset clear, as they clear the port's read counter. The tile
       number no longer indexes the ring.
     - Chip bench run ``dout_reset`` then ``ring_stop``: records of tiles 0,
       1, 2, 4 to 7 in order, none of tile 3, each within 100 cycles of its
       record instruction. It fails on release 1.2's RTL (tile 4's record
       1,637 cycles late) and passes on release 1.3's (run 031).
   * - R45
     - At the partition's ports an instruction with dest 1, 3 or
       ``carry_write`` lands at the same edge as a load row write. Each
       memory bit stored the load's bit ORed with the instruction's write
       bit, so the loaded bits of that row took the instruction's result,
       and in other rows the write bit took the load's bit as well. The
       chip's loader waits for every instruction ahead of a load, so the
       chip's programs never met it.
     - Minor
     - A bit that the load covers takes the load's bit, and the
       instruction's write bit takes the instruction's write, which wins
       where both hit one bit. A one-hot register of the write address
       clears the write bit out of each column's load bits. The plan's
       unit interface states the rule.
     - Unit bench test ``load_beside_write`` at depths 12 and 20 (dest 1
       beside and on a loaded bit, dest 3, ``carry_write``, and dest 2 and
       a masked write as controls). It fails on release 1.2's RTL and
       passes on release 1.3's (run 031).
   * - R46
     - RST_N falls during a record. The beat registers, which ``clk_div2``
       takes into DOUT and DOUT_VALID for up to two more edges, were
       cleared by RST_N at once, so a fall inside the setup window of such
       an edge could load a beat with some bits cleared, or a metastable
       DOUT_VALID. Zero-delay simulation cannot show it.
     - Serious
     - The beat registers take the port's synchronized reset
       (``port_enable``) instead of RST_N's asynchronous clear, and clear
       from the third edge on, where ``clk_div2`` no longer rises. The
       record's beats go on until then, as the interface specification's
       Resets table states.
     - Own check ``check_port_reset`` on the RTL and the routed netlist: no
       register that RST_N clears asynchronously feeds the DOUT and
       DOUT_VALID registers. It fails on release 1.2's RTL (``beat_data``,
       ``beat_valid``) and passes on release 1.3's (run 031). Bench run
       ``dout_reset`` checks the pins around five falls.
   * - R47
     - At the partition's ports a masked memory write lands at the same
       edge as a load row write that covers its bit, in a PE whose M is 0.
       Release 1.3 cleared the write bit out of the column's load bits and
       stored the write bit there, which is the old bit where the write is
       skipped, so the load's bit was lost (the plan, Unit interfaces,
       pe_array, and Processing element). The chip's loader never lands a
       load beside an instruction write.
     - Minor
     - Where the write is skipped the PE stores the column's load bit at
       the write address if the load covers it. A one-hot register of the
       write address's offset in the load's byte, set a cycle ahead, gives
       each column that bit, and the row copy marks such a write by
       setting both of its write flags.
     - Unit bench test ``masked_load_beside_write`` at depths 12 and 20
       (M 1 in columns 0 to 7, byte and plane loads of 1 beside a masked
       write of 0 and of 0 beside a masked write of 1, and a plane load
       beside the written bit as a control, then the first landing in each
       row); it fails on release 1.3's RTL (48 errors at each depth) and
       passes on release 1.4's. The gating
       bench's third random phase lets loads land beside any write; it
       fails on release 1.3's RTL with seeds 1 to 3 and passes on release
       1.4's (run 032).
