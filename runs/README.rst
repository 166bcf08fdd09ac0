Runs
====

Each row is a run that decided something. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, by the
layout tool's placement estimate unless the stage says otherwise. A record
of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - pe_array, 16 bits
     - Placement
     - +1.034
     - 0
     - not run
     - 9
     - not run
     - 667,868
     - `001 <001-partition-first-placement.rst>`_
   * - 002
     - pe_array, 12 to 20 bits
     - Synthesis
     - +0.80 (12 bits)
     - 0
     - not run
     - not run
     - not run
     - 464,869 (12 bits)
     - `002 <002-memory-depth.rst>`_
   * - 003
     - pe_array, 12 bits
     - Placement
     - +0.982
     - 0
     - not run
     - 35
     - not run
     - 556,070
     - `003 <003-partition-placement-12-bits.rst>`_
   * - 004
     - pe_array, 12 bits
     - Sign-off, extracted; hold at the fast corner
     - +0.442
     - 0
     - +0.072
     - 0
     - 0
     - 603,130
     - `004 <004-partition-routed.rst>`_
   * - 005
     - pe_array, 12 bits
     - Sign-off, extracted; hold at the fast corner
     - +0.643
     - 0
     - +0.095
     - 0
     - 0
     - 604,885
     - `005 <005-partition-port-buffers-middle-strip.rst>`_
   * - 006
     - pe_array, 12 bits
     - Sign-off, extracted; hold at the fast corner
     - +0.600
     - 0
     - +0.098
     - 0
     - 0
     - 604,495
     - `006 <006-partition-input-diodes.rst>`_
   * - 010
     - aukiview
     - Placement
     - -0.064
     - -0.508
     - -0.629
     - 51
     - not run
     - 275,393
     - `010 <010-chip-placement-channels.rst>`_
   * - 011
     - aukiview
     - Detailed route, trial over 3 tracks of global-route overflow; global-route parasitics
     - +0.235
     - 0
     - +0.080 (fast)
     - 3
     - 17
     - 300,610
     - `011 <011-chip-clock-tree-route.rst>`_
   * - 012
     - aukiview
     - Detailed route, trial over 3 tracks of global-route overflow; global-route parasitics
     - -0.173
     - -0.413
     - +0.088 (fast)
     - 3
     - 5
     - 293,470
     - `012 <012-chip-sram-clock-taps.rst>`_
   * - 013
     - aukiview
     - Detailed route, trial; global-route parasitics
     - +0.083
     - 0
     - +0.065 (fast)
     - 47 tiles
     - 15 router markers
     - not recorded
     - `013 <013-chip-sensor-straps.rst>`_
   * - 014
     - aukiview, smaller outline
     - Final stage and sign-off timing
     - +0.117 (func), -3.341 (shift)
     - -3.341 (shift)
     - +0.033 (fast)
     - 31 tiles
     - 20 router markers
     - not recorded
     - `014 <014-chip-tight-outline.rst>`_
   * - 015
     - aukiview
     - Final stage, the flow's extraction
     - +0.001
     - 0
     - +0.089 (fast)
     - 22 tiles
     - 5 router markers
     - not recorded
     - `015 <015-chip-shift-repair.rst>`_
   * - 016
     - aukiview
     - Whole sign-off, extracted
     - +0.116
     - 0
     - +0.039 (fast)
     - 37 tiles
     - 2 M2.b, 38 fill spacings, density
     - 296,678
     - `016 <016-chip-first-signoff.rst>`_
   * - 017
     - aukiview
     - Clock tree, stopped
     - not taken
     - not taken
     - not taken
     - not run
     - not run
     - not recorded
     - `017 <017-chip-divider-tap.rst>`_
   * - 018
     - aukiview and pe_array
     - Whole sign-off, extracted (chip stopped in DRC); partition SIGNOFF PASS
     - -0.041
     - -0.041
     - -0.028 (fast)
     - 67 tiles
     - 3 Metal2 spacings (routing)
     - 299,166
     - `018 <018-chip-second-signoff.rst>`_
   * - 019
     - aukiview
     - Final stage
     - -0.525 (shift)
     - -0.525
     - +0.142 (fast)
     - 32 tiles
     - 4 router markers
     - not recorded
     - `019 <019-chip-scan-enable-race.rst>`_
   * - 020
     - aukiview
     - Whole sign-off, extracted
     - +0.104
     - 0
     - +0.093 (fast)
     - 34 tiles
     - 728,493, nearly all fill off the 5 nm grid
     - 302,252
     - `020 <020-chip-frozen-outline.rst>`_
   * - 021
     - pe_array, 11 rows a PE, with fill
     - Whole sign-off, extracted
     - +0.507
     - 0
     - +0.087 (fast)
     - 0
     - M5.j density (pending)
     - 605,877
     - `021 <021-partition-dense-outline.rst>`_
   * - 023
     - aukiview
     - Global routing, trials of the 50% outline
     - -0.000
     - 0
     - +0.085 (fast)
     - 1,648 tiles to 0
     - not run
     - not recorded
     - `023 <023-chip-outline-at-half-utilization.rst>`_
   * - 024
     - aukiview, 2,680 x 3,270 um
     - Whole sign-off, extracted: FAIL, 27 passed
     - +0.126
     - 0
     - +0.070 (fast)
     - 0 tiles
     - 54 fill spacings at the partition's edge, black-box density
     - 291,710
     - `024 <024-chip-half-utilization-signoff.rst>`_
   * - 025
     - pe_array with Metal5 straps; aukiview kept off its edge
     - make signoff from a clean checkout: pe_array PASS (27), aukiview OPEN (28 passed, black-box density), own flat timing FAIL
     - +0.519 / +0.047
     - 0
     - +0.066 / +0.016 (fast); -0.017 flat
     - 0 / 0 tiles
     - clean / black-box density (pending)
     - 605,073 / 292,282
     - `025 <025-partition-metal5-straps-clean-signoff.rst>`_
   * - 026
     - pe_array; aukiview with the scan input ECO
     - make signoff from a clean checkout, passed: pe_array PASS (27), aukiview OPEN (28 passed, black-box density), own checks all PASS; then the release run
     - +0.519 / +0.047
     - 0
     - +0.066 / +0.064 (fast); +0.064 flat
     - 0 / 0 tiles
     - clean / black-box density (pending)
     - 605,073 / 292,298
     - `026 <026-clean-signoff-scan-input-eco-release.rst>`_
   * - 027
     - pe_array rebuilt GDS; aukiview with decap cells and new fill
     - Sign-off: pe_array PASS (28); aukiview 29 passed, drc open on black-box density and GFil.j of the first fill, record failed on the power fix; own checks all PASS; the release run on the redrawn fill
     - +0.519 / 0 (latches)
     - 0
     - +0.066 / +0.074 (fast); +0.066 flat
     - 0 / 0 tiles
     - clean / black-box density (pending)
     - 605,073 / 292,224
     - `027 <027-density-decaps-pad-power.rst>`_
   * - 028
     - aukiview_eco, release 1.1's functional ECO on run 027's database
     - Sign-off: aukiview_eco OPEN (29 passed; drc open on black-box density, goals on 1,086 rerouted nets); own checks all PASS on the ECO's layout
     - 0 (latches)
     - 0
     - +0.076 (fast); +0.066 flat
     - 0 tiles
     - clean / black-box density (pending)
     - 295,381
     - `028 <028-release-1-1-lost-row-eco.rst>`_
   * - 029
     - pe_array, release 1.2 with gated row copies, count bits and column counters
     - Sign-off: pe_array FAIL (26 passed; drc on M3.j, Metal3 at 34.9%; record on the moved power figure); layout checks PASS; scan shift and four-state not run
     - +0.602
     - 0
     - +0.075 (fast)
     - 0
     - M3.j (global density)
     - 604,690
     - `029 <029-partition-copy-and-count-gating.rst>`_
   * - 030
     - Release 1.2: make signoff from an empty build on commit 4605e35 (gated partition with pin lanes and grid-snapped fill, gated top, spares)
     - Sign-off: pe_array PASS (27); aukiview OPEN (29 passed, drc open on black-box density); own checks 8 of 9 PASS, clock check FAIL on insertion (3.566 ns)
     - 0 (latches) / +0.585
     - 0
     - +0.082 (fast, shift) / +0.075 (fast); +0.018 flat
     - 1 tile / 0
     - black-box density (pending) / clean
     - 300,506 / 604,690
     - `030 <030-release-1-2-clock-gating-spares.rst>`_
   * - 031
     - Release 1.3: make signoff from an empty build on commit 3ee62d8 (ring written in record order, PE load merge by bit with a write select register, port beat registers on the port's synchronizer)
     - Sign-off: pe_array PASS (27); aukiview OPEN (29 passed, drc open on black-box density); own checks 10 of 10 PASS (clock insertion 3.370 ns)
     - 0 (latches) / +0.445
     - 0
     - +0.095 (fast, both modes) / +0.073 (fast); +0.073 flat
     - 4 tiles / 0
     - black-box density (pending) / clean
     - 295,043 / 610,571
     - `031 <031-release-1-3-ring-load-merge-port-reset.rst>`_
   * - 032
     - Release 1.4: make signoff from an empty build on commit 37bc9d0 (a load lands beside a skipped masked write; partition placed at 0.58, fill cut from the strips' ends)
     - Sign-off: pe_array PASS (27); aukiview OPEN (29 passed, drc open on black-box density); own checks 9 of 10 PASS, check_utilization FAIL (51.3%)
     - 0 (latches) / +0.367
     - 0
     - +0.094 (fast, both modes) / +0.069 (fast); +0.069 flat
     - 1 tile / 0
     - black-box density (pending) / clean
     - 297,449 / 624,970
     - `032 <032-release-1-4-load-beside-masked-write.rst>`_
   * - 033
     - Release 1.4.1: make signoff from an empty build on commit 26ad7da (release 1.4's RTL; partition's clock tree at a slew aim of 0.10 ns, row gates clear of the straps, Metal5 reserve 0.06)
     - Sign-off: pe_array PASS (27); aukiview OPEN (29 passed, drc open on black-box density); own checks 10 of 10 PASS (utilization 50.9%, clock insertion 3.351 ns)
     - 0 (latches) / +0.310
     - 0
     - +0.081 (fast, both modes) / +0.050 (fast); +0.049 flat
     - 2 tiles / 0
     - black-box density (pending) / clean
     - 298,893 / 617,482
     - `033 <033-release-1-4-1-partition-tree-and-routing.rst>`_
