Aukiview-VPU integration notes
==============================

Aukiview-VPU is a 128 x 128-pixel vision sensor in IHP SG13G2 that runs at
140 MHz. The die is 2,680 x 3,270 um with a core of 1,979.52 x 2,566.62 um.
It holds the pixel-array macro from the sensor team (``u_pixel_array``,
1,440 x 1,600 um, placed at (620.16, 1288.16) um, orientation N), the
hardened PE array (``u_pe_array``, 1,237.44 x 672.84 um, at (707.04, 472.50)
um), eight SRAMs and a ring of 60 pads. This page describes release 1.4.1.
It has release 1.3's function at the chip's pins, with both levels laid out
again: release 1.4 mended a defect of release 1.3's partition (a load row
write beside a masked memory write of the same bit now lands in the PEs
whose write is skipped), and release 1.4.1 lays that partition out with a
clock tree of fewer buffers and the chip with the partition's new views. The chip's
loader never lands a load beside an instruction write, so the chip's
programs behave as in release 1.3. It has lost-row recovery (see Lost rows
below), clock gating at both levels and spare cells for metal-only fixes
(see Metal-only fixes below). Figures are from run 033 on release 1.4.1's
layout: the partition's whole sign-off run (SIGNOFF PASS), the chip's
(SIGNOFF OPEN, with only the kit's density rules over the black-box pixel
array open) and the project's ten checks (utilization at 50.9%, halo,
sensor supplies, four-state outputs, scan shift, macro interface, clock,
flat timing, density and port reset), all of which passed. The generated
reports (doc/reports/, ``make reports``) give them in full. Pads, supplies
and outline are those of release 1.0.1.

Carrier and pinout
------------------

The chip has 60 pads for a 60-pin carrier: 33 signals, 12 core supplies,
8 I/O supplies and 7 sensor supplies. Every pin, its pad cell and its
function, and the pad order of each edge, are given in the interface
specification (doc/interface.rst, Pins). The pads as built are listed in
doc/pads.rst.

Pad ring and supplies
---------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Pad cell
     - Feeds
   * - VDD, VSS
     - 6 each
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - The core grid at 1.2 V: Metal1 rails, TopMetal1 straps north to
       south and TopMetal2 straps east to west, the SRAMs' own grids, the
       partition over its TopMetal1 pins, and the pixel array's readout
       logic (12 mA)
   * - IOVDD, IOVSS
     - 4 each
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - The pad ring at 3.3 V
   * - AVDD, AVSS, VRST
     - 3, 3 and 1
     - sg13g2_IOPadAnalog
     - The pixel array only

The sensor supplies are three nets of their own, each with a port on its
bond pads. Each runs from its pads on the top edge straight down on
TopMetal2 to the pixel array's top edge, and none joins the core grid, the
I/O ring or another sensor net. The core grid
does not cross the pixel area. You must keep the three nets apart on the
carrier too. The IR figures below assume that every VDD and VSS pad is
bonded, since sign-off feeds each rail at all six of its pads.

Sign-off's grid check found every supply net fed and connected, and the
project's sensor supply check passed on the DEF and the GDS (run 033). The
static IR drop on the workload, with the pixel array's 12 mA readout draw
and the partition's current drawn at its pins, is the sum of both levels
(run 033):

.. list-table::
   :header-rows: 1

   * - Rail
     - Chip
     - Partition
     - Sum
     - Limit
   * - VDD
     - 1.12%
     - 0.067%
     - 1.19%
     - 3%
   * - VSS
     - 1.06%
     - 0.053%
     - 1.115%
     - 3%

The chip's rows carry 45,356 decap cells (sg13g2_decap_8 and
sg13g2_decap_4, 0.56 mm2) in their free sites (run 033), which add on-die
decoupling and about 0.035 mW of leakage at the typical corner (run 031's
figure).

Sign-off's power check gives 47.6 mW on the workload at the typical corner
(run 033; release 1.1 65.6 mW): the partition's 5.5 mW from its own run, the SRAMs' 2.9 mW, the
pixel array's 14.4 mW readout draw, which the chip's limits state, and
11.8 mW in the pads. Release 1.0's figure of 122.4 mW held 57.2 mW that the
power analysis gave the seven analog pads' open padres pins: as inout pins
in the kit's Liberty they counted as drivers of their own 15 pF at the
analysis's default activity. The pads' Liberty that sign-off reads now
declares them inputs. doc/reports/power.rst breaks the figures down.

Merging the pixel array
-----------------------

The chip's GDS holds the pixel array as a black box: a cell named
``pixel_array`` with the LEF's pin shapes, one label a pin and the outline
on the boundary layer, and no devices. Fill keeps 30 um from that outline,
and the halo on its left, top and right holds nothing but the sensor
straps.

To merge the macro, replace the ``pixel_array`` cell of the chip's GDS with
the sensor team's cell of the same name, with its origin at the lower left
corner of the outline, as in the LEF. Its pins must lie
where the LEF puts them (macro/pixel_array/README.rst): the signal pins on
Metal2 at the bottom edge, VDD and VSS on TopMetal1 over the readout strip,
and AVDD, AVSS and VRST on TopMetal2 at the top edge. The placement's x
origin lies on the Metal2 track grid (a multiple of 0.48 um), so the pins
stay on their tracks.

DRC must then be run on the merged GDS. The kit's density rules over the
black box fail today (see the open items) and are judged only with the
macro's own layers in place. LVS needs the macro's netlist in place of its
stub.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Use
   * - clk
     - CLK
     - 7.142 ns (140 MHz), 40 ns in scan shift
     - Every register, the macro and the partition
   * - clk_div2
     - None (divider on clk)
     - 14.284 ns
     - DOUT and DOUT_VALID registers
   * - dout_clk
     - DOUT_CLK, output
     - 14.284 ns (70 MHz)
     - Forwarded to the receiver
   * - sclk
     - SPI_SCLK
     - 50 ns at the fastest (20 MHz)
     - SPI target

DOUT and DOUT_VALID change 3.57 ns after each rising DOUT_CLK edge. At the
pins, with 10 pF on every output, they are valid from 6.4 ns before to 2.0 ns
after the rising DOUT_CLK edge, and you sample them on that edge. The flat
timer gives +1.523 ns of setup (DOUT[13], slow corner) and +1.381
ns of hold (DOUT[12], fast corner) against that window (run 033). DOUT_CLK runs whenever
the chip is out of reset.

SPI_MOSI and SPI_CS_N are valid at the pins from 0 to 20 ns (40% of the
SCLK period) after the rising SCLK edge, and SPI_MISO is valid 20 ns before
the next rising edge. The least SPI margins of run 033 are +2.734 ns
from SPI_CS_N to SPI_MISO and +0.845 ns on RST_N's gate to SPI_MISO, whose
bound is one clk period from pin to pin.

TRIGGER is asynchronous and enters clk through a two-register synchronizer,
so it has no setup or hold at the pin. It must stay high, and low, for at
least two CLK cycles, because a shorter pulse can fall between two samples
and be lost. A triggered frame's first slot starts 3 to 4 cycles after the
rising edge. STROBE and IRQ are levels that change from 2.9 to 10 ns after
the CLK pin's edge.

The clock tree reaches every register of both levels within 3.351 ns of the
CLK pin with 0.441 ns of skew, the pixel array's internal clock and the
divided clock's registers included (flat, slow corner, sign-off's
extraction, run 033). Both are within their limits of 3.5 ns and 0.6 ns.

Resets
------

RST_N is asynchronous and active low. It asserts reset at once in every domain
but the result port and is released in clk through a two-register
synchronizer. Keep SPI_CS_N high while RST_N is released. The result port
takes RST_N through a synchronizer of its own, and DOUT_CLK stops low at a
beat boundary up to 3.5 cycles after RST_N falls, at the falling CLK edge
after the third rising edge. After a reset the sensor interface waits 544
cycles before its first strobe. A soft reset (CONTROL.SOFT_RESET) clears the
data path but not the registers, the memories, the PE array or the clocks. The
pins during each reset are given in the interface specification (Resets).

SPI and result port
-------------------

The SPI target uses mode 0, most significant bit first, with a 16-bit header
that selects a read or a write, a space (registers, program, model memories)
and an address. The result port sends each tile's 8-word record as 32 beats
of 16 bits on consecutive DOUT_CLK cycles with DOUT_VALID high. The
protocols, registers and record layout are given in the interface
specification (SPI target, Registers, Result port).

Lost rows
---------

Release 1.1 adds lost-row recovery to release 1.0.1. A row whose 16th beat
has not come by the 542nd CLK edge after its strobe is given up, and its
band still completes, so the frame goes on. The host sees the loss in three
places:

.. list-table::
   :header-rows: 1

   * - Where
     - Bit
     - Meaning
   * - STATUS
     - 5, ROW_LOST
     - Set when a row is given up; cleared by writing 1 to it
   * - IRQ_ENABLE
     - 5
     - IRQ follows ROW_LOST while set, as for bits 0 to 4
   * - Word 7 of a record
     - 7, row lost
     - 1 in the eight records of the band that lost a row, 0 in every other

You should discard the records that have the row-lost bit set. Only their
tile, frame, models matched and row-lost bit are defined. Release 1.0.1 sets none of these
bits, and a lost last row of a band stops its frame until a soft reset or
RST_N. The timing of a loss and its collisions with resets, writes and
waiting bands are given in the interface specification (Lost rows).

Test
----

Every register is a scan register. TEST_MODE high selects CLK in every clock
mux and bypasses the reset synchronizers, and SCAN_EN high shifts. Both are
tied low in the application.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Flops
     - Lockup latches
     - Shift cycles, pin to pin
   * - 0
     - SCAN_IN[0] to SCAN_OUT[0]
     - 3,632
     - 4
     - 3,631
   * - 1
     - SCAN_IN[1] to SCAN_OUT[1]
     - 3,630
     - 3
     - 3,630

Each chain enters its partition chain straight from the SCAN_IN pad, then
passes a lockup latch into a segment of the chip that ends on SCAN_OUT (run
033, project's scan shift check). Every clock gate opens while SCAN_EN is
high. Release 1.1's ten new registers sit six
on chain 0 and four on chain 1. The tester must keep to these times at the
pins, counted from the rising CLK edge of a 40 ns (25 MHz) period:

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing
     - Margin, run 033
   * - TEST_MODE
     - Held high for the whole test
     - Not timed (a constant)
   * - SCAN_EN
     - Changes exactly 8 ns (20%) after the rising edge
     - Setup +10.139 ns, hold +5.548 ns
   * - SCAN_IN, SPI_MOSI, SPI_CS_N
     - Change from 0 to 16 ns after the edge
     - SCAN_IN setup +20.484 ns, hold +0.360 ns at the fast corner
       (SCAN_IN[0])
   * - SCAN_OUT, SPI_MISO, STROBE, IRQ, DOUT, DOUT_VALID
     - Valid from 24 ns after the edge until the next rising edge
     - SCAN_OUT setup +13.925 ns, hold +3.389 ns
   * - DOUT_CLK
     - As the outputs, counted from the falling edge
     - Setup +13.380 ns, hold +3.588 ns
   * - RST_N
     - Changed only between patterns, with CLK stopped
     - Not timed

SCAN_EN must not change sooner, since it would race the clock into every
scan register, nor later, since the register that forms DOUT_CLK takes it at
the falling edge. Capture cycles are timed at the shift period too, so the
patterns must capture at 25 MHz.

Hand-off views
--------------

``make handoff`` writes the views of the chip's built layout into
build/handoff/aukiview, build/handoff/pe_array and build/handoff/pixel_array
(at commit 2fcf796, ``make aukiview-eco-handoff`` wrote release 1.1's into
build/handoff_eco): GDS, LEF, Liberty at
each corner (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C), netlists with
and without supply pins, SPEF at each corner and SDC for each mode (func,
shift).

For timing, read one corner in each session of the timer, since a session
with several corners gives the generated clocks the latency of another
corner. Read the kit's Liberty of that corner, the Liberty of the pixel
array and, for a timing of the chip alone, the partition's. Then read the
netlists without supply pins, the SPEF of that corner and the SDC of the
mode. For a flat timing read the partition's netlist in place of its
Liberty. In the static timer (sta 3.1.0) a second read_spef replaces the
first one's parasitics at that corner, so merge the partition's SPEF into
the chip's (scripts/merge_spef.py) rather than reading it with -path. The
SDCs source sign-off's helper (/opt/signoff/sdc.tcl), and the partition's
use its at_mean_arrival, so read them where it is installed. The pixel
array's Liberty states one set of typical figures at every corner, which the
SDCs derate by 10% each way.

For LVS and power, use the netlists with supply pins. The chip's GDS holds
the partition's GDS and the black box described above.

Metal-only fixes
----------------

Releases 1.2 and 1.3 place 119 spare cells in 17 groups over the top's dense
logic (the design plan, Spare cells). ``python3 scripts/spare_list.py
build/aukiview/final/aukiview.def`` lists them with their locations. A fix
that uses them changes the metal and via layers alone, so that the base
layers' masks are reused:

1. Pick the nearest group's cells for the new logic, and read the final
   database (build/aukiview/final.odb) in the layout tool.
2. On each spare used, clear dont_touch (``setDoNotTouch 0``) on the
   instance and on its group's tie net, disconnect its inputs from the tie
   and connect them and its output to the fix's nets (``dbITerm connect``).
   Never move, add or resize a cell.
3. Run ``global_route -start_incremental``, destroy the wires of every net
   whose pins changed (``odb::dbWire_destroy``), run ``global_route
   -end_incremental`` and then ``detailed_route``.
4. Extract, time both modes at the slow and fast corners, refill the metal
   layers and merge the GDS (``make aukiview-gds``), and run the whole
   sign-off.

A spare flop's CLK pin joins the nearest leaf net of the clock tree, never
the tree's trunk or a gate's enable, and its RESET_B joins the reset net of
its neighbours. The new load moves that leaf's arrival by a few picoseconds,
so check hold at the fast corner on the registers of that leaf. A spare
gate's output that leaves unused inputs on the tie keeps them there. Unused
spares stay tied, with dont_touch set.

Open items
----------

Each row of signoff/pending, with its figure. Over the die less the pixel
array and its 30 um halo, which is the area the chip draws, every layer is
within the kit's global range and every 800 um window clear of the pixel
array within its window range (scripts/check_density.py on release 1.4.1's
GDS, run 033, as on release 1.4's, 1.3's, 1.2's, 1.1's and 1.0.1's). The density rules below fail over the
whole die only because the black box holds no Activ, GatPoly or metal. At commit
2fcf796 the rows stood under the ECO's configuration (``aukiview_eco``) with
the same figures, and under the chip's (``aukiview``); later commits keep
the chip's alone.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - ``aukiview_eco:goals:nets_rerouted`` (release 1.1, commit 2fcf796)
     - The ECO rerouted 1,086 nets against the goal of 1,000 that was set
       from the plan's estimate before its first run: 410 nets of new
       cells, 168 of swept gates and 508 frozen nets whose wires changed,
       282 of them moved aside by the router. It says how far the layout
       moved, and bears on no function or limit
   * - ``aukiview:drc:rule/AFil.g``
     - Activ 39.8% over the chip's own area, 28.7% over the whole die,
       against 35%
   * - ``aukiview:drc:rule/GFil.g``
     - GatPoly 16.5% over the chip's own area, 12.0% over the whole die,
       against 15%
   * - ``aukiview:drc:rule/M1.j``
     - Metal1 47.5% over the chip's own area, 34.2% over the whole die,
       against 35%
   * - ``aukiview:drc:rule/M2.j``
     - Metal2 46.8% over the chip's own area, 33.5% over the whole die,
       against 35%
   * - ``aukiview:drc:rule/AFil.g2``
     - Activ under 25% in 20 windows of 800 um, each over the black box
   * - ``aukiview:drc:rule/M*Fil.h``
     - Metal1 to Metal5 under 25% in 16, 19, 15, 14 and 15 windows of
       800 um, each over the black box

The chip's global routing also ends one track over the adjusted capacity
at each of two tiles, with free tracks, by the partition's south-west
corner, and the detailed router leaves no marker (run 033).

The pixel array is a black box in this GDS, drawn as its pins and outline,
so the density rules over its 2.3 mm2 are judged only once its own GDS is
merged in its place. The partition passes every density rule on its own
die, its Metal5 with supply straps over its PE rows (37.6%) and its Metal3
at 35.24% against the kit's 35% (run 033).
