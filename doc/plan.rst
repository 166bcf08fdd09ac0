Aukiview-VPU design plan
========================

Aukiview-VPU is a 128 x 128-pixel vision sensor with pixel-parallel
processing. The sensor team's pixel-array macro converts one row at a time
and sends it to the chip as 16 beats of 64 bits. The chip writes the rows
into three tile-row buffers, loads each 16 x 16 tile into a 16 x 16 array of
bit-serial processing elements (PEs), runs a microcoded program on the tile,
sums the PE results by column into moment and SAD accumulators, and sends an
8-word result record for every tile out of a 16-bit port with a forwarded
70 MHz clock. An SPI target loads the program, the model tiles and the
registers. The chip is built in IHP SG13G2 and runs at 140 MHz (7.142 ns)
from the CLK pad.

The pins, registers and protocols are specified in the interface
specification (doc/interface.rst). This page covers the units, the
instruction set, the budgets, the floorplan, the clocks and resets, power and
test.

Data flow
---------

A frame is 128 rows, read in 8 bands of 16 rows. The bands use the three
tile-row buffers in turn (0, 1, 2, 0 and so on, continuing across frames, and
starting at 0 after a reset). Once a band is complete, its eight tiles
(16 x 16 pixels, tile number ``8 * band + column``) are processed in raster
order while the next band arrives in another buffer. For every tile the
program:

#. waits for the tile and loads its 256 pixels into the PEs (8 bits a PE),
#. binarizes the pixels against a threshold register,
#. sums the binary image into the moments m00, m10, m01, m20, m11 and m02,
#. computes the sum of absolute differences (SAD) between the tile and each
   loaded model tile,
#. writes the tile's result record into the results ring.

The output port sends each record as 32 beats of 16 bits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Function
   * - Pixel array
     - ``pixel_array`` (``u_pixel_array``)
     - Black box. Converts the addressed row and sends it as 16 beats of
       64 bits with DATA_VALID.
   * - Sensor interface
     - ``sensor_if``
     - Drives ROW_ADDR, ROW_READ and ROW_RESET, captures each beat in a
       register under the macro's data pins and writes it into the tile-row
       buffer one cycle later. It accepts beats only for a row that it
       strobed, inside that row's beat window, gives up a row whose beats do
       not all come and keeps a lost-row flag for each buffer.
   * - Tile-row buffers
     - ``sram_256x64`` (``u_trb0`` to ``u_trb2``)
     - One band each, at word ``16 * (row mod 16) + beat``.
   * - Loader
     - ``loader``
     - Reads a tile from a tile-row buffer, or a model tile from both model
       memories at once, and writes one PE row a cycle into the array.
   * - Model memories
     - ``sram_256x64`` (``u_model0``, ``u_model1``)
     - Sixteen model tiles. ``u_model0`` holds columns 0 to 7 of each model
       row, ``u_model1`` columns 8 to 15.
   * - Sequencer
     - ``sequencer`` with ``sram_256x48`` (``u_ucode0``, ``u_ucode1``)
     - 512-word program store, one bank per macro, selected by address bit 8.
       Issues one instruction a cycle, with two loop counters, jumps, and a
       wait for the next tile. Holds the active thresholds.
   * - PE array
     - ``pe_array`` (``u_pe_array``), hardened partition
     - 256 PEs, the instruction row registers, the load write path and the
       column counters.
   * - Moment accumulators
     - ``moment_acc``
     - Weights the 16 column counts and adds them into the 32-bit
       accumulators, keeps the SAD slots and writes the result record.
   * - Results ring
     - ``sram_256x64`` (``u_results``)
     - 32 records of 8 words. ``moment_acc`` writes each record into the
       next record slot and ``dout_port`` reads the slots in the same order,
       each with a 5-bit counter of its own that RST_N and the soft reset
       clear. The write counter steps after a record's word 7.
   * - Output port
     - ``dout_port``
     - Reads the ring and sends each word as four beats on ``clk_div2``.
   * - SPI target
     - ``spi_target``
     - Mode 0 target at up to 20 MHz, with a toggle handshake into ``clk``.
   * - Registers
     - ``register_file``
     - Control and status registers in the ``clk`` domain.
   * - Frame control
     - ``frame_ctrl``
     - Row slots, free-running and triggered frames, exposure, STROBE, IRQ and
       the soft reset.
   * - Clocks and resets
     - ``clock_reset``
     - Divider, DOUT_CLK register, test-mode clock muxes and reset
       synchronizers.
   * - Chip top
     - ``aukiview``
     - The 60 pads, the macro, the SRAMs, the partition and the units above.

Every SRAM is an RM_IHPSG13_1P macro behind a wrapper (``sram_256x64``,
``sram_256x48``) that ties the BIST port off, the bit mask to all ones and
A_DLY to 1. Clock gates (``clock_gate``, an sg13g2_slgcp_1 with its test
enable on SCAN_EN), clock muxes (``clock_mux``), clock buffers
(``clock_buffer``) and synchronizers (``sync_2ff``) are wrappers too.

Processing element
------------------

Each PE holds ``MEM_DEPTH`` bits of memory, a carry flag C and a mask flag M.
``MEM_DEPTH`` is a parameter of ``pe_array`` between 12 and 20, set to 12
(see Size). In every cycle
the PE at row ``r`` (north is row 0) and column ``c`` (west is column 0)
executes the broadcast instruction:

#. Operand A is memory bit ``a_addr``. An address at or above ``MEM_DEPTH``
   reads 0.
#. Operand B is selected by ``b_sel`` (table below).
#. With ``xor_mask`` set, X = M, else X = 0. A' = A xor X and
   B' = B xor ``invert_b`` xor X.
#. The result is R = ``lut[4*A' + 2*B' + C]`` and the majority is
   K = maj(A', B', C).
#. Writes take effect at the end of the cycle. A write to memory or carry is
   skipped where ``masked`` is set and M is 0. A memory write to an address
   at or above ``MEM_DEPTH`` is dropped.

.. list-table:: Operand B
   :header-rows: 1

   * - ``b_sel``
     - Operand B
   * - 0
     - Memory bit ``b_addr``
   * - 1
     - Operand A of the north neighbour (row ``r - 1``)
   * - 2
     - Operand A of the east neighbour (column ``c + 1``)
   * - 3
     - Operand A of the south neighbour (row ``r + 1``)
   * - 4
     - Operand A of the west neighbour (column ``c - 1``)
   * - 5
     - Bit ``b_addr[2:0]`` of threshold register ``b_addr[4:3]``
   * - 6
     - Own mask flag M
   * - 7
     - 0

A neighbour outside the tile reads 0. The neighbour's operand A is its memory
bit before the mask xor.

.. list-table:: Destination
   :header-rows: 1

   * - ``dest``
     - Write
   * - 0
     - None
   * - 1
     - Memory bit ``d_addr`` takes R (masked)
   * - 2
     - M takes R (never masked)
   * - 3
     - C takes R (masked)

With ``carry_write`` set and ``dest`` other than 3, C takes K (masked). An
addition of two bit-serial numbers is therefore one instruction a bit:
``lut`` = 0x96 (A' xor B' xor C) with ``carry_write``. A subtraction sets
C to 1 first and then uses ``invert_b``.

Every PE also forms its count bit, R, for the column counters. An instruction
with a summing operation (below) counts R in the rows it enables, and the
array sends the 16 column counts of 5 bits to ``moment_acc``.

Instruction set
---------------

An instruction is 48 bits. Bits 31 to 0 are the PE fields, executed by every
instruction except a load. Bits 47 and 46 give the class of the operation in
bits 45 to 32.

.. list-table:: PE fields
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``a_addr``
   * - 9:5
     - ``b_addr``
   * - 12:10
     - ``b_sel``
   * - 20:13
     - ``lut``
   * - 21
     - ``invert_b``
   * - 22
     - ``xor_mask``
   * - 27:23
     - ``d_addr``
   * - 29:28
     - ``dest``
   * - 30
     - ``carry_write``
   * - 31
     - ``masked``

.. list-table:: Operation classes
   :header-rows: 1

   * - Bits 47:46
     - Class
     - Bits 45:32
   * - 0
     - None
     - 0
   * - 1
     - Summing
     - ``kind`` (45:44), ``shift`` (43:41), ``row`` (40:37), 0 (36:32)
   * - 2
     - Sequencer
     - ``op`` (45:43), ``counter`` (42 for loops), ``value`` (40:32)
   * - 3
     - Load
     - ``source`` (45), ``plane_mode`` (44), ``model`` (43:40), ``plane``
       (39:37), ``base`` (36:32)

.. list-table:: Summing kinds
   :header-rows: 1

   * - ``kind``
     - Rows counted
     - Accumulation, with S0 = sum of c_x, S1 = sum of x c_x, S2 = sum of x^2 c_x over the column counts c_x
   * - 0
     - All
     - m00 += S0 << shift, m10 += S1 << shift, m20 += S2 << shift
   * - 1
     - Row ``row`` (y) only
     - m01 += (y S0) << shift, m11 += (y S1) << shift, m02 += (y^2 S0) << shift
   * - 2
     - All
     - SAD += S0 << shift
   * - 3
     - None
     - Control, by ``shift``: 0 clears the accumulators, the SAD slots, the
       model count and the best model; 1 stores SAD into slot ``row``,
       updates the count and the best model, and clears SAD; 2 writes the
       tile's record into the ring

Summing operations travel with the count through a fixed pipeline, so a
control operation acts after every count issued ahead of it. A PE result
reaches its accumulator 5 cycles after the PE executes, within the 6 cycles
that the budget allows.

.. list-table:: Sequencer operations
   :header-rows: 1

   * - ``op``
     - Name
     - Action
   * - 0
     - NOP
     - None
   * - 1
     - JUMP
     - Continue at ``value``
   * - 2
     - LOOP
     - Load loop counter ``counter`` with ``value`` and its start address
       with the address of the next instruction
   * - 3
     - ENDLOOP
     - If loop counter ``counter`` is not 0, decrement it and continue at its
       start address
   * - 4
     - WAIT_TILE
     - Stall until the next tile in order is complete in a tile-row buffer,
       then make it the current tile
   * - 5
     - HALT
     - Stop the sequencer and set STATUS.SEQ_HALTED

LOOP with ``value`` v runs its body v + 1 times (the counters have 9 bits).
Sequencer operations 6 and 7 and control codes 3 to 7 do nothing. SEQ_RUN
is registered on entry, so a start or stop acts one cycle after the register
write. HALT clears SEQ_RUN, so writing it 1 again starts the program at
PROGRAM_START. A stop keeps the tile order, the pending bands and the
frame number, so the next WAIT_TILE takes the next tile in order.

The record is read from the live accumulators during the 8 cycles after its
control operation reaches the accumulators, so a program must issue no
summing operation within 8 instructions after a record write. Every word of
a record is written, with the slots that no store has filled set to 0.
SAD accumulation saturates at 0xFFFF when it is stored and the moments wrap
at 32 bits. The model count counts store operations.

A load (class 3) copies a tile or a model into the PE memories. With
``source`` 0 it reads the current tile from its tile-row buffer; with 1 it
reads model ``model`` from both model memories. With ``plane_mode`` 0 each PE
receives its pixel's 8 bits at memory bits ``base`` to ``base + 7`` (bit 0 at
``base``); with 1 it receives bit ``plane`` of its pixel at memory bit
``base``. Bits above ``MEM_DEPTH - 1`` are dropped. The sequencer stalls
until the last row is written. The load of column 7 of a band releases its
buffer, after which the sensor interface may overwrite it, so a program must
load every tile of a band exactly once, in order.

Pipeline
--------

The instruction passes through five registers: the fetch register at the
program SRAM's pins (after a 2:1 bank mux), the decode register in
``sequencer``, the input register at the partition's west edge, the row
register of each PE row, and the PE's own flags and memory.

.. list-table:: Cycle counts
   :header-rows: 1

   * - Instruction
     - Cycles
   * - PE, summing or sequencer operation
     - 1
   * - Taken JUMP or ENDLOOP
     - 2 (the following instruction is squashed)
   * - WAIT_TILE with the tile ready
     - 1 (a WAIT_TILE that finds no tile is fetched again 3 cycles after
       the band arrives)
   * - Load of a tile
     - At most 40 (32 SRAM reads)
   * - Load of a model or a plane
     - At most 24 (16 SRAM reads of both model memories)

The loader writes a PE row only after every instruction ahead of the load has
executed, and the instruction after a load sees the loaded bits. The count of
a PE result is registered in the PE, reduced in two register stages of the
column counters and leaves the partition on ``sum_count``; ``moment_acc``
forms S0, S1 and S2 in one stage and accumulates in the next.

Thresholds
----------

Four 8-bit threshold registers are written over SPI. The sequencer keeps an
active copy, which it loads from the written values when it starts tile 0 of
a frame and when it starts running. A tile therefore always sees one set of
thresholds, old or new, even when the host writes during a frame.

Tile program and matching
-------------------------

The per-tile program (model/programs/tile.asm) is assembled by
model/assemble.py into a program image. It waits for the tile, loads its
pixels at bits 0 to 7, binarizes them against threshold 0 into bit 8
(pixel at least the threshold gives 1), counts bit 8 in all rows and then in
each row, and matches the tile against the loaded models.

The SAD against a model uses two passes over the pixel's bits. The first
pass compares pixel P and model value Q with the carry alone and stores the
sign s = (P < Q) in the mask flag. The second pass subtracts (P xor s) minus
(Q xor s), which is ``|P - Q|``, bit by bit with ``xor_mask``, and counts each
difference bit with the shift of its bit position. Nothing but the sign is
stored, so the difference needs no memory bits.

With 16 or more memory bits, a model is loaded as bytes at bits 8 to 15 and
both passes take 8 instructions. Below 16 bits the model does not fit next to
the pixel, so each pass loads the model one plane at a time into bit 9
(16 plane loads a model). The number of models matched per tile follows from
the cycles left in the tile budget:

.. list-table:: Models matched per tile
   :header-rows: 1

   * - MEM_DEPTH
     - Load mode
     - Cycles a model
     - Models a tile
   * - 12 to 15
     - Plane
     - 402
     - 2
   * - 16 to 20
     - Byte
     - 42
     - 16 (the budget would allow 24, the record holds 16)

The figures come from the reference model (model/aukiview_model.py) running
the assembled programs; the table is checked by its test at depths 12, 16
and 20.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - Frame
     - 70,000 cycles
     - 140 MHz / 2,000 frames/s
   * - Tile
     - 1,093 cycles
     - 70,000 / 64 tiles
   * - Row slot
     - 544 cycles (ROW_PERIOD), 546 at most
     - 128 slots in 69,632 cycles, leaving 368 for blanking
   * - Conversion
     - 512 cycles, then 16 beats
     - The macro's figure as the model assumes it; 528 cycles fit a 544-cycle slot
   * - Band
     - 8,704 cycles
     - 16 slots, for 8 tiles of at most 1,088 cycles
   * - Tile load
     - At most 40 cycles
     - 32 reads of 64 bits, within the 64 allowed
   * - Binarization and moments
     - 27 cycles
     - 8 for the comparison, 17 counts, 2 for control
   * - Matching, depth 12
     - 2 x 402 = 804 cycles
     - A tile takes 876 cycles in all, leaving 217 unused
   * - Column sums
     - 5 cycles
     - At most 6
   * - Sensor bus
     - 7.142 - 0.2 - 3.7 = 3.24 ns
     - Less setup and derate, from the macro's CLK pin to the capture register
   * - Macro inputs
     - Valid 2.6 ns before the macro's CLK pin edge
     - The pin is clocked 0.9 ns early, so 3.5 ns before the register edge
   * - SRAM reads
     - 5.2 ns clock to output
     - Registered at the pins, with at most a 2:1 mux ahead
   * - PE cycle
     - 7.142 - 0.2 ns less 5% OCV
     - Row register, neighbour's A mux, link, B mux, xor, LUT, write mux, scan mux
   * - Clock
     - Insertion at most 3.5 ns, skew at most 0.6 ns
     - About 0.8 ns pad, 0.5 ns trunk, 1.5 ns tree and gates
   * - IR drop
     - 2.0% top plus 1.0% partition
     - The 3% limit per core rail, shared
   * - Cells
     - About 40,700 planned: 29,400 in the partition, 11,400 at the top
     - The first plan's 30,000 (21,000 and 9,000) took a PE of about 70
       cells. At the lowest memory depth, 12 bits, a PE takes about 100:
       15 registers, three 12-bit read ports, the load and write merge of
       every memory bit and the operand and result logic. Synthesis gives
       29,354 and 11,368 cells, 40,722 in all (runs 002 and 020), with
       every cell serving the function (see Size)
   * - Partition outline
     - 1,237.44 x 672.84 um, 74.1% of its core filled with cells
     - 160 sites by 11 rows a PE, from the PE's registers and logic (see
       Partition floorplan)

Size
----

The memory depth was chosen after the first synthesis, which counted the
whole chip at about 47,400 cells with 16 bits a PE (35,361 in the
partition, about 12,000 at the top). The partition alone gives 29,354 cells
at 12 bits, 35,361 at 16 and 40,769 at 20 (run 002 of the run table), so
12 bits brings the chip nearest the planned 30,000 cells. A PE comes to
about 100 cells: 15 registers, three 12-bit memory read ports, the load and
write merge of every memory bit, the operand and result logic and its share
of the row registers. At 12 bits the program matches two models a tile.

Floorplan
---------

The pixel array is centred left to right with its top edge 30 um below the
core edge. Each side of the die adds 350 um to the core (seal ring and
offset 70 um, bond pads 70 um, I/O cells 180 um and a 30 um gap). The core's
height is a stack in whole rows: the top margin, the macro, a readout
channel of at least 140 um, the partition and a strip of 32 rows
(120.96 um) for the moment accumulators and the result port. Its width is
the larger of what the channels need, the macro with its halos and two SRAM
columns or the partition with two turned SRAMs and their channels on each
side, and the width at which the cells fill half of the core less the
macro, the SRAMs and their halos, rounded to 10 um. The channels in front
of the turned SRAMs' pins are sized from the wires they carry, at the
global routing reserves of Metal2 and Metal4 (3.07 tracks per um) with 8 um
for the supply straps, and are never narrower than the pin-side halo (20 um)
and the SRAM's register band (20 um). The width beside the partition that
the channels do not need goes to the results ring's channel.

The frozen outline is a core of 1,979.52 x 2,566.62 um in a die of
2,680 x 3,270 um (8,763,600 um2), within the locked 8,790,000 um2. With run
020's cells (906,747 um2 of the chip's and the partition's cells) it comes
to 50.4% of the core less the macro with its halo and the SRAMs with
theirs; the utilization of the routed layout stands in the README with its
run. Run 020's outline, 2,690 x 3,370 um, came to 44.9%.

The partition and the strip are only 793 um high, less than a 784 um SRAM
with its halos, so the SRAMs are arranged around that. TRB0 and TRB1 stand
in the column west of the macro and the model SRAMs in the column east of
it. The 596 um program SRAMs stand beside the partition's west edge, hung
from its top so that the strip runs under them. East of the partition the
results ring stands on the core's bottom edge, next to the strip that
writes it and the port that reads it, and TRB2 stands outside it on a 50 um
corridor, rising into the readout channel east of its busiest cut, so that
the east side's wires reach the strip under it (run 023).

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Top centre
     - ``u_pixel_array``, 1,440 x 1,600 um, with a 30 um halo left, top and
       right that holds no cells and no wiring other than the sensor supplies
   * - Left of the macro
     - ``u_trb0`` and ``u_trb1`` turned by 90 degrees, stacked, pins facing
       the macro; the clock trunk runs down this column
   * - Right of the macro
     - ``u_model0`` and ``u_model1`` turned by 90 degrees, stacked, pins facing
       the macro, with ``spi_target`` and ``register_file`` near the SPI pads
   * - Under the readout strip
     - A channel of 142.82 um with the beat capture registers, the row
       address and strobe registers, the loader and the load bus registers
   * - Centre, under the channel
     - ``u_pe_array``, 1,237.44 x 672.84 um (run 021)
   * - Left of the array
     - ``u_ucode0`` and ``u_ucode1`` turned by 90 degrees, hung from the
       array's top, pins facing east, with ``sequencer`` beside them
   * - Right of the array
     - ``u_results`` on the core's bottom edge and ``u_trb2`` on a 50 um
       corridor, turned by 90 degrees, pins facing west
   * - Under the array
     - ``moment_acc`` in a strip of 120.96 um, ``dout_port`` in a 25 um band
       along the DOUT pads, and the clock divider over the DOUT_CLK pad

Inside ``pe_array`` the PEs sit on a regular 16 x 16 grid with rows running
east to west. The instruction enters on the west edge, the load bus on the
north edge (8 bits a column) and the column counts leave on the south edge.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Each PE takes 160 sites by 11 rows of 3.78 um, 76.80 x 41.58 um, so the core
is 1,228.80 x 665.28 um (176 rows of 2,560 sites) and the die, with a margin
of 9 sites and one row on each side, is 1,237.44 x 672.84 um. The width is
held by the pixel array above and by the pins, which face the chip's
channels column by column. The height follows from the cells, counted on the
partition's own 12-row placement (run 018):

.. list-table::
   :header-rows: 1

   * - Cells of one PE
     - Placed (um2)
     - Routed (um2)
     - Rows
     - Fill placed, routed
   * - 15 registers (12 memory bits, mask, carry, count) as scan flops
     - 952.6
     - 952.6
     - 4 (1,161 um2)
     - 82%, 82%
   * - Logic, buffers, clock gates and a share of the row and edge registers
     - 1,228
     - 1,409
     - 7 (2,032 um2)
     - 60%, 69%

Each PE's registers are held to a band of 4 rows across the middle of its
grid cell, and its logic fills the 7 rows between two bands, as many as at
12 rows a PE. A band of 5 rows would hold the flops at 66% but leave the
logic 6 rows, at 70% placed and 81% routed. The flops carry few pins for
their area, so the band is the part that is packed. The routed partition
holds 605,877 um2 of cells, 74.1% of the core (run 021).

A clock gate whose registers span the whole row (memory, mask, carry and
count bits, and the row copy) is placed in the middle two and a half columns
before the timing-driven placement, in slots two gate widths apart in order
of height and clear of the TopMetal1 straps, whose via stacks to the rails
crowd the gcells beside them, and held there while that placement runs. Its gated net is as
long anywhere in the row, so the placer would otherwise leave it beside its
enable logic, and with the gated row copies that logic gathered 147 gates in
one column east of the middle. The placement caps the logic rows of the
middle columns at 65% and spreads the cells to a density of 0.58. The gates
are held where the placement leaves them while the clock tree is built,
whose leaves aim at a slew of 0.10 ns at the registers. The
horizontal layers keep reserves of 0.10 (Metal3) and 0.06 (Metal5) in
global routing, the vertical ones 0.3. The
supply straps, the pins and the scan ports are placed from the PE pitch that
the floorplan finds, so they follow the outline.

The partition's grid is Metal1 rails, a VDD and a VSS strap of TopMetal1
(2.2 um) over each PE column, with the supply pins on TopMetal1, and a
Metal5 strap of 2.6 um over the middle of each PE row, between two rails,
VSS and VDD in turn, joined to the TopMetal1 straps that it crosses. The
Metal5 straps lie where the signal wires of run 021 used a quarter of the
Metal5 tracks, against two thirds near the rows' edges; they take 7 of the
99 Metal5 tracks of a PE row and carry current between the columns, and
they lift Metal5 to the kit's global density minimum (run 025).

The partition carries its own fill in its top cell, cut from the open area
of each metal in pieces at least 1 um wide, at most 5 um across, 0.42 um
apart and 0.42 um off drawn metal. A piece of the open area that fits
within 5 um is kept whole, a strip narrower than that across is cut into
equal lengths from its own ends, and wider pieces are cut on a lattice. The
cells hold 38.8% Activ and 19.8% GatPoly (run 033), so no front-end fill is needed.
With the fill, the density of the die is (run 033):

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn
     - With fill
   * - Metal1
     - 33.9%
     - 47.5%
   * - Metal2
     - 10.9%
     - 40.1%
   * - Metal3
     - 29.0%
     - 35.24% (the kit's deck)
   * - Metal4
     - 11.0%
     - 42.6%
   * - Metal5
     - 30.7%
     - 37.6%
   * - TopMetal1
     - 5.6%
     - 31.6%
   * - TopMetal2
     - 0%
     - 31.2%

Without its supply straps, Metal5 held 24.5% drawn and 32.7% with fill, under
the kit's global minimum of 35% (run 021): it carries the rows' horizontal
wires with Metal3, the room between them is mostly too narrow for fill, and
channels kept free of wires for fill ran global routing over capacity.
Metal3, at 35.24%, is the layer with the least margin now.

Fill keeps 2.5 um off the die's edge on Metal1 to Metal5 and 5 um on the top
metals. The chip's TopMetal2 straps cross the partition east to west, so its
TopMetal2 fill leaves a lane of 24 um centred 40 um above the partition's
bottom edge and every 80 um up. The chip must place its straps, 10 um wide,
on these lanes. The partition's abstract leaves its edge strip open on some
layers, so the chip keeps its TopMetal1 grid 3 um off the partition, closes
Metal1, Metal2 and Metal5 over its outline, and Metal3 and Metal4 inside its
2 um pin strip (run 025).

The chip's own fill and the rows' decap cells bring every layer to the kit's
global density range over the die less the pixel array and its 30 um halo,
which is the area that the chip draws. The black box holds no Activ,
GatPoly or metal, so over the whole die the global rules are met only once
the pixel array's own layout is merged. Three things set the short layers
of release 1.0 (run 026):

- The pad ring holds 2.1 mm2 of that area with 1.5% GatPoly and 22% Metal2,
  since the kit's pad fillers and corners draw no Metal2 at all.
- Metal2 runs upright between the rows' pins, and the 4 um fill squares on
  a fixed lattice fitted almost none of the gaps that its wires leave (0.4%
  of a sample of the east rows).
- The front-end fill put 21% GatPoly into its footprint, and the rows'
  plain fillers carry 36% GatPoly at most.

So the rows are filled with decap cells (sg13g2_decap_8 and
sg13g2_decap_4, 45,836 cells over 0.56 mm2, run 027) ahead of detailed
routing, down to gaps of 1.92 um. Metal2 fill also covers the pad fillers
and corners, which draw no Metal2, and the gaps that the lattice leaves get
slabs cut to their outline, at least 1 um wide and 0.45 um apart. The
front-end fill has a lattice of each layer, Activ squares of 3.4 um at a
5 um pitch and GatPoly strips of 5 x 1.4 um at 6 x 2.5 um, which may cross
one another as in the kit's own fill. Fill starts 42 um from the die's edge,
5.6 um inside the seal ring. scripts/check_density.py measures the final
GDS, drawn and fill datatypes together, and fails on any layer outside its
global range over the chip's own area, or any 800 um window (at a 400 um
step) clear of the pixel array outside its window range:

.. list-table:: Density over the die less the pixel array and its halo (scripts/check_density.py)
   :header-rows: 1

   * - Layer
     - Release 1.0 (run 026)
     - Release 1.0.1 (run 027)
     - Whole die (run 027)
     - Kit's global range
     - Clear windows (run 027)
   * - Activ
     - 37.6%
     - 39.8%
     - 28.7%
     - 35 to 55%
     - 33.4 to 39.0%
   * - GatPoly
     - 12.0%
     - 16.9%
     - 12.2%
     - 15% at least
     - 15.5 to 21.9%
   * - Metal1
     - 44.0%
     - 47.5%
     - 34.2%
     - 35 to 60%
     - 40.0 to 46.6%
   * - Metal2
     - 33.0%
     - 46.2%
     - 33.1%
     - 35 to 60%
     - 35.3 to 46.9%
   * - Metal3
     - 54.2%
     - 55.1%
     - 39.7%
     - 35 to 60%
     - 33.6 to 57.8%
   * - Metal4
     - 55.7%
     - 56.5%
     - 40.5%
     - 35 to 60%
     - 39.5 to 58.5%
   * - Metal5
     - 52.7%
     - 53.6%
     - 38.5%
     - 35 to 60%
     - 31.8 to 56.0%
   * - TopMetal1
     - 49.6%
     - 49.8%
     - 36.0%
     - 25 to 70%
     - 26.2 to 50.4%
   * - TopMetal2
     - 42.7%
     - 43.0%
     - 30.9%
     - 25 to 70%
     - 32.0 to 48.6%

Only 12 of the 48 windows are clear of the pixel array. Their window limits
are 25 to 65% on Activ and 25 to 75% on the metals. The GDS without fill
fails the check on six limits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - CLK pad
     - 7.142 ns (func), 40 ns (shift)
     - Everything not listed below, the macro and the partition
   * - ``clk_div2``
     - Divider register on ``clk``
     - 14.284 ns
     - DOUT and DOUT_VALID registers
   * - ``dout_clk``
     - Falling-edge register on ``clk``, generated clock on DOUT_CLK
     - 14.284 ns
     - The receiver
   * - ``sclk``
     - SPI_SCLK pad
     - 50 ns
     - SPI shift logic

DOUT changes on the rising edge of ``clk_div2``. DOUT_CLK rises on the
falling ``clk`` edge half a ``clk`` period (3.57 ns) before each change, so
the data meets the receiver's window (valid 6.4 ns before to 2.0 ns after
the DOUT_CLK rising edge).

RST_N asserts reset in every domain at once, except in the divider and the
port's beat registers. In the ``clk`` domain it is released through a
two-register synchronizer. The port has a synchronizer of its own, whose
output (``port_enable`` of ``clock_reset``) follows RST_N at the second
``clk`` edge after it falls. The divider and the beat registers of
``dout_port`` (the beat being formed for DOUT, its valid bit, the beat counter
and the record state) are cleared synchronously while it is low, from the
third edge on, where ``clk_div2`` can no longer rise. The port therefore stops
at a beat boundary with DOUT_CLK low and never sends a short pulse. The DOUT
and DOUT_VALID registers are cleared asynchronously while the port is closed
(``port_clear_n``), and after the release the port stays closed until
``clk_div2`` has risen once, so the first rising DOUT_CLK edge finds
DOUT_VALID low.

The SPI domain has no synchronizer because SCLK runs only during transfers.
Its bit counter and shift register are reset while SPI_CS_N is high. The held
word, its address and the request toggle are reset by RST_N alone, so a word
completed just before SPI_CS_N rises is still delivered. RST_N must be
released while SPI_CS_N is high.

A soft reset (CONTROL.SOFT_RESET) resets ``frame_ctrl``, ``sensor_if``,
``sequencer``, ``loader``, ``moment_acc`` and ``dout_port``. It leaves the
registers, FRAME_COUNT in ``frame_ctrl``, the memories, ``pe_array`` and
``clock_reset`` as they are. It takes effect once no row is being converted or
sent by the macro and no record is being sent by the port, and it lasts 4
cycles.

After RST_N is released, and after a soft reset, ``sensor_if`` discards every
beat and issues no strobe for 544 cycles, the longest conversion plus 16
beats, so that a row started before the reset is never stored as a new row.

TRIGGER goes through a two-register synchronizer on ``clk``. In scan mode
(TEST_MODE high) ``sclk`` and ``clk_div2`` are taken from CLK through clock
muxes, the reset synchronizers are bypassed and every clock gate is opened by
SCAN_EN.

Clock gates sit at the leaves' level: each ``sg13g2_slgcp_1`` takes the tree
of its trunk end as a register would, and a tree of its own is built behind
it to its registers, so a gated register's clock passes one more cell than
an ungated one's. The gate is placed near its registers, and the flat
insertion (3.5 ns) and skew (0.6 ns) budgets hold over gated and ungated
registers alike, the macro's clock pin included. The gate's latch takes its
enable on the low phase, so the enable must be set up before the gate's
clock rises, which arrives ahead of its registers by the delay of the tree
behind it. The layout builds the gates' own trees first and the trunk
ends' trees after them, so that the tree builder counts the time behind
each gate. In release 1.4.1 the latest register
(``u_loader.trb2_capture[61]``) is reached at 3.351 ns, 0.26 ns past the
mean register arrival of 3.089 ns, which keeps the flat insertion within
the 3.5 ns budget and the skew at 0.441 ns (run 033).

The clock enters at the top-left corner. A root buffer beside the pad drives
two wide-wire branches placed by script, one down the left column to the
tree root under the readout strip and one along the top margin, outside the
core and the macro's halo, into the right column. The tree reaches the
macro's CLK pin 0.9 ns before the mean register arrival once routed,
matching the macro's internal insertion; the tree aims at 1.05 ns, since
routing slows the pin's branch by about 0.15 ns more than the registers'
trees (run 023). The divider, its buffer and its test mux stand together
over the DOUT_CLK pad, on a clock tap of their own where the trunk reaches
the strip, and the divider register's data loads sit behind a buffer of
their own, held in the divider's region beside the register, so that no
repair delays the divided clock. The divided clock's tree is then delayed
to the mean register arrival (five buffers in run 030, three in run 031).

Power
-----

Core VDD and VSS use Metal1 rails, TopMetal1 straps running north to south
and TopMetal2 straps running east to west, fed from six core pad pairs. Each
SRAM gets a macro grid whose TopMetal1 straps cross its Metal4 supply stripes.
The partition has Metal1 rails and TopMetal1 straps, with its supply pins on
TopMetal1, and is joined from TopMetal2. The grid does not cross the pixel
area or enter a halo. The TopMetal2 straps lie on the lanes that the
partition's own TopMetal2 fill leaves, every 80 um from 40 um over its
bottom edge. AVDD, AVSS and VRST run from their seven top pads straight
down on TopMetal2 to the macro's top edge, with a port of their own on
their bond pads, and never join the core grid or the I/O ring. The 3% static IR-drop limit per core rail is shared as 2.0% at the top
and 1.0% inside the partition.

Clock gating (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 draws 65.59 mW on the workload at the typical corner (run 028,
doc/reports/power.rst). The pixel array's readout draw (14.4 mW), the output
pads (11.8 mW) and the SRAMs (2.9 mW) are fixed. The rest is clock and
register power: the top's 2,445 registers are clocked on every edge and take
12.91 mW with 7.33 mW of clock network, and the partition's ungated
registers take about 7.2 mW of its 14.10 mW. The breakdown by unit and by
register group, with each group's enable duty on the workload, is in
doc/reports/power_breakdown.rst, generated by scripts/power_table.py from
the sign-off runs' instance power and activity (runs 028 and 027) and from a
workload simulation with a monitor on the partition's inputs
(tests/power/run_monitor.sh). Its figures are estimates at the typical
corner.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock (mW)
     - Registers (mW)
     - Registers
     - Estimated saving (mW)
   * - u_moment_acc
     - 1.21
     - 4.10
     - 718
     - 3.6
   * - u_loader
     - 0.97
     - 2.81
     - 570
     - 1.1
   * - u_dout_port
     - 0.50
     - 1.70
     - 301
     - 1.1
   * - u_sequencer
     - 0.46
     - 1.48
     - 253
     - 1.0
   * - u_register_file
     - 0.21
     - 0.61
     - 101
     - 0.7
   * - u_spi_target
     - 0.18
     - 0.59
     - 276
     - 0.7
   * - u_frame_ctrl, u_sensor_if, u_clock_reset
     - 0.56
     - 1.60
     - 226
     - 0.4
   * - Clock trunk and root
     - 3.04
     -
     -
     -
   * - Partition, row instruction copies
     -
     - 3.43
     - 560
     - 3.1
   * - Partition, count bits and column counters
     -
     - 2.83
     - 464
     - 3.7
   * - Partition, clock buffers and gates
     - 5.61
     -
     -
     -

Most register groups of the top load in under 2% of the cycles: the
accumulators' record slots (256 registers, 0.0%), the moment and SAD
accumulators (about 1%), the port's two record buffers (0.2%), the SPI
request word and the register file (0.1% and less), the sequencer's loop,
threshold and frame registers (under 0.1%) and its decoded instruction
fields (6%). About 1,100 of them hold through an a22oi multiplexer and an
inverter. A gated register saves its clock pin's power (about 6 uW at
140 MHz) in the cycles it is idle, with its share of the leaf buffers, and
each gate costs about 2 uW. The estimate for every gate that the table
supports is 8.4 mW at the top and 6.8 mW in the partition, which would take
the chip to about 50 mW against the goal of 56 mW.

The partition's row copies of the instruction load every cycle but change in
under 4% of them, since the instruction changes about 94 times in a
709-cycle tile and the sequencer is idle in 57% of the workload's cycles
while it waits for a band. Its count bits and column counters change in
about 1% of the cycles, in the few cycles after a count enable.

The gating plan:

- Top: one clock gate (``clock_gate``, test enable on SCAN_EN) for each group
  of four or more registers with a common load enable that the table shows
  low for most of the workload, in the ``clk`` and ``clk_div2`` domains. The
  hold multiplexers go away. A gate's enable is the group's load condition
  OR'd with every synchronous clear of the group (soft reset, port clear,
  restarts), and is formed from registers through a level or two of logic,
  so that it sets up at the gate's latch with the gate's clock up to 1 ns
  ahead of its registers.
- Left ungated: registers that load every cycle (counters, pipelines), the
  synchronizers, the SPI target's SCLK-domain registers (SCLK runs only
  during transfers), ``clock_reset`` (divider, the register that forms
  DOUT_CLK, reset synchronizer) and single registers.
- Partition: one gate for each row's copy of the instruction, one for each
  row's count bits and one for each column counter, as the table below
  gives.
- Every gated register stays a scan register, and SCAN_EN opens every gate
  in shift.

The partition's gates keep its ports cycle for cycle as in release 1.1.
``instruction_active`` is set in the input register for an instruction that
writes memory, the mask or the carry, or counts, and ``copies_idle`` is set
in the cycle after the input register held a no-op. A row copy therefore
takes every active instruction and the first no-op after it, and then holds
that no-op. It also opens on the first edge after reset, while
``copies_idle`` is still low, which parks the write address that reset
leaves at 0.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Held while closed
   * - ``g_row[r].u_copy_gate``
     - The row's copy of the instruction (35)
     - ``instruction_active | ~copies_idle``
     - A no-op: write address 31, and no memory, mask, carry or count
       enable
   * - ``g_row[r].u_count_gate``
     - The row's 16 count bits
     - ``row_count_enable | count_pe_valid``
     - Every count bit 0 unless ``count_pe_valid``
   * - ``g_counter[c].u_counter_gate``
     - The column's two halves and sum (13)
     - ``count_pe_valid | count_half_valid | count_sum_valid``
     - Halves 0 unless ``count_half_valid``, sum 0 unless
       ``count_sum_valid``

The count bits and column counters hold their ungated values in every
cycle. The row copies do not. A closed copy keeps the operand fields of
the last no-op it took (``a_addr``, ``b_addr``, ``b_sel``, ``lut``,
``invert_b``, ``xor_mask`` and the threshold bit), where release 1.1 would
take each new no-op's fields. These fields only form the PE result, which
reaches a register through a write or count enable, and the copy holds all
of those low with the write address parked, so no memory, mask, carry or
count gate opens for it. Every row takes the same enable because a row's
operand A is operand B of its neighbours, so an idle row never feeds an
active one. The stale fields show in scan and in a register-by-register
comparison with release 1.1, never at the ports. The partition's gating
testbench (tests/pe_array_gating_tb.sv) checks ``sum_count`` and
``sum_valid`` in every cycle against a model of the ungated array, and its
probe (tests/pe_array_gating_probe.sv) asserts the last column of the table
in every cycle. On the workload the partition draws 5.77 mW with these
gates, against 14.10 mW in release 1.1: 3.11 mW of clock network, 1.93 mW
of registers and 0.73 mW of logic (run 029, typical corner).

With both levels gated the chip draws 48.14 mW on the workload at the
typical corner, against 65.59 mW in release 1.1 and the goal of 56.0 mW.
The top's own cells take 13.21 mW (5.66 mW of clock network, 5.41 mW of
registers, 2.14 mW of logic) and the partition 5.78 mW (run 030). The
top's saving of 9.1 mW and the partition's of 8.3 mW both exceed the
estimates of 8.4 and 6.8 mW above.

Spare cells (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's base layers hold spare cells for fixes in the metal layers alone
after silicon. There are 17 groups of seven cells, 119 spares against the
top's 11,400 logic cells after synthesis (about 1%):

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Use
   * - sg13g2_inv_2
     - 1
     - Inversion, polarity fixes
   * - sg13g2_nand2_2, sg13g2_nor2_2
     - 1 each
     - Two-input logic, with the inverter any two-input function
   * - sg13g2_a21oi_1
     - 1
     - AND-OR term, an enable or a clear
   * - sg13g2_mux2_1
     - 1
     - Select or hold
   * - sg13g2_buf_4
     - 1
     - Drive on a long or loaded net, or a delay for hold
   * - sg13g2_dfrbp_1
     - 1
     - A register with reset, for a retimed or delayed signal

Each group stands at the centroid of one of the densest 100 um bins of the
globally placed cells, at least 200 um from any other group and 20 um clear
of every macro, the partition and each blockage. Its cells are placed in two
adjacent rows, between global and detailed placement, so that legalization
seats them with the logic. Every input is tied low by one of the group's two
sg13g2_tielo cells, outputs stay open, and every spare and tie net is marked
dont_touch. The flop's clock and reset pins sit on the tie as well, so that
it is on no clock net and in no scan chain. ``python3 scripts/spare_list.py
build/aukiview/final/aukiview.def`` lists every spare with its cell and
location from the final DEF. The integration notes (Metal-only fixes) give
the steps of a fix.

Test
----

Every register is a scan register. There are two chip chains, each one
partition chain, entered straight from its SCAN_IN pad as the RTL has it,
followed by a top segment that ends on SCAN_OUT, shifted at 25 MHz. Chains are
ordered by location, with a lockup latch wherever a chain crosses a clock
domain, a clock edge or the partition boundary, and no chain ends on a
synchronizer's first stage. The memory bits of the PEs are clock-gated per PE
row and memory address, from the registered write address, and the mask is
applied in the data path.

The tester drives and samples every port within 40% of the shift period of
the CLK pin's edge, and changes SCAN_EN at 20% of it, since the register
that forms DOUT_CLK takes it at the falling edge and an enable that changes
with the clock would race it into every scan register. In the functional mode TEST_MODE and
SCAN_EN are tied low, SCAN_IN feeds no register and SCAN_OUT stays low.

Unit interfaces
---------------

All ``clk``-domain logic but the divider and the result port's beat registers (see Clocks and resets) uses an asynchronous active-low reset ``rst_n`` (the synchronized chip reset) and, where the plan says so, a synchronous ``soft_reset`` (a 4-cycle pulse in the clk domain). Pulses are one clk cycle wide.

pe_array #(parameter MEM_DEPTH = 12) (hardened partition)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: verilog

   input  clk, rst_n,
   input  [4:0] instr_a_addr, input [4:0] instr_b_addr, input [2:0] instr_b_sel, input [7:0] instr_lut,
   input  instr_invert_b, input instr_xor_mask, input [4:0] instr_d_addr, input [1:0] instr_dest,
   input  instr_carry_write, input instr_masked, input instr_threshold_bit,
   input  instr_count_enable, input instr_count_all, input [3:0] instr_count_row,
   input  [127:0] load_data, input [3:0] load_row, input load_valid, input load_plane_mode, input [4:0] load_base,
   output [79:0] sum_count, output sum_valid,
   input  scan_en, input test_mode, input [1:0] scan_in, output [1:0] scan_out

instr_* are the decoded fields of the instruction in the decode register (driven straight from the sequencer's decode register); the partition registers them at its edge (input register), then in 16 row registers, then the PEs execute: an instruction presented on instr_* in cycle t (i.e. captured by the input register at the end of t) executes in cycle t+2 and its writes land at the end of t+2. A no-op is instr_dest=0, instr_carry_write=0, instr_count_enable=0. instr_threshold_bit is the threshold bit already selected by the sequencer (b_sel 5). instr_count_enable: count R in the enabled rows (instr_count_all=1: all rows; else only row instr_count_row). load_*: registered at the partition edge; a row write presented in cycle t lands in the PE memories at the end of cycle t+1. load_data[8c+7:8c] is column c's byte; in plane mode (load_plane_mode=1) bit c of load_data[15:0] is column c's single bit, written at load_base; in byte mode bits load_base..load_base+7 take the byte (bit 0 at load_base); bits at or above MEM_DEPTH are dropped. A memory bit that a load row write covers takes the load's bit, and every other bit takes the instruction's write. Where a load row write and an instruction's memory write hit the same bit at one edge, the instruction's write wins. rst_n clears every PE memory bit, C and M. sum_count[5c+4:5c] is column c's count (0..16) of the counted R bits of one instruction; sum_valid marks it. An instruction with count enable executing in cycle t (t+2 above) gives sum_valid with its counts exactly 3 cycles later (in cycle t+5 relative to instr_* presentation in cycle t: fixed latency COUNT_LATENCY = 5 from instr_* port to sum_* port). scan_out is tied low in RTL (chains are stitched in layout).

sequencer
~~~~~~~~~

.. code-block:: verilog

   input  clk, rst_n, soft_reset,
   input  seq_run, input [8:0] program_start, input [31:0] thresholds,   // thresholds[8t+7:8t] = threshold t, as written over SPI
   output seq_running, output seq_halted,                                 // seq_halted: pulse when HALT executes
   output [5:0] current_tile, output [7:0] current_frame,
   input  program_write_valid, input [8:0] program_write_address, input [47:0] program_write_data,
   output program_write_rejected,                                          // pulse: write while running, dropped
   output ucode0_enable, output ucode1_enable, output ucode_write, output [7:0] ucode_address, output [47:0] ucode_write_data,
   input  [47:0] ucode0_read_data, input [47:0] ucode1_read_data,
   input  band_ready,                                                      // pulse from sensor_if: next band of the rotation is complete
   output load_start, output load_source, output load_plane_mode, output [3:0] load_model, output [2:0] load_plane, output [4:0] load_base,
   output [1:0] load_buffer, output [2:0] load_column,                     // buffer (rotation index) and tile column of the current tile
   input  load_done,                                                       // pulse from loader: last row handed to pe_array
   output [4:0] instr_a_addr, ... every instr_* port of pe_array above (same names and widths),
   output sum_op_valid, output [1:0] sum_kind, output [2:0] sum_shift, output [3:0] sum_row, output [5:0] sum_tile, output [7:0] sum_frame

sum_op_* leave the decode register in the same cycle as the instruction's instr_* fields (moment_acc delays them by COUNT_LATENCY to meet sum_valid).

loader
~~~~~~

.. code-block:: verilog

   input  clk, rst_n, soft_reset,
   input  load_start, input load_source, input load_plane_mode, input [3:0] load_model, input [2:0] load_plane, input [4:0] load_base,
   input  [1:0] load_buffer, input [2:0] load_column,
   output load_done, output band_release,                                 // band_release: pulse when a tile load of column 7 completes (frees that buffer)
   output [2:0] trb_read_enable, output [7:0] trb_read_address,
   input  [63:0] trb0_read_data, input [63:0] trb1_read_data, input [63:0] trb2_read_data,
   input  model_write_valid, input model_write_select, input [7:0] model_write_address, input [63:0] model_write_data,   // from SPI (select 0: u_model0, 1: u_model1)
   output model_write_overflow,                                            // pulse: word dropped because the one-word buffer was full
   output model0_enable, output model0_write, output model1_enable, output model1_write, output [7:0] model_address, output [63:0] model_write_data_out,
   input  [63:0] model0_read_data, input [63:0] model1_read_data,
   output [127:0] load_data, output [3:0] load_row, output load_valid, output load_plane_mode_out, output [4:0] load_base_out


moment_acc
~~~~~~~~~~

.. code-block:: verilog

   input  clk, rst_n, soft_reset,
   input  [79:0] sum_count, input sum_valid,
   input  sum_op_valid, input [1:0] sum_kind, input [2:0] sum_shift, input [3:0] sum_row, input [5:0] sum_tile, input [7:0] sum_frame,
   output result_write_enable, output [7:0] result_write_address, output [63:0] result_write_data,
   output record_written,                                                  // pulse after word 7 of a record is written
   output frame_done                                                       // pulse when the record of tile 63 is written


Lost rows (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 keeps the row timer of release 1.0, which already gives a row
up when ``row_timer`` reaches 543, and adds a lost-row flag for each
tile-row buffer that travels with the tile to its record (see Lost rows in
the interface specification). It also holds a read slot while the macro
may still be busy with the previous row, by the hold rule in Frames of the
interface specification. The changes are in ``sensor_if``,
``frame_ctrl``, ``register_file``, ``sequencer`` and ``moment_acc``.
``pe_array`` does not change, so the partition's views stand.

In ``sensor_if``:

- ``row_timer`` is cleared when its row ends and by the soft reset, so it
  is 0 whenever no row is pending. ``read_start`` no longer needs to clear
  it, which keeps the timer's ten registers off the hold path below.
- ``row_timeout`` is a register, set at the end of the cycle in which
  ``row_timer`` is 542 unless beat 15 is written in that cycle, and cleared
  by the soft reset. It is high in the cycle in which ``row_timer`` is 543,
  as the compare of release 1.0 was.
  ``row_done`` is the write of beat 15, and ``row_end`` is ``row_done`` or
  ``row_timeout``. A ``row_timeout`` without ``row_done`` gives the row up.
- ``beat_write`` is ``data_valid_q & row_timer[9]`` in place of
  ``data_valid_q & row_pending``. This opens the beat window at edge 511,
  closes it when the row ends, and keeps the write enables of the three
  buffers as deep as in release 1.0.
- ``band_ready_q`` is set by ``row_end`` on row line 15, so a band whose
  last row is given up completes.
- ``row_busy`` is ``(row_pending & ~row_end) | (data_valid_q & ~row_done)``.
  It is low in the cycle in which a row ends, so the next strobe can come at
  the next edge, for a row given up as for a complete one. It stays high
  while ``data_valid_q`` holds a beat other than the row's 16th, which
  after a give-up is a beat that the macro is still sending.
  ``read_start`` takes a request only while ``row_busy`` is low.
- ``row_lost_q`` is a one-cycle pulse after a row is given up.
- ``band_lost[2:0]`` holds one flag for each buffer. A row given up sets
  the flag of its ``row_buffer``, and a band start clears the flag of the
  buffer that the band takes (the ``next_buffer`` of ``sensor_if``). RST_N
  and the soft reset clear all three.

``frame_ctrl`` adds ``slot_begin & ~exposing & row_busy`` to ``slot_hold``
and needs no register. The term does not go into ``band_wait``, which
alone sets FRAME_LATE, so a held slot never sets it. The slot's ROW_RESET
and the later slots follow the held ``slot_timer``. STROBE's timer counts
on ``slot_last`` and not on ``slot_hold``, so STROBE already keeps its
length in cycles through a hold, as the interface specification states.

The soft reset waits on the same ``row_busy``. When it is pending at a
give-up and DATA_VALID was low at edge 542, it starts at edge 543, one
cycle sooner than in release 1.0, and otherwise once DATA_VALID has fallen.
Either way ``register_file``, which the soft reset does not reset, takes
``row_lost_q``. Two terms of release 1.0 keep the strobe out of the soft
reset, and both must stay. ``slot_hold`` holds a due slot while
``soft_pending`` is set, so ``read_now`` is low in the cycle in which the
reset starts, and the soft-reset branch of ``sensor_if`` wins over
``read_start`` while ``soft_reset`` is high.

The sequencer copies the flag of the tile that WAIT_TILE takes into
``tile_lost``, together with ``tile`` and ``frame``. It indexes
``band_lost`` by its own ``next_buffer``, which becomes ``buffer``
(``load_buffer``) at the same edge. ``load_buffer`` itself would still
point at the previous tile's buffer at that edge and give tile ``8 b`` the
flag of band ``b - 1``. ``tile_lost`` is sent as ``sum_lost`` beside
``sum_tile``. A buffer's flag does not change from its band's
``band_ready`` until the buffer is started again, which only follows the
release at the load of column 7, so the eight tiles of a band take the
same flag. ``moment_acc`` holds it in ``issued_lost`` and ``record_lost``,
beside ``issued_tile`` and ``record_tile``, and drives bit 7 of word 7 from
``record_lost``. ``register_file`` widens ``status`` and ``irq_enable`` to
6 bits, with ``row_lost`` as event 5, reads both back in bit 5 and forms
``irq_q`` from all six bits. The top connects the new ports:

.. code-block:: verilog

   sensor_if:     output row_lost, output [2:0] band_lost
   sequencer:     input  [2:0] band_lost, output sum_lost
   moment_acc:    input  sum_lost
   register_file: input  row_lost

The hold adds a path of about eight gate levels (an estimate) from the
``row_timeout``, ``row_pending``, ``data_valid_q``, ``beat`` and
``row_timer[9]`` registers of ``sensor_if`` through ``row_busy``,
``slot_hold`` and ``read_now`` into ``read_start``. It ends at these
registers:

- In ``frame_ctrl``, through ``slot_hold``: ``slot_timer``, ``slot``,
  ``frame_on`` and ``exposing``, and through ``read_now`` at slot 0 the
  STROBE count (``strobe_q``, ``strobe_left``, ``strobe_timer``).
- In ``frame_ctrl``, through ``row_busy`` alone: the soft reset's
  ``soft_pending``, ``soft_active`` and ``soft_count``.
- In ``sensor_if``, through ``read_start``: ``row_read_q``, ``row_reset_q``
  (by way of ``reset_start``), ``row_addr_q``, ``row_pending``,
  ``row_line``, ``row_buffer`` and ``beat``, and through ``band_start``
  ``fill_buffer``, ``next_buffer``, ``buffers_used`` and ``band_lost``.

The TRB write enable, which drives the enable, write and address select of
``u_trb0`` to ``u_trb2`` (``u_trb2`` on its east corridor included), keeps
one two-input term with ``row_timer[9]`` in place of ``row_pending``. The
ECO's timing sign-off checks every one of these ends for setup at the slow
corner and for hold at the fast corner, in both modes. None of these
checks has been run yet.

.. list-table:: Estimate of the additions, counted by hand from the RTL
   :header-rows: 1

   * - Module
     - Registers added
     - Flops
     - Logic cells
   * - ``sensor_if``
     - ``row_lost_q``, ``band_lost[2:0]``, ``row_timeout``
     - 5
     - 22
   * - ``frame_ctrl``
     - None
     - 0
     - 2
   * - ``sequencer``
     - ``tile_lost``
     - 1
     - 4
   * - ``moment_acc``
     - ``issued_lost``, ``record_lost``
     - 2
     - 4
   * - ``register_file``
     - ``status[5]``, ``irq_enable[5]``
     - 2
     - 7
   * - Total
     -
     - 10
     - 39

The count takes one cell for each gate term of two or three inputs and a
``sg13g2_mux2_1`` for each register with an enable, since the library's
flops have none. It shares the compares and decodes that the RTL already
has (``row_timer``, now compared against 542 in place of 543, beat 15, row
line 15 and the ``row_buffer`` decode of the write enables) and adds no
buffers. In ``sensor_if`` the three flags take 12 cells (a set, a clear, a
soft-reset and a hold term each), the give-up and its pulse 3,
``row_timeout`` 2 (its term with ``row_done`` and a soft-reset clear),
``row_busy`` 2, and the timer's clear, ``read_start`` and ``band_ready_q``
one each. ``beat_write`` only changes an input. The sequencer's 4 are the
three-way select of ``band_lost``, the enable and the soft-reset clear.
``moment_acc`` takes two enables and two cells in the word-7 select of
bit 7. ``register_file`` takes 2 for the set and clear of status bit 5, one
enable, 2 for the IRQ term and 2 for the read-back of bit 5. The patch thus
adds about 49 cells, 10 of them flops, which is 0.4% of the 11,368 cells of
the top's synthesis. Merged terms and repair buffers can move the count, so
expect between 40 and 65 cells.

The ECO is a script on the routed database, so it neither stitches the
scan chains nor builds the clock tree again. Every new flop is a scan flop,
and the script splices it in directly after its nearest existing flop on a
chain that is at most four flops longer than the shortest, so the chains
stay within a few flops of each other. The new flop's scan input joins that
flop's output net, and the scan input that followed it moves to the new
flop's output; both flops are on the same clock, so the splice needs no
lockup latch. The routed clock tree's leaves already drive the kit's fanout
limit of eight or one less (127 leaves at eight and 144 at seven in release
1.0.1), so the new flops that share a nearest leaf get a new leaf buffer,
placed beside that leaf and fed from its branch net where the branch has
room. Its
``rst_n`` and SCAN_EN come from the nets of the nearest existing loads. The chains of run 026 hold 3,614 and 3,611 flops,
and they grow by 10 flops in all. The project's scan shift check traces
each chain's new length on the ECO's netlist and shifts through it.

.. list-table:: ECO connections in the routed database, counted by hand (estimate)
   :header-rows: 1

   * - Connection
     - Count
     - Note
   * - New nets
     - 49
     - One for each new cell output, among them the five nets between the
       units (``row_lost``, ``band_lost[2:0]``, ``sum_lost``)
   * - Existing nets with a new load
     - About 30
     - Inputs of the new terms, such as ``data_valid_q``, ``row_timer[9]``,
       the buffer decodes, ``slot_begin``, ``take_tile`` and the register
       write decode
   * - Clock sinks
     - 10
     - Each on the leaf net of the nearest existing flop
   * - Loads on ``rst_n`` and on SCAN_EN
     - 10 each
     - On the nets that serve the nearest existing flop
   * - Scan splices
     - 10
     - Each adds one scan input to an existing net and moves one, so two
       nets are routed again for each

The ECO script compares the patched netlist with the frozen one at every
input pin of a register, block or pad. Both netlists are simulated on the
same 8,192 random patterns of the registers, blocks and pads, and every pin
that the patterns do not tell apart is decided by an SMT solver over the
two cones, as is every frozen net that the script reuses in place of a new
gate. For this patch the comparison finds 104 pins whose function changed,
among them the address, enable and write pins of the three tile-row
buffers, and 10 new registers. Synthesis restructures the changed logic, so
copying each changed pin's cone takes 351 gates, reuses 240 frozen nets and
leaves 312 frozen gates driving nothing. Before any repair the layout thus
gains 361 cells and loses 312, a net gain of 49 cells, as the hand count
above has it (cones.py on the netlist of the patched RTL; an estimate of the
layout's figures). The ECO's sign-off goals were set from these counts,
before the first run, with room for repair buffers on the new wires: at
most 700 cells added and 1,000 nets routed again.

Most changed pins share a few changed terms, such as the enable of a
register's bits or the select of a buffer's address, so the script first
mends them in the frozen gates. It simulates the layout's own netlist and,
for each gate input within six levels of a changed pin, works out the value
that would mend the most changed pins and leave every other pin as it is.
Where a frozen net, an inverted one or a patched net has that value on
every pattern that matters, the input is moved to it. The pins that are
left take a copy of their patched cone. The solver then proves every pin
below an edit against the patched netlist (or against the frozen layout for
a pin that must not change) and every reused net. A failed proof gives a
counterexample, which joins the patterns for the next search, so rare
states such as the row timer at 542 count as well. For this patch the
script moves 62 pins (11 of them gate inputs), copies 202 gates, reuses 168
frozen nets and sweeps 168 frozen gates.

Every new cell starts at the middle of the pins it reaches and is then
legalized with every frozen cell locked, after the fillers beside it are
taken out. A new load more than 20 um from a frozen net with under 1 ns of
slack hangs on a small shield buffer beside the frozen pin, so the frozen
path sees one input pin more and not the new wire. New registers that share
a nearest clock leaf take one new leaf buffer beside that leaf, on the same
branch. The new cells are repaired on the global routes' parasitics before
the detailed route, and again on the extracted wires where timing still
misses; the repair may size and buffer new cells and the nets that the ECO
touched, never a frozen cell. The figures of the result are in the ECO's
run record (runs/, run 028).

TRB and results SRAM sharing (in the top, aukiview)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

sensor_if drives ``trb_write_enable[2:0], trb_write_address[7:0], trb_write_data[63:0]``; the loader drives ``trb_read_enable[2:0], trb_read_address[7:0]``. A buffer is never written and read in one cycle (a buffer is written only while it is not being processed), so each TRB wrapper gets enable = write|read, write = write, address = write ? write_address : read_address. moment_acc writes ``u_results``; dout_port drives ``result_read_enable, result_read_address[7:0]`` and receives ``result_read_grant`` (= read_enable & ~result_write_enable: the write wins) and ``result_read_data[63:0]`` (valid the cycle after a granted read, registered inside dout_port).

SRAM wrappers (one module per file)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sram_256x64 (input clk, enable, write, [7:0] address, [63:0] write_data, output [63:0] read_data)`` and ``sram_256x48 (... [47:0] ...)``: instantiate RM_IHPSG13_1P_256x64_c2_bm_bist / RM_IHPSG13_1P_256x48_c2_bm_bist as ``u_macro``, A_MEN = enable, A_WEN = write, A_REN = enable & ~write, A_BM all ones, A_DLY = 1, every A_BIST_* input tied 0. Read data appear after the clock edge that takes the address (valid in the next cycle) and must be registered by the user at the pins. Top instance names: u_trb0, u_trb1, u_trb2, u_model0, u_model1, u_ucode0, u_ucode1, u_results.
