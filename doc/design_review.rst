Aukiview-VPU design review
==========================

The plan was reviewed before design work by reading and arithmetic against
the statement of work, by reviewers who had no part in it. Each finding below
was shown with a failing case, and the plan was changed as stated. The last
column names the test or run that covers the finding; where it does not
exist yet, the row says so.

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
       The ring wraps every 32 tiles.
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
