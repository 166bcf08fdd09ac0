Hand-off views
==============

The chip is handed to integration as one folder of views, build/handoff/,
with a folder for each level: the chip ``aukiview``, the hardened partition
``pe_array`` and the pixel-array macro ``pixel_array``. Every view is read
from the built layouts or copied from them, so the set always describes the
layout that the build holds. ``make handoff`` writes the set, writes the pad
list (doc/pads.rst) and checks the set.

Building the set
----------------

The hand-off runs no layout stage. Build the layouts first, then the set:

.. code-block:: sh

   make aukiview-final aukiview-gds pe_array-gds pe_array-final-views
   make handoff

A missing or empty input stops ``make handoff`` with the name of the file
and the target that writes it. Each level's built files enter a key by
content, so the views are written again only when a layout changes. Every
layout-tool session runs on 4 threads.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make handoff``
     - Writes build/handoff/, writes doc/pads.rst and checks the set
   * - ``make handoff-check``
     - Checks the set as it stands, into build/handoff/check.txt
   * - ``make pads``
     - Writes doc/pads.rst from the final DEF and checks the pad order
   * - ``make handoff-check-demo``
     - Checks a copy of the set whose chip abstract lacks one pin
       (``HANDOFF_DEMO_PIN``, SPI_MISO by default) and passes only if the
       check fails
   * - ``make pads-check-demo``
     - Runs the pad list on a copy of the interface specification with
       CLK and RST_N swapped and passes only if the order check fails

Contents
--------

The chip and the partition have the same twelve views each. ``NAME`` is the
level's top cell.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Source
   * - NAME.gds
     - Layout. The chip's is the sign-off GDS, with the pad ring, bond pads,
       seal ring and fill. The partition's has no fill.
     - The GDS that signoff/aukiview.toml reads
   * - NAME.lef
     - Abstract with the outline, the pins and every used layer blocked
     - Chip: written from its final database. Partition: the abstract that
       the chip's layout reads
   * - NAME_slow.lib, NAME_typ.lib, NAME_fast.lib
     - Timing view of each corner
     - Chip: written from its final database. Partition: the views that the
       chip's layout and sign-off read
   * - NAME.v
     - Final netlist without supply pins
     - The final stage's netlist, which sign-off reads
   * - NAME_pg.v
     - Final netlist with supply pins
     - Written from the final database
   * - NAME_slow.spef, NAME_typ.spef, NAME_fast.spef
     - Parasitics of each corner
     - The final stage's extraction
   * - NAME_func.sdc, NAME_shift.sdc
     - Constraints of the functional and the scan shift mode
     - constraints/

The pixel array is a black box, so its folder holds the three views of
macro/pixel_array as committed: the abstract, the timing views of the three
corners and the port-only stub.

Corners
~~~~~~~

The layout is extracted once with the platform's nominal rules, and each
corner reads that extraction with its own capacitance scale.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Capacitance of the extraction
   * - slow
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 C
     - Nominal
   * - fast
     - 1.32 V, -40 C
     - 0.88 times nominal

How the views are written
-------------------------

Each timing view of the chip is written in a layout-tool session of its
own, with that corner's cells and parasitics alone, because with several
corners loaded every view takes the slow corner's delays. The views are
written from a copy of the functional constraints without the
``set_driving_cell`` lines, because the board's driver would otherwise be
counted into every arc from an input. The partition's views are made the
same way by its own flow. The chip's view takes the partition and the pixel
array from their views of the same corner.

The chip abstract blocks every layer that the layout uses over the whole
die, so nothing can be routed across the chip. Its pins are the bond pads,
on Metal5. The layout has ports on the bond pads of VDD, VSS, IOVDD and
IOVSS but none for the sensor supplies (AVDD, AVSS and VRST), so the
abstract session gives each of them a pin on its analog pads' bond pads. The same session writes the netlist with supply pins, which
therefore lists AVDD, AVSS and VRST as ports too. The GDS carries no label
for these three pins.

Both netlists leave out the physical cells that the final stage's netlist
leaves out: fillers, pad fillers, corner cells and bond pads at the chip,
and fillers and antenna diodes in the partition.

The constraints source the sign-off command's SDC helper
(/opt/signoff/sdc.tcl), and the partition's port budgets count from the
mean clock arrival that it finds, so you need that file where you read
them.

The check
---------

``scripts/check_handoff.py`` reads every file of the set and compares the
views of each level with one another. It prints one line per item and ends
with PASS or FAIL. A missing or empty file, a file that does not parse, or
a missing GDS reader fails the check.

.. list-table::
   :header-rows: 1

   * - View
     - Items checked
   * - GDS
     - One top cell, named after the level; an outline on the boundary layer
       (189/4); the abstract's SIZE and ORIGIN equal to that outline; every
       label on a pin shape of the abstract of the same name
   * - LEF
     - One MACRO, named after the level; a shape for every pin; the signal
       pins equal to the netlist's ports, with the same directions; the
       supply pins equal to the supply ports of NAME_pg.v
   * - Liberty
     - One cell, named after the level; the corner's voltage and
       temperature; the netlist's ports as pins; supply pins that the
       abstract has
   * - Verilog
     - The module named after the level; the same instances in both
       netlists; the supply netlist with every signal port
   * - SPEF
     - ``*DESIGN`` named after the level, with nets; the netlist's ports
   * - SDC
     - The clocks that each mode creates, on ports of the netlist; every
       port name matching a port
   * - Copies
     - The chip GDS and the partition's and pixel array's abstracts, GDS
       and timing views equal byte for byte to the files that
       signoff/aukiview.toml names

A pin of the abstract that the GDS does not label is printed as a note. On
the layout of run 020 that was AVDD, AVSS and VRST; since run 024 each has a
port on its bond pads, and the checks of runs 025, 026, 030, 031, 032 and
033 (142 items passed each, run 033 on release 1.4.1's layout) print no
such note.

Pad list
--------

doc/pads.rst is generated by ``scripts/pad_list.py`` from the chip's final
DEF and the pads' LEF. It lists every pad with its cell, side, order from
the corner, centres of the pad cell and its bond pad, net and supply pair.
The script takes a pad's net from its bond pad, a supply net's pair from the
ring pins that it joins (``vdd`` and ``vss`` for the core, ``iovdd`` and
``iovss`` for I/O), and treats a supply net that joins neither ring as a
sensor supply. It fails if a sensor net reaches any other pin. It compares
the order of every side with the pad order of the interface specification
(section Pins) and fails on a difference, before it writes the page.
