.. ---------------------------------------------------------------------------
.. revision-b.rst : revision B with spare cells, release 2.0
.. ---------------------------------------------------------------------------

=====================================================================
Run record: revision B with spare cells (release 2.0)
=====================================================================

1 What was run
==============

Run ``revision-b`` built both levels of revision B (specification, sections 15 and 16) at 8 threads from an empty
build folder: release 1.1's function in the RTL (commit ``31c0b29``), spare cell groups at both levels, and
release 1.0's outline, pins and macro places. The stages ran as ``make tile-finish``, ``make tile-views`` and
``make top-finish``, and the sign-off and project checks as the same commands that ``make signoff`` runs, side by
side, each sign-off run with an output folder of its own. Flow scripts changed twice while the run went on (the
tile's timing ECO and the top's choice of ``aclk`` groups, section 3), and ``make`` redid the stages whose inputs
changed. ``make signoff`` did not run as one command.

Beside it, ``make release-1.1`` rebuilt release 1.1 from its commit in ``build/release-1.1`` (section 6).

2 Spare cells
=============

The floorplan stages placed the groups as given in the following table. A group is 18 cells, 283 um2, about a
quarter more than the 230 um2 that the plan estimated, mostly in the two scan flops.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Grid
     - Groups
     - Spare cells
     - Spare area (um2)
   * - ``jet_tile``
     - 6 x 5, 167.0 x 170.9 um
     - 30 of 30
     - 540
     - 8,491
   * - ``jet_finder`` band
     - 24 x 3, 173.7 x 155.0 um
     - 47 of 72
     - 846
     - 13,303

The 25 band points left out lie on the FIFO pair, the keep-out and the tables with their halos. Utilization at the
floorplan rises as given in the following table, and neither outline grew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Without spares
     - With spares
     - Target
   * - ``jet_tile`` (cell area over core)
     - 58.0%
     - 59.0%
     - 58 +- 2%
   * - ``jet_finder`` band (cell area over rows)
     - 52.5%
     - 53.5%
     - 53 +- 2%

``make check-spares`` passed on the scan-stitched and the final databases of both levels. The final databases
read as follows (tile, then top)::

    PASS  flop clocks         60 flops, 60 on clk, up to 17 clock cells deep, leaves of up to 8 sinks
    PASS  scan chains         60 flops on chains 0, 1, 2, 3, each from scan_in to scan_out on one clock
    INFO  area share          spares 8491 um2 of 606596 um2 cell area, 1.40 %
    INFO  reach               largest distance to the nearest group 119.0 um, from fanout3920 (sg13g2_buf_1) to group 03
    PASS  flop clocks         94 flops, 90 on clk, 4 on aclk (groups 10, 11, nearest to 94 cells on the ungated
                              aclk tree at 66 and 169 um), up to 35 clock cells deep, leaves of up to 8 sinks
    PASS  flop resets         94 flops on core_rst_n or axi_rst_n by clock, up to 11 buffers deep
    PASS  scan chains         94 flops on chains 16, 17, 18, 19, each from scan_in to scan_out on one clock
    INFO  area share          spares 13303 um2 of 865777 um2 cell area, 1.54 %
    INFO  reach               largest distance to the nearest group 234.0 um, from wire23125 (sg13g2_buf_4) to group 20

The first final check of the top stopped at the ``aclk`` tree, whose clock balance holds delay gates that the
check did not pass through; it now does. ``make spares-bad-input`` shows the check failing on a tile copy with
``spare_07_nand2_1_b/B`` cut, on that line alone.

3 Causes and fixes
==================

3.1 Top placement stopped on the open tie-high
----------------------------------------------

The first placement of the top stopped right after ``repair_tie_fanout`` with no message. The step that shares tie
cells among the end tiles' tied pins reads the output net of every tie cell, and a spare tie-high has none. Spare
instances are now skipped there. ``repair_tie_fanout`` itself leaves the spare tie nets alone, because they are
marked dont_touch::

    before: 31 iterms, dont_touch 1
    [INFO RSZ-0042] Inserted 938 tie sg13g2_tielo instances.
    after: 31 iterms

An earlier trial marked the spare instances dont_touch as well, which stopped the top's ``repair_design`` on the
core reset (``RSZ-3006``, a dont_touch load pin ``spare_00_sdfrbpq_1_a/RESET_B``), and would stop scan stitching
and the clock tree the same way. The cells are locked in place instead, and the spare-cell check holds their
masters and places against the floorplan.

3.2 aclk groups by the placed AXI registers
-------------------------------------------

The floorplan first moved the two groups nearest the AXI ports to ``aclk`` (groups 11 and 12). Once placed, the 94
``aclk`` registers centre at (2140, 26) um, 69 um from group 11 and 207 um from group 12, while group 10 lies
146 um from it. Every group now starts on ``clk``, and the placement stage moves the two groups nearest the placed
``aclk`` registers to ``aclk`` and its reset, before repair, scan insertion and the clock tree::

    top_place: spare group 11 on aclk, 65 um from the centre of 94 AXI registers
    top_place: spare group 10 on aclk, 174 um from the centre of 94 AXI registers

3.3 Tile setup after the timing ECO
-----------------------------------

The tile's second ECO round ended at -0.038 ns of slow setup, and the finish stage read -0.039 ns, on the input
capture path ``eastward_in[40]`` to ``eastward_capture[40]``. The path ran through three port buffers, a repair
buffer and the lane capture buffer (``sg13g2_buf_1``, 0.098 ns) that the clock tree stage adds for hold, with
0.134 ns of hold at the register at the fast corner. The ECO keeps capture buffers out of setup repair, so it could
not win the path back. It now removes a capture buffer whose register misses the setup margin while the hold slack
at the buffer's input keeps twice the hold margin::

    eco: eastward_capture_buffer_406113 removed (setup -0.027 ns, hold 0.115 ns at its input)
    eco: repaired setup 0.033 ns (TNS 0.000), hold 0.030 ns (TNS 0.000)

The finish stage then read +0.004 ns of setup and +0.165 ns of hold at the slow corner, and sign-off the same. The
worst setup path is now ``west_in[44]`` to ``west_capture[44]``, another capture path, which the ECO's session
read above its margin and the routes took 0.029 ns from.

3.4 Start of the [frozen] tables
--------------------------------

The plan's start, a DEF of release 1.0's die, rows and pins alone, is refused by the sign-off command::

    error run: .../frozen/start.v holds no cell in jet_tile

The starts in ``signoff/start`` therefore also hold release 1.0's placed cells, without nets or fill. With them
the tile passes all four kept items. At the top ``outline`` still fails, because the command takes a DEF start's
core from its rows, which cover only the band, and the final database's core from its stored core area::

    fail outline: 1 changes: core (was 10.08 11.34 4179.36 464.94, is 10.08 11.34 4179.36 1375.92)

That item stands in ``signoff/pending`` as a ``tool:`` row, and the floorplan check's items ``release 1.0
outline`` and ``macro positions`` hold the top's die, stored core and the places of its 14 macros against the list
written from release 1.0's final database.

4 Results
=========

The flow's own reports read as given in the following table, at the slow corner with 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Tile, revision B
     - Tile, release 1.0
     - Top, revision B
     - Top, release 1.0
   * - Placement, setup WNS
     - -0.091 ns
     - -0.088 ns
     - -0.045 ns
     - -0.081 ns
   * - Clock tree, setup / hold WNS
     - -0.080 / +0.022 ns
     - -0.086 / -0.032 ns
     - +0.021 / +0.041 ns
     - +0.022 / +0.041 ns
   * - Routed, setup / hold WNS
     - -0.244 / +0.207 ns
     - -0.212 / +0.194 ns
     - -0.034 / -0.226 ns
     - -0.184 / -0.242 ns
   * - Finish, setup / hold WNS
     - +0.004 / +0.165 ns
     - +0.035 / +0.145 ns
     - +0.113 / +0.105 ns
     - +0.114 / +0.074 ns

Sign-off's figures, worst of func and shift, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``jet_tile``
     - ``jet_finder``
   * - Setup slack, slow / typ / fast
     - +0.004 / +0.413 / +0.605 ns
     - +0.113 / +1.686 / +2.420 ns
   * - Hold slack, slow / typ / fast
     - +0.165 / +0.097 / +0.028 ns
     - +0.105 / +0.079 / +0.049 ns
   * - Worst setup path, slow
     - ``west_in[44]`` to ``west_capture[44]``
     - FIFO ``B_DOUT[4]`` to ``u_jet_fifo.read_data[36]``
   * - Clock skew, slow (sign-off)
     - 0.275 ns
     - 0.359 ns
   * - Static IR drop
     - 0.32%
     - 0.64%
   * - Power at the workload, typical
     - 79.3 mW
     - 367.0 mW
   * - Cell area
     - 608,474 um2
     - 867,889 um2
   * - Wire length
     - 1.518 m
     - 3.023 m
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 17 of 20
   * - [frozen] ports, pins, pin_order, outline
     - 0 changes each
     - 0 changes each (section 5)

The spares cost the tile 0.031 ns of slow setup against release 1.0, on its input capture paths, and 3.1 mW. The
top's slow setup is within 0.001 ns of release 1.0 and its hold is 0.006 to 0.031 ns better. Flat timing over both
levels passes in func and shift at the slow and fast corners, with the tile model at most 0.009 ns optimistic
(``u_tile2/raw_valid[1]``, setup, slow). The flat ``clk`` spread at the slow corner is 0.408 ns (band 0.359 ns, each
tile 0.275 ns) against release 1.0's 0.370 ns, below the 0.5 ns bound and over the 0.3 ns aim; the band's tree now
reaches 90 spare flops spread over its length.

The project's checks that ``make signoff`` runs passed on the final databases: ``fourstate`` (RTL, 10 outputs
known after reset), ``scan-tile`` and ``scan-top`` (every chain flushed, spare flops in them), ``flat-timing`` and
``tile-model``, ``check-layout``, ``pin-offsets`` (576 of 576 pairs at zero), ``check-spares``,
``check-floorplan`` (with the items ``release 1.0 outline`` and ``macro positions``: 14 macros, 0 differ) and
``check-supplies``.

``make handoff`` at ``c82bc63`` with a clean tree wrote 24 files, each level's DEF and spare-cell list among them,
and ``make check-base`` on the same databases matched the four DEF and netlist checksums of the committed manifest.
``make base-bad-input`` stopped on a copy of the tile with ``_17222_`` moved by one site::

    check-base: FAIL, the rebuilt base is not the one in handoff/MANIFEST
    base-bad-input: PASS, check-base stopped on the moved cell

5 Release checks
================

The top's ``--record`` run ended in SIGNOFF OPEN with 30 checks passed and ``frozen`` open: its start was then the
DEF alone, and ``outline`` read the core from the rows (section 3.4). The start became a database with release
1.0's stored core (``flow/frozen_start_odb.tcl``), and ``signoff run --only frozen`` passed 4 of 4 items with 0
changes. A start with the core one row lower failed ``outline``::

    fail outline: 1 changes: core (was 10.08 11.34 4179.36 1372.14, is 10.08 11.34 4179.36 1375.92)

``signoff run --release`` on the tile ended in SIGNOFF PASS with 30 checks (record 15 of 15). On the database start, ``signoff run --release`` on the top ended in
SIGNOFF PASS with 32 checks (record 20 of 20), with the same slacks as the ``--record`` run::

    PASS  frozen       4 of 4 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jet_finder: 32 passed; not applicable: rebuilt, faults

6 Release 1.1 rebuilt from its commit
=====================================

``make release-1.1`` cloned ``aa9828f`` into ``build/release-1.1/src`` and ran its own ``make signoff`` there at
8 threads, from an empty folder, on cores shared with run ``revision-b``. Both levels of release 1.0 came out byte
for byte equal to those of run ``entry-buffer``::

    7d6e8a31730da830  build/release-1.1/src/build/jet_tile/final.v     (entry-buffer: 7d6e8a31730da830)
    ac1a9d70e3abe72e  build/release-1.1/src/build/jet_tile/final.def   (entry-buffer: ac1a9d70e3abe72e)
    be154d7da40ee2d3  build/release-1.1/src/build/jet_finder/final.v   (entry-buffer: be154d7da40ee2d3)
    fa635b9bb87f742a  build/release-1.1/src/build/jet_finder/final.def (entry-buffer: fa635b9bb87f742a)

Its sign-offs of ``jet_tile`` and ``jet_finder`` ended in SIGNOFF PASS with 28 and 30 checks, as in release 1.1's
record run (the lock check is not applicable there, because no lock stands beside the clone). The ECO top of release 1.1 came out equal to
run ``energy-bins``' as well (``final.v`` ``defde58a4f314166``, ``final.def`` ``864530eb57a547e5``, the same in both
builds). The sign-off of ``jet_finder_eco`` and the release's own project checks were still running when this
record was written; their verdicts are given in the README once known.

7 Open and not checked
======================

- ``make signoff`` did not run as one command, and revision B was not rebuilt from an empty folder on a clean
  checkout with the final scripts. That run is also the test of finding D2: its databases must reproduce the
  checksums of ``handoff/MANIFEST``.
- The placement stage picks the ``aclk`` groups by the 94 cells on the ungated ``aclk`` net (registers and clock
  gates). Counting the 31 registers behind ``aclk`` clock gates as well, groups 10 and 12 lie 187 and 184 um from
  the centre, so by that count group 12 is 3 um nearer than group 10.
- The tile keeps +0.004 ns of slow setup, on an input capture path that the ECO's session read at +0.033 ns.
- Top mutants 91, 95 and 110 and tile mutants 23, 100 and 107 survive. Each needs a hold of 7 or tile inputs off
  the slot grid, which the specification's slot rules never give (top mutant 28 is now caught by case ``halo``).
- The flat clock spread (0.408 ns) and each level's own spread stay over their shares and the 0.3 ns aim, and the
  locked planned cell counts stay open (``signoff/pending``).
- Flat timing at the typical corner and the ``aclk`` to ``clk`` window of the integration notes were not measured
  on revision B.
- A spare group measures 283 um2 against the plan's estimate of about 230 um2, and the top's reach from a logic
  cell to the nearest group is 234 um (an output buffer by the FIFO), against about 130 um in a tile.
- CI ran in 34 min 25 s on a clean checkout of ``c82bc63`` (trial on 7 cores shared with the release 1.1 rebuild),
  over the 20 min aim.
