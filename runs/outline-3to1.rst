.. ---------------------------------------------------------------------------
.. outline-3to1.rst : closure of both levels on the 3:1 outline
.. ---------------------------------------------------------------------------

=====================================================
Run record: closure of both levels on the 3:1 outline
=====================================================

1 What was run
==============

The tile was reshaped for a die of about 3:1 (review finding O1), and the clock trees of both levels were balanced
leaf by leaf (review finding O2). The flow was tried stage by stage in the working build, and run
``outline-3to1`` is ``make signoff THREADS=8`` on a clean checkout, with ``signoff run --record`` so that
``runs/signoff.csv`` holds its figures. The checkout was at commit ``bc4c87f`` while the tile was built and was
brought to commit ``18e5910`` before the top's placement. The commits between them change only top-level scripts,
flat timing and the Makefile's sign-off steps, so make rebuilt nothing of the tile, whose stages are stamped by
the content of their inputs.

2 Causes and fixes
==================

2.1 Outline
-----------

The tile core went from 1.07 to 1.17 wide to high at the same 58%. The tile is 1017.12 x 869.40 um and the die
4189.44 x 1387.26 um, 3.020:1. The floorplan script, the floorplan check and the layout check all stop on an
aspect ratio outside 2.9 to 3.1. On the die of run ``cts-balance`` the floorplan script ended with::

    ERROR: die aspect ratio 2.765 (4003.20 x 1447.74 um) is outside 2.9 to 3.1

and the layout check with::

    FAIL  jet_finder  outline  5795593 um2, 2.765  at most 5900000, 2.9 to 3.1  die 4003.20 x 1447.74 um

2.2 Clock spread
----------------

Run ``cts-balance`` had a flat ``clk`` spread of 0.592 ns at the slow corner, with the band at 0.509 ns and each
tile at 0.507 ns. The latency report of the routed tile showed the clock gate subtrees never balanced against
each other (means from 2.03 ns for the history stages to 2.38 ns for the lane 0 peak gate) and leaves one buffer
level shallower than their neighbours 0.15 ns early. In the band, registers of the sort capture tree behind a
far-register buffer in series came up to 0.37 ns late. The fixes, at the clock tree stage of each level, are
described in the specification (clock tree, balance). The following table gives the clock tree stage of the
tile on the same placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tile, clock tree stage, slow
     - Spread (ns)
     - Setup (ns)
     - Hold (ns)
   * - Flow of run ``cts-balance``
     - 0.397
     - -0.064
     - +0.030
   * - Gates and leaves balanced
     - 0.222
     - -0.072
     - +0.023
   * - Leaf buffers one to each 60 um group
     - 0.172
     - -0.074
     - +0.026

The first tile with leaf balance failed sign-off's clock check at the typical corner::

    fail slew/func/typ_1p20V_25C: 189.39 ps (at most 150), u_history.stage[10].entries[111]$_DFF_P_/CLK; 3 of 5415 pins over

The delay buffer sat at the centroid of three registers 480 um apart. Each group of registers within 60 um now
gets a buffer of its own.

In the band the far-register buffers were first moved beside their leaf buffer. Three registers of the sort
capture tree, placed up to 1,200 um from the rest of it, still came 0.36 ns late behind one long wire. Driving
them straight from the clock gate's own net with repeaters made the gate's whole subtree 0.9 ns later. They are
now driven from the net of the subtree's first buffer through an ``sg13g2_buf_8`` every 300 um, and the leaf
balance pads them. At the clock tree stage the band's leaves spread from 3.43 to 4.00 ns before and from 3.90 to
4.11 ns after (target 3.97 ns).

2.3 Tile ECO and the feedthrough
--------------------------------

The wider tile made the feedthrough 5% longer, and the first routed tile missed its 1.0 ns by 0.027 ns at
``eastward_in[7]`` to ``eastward_out[7]``. Every lane had one placer repeater 6 um from its port buffer, which only
added delay. The ECO now removes it in every lane, and the tile ended at +0.024 ns of setup in the working build.

2.4 Top: tie cells and slow wires
---------------------------------

The first top of the new outline failed global routing with 123 overflows, all in the 30 um margin beside tile 3
and inside its edge::

    [ERROR GRT-0116] Global routing finished with congestion.
    Total          1356239        497061           36.65%             1 /  2 / 123

Each of the end tiles' idle edge inputs had a tie cell of its own in the band's corner, and 96 wires ran up the
margin. Pins of one edge now share a tie cell in groups of 8 (168 pins moved), and the trial route had no
overflow. The same top missed setup by 0.50 ns at the clock tree stage, 0.84 ns of it in one ``sg13g2_o21ai_1``
driving 67 fF at 1.03 ns of slew, which setup repair left alone. Drivers over 0.8 ns of slew now get a buffer
before setup repair (107 in the trial), which ended at +0.061 ns of setup and +0.043 ns of hold.

2.5 Tile model
--------------

Flat timing now sets the top's slack with the tile's Liberty model beside the flat slack on every boundary path.
On the databases of run ``cts-balance`` the model was optimistic by up to 0.341 ns of setup and 0.163 ns of hold
at the slow corner (827 and 608 paths), because ``write_timing_model`` leaves the derates out of its check arcs.
The view script now times each check again with the derates and at the slowest edges that the top gives a tile
pin, and keeps the larger value. On the same databases every input pin is then pessimistic. The clock to
``raw_*`` arcs stay optimistic by up to 0.016 ns of setup and 0.055 ns of hold at the slow corner (0.030 ns of hold
at the fast one). Two rewrites of those arcs were tried and made hold worse, and the likely cause, the tile's
clock pin seen as a lumped 0.139 pF by the top, is not confirmed. These paths are misses of the model, judged by
``make tile-model``.

3 Results of the first pass
===========================

Sign-off of both levels on the databases of the first pass (section 5 gives the second)::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL jet_finder (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.11661 ns (at least 0), u_jet_sort.sort1_records[145]$_DFF_P_/Q to
         u_jet_sort.sort2_records[153]$_DFF_P_/D; 9 of 12989 endpoints miss, by 0.3517 ns in all

``record`` is not applicable because the run wrote ``runs/signoff.csv``. The worst slacks of sign-off are given in
the following table, func and shift alike.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, check
     - Slow
     - Typical
     - Fast
   * - jet_tile, setup
     - +0.008 ns
     - +0.376 ns
     - +0.579 ns
   * - jet_tile, hold
     - +0.160 ns
     - +0.086 ns
     - +0.031 ns
   * - jet_finder, setup
     - -0.117 ns
     - +1.724 ns
     - +2.459 ns
   * - jet_finder, hold
     - +0.111 ns
     - +0.079 ns
     - +0.045 ns

Other figures of the same run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - jet_tile
     - jet_finder
   * - Static IR drop, VDD / VSS
     - 0.16% / 0.10% (limit 1%)
     - 0.19% / 0.16% (limit 2%)
   * - Power at the workload, typical corner
     - 14.9 mW
     - 109.8 mW with the four tiles
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Worst typical clock pin slew
     - 104 ps
     - 84 ps
   * - Port skew, slow corner
     - 0.093 ns
     - 0.096 ns (clk), 0.054 ns (aclk)
   * - Cell area
     - 595,290 um2
     - 855,118 um2 of its own cells
   * - Die
     - 1017.12 x 869.40 um
     - 4189.44 x 1387.26 um, 3.020:1

The project's flat timing (func, slow) gives the clock spreads and boundary paths in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``cts-balance``
     - ``outline-3to1``
   * - Band's own spread
     - 0.509 ns
     - 0.340 ns
   * - Each tile's spread
     - 0.507 ns
     - 0.289 ns
   * - Range of the five level means
     - 0.084 ns
     - 0.060 ns
   * - Flat ``clk`` spread (0.5 ns, aim 0.3 ns)
     - 0.592 ns
     - 0.354 ns
   * - Worst neighbour path, setup / hold
     - +4.471 / +1.052 ns
     - +4.446 / +0.921 ns
   * - Worst wrap path, setup / hold
     - +2.668 / +2.347 ns
     - +2.797 / +2.067 ns

Flat timing fails in func at the slow corner on the top's own sort miss (-0.117 ns, the same path as sign-off's),
and the tile model fails on 79 hold paths to ``raw_*``, worst +0.054 ns at ``u_tile3/raw_eta[1]``. Each level's
spread is over its 0.20 ns share: the tile's spread was 0.172 ns at its clock tree stage and 0.289 ns routed,
which the routed clock wires add and the leaf balance, judged at placement, does not see.

4 Release runs
==============

``signoff run --release`` on the top ended in SIGNOFF FAIL with 29 checks passed and ``slack`` and ``record``
failed (the release compared the figures written by the other run's recording before it). On the tile it failed
``mutants``::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

A release judges the tile's mutants by the top-level testbench alone. The eight survivors were worked through the
RTL and simulated with every run of the testbench and a trace of every top-level port: none changes a port,
because the top issues slots on a 4-cycle grid and the mutated conditions (metadata taken at ``feed_first``,
drain-slot eta in the history, the raw jet eta outside ``output_load``) only act off that grid or on entries that
are never read. The tile's own testbench catches them (control 80% in the ordinary run).

5 Second pass: top ECO margin
=============================

The first pass's top ECO lost 0.22 to 0.25 ns of setup in each round to the routes of its own changes, which the
round times without parasitics. A trial of both rounds at a setup margin of 0.35 ns on the routed top of the first
pass read +0.097 ns of setup and +0.048 ns of fast hold once routed. A third round at 0.15 ns on the first pass's
final top had ended at -0.146 ns. The margin went into the flow (commit ``7d3c069``), and the same checkout was
brought to it and rebuilt by make. The tile's ECO stage ran again, because its stamp names the ECO script, and
wrote a database identical byte for byte, so nothing after it was rebuilt. The top was rebuilt from its ECO stage
and its sign-off ran again with every check. The project's checks ran on the new top with the Makefile of the
first pass, because the next commit (``f98758e``) adds ``clock_balance.tcl`` to the tile's clock tree stamp, which
would have made the checkout rebuild an unchanged tile.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, slow corner
     - First pass (0.15 ns)
     - Second pass (0.35 ns)
   * - ECO round one, predicted / routed
     - +0.150 / -0.098 ns
     - +0.178 / -0.045 ns
   * - ECO round two, predicted / routed
     - +0.102 / -0.117 ns
     - +0.215 / +0.097 ns
   * - Flat timing, design setup / hold
     - -0.117 / +0.111 ns
     - +0.072 / +0.120 ns
   * - Flat ``clk`` spread
     - 0.354 ns
     - 0.355 ns

Sign-off of the second pass's top, with every check, ended::

    SIGNOFF PASS jet_finder: 30 passed; not applicable: frozen, rebuilt, faults, record

with setup +0.097 / +1.702 / +2.448 ns and hold +0.120 / +0.084 / +0.048 ns at the slow, typical and fast
corners, IR drop 0.19% on ``VDD`` and 0.16% on ``VSS``, 109.8 mW at the workload, 0 DRC markers and LVS passed.
The tile's SIGNOFF PASS of the first pass stands for the same tile database. Every report of
``make flat-timing`` ends in FLAT TIMING PASS on the second pass, and the worst boundary paths are
within 3 ps of the first pass's. Scan flush through every chain, the four-state simulation, the layout checks and
pin offsets (576 of 576 at zero) pass. ``make tile-model`` still fails on the clock to ``raw_*`` hold arcs.

6 What was not closed
=====================

- Why the top's ECO loses 0.2 ns to its own routes on this outline and lost little on the earlier one is not
  known. The margin of 0.35 ns covers it in this run.
- The tile model's clock to ``raw_*`` arcs.
- Release 1.0: the tile's release run fails on mutants (section 4). The top's release run on the second pass's
  databases ended in SIGNOFF PASS with 31 checks.
