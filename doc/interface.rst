Aukiview-VPU interface specification
====================================

This page specifies what you see at the chip's pins: the pads, the SPI
target with its registers and memories, the result port, the trigger,
strobe and interrupt pins, and the pixel-array macro's own pins, for
release 1.4.1 of the chip. All times are in cycles of ``clk`` (140 MHz,
7.142 ns) unless a unit is given.

Pins
----

The chip has 60 pads on a 60-pin carrier: 33 signals, 12 core supplies,
8 I/O supplies and 7 sensor supplies.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Pad cell
     - Function
   * - CLK
     - in
     - sg13g2_IOPadIn
     - 140 MHz clock (25 MHz in scan shift)
   * - RST_N
     - in
     - sg13g2_IOPadIn
     - Asynchronous reset, active low
   * - SPI_CS_N, SPI_SCLK, SPI_MOSI
     - in
     - sg13g2_IOPadIn
     - SPI target, mode 0, up to 20 MHz
   * - SPI_MISO
     - out
     - sg13g2_IOPadOut30mA
     - SPI read data
   * - TRIGGER
     - in
     - sg13g2_IOPadIn
     - Asynchronous frame trigger, rising edge
   * - STROBE
     - out
     - sg13g2_IOPadOut16mA
     - Illumination strobe
   * - IRQ
     - out
     - sg13g2_IOPadOut16mA
     - Interrupt, active high
   * - DOUT[15:0]
     - out
     - sg13g2_IOPadOut30mA
     - Result beats
   * - DOUT_VALID
     - out
     - sg13g2_IOPadOut30mA
     - Beat valid
   * - DOUT_CLK
     - out
     - sg13g2_IOPadOut30mA
     - Forwarded 70 MHz clock
   * - TEST_MODE
     - in
     - sg13g2_IOPadIn
     - Scan mode, tie low in the application
   * - SCAN_EN
     - in
     - sg13g2_IOPadIn
     - Scan shift enable, tie low in the application
   * - SCAN_IN[1:0]
     - in
     - sg13g2_IOPadIn
     - Scan chain inputs
   * - SCAN_OUT[1:0]
     - out
     - sg13g2_IOPadOut16mA
     - Scan chain outputs (low outside scan mode)
   * - VDD, VSS
     - supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - Core supply (1.2 V), six pads each
   * - IOVDD, IOVSS
     - supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - I/O supply (3.3 V), four pads each
   * - AVDD, AVSS, VRST
     - supply
     - sg13g2_IOPadAnalog
     - Sensor supplies (3.3 V analog, analog ground, pixel reset), three,
       three and one pads, wired only to the pixel array

.. list-table:: Pad order (clockwise lists run left to right on the top and
   bottom edges and top to bottom on the sides)
   :header-rows: 1

   * - Edge
     - Pads
   * - Top
     - CLK, RST_N, AVDD, AVSS, AVDD, VRST, AVSS, AVDD, AVSS, VDD, VSS
   * - Right
     - VDD, VSS, SPI_CS_N, SPI_SCLK, SPI_MOSI, SPI_MISO, IOVDD, IOVSS,
       TRIGGER, STROBE, IRQ, VDD, VSS
   * - Bottom
     - DOUT[0] to DOUT[3], IOVDD, IOVSS, DOUT[4] to DOUT[7], VDD, DOUT_CLK,
       VSS, DOUT_VALID, DOUT[8] to DOUT[11], IOVDD, IOVSS, DOUT[12] to
       DOUT[15]
   * - Left
     - VDD, VSS, TEST_MODE, SCAN_EN, SCAN_IN[0], SCAN_IN[1], IOVDD, IOVSS,
       SCAN_OUT[0], SCAN_OUT[1], VDD, VSS

SPI target
----------

The target uses SPI mode 0 (SCLK idle low, MOSI and MISO sampled on the
rising edge), most significant bit first, at up to 20 MHz. SCLK must be high
and low for at least 25 ns each. SPI_CS_N must fall at least 25 ns before the
first rising SCLK edge, may rise 25 ns after the last falling edge and must
stay high for at least 50 ns between transfers. A transfer starts with a
16-bit header:

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - READ (1 reads, 0 writes)
   * - 14:12
     - SPACE
   * - 11:9
     - 0
   * - 8:0
     - ADDRESS of the first word

.. list-table:: Spaces
   :header-rows: 1

   * - SPACE
     - Contents
     - Word width
     - Addresses
     - Access
   * - 0
     - Registers
     - 16 bits
     - 0 to 14
     - Read and write
   * - 1
     - Program (``u_ucode0`` for 0 to 255, ``u_ucode1`` for 256 to 511)
     - 48 bits
     - 0 to 511
     - Write
   * - 2
     - Model memory ``u_model0``
     - 64 bits
     - 0 to 255
     - Write
   * - 3
     - Model memory ``u_model1``
     - 64 bits
     - 0 to 255
     - Write

A write sends any number of words after the header. Each word is written
when its last bit has been received, and the address then increments. A
partial word when SPI_CS_N rises is discarded. Writes to spaces 4 to 7 and to
unused or read-only registers have no effect.

Addresses wrap at 9 bits. Model words sent to addresses 256 to 511 are
dropped, and words of spaces 4 to 7 are taken as 16 bits and dropped.

A read sends 8 dummy bits after the header, during which the target fetches
the first word, and then any number of 16-bit words from consecutive
addresses. MOSI is ignored after the header of a read. Reads of spaces other
than 0 and of unused register addresses return 0. MISO is 0 during the header
and the dummy bits and while SPI_CS_N is high. MISO changes just after the
rising SCLK edge on which you sample the previous bit, and its first data bit
is driven after the 24th rising edge.

Each completed word is held in the SPI domain with its address and passed to
the ``clk`` domain by a toggle and a two-register synchronizer. The
``clk`` domain takes it within 4 cycles and completes a write within 28
cycles, well before the next word can end (16 bits take 800 ns, or 112
cycles).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ID
     - R
     - 0xA17E
     - Chip identifier
   * - 1
     - CONTROL
     - RW
     - 0
     - [0] SEQ_RUN, [1] FRAMES_ON, [2] TRIGGERED, [3] SOFT_RESET
   * - 2
     - STATUS
     - R, W1C
     - 0
     - [0] FRAME_DONE, [1] FRAME_LATE, [2] SPI_OVERFLOW, [3]
       PROGRAM_REJECTED, [4] SEQ_HALTED, [5] ROW_LOST; read only: [8]
       SEQ_RUNNING, [9] SOFT_RESET_BUSY, [10] FRAME_ACTIVE
   * - 3
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] enable for STATUS[5:0]
   * - 4
     - FRAME_COUNT
     - R
     - 0
     - Frames completed, modulo 65,536
   * - 5
     - THRESHOLD_01
     - RW
     - 0x8080
     - [7:0] threshold 0, [15:8] threshold 1
   * - 6
     - THRESHOLD_23
     - RW
     - 0x8080
     - [7:0] threshold 2, [15:8] threshold 3
   * - 7
     - EXPOSURE
     - RW
     - 64
     - [6:0] exposure in row slots, 1 to 127 (0 acts as 1)
   * - 8
     - ROW_PERIOD
     - RW
     - 544
     - [9:0] cycles a row slot (values below 530 act as 530)
   * - 9
     - FRAME_PERIOD_LOW
     - RW
     - 0x1170
     - [15:0] of the free-running frame period in cycles
   * - 10
     - FRAME_PERIOD_HIGH
     - RW
     - 1
     - [0] bit 16 of the frame period (reset value 70,000)
   * - 11
     - STROBE_LENGTH
     - RW
     - 0
     - [7:0] STROBE width in row slots (0 turns STROBE off)
   * - 12
     - PROGRAM_START
     - RW
     - 0
     - [8:0] address where the sequencer starts
   * - 13
     - FRAME_START
     - W
     - (reads 0)
     - Any write starts one frame in triggered mode
   * - 14
     - SEQUENCER_STATE
     - R
     - 0
     - [5:0] current tile, [15:8] frame number of the current tile
       modulo 256

Bits outside a register's fields read 0 and ignore writes.

CONTROL.SEQ_RUN starts the sequencer at PROGRAM_START when it is set and stops
it at the next instruction boundary when it is cleared (a load in progress
completes). Writing 1 while the sequencer runs has no effect. HALT clears
SEQ_RUN. CONTROL.FRAMES_ON lets ``frame_ctrl`` read frames, free-running when
TRIGGERED is 0 and one a trigger when it is 1. Writing 1 to CONTROL.SOFT_RESET
requests a soft reset. The bit reads 1 until the soft reset has ended, then
clears; writing 0 has no effect. CONTROL.SOFT_RESET and STATUS.SOFT_RESET_BUSY
read 1 while a soft reset is pending or active. A soft reset starts the tile
order again at tile 0 of frame 0, drops the records in the ring that the port
has not started to send, and keeps FRAME_COUNT and STATUS bits 0 to 5. If
SEQ_RUN is still 1, the sequencer starts again at PROGRAM_START. When HALT and
a CONTROL write meet in one cycle, HALT wins and SEQ_RUN reads 0.

IRQ is high while any STATUS bit from 0 to 5 is set with its IRQ_ENABLE bit.
It is registered, so it follows a change of STATUS or IRQ_ENABLE one cycle
later. A STATUS event bit is set by its event and cleared by writing 1 to
it. An event in the same cycle as the write that clears it leaves the bit
set.

Program and model memories
--------------------------

A program word is the 48-bit instruction of the design plan. Program word
``n`` is stored in ``u_ucode0`` at ``n`` for ``n`` below 256 and in
``u_ucode1`` at ``n - 256`` otherwise.

Model ``m`` (0 to 15) occupies words ``16 m`` to ``16 m + 15`` of both model
memories, one word per model row ``r``. Word ``16 m + r`` of ``u_model0``
holds columns 0 to 7 of the row and that of ``u_model1`` columns 8 to 15,
with column ``c`` in bits ``8 (c mod 8) + 7`` to ``8 (c mod 8)``.

Frames
------

A frame is 128 row slots, each as long as the row period in effect
(ROW_PERIOD, see Registers). In slot ``s`` the chip reads
row ``s`` (ROW_READ in the slot's first cycle) and resets row
``(s + EXPOSURE) mod 128`` (ROW_RESET in its second cycle), so every row is
exposed for EXPOSURE x ROW_PERIOD - 1 cycles, plus the blanking between two
free-running frames for the rows whose reset falls in the previous frame. In
the first free-running frame rows 0 to EXPOSURE - 1 have had no reset.
EXPOSURE and the mode are taken at the start of a frame, ROW_PERIOD and
FRAME_PERIOD at once, and STROBE_LENGTH at slot 0. A new ROW_PERIOD applies
also to the slot in progress, which ends at once if it has already run
longer. Clearing FRAMES_ON during a frame lets that frame complete.

In free-running mode (FRAMES_ON = 1, TRIGGERED = 0) a new frame starts every
FRAME_PERIOD cycles, or one cycle after the previous frame's 128 slots are
over, if that is later. Frames back to back are thus 128 x ROW_PERIOD + 1
cycles apart (69,633 at 544).

In triggered mode a frame starts on a rising TRIGGER edge or a write to
FRAME_START, with EXPOSURE slots that only reset rows 0 to EXPOSURE - 1 ahead
of the 128 read slots. The frame's first slot starts 3 to 4 cycles after the
rising TRIGGER edge, or 5 to 6 cycles after the rising SCLK edge that takes
the last bit of the FRAME_START write. TRIGGER passes a two-register
synchronizer, so it must stay high, and low, for at least two CLK cycles. A
shorter pulse can fall between two samples and be lost without a trace. A
trigger that arrives while a frame is being read, during the 544 cycles
after a reset or while a soft reset is pending is ignored.

A read slot's strobe is due at the start of its slot, but it is held while
the macro may still be busy with the previous row. Counting CLK edges from
the previous row's strobe (edge 0), the strobe comes at the first edge S,
from the due edge on, at which both of these hold:

- The previous row has ended: its 16th beat was taken at edge S - 2 or
  earlier, or it was given up at edge S - 1 or earlier (see Lost rows).
- DATA_VALID was low at edge S - 2, or high with that 16th beat.

The slot's ROW_RESET and every later slot of the frame move with the hold,
so the frame becomes longer by the hold, and rows exposed across it get
those cycles of exposure in addition. A row whose beats come at the edges
512 to 527 after its strobe, as the macro sends them, holds no slot at any
row period. A row whose 16th beat comes later can hold the next slot at a
short row period (at ROW_PERIOD 530, a 16th beat at edge 540 puts the next
strobe at edge 542). A hold does not set STATUS.FRAME_LATE. A pending soft
reset holds a slot as well (see Collisions).

STROBE rises at the start of slot 0 of a frame, with ROW_READ for row 0,
and stays high for STROBE_LENGTH times the row period in effect, in cycles.
A hold does not lengthen it. A STROBE still high at the next frame's slot 0
stays high, and its length counts again from that slot (STROBE_LENGTH 0 ends
it there).

When no tile-row buffer is free for the first row of a band, reading waits
until one is released, the frame's slots are extended and STATUS.FRAME_LATE
is set. A band is complete at the edge at which the 16th beat of its last
row is written into its buffer, one edge after the beat is taken, or at
which that row is given up. A frame is complete when the record of its
tile 63 has been written into the results ring. This sets
STATUS.FRAME_DONE and increments FRAME_COUNT. In free-running mode with the
reset register values, consecutive frame completions are exactly 70,000
cycles apart while every row's beats come at the edges 512 to 527 after its
strobe.

Result port
-----------

Each tile gives a record of eight 64-bit words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - m10
     - m00
   * - 1
     - m20
     - m01
   * - 2
     - m02
     - m11
   * - 3
     - SAD slots 3 and 2
     - SAD slots 1 and 0
   * - 4
     - SAD slots 7 and 6
     - SAD slots 5 and 4
   * - 5
     - SAD slots 11 and 10
     - SAD slots 9 and 8
   * - 6
     - SAD slots 15 and 14
     - SAD slots 13 and 12
   * - 7
     - [47:32] best SAD, [59:56] best model
     - [5:0] tile, [7] row lost, [15:8] frame modulo 256, [20:16] models
       matched

A record carries the tile and frame that SEQUENCER_STATE shows at its record
operation, tile 0 of frame 0 before the first WAIT_TILE after a reset. SAD
slots are 16 bits, slot ``n`` in bits ``16 (n mod 4) + 15`` to
``16 (n mod 4)`` of its word. Unused slots and bits are 0. The best model is
the lowest slot number among those with the smallest SAD; with no model
matched, the best model and best SAD are 0. A program stores each slot at
most once between clears. Moments use the tile's own coordinates, x (column)
and y (row) from 0 to 15, so the host adds the tile's origin.

The port sends every word as four beats, bits 15:0 first. DOUT_CLK runs at
70 MHz whenever the chip is out of reset. DOUT and DOUT_VALID change 3.57 ns
after each rising DOUT_CLK edge, and you sample them on the rising edge. The
32 beats of a record are sent on consecutive DOUT_CLK cycles with DOUT_VALID
high, and DOUT_VALID is low between records. The ring holds 32 records. A
program may write one record for a tile, or none where a stop leaves the
tile without one, and never more, which keeps the ring from overflowing. The
port sends every record written once, in the order written. When the port
has no earlier record to send, a record's last beat is on DOUT at most 69
cycles after the CLK edge that writes the record's word 7 into the ring, and
the rising DOUT_CLK edge that samples it comes at most 70.5 cycles after that
edge, so the port never falls behind. The pins show this for tile 63, whose
record sets STATUS.FRAME_DONE one cycle after its word 7 is written. Its last
beat is on DOUT at most 68 cycles after the CLK edge that sets
STATUS.FRAME_DONE and is sampled at most 69.5 cycles after that edge.

Pixel-array macro
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - CLK
     - in
     - Clock, at the centre of the readout strip
   * - ROW_ADDR[6:0]
     - in
     - Row address for ROW_READ and ROW_RESET
   * - ROW_READ
     - in
     - Start converting row ROW_ADDR
   * - ROW_RESET
     - in
     - Reset row ROW_ADDR, which starts its exposure
   * - DATA[63:0]
     - out
     - One beat of 8 pixels, pixel ``8 j + k`` of beat ``j`` in bits
       ``8 k + 7`` to ``8 k``
   * - DATA_VALID
     - out
     - Beat valid
   * - VDD, VSS
     - supply
     - Readout logic, 12 mA from the core grid
   * - AVDD, AVSS, VRST
     - supply
     - Sensor supplies from the top pads

A rising CLK edge with ROW_READ high starts the conversion of row ROW_ADDR.
The first beat is on DATA 512 cycles later (DATA_VALID is high for the CLK
edges 512 to 527 after the strobe), followed by the other 15 on consecutive
cycles. The macro ignores ROW_READ while it converts or sends a row, and it
has no reset, so a row in progress always completes. ROW_RESET can be given
in any cycle without ROW_READ. The chip never asserts both in one cycle.

The timing views state every figure at the CLK pin: clock to output at most
3.7 ns and at least 2.8 ns, input setup 2.6 ns and hold 1.2 ns, and an
internal clock insertion of 0.9 ns.

Lost rows
---------

The macro sends every row that it is strobed for, but the chip does not
depend on it. The sensor interface takes the beats of a row only at the CLK
edges 511 to 542 after its strobe and ignores DATA_VALID at every other
edge. A row whose 16th beat has not come by edge 542 is lost. The interface
gives it up at edge 543 and carries on as if the row were complete, with
these differences:

- STATUS.ROW_LOST is set by the CLK edge 544 after the strobe.
- If the lost row is the last of its band (row 15, 31 and so on), the band
  is complete at edge 543, 15 cycles later than its 16th beat would have
  made it, so its records can come up to 15 cycles late. Its tiles are
  loaded and computed, and its buffer is released, as for any other band.
- The eight records of the band that holds the lost row (band ``b`` for row
  ``r``, with ``b`` = ``r`` / 16 rounded down, tiles ``8 b`` to ``8 b + 7``
  of that frame) have the row-lost bit of word 7 set to 1. All other records
  have it at 0. You should discard the records that have it set.
- In the tile-row buffer, the words of the beats that came within the
  window are written as usual. Every other word of the row keeps the value
  last written to it: the same beat of the same row position in the band
  that used the buffer before (normally row ``r - 48`` modulo 128, three
  bands earlier), or an undefined value if the word has not been written
  since power-up. The flagged records are computed from these words, so
  only their tile, frame, models matched and row-lost bit are defined.

The interface strobes no row while it waits for one, so by the hold rule
in Frames the next strobe comes at edge 544 at the earliest. Below a row
period of 544 the next read slot is therefore held by 544 minus the row
period in effect, 14 cycles at most. If the macro is still sending the lost
row, the rule's DATA_VALID condition holds the strobe further, until two
edges after DATA_VALID is first low, because the macro would ignore a
strobe that comes while it sends. At ROW_PERIOD 544 this applies to a row
whose beats are still coming at edge 542, and the next strobe then comes
at edge 560 at the latest. At ROW_PERIOD 544 and above a lost row holds no
slot unless it is still being sent two edges before the next strobe is
due. In a frame in which no band waits for a tile-row buffer, every later
row, band and frame is then read and computed exactly as with no loss.

When bands wait for tile-row buffers (STATUS.FRAME_LATE set), a loss can
move later bands. A lost last row completes its band up to 15 cycles late.
If the sequencer is waiting for that band, the band's buffer is released up
to 15 cycles later, so a later band that waits for that buffer, and every
read slot and ROW_RESET after it, start up to 15 cycles later. Rows reset
before this shift and read after it get up to 15 cycles more exposure, and
their records do not carry the row-lost bit. A 16th beat that comes late
but inside the window has the same effect with no loss.

Detection assumes that a row given up either never arrives or has started
sending by the edge two before the next strobe is due (edge 542 when that
strobe is due at 544). A row that starts sending later is still being
converted, or has only just started sending, when the next strobe comes,
and the macro ignores that strobe. The next row then gets no beats of its
own and is lost and flagged as well, unless all 16 beats of the late row
fall inside its window. In that case the next row is completed with the
late row's pixels and is not flagged. At ROW_PERIOD 544 this happens to a
row 543 to 559 cycles late, whose beats fall between the edges 1,055 and
1,086 after its own strobe. No check at the chip can tell such a row from
a good one.

Release 1.0 gives a lost row up at the same edge but has no ROW_LOST bit
(bit 5 of STATUS and of IRQ_ENABLE reads 0 and ignores writes), leaves the
row-lost bit of every record at 0 and holds no slot. It also takes every
beat that comes while it waits for a row, a late beat of an earlier row
included. At a ROW_PERIOD of 544 or less the slot after a lost row reads no
row, though it still resets its row, so that row keeps older pixels too. A
band whose last row is lost, or left unread in this way, is never complete,
and the records that follow are not defined until the next soft reset or
RST_N. Otherwise only the records of the band with the lost or unread row
are undefined, and later slots, bands and frames are read as usual.

Resets
------

.. list-table:: Pins while their logic is in reset
   :header-rows: 1

   * - Pin
     - During RST_N low
     - During a soft reset
   * - SPI_MISO
     - 0, no transfer is accepted
     - Works normally
   * - DOUT[15:0], DOUT_VALID
     - The record's beats go on until the port's reset synchronizer has
       taken RST_N (2 cycles at most). Then 0 within 3 cycles of RST_N
       falling, after the last rising DOUT_CLK edge, and held
     - 0
   * - DOUT_CLK
     - Runs for up to 3.5 cycles after RST_N falls (its last edge is the
       falling CLK edge after the third rising edge), then stops low at a
       beat boundary, never with a short pulse
     - Runs
   * - STROBE, IRQ
     - 0
     - STROBE 0, IRQ follows STATUS
   * - Macro ROW_READ, ROW_RESET
     - 0
     - 0

After RST_N is released DOUT_VALID is low at the first DOUT_CLK rising edge,
which comes after ``clk_div2`` has risen once. SPI_CS_N must be high when
RST_N is released, and the first transfer may start at once. The sensor
interface waits 544 cycles after a reset of either kind before its first
strobe and drops every beat until then.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - SPI model write and a load of the same model memory
     - The load goes first. The write waits in a one-word buffer and is done
       within 28 cycles. A word that completes while the buffer is still
       full is dropped and sets STATUS.SPI_OVERFLOW.
   * - SPI model write while frames run
     - The order is free: a tile matched during the write can use old or new
       rows of that model. Write models while the sequencer is stopped.
   * - SPI program write while the sequencer runs
     - The word is dropped and STATUS.PROGRAM_REJECTED is set.
   * - SPI threshold write while frames run
     - The new value takes effect at the next tile 0 of a frame (or the next
       start of the sequencer), never inside a frame.
   * - Record write and an output read of the results ring
     - The write goes first; the port's two-word buffer covers the delay, so
       no beat is late.
   * - Trigger or FRAME_START during a frame, or in free-running mode
     - Ignored.
   * - Soft reset request while a row is converted or a record is sent
     - The reset waits until the row's last beat, or until the row is given
       up (see Lost rows) and DATA_VALID is low, and until the record's last
       beat. A row given up still sets STATUS.ROW_LOST, which the soft reset
       leaves set, and the reset then discards its band with every band not
       yet computed.
   * - Soft reset request while a read slot is due or held, for example
       the slot after a lost row
     - ROW_READ and ROW_RESET stay low in every cycle that follows a cycle
       in which STATUS.SOFT_RESET_BUSY is 1. A slot that comes due in that
       time is held and is never read, since the reset ends the frame.
   * - Second soft reset request while one is pending
     - No effect.
   * - SEQ_RUN cleared during a load
     - The load completes, then the sequencer stops.
   * - STATUS event and its W1C write in the same cycle, for example a row
       given up and a write of 1 to ROW_LOST that takes effect at the edge
       that sets the bit
     - The bit stays set, and so does IRQ if the bit is enabled.
   * - SPI_CS_N rising just after a word's last bit
     - The word is written exactly once.
   * - RST_N during an SPI transfer
     - The transfer is lost. Raise SPI_CS_N before RST_N is released.
   * - RST_N during a record
     - The record is cut at a beat boundary and not resent. The next record
       after the release starts with word 0.
   * - RST_N during a row, including a lost row's wait
     - The row's beats are dropped (see Resets) and the row is not given
       up, so ROW_LOST stays at its reset value. No record after the
       release carries a row-lost bit from before the reset.
   * - Lost row while the next band waits for a free tile-row buffer
     - The lost row's band completes and is flagged as above. The next
       band's first read slot starts once a buffer has been released and
       the hold rule in Frames allows it, whichever comes later, and
       STATUS.FRAME_LATE is set as for any band that waits. Only the lost
       row's band is flagged: the band that waits for a buffer never takes
       the bit of the band that used that buffer before, and a complete
       band that waits to be computed keeps its bit. A band whose first row
       is lost still takes the next buffer in turn.
   * - Two or more lost rows in one band
     - Each sets ROW_LOST (clearing the bit in between shows each). The
       band completes once, and its records carry one row-lost bit, so
       nothing tells you how many rows were lost.
   * - Lost row 127 and the next frame
     - Band 7 completes as for any lost last row, its records carry the
       row-lost bit, and the frame completes with the record of tile 63.
       The frame ends with slot 127, not with the wait, so FRAME_ACTIVE
       falls and a trigger is taken as usual. A read slot of the next frame
       that would start during the wait is held like any other, and none of
       the next frame's records carries the row-lost bit for row 127.
   * - Late beat of a row that has been given up
     - The beat is not written. A beat at or after the edge two before the
       next strobe is due holds that strobe (see Frames). A beat that comes
       after that strobe falls before the next row's window, since the
       strobe comes at edge 544 at the earliest, so a beat up to 1,054
       cycles after its own strobe is never written. A later one can be
       taken as a beat of the next row (see Lost rows).
