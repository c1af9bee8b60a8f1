.. ---------------------------------------------------------------------------
.. clock-pin-slew.rst : release 2.3, the tiles' clock pins driven at the views' slew
.. ---------------------------------------------------------------------------

========================================================================
Run record: release 2.3, the tiles' clock pins driven at the views' slew
========================================================================

1 What was run
==============

On release 2.2's databases (run ``antenna-diodes``), ``make tile-model`` failed at the slow corner in func and shift:
4 setup paths of ``u_tile2`` optimistic by more than 0.010 ns, the worst +0.011 ns at ``u_tile2/raw_et[8]``. The
trials of section 2 ran on those databases, each with its own views or netlists in a folder outside the build and
each timed by ``make flat-timing`` with ``FLAT_*`` pointing at them. Then, in one build folder at 8 threads:

- ``make tile-views top-finish`` at ``155fbeb``, whose ``flow/clock_balance.tcl`` drives a tile's ``clk`` pin from
  ``sg13g2_buf_16``. The tile's clock-tree stage reads that script, ran again (169 s) and wrote the same database,
  so the tile's later stages and views did not run. The top ran again from its clock-tree stage.
- ``make handoff`` at ``155fbeb`` with a clean tree (``handoff/MANIFEST`` of ``e04566b``) and ``make b1-finish``.
  On that first top, ``make tile-model`` passed at every corner and mode, ``signoff run --release`` passed (32
  checks) and so did the base's project checks, but ``make antenna-top`` marked one gate (section 4). B1's checks
  were stopped by process id when that was found. The first top is not released.
- ``make tile-views top-finish`` at ``637609d``, whose top ECO adds a diode beside each gate near an antenna limit.
  The tile's ECO ran again, since its script is shared, and gave the same database, so the tile's finish and views
  did not run again. The top ran again from its timing ECO.
- ``make handoff`` at ``637609d`` with a clean tree, whose manifest is committed as ``handoff/MANIFEST``
  (``f535852``). Its tile rows are those of release 2.2.
- ``make b1-finish`` at ``f535852``, then ``make handoff-b1`` for B1's manifest (section 5).
- ``make flat-timing`` and ``make tile-model`` on the base and on B1, at the slow and fast corners and, with the
  nominal SPEF, at the typical one (section 6).
- The sign-off runs of section 7, and the project checks of the ``signoff`` recipe as its commands (section 8).

``make signoff`` did not run as one command (section 9).

2 Cause
=======

The tile's views are written with a slew of 0.040, 0.026 and 0.017 ns at the ``clk`` pin (slow, typical, fast), and
their clock-to-output arcs hold for that slew alone. Release 2.2's top drove each tile pin from an ``sg13g2_buf_8``.
The slews at the pins, read in OpenSTA sessions of one corner each on the final netlist and SPEF (a reading for this
record, not a project check), are given in the following table with those of the trial and of release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pin driver
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - Release 2.2, ``sg13g2_buf_8``
     - 0.045 to 0.050
     - 0.028 to 0.031
     - 0.018 to 0.020
   * - Trial A, the same four cells as ``sg13g2_buf_16``
     - 0.034 to 0.037
     - 0.022 to 0.023
     - 0.015 to 0.016
   * - Release 2.3, ``sg13g2_buf_16``
     - 0.035 to 0.038
     - 0.022 to 0.024
     - 0.015 to 0.016

``u_tile2``'s pin saw the slowest edge at every corner. On release 2.2 every ``raw_*`` output was optimistic in
setup at the slow corner, by 3 to 7 ps on ``u_tile0`` and ``u_tile3`` (pins at 0.045 ns), 4 to 9 ps on ``u_tile1``
(0.047 ns) and 6 to 11 ps on ``u_tile2`` (0.050 ns), and pessimistic in hold by about as much. The more heavily
loaded outputs lay at the top of each range: ``u_tile2/raw_et[8]`` and ``raw_et[3]`` drive 0.118 and 0.102 pF.

Three trials, each with ``make flat-timing`` in func, separated the two parts:

- Views of the slow corner written with 0.050 ns at the pin, all else as release 2.2: the largest setup optimism
  fell to 0.005 ns (``u_tile2/raw_et[8]``), and the hold optimism rose to 0.002 ns on ``u_tile0``, whose pin saw
  0.045 ns. The pin slew gave about 6 ps of the 11.
- Trial A: release 2.2's top netlist with the four pin drivers as ``sg13g2_buf_16``, the same parasitics and
  views: largest optimism 0.003 ns of setup and 0.003 ns of hold at the slow corner, 0.003 and 0.001 ns at the fast
  one. TILE MODEL PASS at both.
- Trial B: trial A with the tile's 143 ``sg13g2_buf_1`` output buffers swapped to ``sg13g2_buf_4`` in the tile's
  netlist and database, and its views written again from that database with the same parasitics: 0.006 ns of setup
  at the slow corner (``u_tile2/raw_et[10]``). A stronger output buffer did not bring the model nearer, so the tile
  was left as it is.

3 Stages
========

The stage times, from each stage's ``.time`` file, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Stage
     - Time
     - Result
   * - Tile, clock tree
     - 169 s
     - the same ``cts.odb`` as release 2.2's, so route, ECO, finish and views did not run
   * - Top, clock tree
     - 452 s
     - 5 balance passes; 7 far-register buffers driven from their subtree's root
   * - Top, route
     - 1,384 s
     - global route -0.640 ns, +0.085 ns after repair there with 2 endpoints left; 0 antenna violations after
       repair
   * - Top, timing ECO (first top)
     - 1,144 s
     - two rounds, 1,646 and 832 nets routed again; ``clk_far24777`` and ``clk_far24778`` raised in the first;
       +0.076 ns setup and +0.060 ns hold at the end
   * - Top, finish (first top)
     - 57 s
     - flow summary +0.040 ns setup, +0.090 ns hold (slow)
   * - Tile, timing ECO again (``637609d``)
     - 645 s
     - the same database as before, so the finish and views did not run again
   * - Top, timing ECO again (``637609d``)
     - 1,869 s
     - two rounds, 1,646 and 834 nets routed again, 18 and 1 diodes beside gates within 10% of an antenna limit,
       +0.075 ns setup and +0.060 ns hold at the end
   * - Top, finish again
     - 52 s
     - flow summary +0.039 ns setup, +0.092 ns hold (slow)

4 Antenna margin
================

``make antenna-top`` on the first top's GDS marked one gate, in rules ``Ant.b_Metal4`` to ``Ant.b_TopMetal2``: the
``D`` pin of ``access_rdata[77]``, driven by the repeater ``wire22580`` (``sg13g2_buf_16``), at a cumulative ratio of
200.9 against 200. ``check_antennas -net net22579 -verbose`` on the same database read 199.90 at Metal4 and passed
it. On that database 19 gate pins lay within 10% of a limit by ``check_antennas`` (9 within 5%), the nearest this
one. A trial on a copy of that top's final database, with its fillers removed, gave the 19 a diode each by
``repair_near_antennas`` of ``flow/antenna_margin.tcl`` and routed them again (0 routing violations, 0 pins within
10% afterwards), and ``flow/antenna_gds.sh`` on the trial's GDS passed with no marker in any rule section.

The top's timing ECO of ``637609d`` runs that procedure after each round's detailed route: 18 diodes in the first
round and 1 in the second.

5 Revision B1
=============

``make b1-finish`` first ran ``check-base``, which matched the DEF and netlist of both levels with
``handoff/MANIFEST`` of ``f535852``. The patch used 12 spare cells, 25 input pins and 27 nets, as on
release 2.2. The route took two rounds (453 s of routing in all): round 1's check in the database found two
violations and left out ``spare_10_nand2_1_b``, and round 2's found none. The routing session of round 2 reported
one Metal2 spacing violation, 0.035 um across, between the tie net ``spare_10_low`` and ``net24234``, which the check
in the database did not find. Sign-off's DRC on B1's GDS is its judge (section 7). The first top gave the same
rounds. ``make handoff-b1`` wrote B1's manifest at ``b767572`` with a clean tree (``handoff/jet_finder_b1/MANIFEST``
of ``70fc762``).

6 Flat timing and the tile model
================================

``make flat-timing`` and ``make tile-model`` on release 2.3's base, in func and shift, gave the figures of the
following table. Every report ended in FLAT TIMING PASS and TILE MODEL PASS, with no path optimistic by more than
0.010 ns. The typical corner ran with ``FLAT_CORNERS=typ`` and the nominal SPEF of both levels. On B1 the same
targets ran within ``make b1-checks`` (section 8).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (func; shift the same)
     - Slow
     - Typical
     - Fast
   * - Tile model, largest optimism in setup
     - +0.004 ns, ``u_tile2/raw_et[3]``
     - +0.004 ns, ``u_tile2/raw_et[3]``
     - +0.003 ns, ``u_tile2/raw_et[3]``
   * - Tile model, largest optimism in hold
     - +0.002 ns, ``u_tile3/raw_et[12]``
     - +0.002 ns, ``u_tile3/raw_phi[3]``
     - +0.001 ns, ``u_tile3/raw_et[16]``
   * - Flat ``clk`` spread
     - 0.459 ns (top 0.401, each tile 0.265)
     - 0.226 ns
     - 0.139 ns
   * - Design setup / hold, flat
     - +0.039 / +0.092 ns
     - +1.684 / +0.086 ns
     - +2.416 / +0.039 ns
   * - Crossing hold, ``aclk`` to ``clk`` / ``clk`` to ``aclk``
     - +0.319 / +0.856 ns
     - +0.178 / +0.475 ns
     - +0.109 / +0.255 ns
   * - Range of the five level means (share 0.10 ns)
     - 0.091 ns, ``u_tile2`` to ``u_tile3``
     - 0.063 ns
     - 0.049 ns

On release 2.2's databases the same reports gave +0.011 ns of setup optimism at the slow corner (TILE MODEL FAIL)
and +0.005 ns at the fast one, and the model was pessimistic in hold at both.

7 Sign-off
==========

The sign-off runs ended as given in the following table. Each configuration first ran with ``--record`` on the
checks that give figures (``--only bench,size,layout,routing,power,ir,timing,exceptions,constrained,record``), whose
figures ``runs/signoff.csv`` holds, and then in full with ``--release``, whose ``record`` check compares its figures
with that file. The tile's database is release 2.2's, so its figures stand, and its ``--release`` run was made on it
in this run. The top's and B1's read the tile's report of run ``antenna-diodes``, made on the same database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Result
   * - ``jet_tile``
     - SIGNOFF PASS with ``--release``, 30 checks, record 15 of 15: setup +0.033 ns (slow), hold +0.029 ns
       (fast), power 79.358 mW
   * - ``jet_finder``
     - SIGNOFF PASS with ``--release``, 32 checks, record 20 of 20: [frozen] 4 of 4 against release 1.0, macros 15
       of 15 and levels 1 of 1 from the tile's report, DRC 3 of 3 with 0 markers, LVS 12 of 12, antenna 1 of 1 (the
       tile's inputs not checked, for want of ``ANTENNAGATEAREA``), goals 5 of 5. Setup +0.039 / +1.683 / +2.417 ns
       and hold +0.092 / +0.086 / +0.039 ns in func (slow / typ / fast; shift the same in hold), power 367.94 mW,
       IR drop 0.64%, mutants 30 of 30 and 17 of 20 (survivors 91, 95, 110), coverage 100% and 100%, clock skew
       figure 0.401 ns
   * - ``jet_finder_b1``
     - SIGNOFF PASS with ``--release``, 32 checks, record 20 of 20: [frozen] 13 of 13 against release 2.3's top,
       cells added, removed, resized and moved 0, 27 nets routed again, equivalence 6 of 6, DRC 3 of 3 with 0
       markers, LVS 12 of 12, goals 9 of 9. Slacks as the top's to 1 ps, power 367.95 mW, IR drop 0.64%, mutants
       30 of 30 and 18 of 20 (survivors 91, 95), coverage 100% and 100%

8 Project checks
================

The project checks of the recipe ran as its commands, the base's and then B1's, by two shell scripts kept outside
the tree. ``flat-timing`` and ``tile-model`` on the base ran first, on their own (section 6). The results on the
released databases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``antenna-tile``, ``antenna-top``, ``antenna-b1``
     - ANTENNA PASS, no marker in any rule section, on each GDS (the tile's in 345 s at 3 threads, the top's in
       1,467 s and B1's in 1,038 s at 4 threads on a loaded machine). On the first top ``antenna-top`` marked one
       gate (section 4)
   * - ``antenna-gds-bad-input``
     - PASS: the check failed on the fixture and marked the bare gate alone, at ratio 670.8
   * - ``fourstate``, ``scan-tile``, ``scan-top``
     - FOURSTATE PASS, SCAN PASS on both levels (4 patterns each)
   * - ``check-layout``, ``pin-offsets``, ``check-spares``, ``check-floorplan``, ``check-supplies``
     - pass: pin offsets 576 of 576 at zero, SPARE CHECK PASS at both levels, band 53.5% and tile 59.0% at
       floorplan, macro places as release 1.0's
   * - ``check-base``
     - PASS against ``handoff/MANIFEST`` of ``f535852``
   * - ``b1-checks``
     - four-state, scan flush, flat timing and tile model (TILE MODEL PASS in func and shift at the slow and fast
       corners), layout, pin offsets and spare check with the used list pass
   * - ``b1-masks``, ``b1-masks-bad-input``, ``b1-spares-bad-input``, ``b1-timing``
     - MASK CHECK PASS against the new top (Metal1 to Metal4 and Via1 to Via3 changed, no cell added, removed or
       moved); both bad inputs failed as they must; outside the changed nets' fan-out, endpoints lose at
       most 86.7 ps at the slow corner (``lane[2].u_calib.access_request``, setup slack 0.680 to 0.593 ns; release
       2.2: 37.4 ps), and B1's worst slacks equal the top's to 1 ps
   * - ``b1-trace``, ``b1-trace-bad-input``
     - TRACE PASS: 2,226 endpoint checks outside the changed nets' fan-out that lose more than 1 ps at some
       corner, mode and side, none left without a cause, no output or input delay reference moved. The largest
       part of the loss is the load of nets coupled to a changed net (2,444.8 of 3,665.5 ps at the slow corner in
       func setup; ``lane[0].u_calib.core_run`` alone 304.6 ps over 182 endpoints). GROUND PASS: 214 nets rose, 106
       of them without a coupling entry to a changed net. ``b1-trace-bad-input`` saw both checks fail, as they must.
       ``make b1-trace-excerpt`` wrote the excerpt ``clock-pin-slew-trace.txt`` in this folder

9 Not run
=========

- ``make signoff`` as one command on a clean checkout with an empty build folder. Its stages and steps ran as the
  separate commands of section 1 in one build folder. Each sign-off run compares its figures with
  ``runs/signoff.csv``, so the record runs of section 7 come first, and a rebuild from an empty folder takes about
  five hours here.
- Trials A and B changed netlists on release 2.2's wires. Neither was routed.

10 Left as it is
================

- ``duplicates --change`` pairs ten lines of ``flow/antenna_margin.tcl`` (cells held, new ones legalized, all freed
  again) with the same lines of ``flow/eco.tcl``. Sharing them would change ``flow/eco.tcl``, which the ECO stages of
  both levels read, so both would run again. The two copies stay.
- The range of the five level means of the ``clk`` tree is 0.091 ns at the slow corner against its share of 0.10 ns
  (release 2.2: 0.040 ns). The tiles' pin arrivals lie 0.097 ns apart (``u_tile2`` at 2.384 ns, ``u_tile3`` at
  2.482 ns), against 0.042 ns on release 2.2.
