Aukiview-VPU interface specification
====================================

This page specifies what you see at the chip's pins: the pads, the SPI
target with its registers and memories, the result port, the trigger,
strobe and interrupt pins, and the pixel-array macro's own pins. All times
are in cycles of ``clk`` (140 MHz, 7.142 ns) unless a unit is given.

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
rising edge), most significant bit first, at up to 20 MHz. SPI_CS_N must fall
at least 25 ns before the first rising SCLK edge and may rise 25 ns after the
last falling edge. A transfer starts with a 16-bit header:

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
addresses. Reads of spaces other than 0 and of unused register addresses
return 0. MISO is 0 during the header and the dummy bits and while SPI_CS_N
is high. MISO changes just after the rising SCLK edge on which you sample
the previous bit, and its first data bit is driven after the 24th rising
edge.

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
       PROGRAM_REJECTED, [4] SEQ_HALTED; read only: [8] SEQ_RUNNING,
       [9] SOFT_RESET_BUSY, [10] FRAME_ACTIVE
   * - 3
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] enable for STATUS[4:0]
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

CONTROL.SEQ_RUN starts the sequencer at PROGRAM_START when it is set and
stops it at the next instruction boundary when it is cleared (a load in
progress completes). HALT clears SEQ_RUN. CONTROL.FRAMES_ON lets
``frame_ctrl`` read frames, free-running when TRIGGERED is 0 and one a
trigger when it is 1. Writing 1 to CONTROL.SOFT_RESET requests a soft reset.
The bit reads 1 until the soft reset has ended, then clears; writing 0 has
no effect. CONTROL.SOFT_RESET and STATUS.SOFT_RESET_BUSY read 1 while a soft
reset is pending or active. When HALT and a CONTROL write meet in one cycle,
HALT wins and SEQ_RUN reads 0.

IRQ is high while any STATUS bit from 0 to 4 is set with its IRQ_ENABLE bit.
A STATUS event bit is set by its event and cleared by writing 1 to it. An
event in the same cycle as the write that clears it leaves the bit set.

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

A frame is 128 row slots of ROW_PERIOD cycles. In slot ``s`` the chip reads
row ``s`` (ROW_READ in the slot's first cycle) and resets row
``(s + EXPOSURE) mod 128`` (ROW_RESET in its second cycle), so every row is
exposed for EXPOSURE x ROW_PERIOD - 1 cycles, plus the blanking between two
free-running frames for the rows whose reset falls in the previous frame. In
the first free-running frame rows 0 to EXPOSURE - 1 have had no reset.
EXPOSURE and the mode are taken at the start of a frame, ROW_PERIOD at once,
and STROBE_LENGTH at slot 0. In free-running mode (FRAMES_ON = 1, TRIGGERED = 0) a new
frame starts every FRAME_PERIOD cycles, or as soon as the previous frame's
128 slots are over if that is later. In triggered mode a frame starts on a
rising TRIGGER edge or a write to FRAME_START, with EXPOSURE slots that only
reset rows 0 to EXPOSURE - 1 ahead of the 128 read slots. A trigger that
arrives while a frame is being read, during the 544 cycles after a reset or
while a soft reset is pending is ignored.

STROBE is high from the start of slot 0 of a frame for STROBE_LENGTH slots.

When no tile-row buffer is free for the first row of a band, reading waits
until one is released, the frame's slots are extended and STATUS.FRAME_LATE
is set. A frame is complete when the record of its tile 63 has been written
into the results ring. This sets STATUS.FRAME_DONE and increments
FRAME_COUNT. In free-running mode with the reset register values,
consecutive frame completions are exactly 70,000 cycles apart.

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
     - [5:0] tile, [15:8] frame modulo 256, [20:16] models matched

SAD slots are 16 bits, slot ``n`` in bits ``16 (n mod 4) + 15`` to
``16 (n mod 4)`` of its word. Unused slots and bits are 0. The best model is
the lowest slot number among those with the smallest SAD; with no model
matched, the best model and best SAD are 0. Moments use the tile's own
coordinates, x (column) and y (row) from 0 to 15, so the host adds the tile's
origin.

The port sends every word as four beats, bits 15:0 first. DOUT_CLK runs at
70 MHz whenever the chip is out of reset. DOUT and DOUT_VALID change 3.57 ns
after each rising DOUT_CLK edge, and you sample them on the rising edge. The
32 beats of a record are sent on consecutive DOUT_CLK cycles with DOUT_VALID
high, and DOUT_VALID is low between records. Records are sent in the order of
their tiles. The ring holds 32 records, and the port sends a record within
70 cycles of its last write, so it never falls behind.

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

If the macro misses a strobe, so that the row's 16 beats have not all
arrived 544 cycles after it (the longest conversion plus 16 beats, as after a
reset), the sensor interface gives the row up. The row's words in its
tile-row buffer keep older pixels, so the records of the row's band are not
defined, and no STATUS bit or count marks the loss. The interface strobes no
row while it waits. A slot that starts at most 544 cycles after the missed
strobe therefore reads no row but still resets its row, and at the reset
ROW_PERIOD of 544 that is the next slot. Later slots, bands and frames are
read as usual, unless the lost row is the last of its band (row 15, 31 and
so on). That band is then never complete, and the records that follow are
not defined until the next soft reset or RST_N.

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
     - 0 from the first beat boundary after the port's reset synchronizer
       has taken RST_N (within 3 cycles of RST_N falling), then held
     - 0
   * - DOUT_CLK
     - Runs for up to 3 cycles after RST_N falls, then stops low at a beat
       boundary, never with a short pulse
     - Runs
   * - STROBE, IRQ
     - 0
     - STROBE 0, IRQ follows STATUS
   * - Macro ROW_READ, ROW_RESET
     - 0
     - 0

After RST_N is released the first DOUT_CLK rising edge comes after the first
``clk_div2`` edge has cleared DOUT_VALID. SPI_CS_N must be high when RST_N is
released, and the first transfer may start at once. The sensor interface
waits 544 cycles after a reset of either kind before its first strobe and
drops every beat until then.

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
       up (see Pixel-array macro), and until the record's last beat.
   * - Second soft reset request while one is pending
     - No effect.
   * - SEQ_RUN cleared during a load
     - The load completes, then the sequencer stops.
   * - STATUS event and its W1C write in the same cycle
     - The bit stays set.
   * - SPI_CS_N rising just after a word's last bit
     - The word is written exactly once.
   * - RST_N during an SPI transfer
     - The transfer is lost. Raise SPI_CS_N before RST_N is released.
   * - RST_N during a record
     - The record is cut at a beat boundary and not resent. The next record
       after the release starts with word 0.
   * - RST_N during a row
     - The row's beats are dropped (see Resets).
