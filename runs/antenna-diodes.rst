.. ---------------------------------------------------------------------------
.. antenna-diodes.rst : release 2.2, antenna diodes at the inputs of both levels
.. ---------------------------------------------------------------------------

==========================================================
Run record: release 2.2, antenna diodes beside the gates
==========================================================

1 What was run
==============

Run ``antenna-diodes`` built both levels from an empty build folder at 8 threads, with the diodes of the
specification, section 18, and made revision B1 again on the new top. The stages ran as make targets, one after
another, and not as one ``make signoff``:

- ``make tile-finish``: synthesis to the clock tree with the scripts of commit ``2a08710``, which the change leaves
  as they are, then route, timing ECO and finish with ``flow/tile_route.tcl`` of commit ``a401ba5``. A first route
  with the earlier script was stopped by process id when the change was made, before it ended, and is not used.
- ``make -j3 tile-views`` and ``make top-finish`` at the scripts of ``a401ba5``.
- ``make handoff`` on a clean tree at ``677bf55``, whose manifest is committed as ``handoff/MANIFEST`` (``6adcd9f``).
- ``make signoff`` at ``6adcd9f``. ``check-base`` passed, and B1's route (section 4) stopped in its sixth round.
  The run was stopped by process id before any sign-off run began.
- ``make b1-finish`` at ``3eaedf4``, then the sign-off runs and the project checks of the ``signoff`` recipe as the
  same commands, side by side: ``signoff run -j 4 --record`` on ``jet_tile``, then on ``jet_finder``, and on
  ``jet_finder_b1`` beside it. All three passed, and flat timing failed at the slow corner on a ``clk`` spread of
  0.553 ns (section 5).
- ``make top-finish`` at ``0aef790``, whose top ECO drives three late far-register leaves one level up (section 5).
  The tile's ECO ran again, since its script is shared, and gave the same database, so the tile's finish and views
  did not run again. ``make handoff`` at ``0aef790`` (``handoff/MANIFEST`` of ``7b3623d``), ``make b1-finish``,
  ``make handoff-b1`` (``52dd5f7``), and the sign-off runs of ``jet_finder`` and ``jet_finder_b1`` and the project
  checks again as before (sections 6 and 7). The tile's sign-off of the first part stands, on the same database.

2 Diodes
========

The tile's route stage wrote ``tile_route: 250 port diodes, 250 diodes at the gates that the ports drive``. Each of
the tile's 250 inputs drives one cell, an input buffer or a hold delay cell. The top's route stage wrote
``top_route: 488 diodes at the block's inputs and their gates, 684 at memory and tile inputs, 324 at gates driven by
the tiles``, 1,496 in all. Legalizing them moved one cell by up to 104.6 um at the top and 77.2 um in the tile. On
the top, 858 of 56,495 cells moved between the clock-tree and the routed database, the furthest by 26.5 um, and no
clock buffer by more than 11.3 um (an odb comparison of the two databases, not a project check).

3 Stages
========

The stage times, from each stage's ``.time`` file, are given in the following table. The machine also ran a
trial top to its clock tree at 6 threads in another folder for about 15 minutes before the tile's route, and a CI
run of 10 minutes during the top's timing ECO.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Stage
     - Time
     - Result
   * - Tile, synthesis to clock tree
     - 197 s
     - as in release 2.1's scripts
   * - Tile, route
     - 609 s
     - global route estimate -0.234 ns setup, +0.208 ns hold; 0 antenna violations after repair
   * - Tile, timing ECO
     - 481 s
     - two rounds, 633 and 499 nets routed again, +0.035 ns setup and +0.028 ns hold at the end
   * - Tile, finish and views
     - 25 s, then 101 to 104 s a corner
     - flow summary +0.033 ns setup, +0.166 ns hold (slow)
   * - Top, synthesis to clock tree
     - 466 s
     - as in release 2.1's scripts, on the new tile's views
   * - Top, route
     - 1,509 s
     - global route -0.679 ns, -0.008 ns after repair there; 0 antenna violations after repair
   * - Top, timing ECO
     - 1,241 s
     - two rounds, 1,751 and 970 nets routed again, +0.065 ns setup and +0.060 ns hold at the end
   * - Top, finish
     - 44 s
     - flow summary +0.063 ns setup, +0.120 ns hold (slow)
   * - Tile, timing ECO again (``0aef790``)
     - 461 s
     - the same database as before, so the finish and views did not run again
   * - Top, timing ECO again (``0aef790``)
     - 888 s
     - two rounds, three far-register buffers raised in the first, +0.079 ns setup and +0.060 ns hold at the end
   * - Top, finish again
     - 46 s
     - flow summary +0.075 ns setup, +0.107 ns hold (slow)

4 Revision B1
=============

``check-base`` matched the DEF and netlist of both levels with ``handoff/MANIFEST``. In round 1 the patch put the
new register on ``spare_10_sdfrbpq_1_a`` and used 12 spare cells, 25 input pins and 27 nets, as in release 2.1. The
routing session left three Metal2 spacing violations between a changed net and a held one, each 0.035 to 0.2 um
across: the tie net ``spare_10_low`` against the scan-enable net ``net24234`` beside the D pin of the unused spare
``spare_10_sdfrbpq_1_b``, and the patch's sources ``_08393_`` and ``_23777_`` against their neighbours ``_08392_``
and ``_23778_``. Rounds 2 to 5 gave up the two sources and left out ``spare_10_sdfrbpq_1_b``, but the tie net still
reaches that spare's tied D pin, and each round left that one violation. The stage was stopped in round 6.

A trial that left out every spare of a group whose tie net lies under a violation was not committed. It moved the
register to ``spare_11_sdfrbpq_1_a``, whose pins lay under held wires, and then to ``spare_11_sdfrbpq_1_b``, whose
scan net has a Metal5 wire in the base, where ``flow/b1_strip.tcl`` stops the stage.

``flow/b1_splice.py`` and ``flow/b1_wires.tcl``, run by hand on the routes of round 2, wrote them into the database
and ran the router's checker there over the changed nets' area: no violation. Commit ``3eaedf4`` makes that check
decide each round and prints the routing session's violations. ``make b1-finish`` then took round 1, in 191 s of
routing, whose check in the database found no violation. Sign-off's DRC on B1's GDS is the judge of the three
violations of the routing session (section 6).

5 Far-register leaves
=====================

On the first top, flat timing failed at the slow corner in func and shift: the flat ``clk`` spread was 0.553 ns
against the bound of 0.5 ns, the top's own 0.535 ns against release 2.0's 0.359 ns. The 8 latest registers, 4.95
to 5.10 ns against the top's mean of 4.69 ns, were sort capture registers; the latest,
``u_jet_sort.capture_records[127]``, sat behind ``clk_far24772`` under four levels of the capture subtree, one of
whose buffers drove 0.433 pF at a slew of 0.332 ns. The placement and clock tree had been built again on the new
tile's views, and the clock-tree stage judges far-register leaves on placement parasitics.

The top's ECO of ``0aef790`` drives each far-register buffer whose leaf mean lies more than 0.25 ns after the top's
mean one level up, with the extracted parasitics loaded. On the first top's final database the rule picked
``clk_far24772``, ``clk_far24777`` and ``clk_far24778`` (leaf means 5.102, 5.016 and 5.014 ns), each then driven
from ``clknet_3_7_1_u_jet_sort.capture_clk``. Run again from the routed database, the ECO's first round raised
those three and its second none; it ended at +0.079 ns setup and +0.060 ns hold (888 s), and the finish stage's
summary read +0.075 ns setup and +0.107 ns hold at the slow corner. ``make flat-timing`` then passed at every
corner and mode: flat ``clk`` spread 0.447 ns at the slow corner (top 0.423 ns, each tile 0.265 ns) and 0.136 ns
at the fast one, latest register ``u_jet_sort.capture_records[145]`` at 5.001 ns.

6 Sign-off
==========

The ``signoff run -j 4 --record`` runs ended as given in the following table, in the order of the ``signoff``
recipe: the tile's first, then the top's and B1's side by side, both reading the tile's report. The tile's run is
that of the first part; the top's and B1's are those of the second, on the top with the far-register leaves
raised. In the first part both had also passed, with 31 checks each, at +0.063 ns setup and +0.036 ns hold.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Configuration
     - Result
   * - ``jet_tile``
     - SIGNOFF PASS, 29 checks (record not compared, 13 figures written). Setup +0.033 / +0.392 / +0.589 ns and
       hold +0.166 / +0.097 / +0.029 ns (slow / typ / fast, func; shift the same to 1 ps), power 79.358 mW, IR drop
       0.32%, DRC 0 markers, LVS pass, mutants 29 of 30 and 18 of 20 (control), coverage 100% and 100%
   * - ``jet_finder``
     - SIGNOFF PASS, 31 checks (record not compared, 18 figures written): [frozen] 4 of 4 against release 1.0,
       macros 15 of 15 and levels 1 of 1 from the tile's report, DRC 3 of 3 with 0 markers, LVS 12 of 12, antenna
       1 of 1, goals 5 of 5. Setup +0.075 / +1.708 / +2.434 ns and hold +0.107 / +0.086 / +0.042 ns in func,
       power 367.64 mW, IR drop 0.64%, mutants 30 of 30 and 17 of 20 (survivors 91, 95, 110), coverage 100% and
       100%, clock skew figure 0.423 ns
   * - ``jet_finder_b1``
     - SIGNOFF PASS, 31 checks (record not compared, 18 figures written): [frozen] 13 of 13 against the new top,
       cells added, removed, resized and moved 0, 27 nets routed again, equivalence 6 of 6, DRC 3 of 3 with 0
       markers, LVS 12 of 12, goals 9 of 9. Slacks as the top's to 1 ps in func, power 367.64 mW, IR drop 0.64%,
       mutants 30 of 30 and 18 of 20 (survivors 91, 95), coverage 100% and 100%

7 Project checks
================

The project checks of the recipe ran as its commands, the base's after the sign-off runs had begun and B1's after
the base's, by two shell scripts kept outside the tree, in each part. The results of the second part, on the
released databases, are given in the following table. In the first part every check gave the same verdict except
``flat-timing``, which failed at the slow corner (section 5), and ``b1-trace``, fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``antenna-tile``, ``antenna-top``, ``antenna-b1``
     - ANTENNA PASS, no marker in any rule section, on each GDS (the tile's in 4 minutes, the top's in 15 at 4
       threads, B1's in 19 at 4 threads)
   * - ``antenna-gds-bad-input``
     - PASS: the check failed on the fixture and marked the bare gate alone, at ratio 670.8 on every metal
   * - ``fourstate``, ``scan-tile``, ``scan-top``
     - FOURSTATE PASS, SCAN PASS on both levels (4 patterns each)
   * - ``flat-timing`` (base and B1)
     - FLAT TIMING PASS at the slow and fast corners in func and shift: flat ``clk`` spread 0.447 / 0.136 ns (top
       0.423 ns, each tile 0.265 ns at the slow corner). Crossing hold at the fast corner: ``aclk`` to ``clk``
       +0.071 ns, ``clk`` to ``aclk`` +0.313 ns
   * - ``tile-model`` (base and B1)
     - **FAIL** at the slow corner: 4 setup paths optimistic by more than 0.010 ns, the worst +0.011 ns at
       ``u_tile2/raw_et[8]``. PASS at the fast corner
   * - ``check-layout``, ``pin-offsets``, ``check-spares``, ``check-floorplan``, ``check-supplies``
     - pass: pin offsets 576 of 576 at zero, SPARE CHECK PASS at both levels, band 53.5% and tile 59.0% at
       floorplan, macro places as release 1.0's
   * - ``check-base``
     - PASS against ``handoff/MANIFEST``
   * - ``b1-checks``
     - four-state, scan flush, flat timing, layout, pin offsets and spare check with the used list pass; the tile
       model fails as on the base
   * - ``b1-masks``, ``b1-masks-bad-input``, ``b1-spares-bad-input``, ``b1-timing``
     - MASK CHECK PASS against the new top (Metal1 to Metal4 and Via1 to Via3 changed, no cell added, removed or
       moved); both bad inputs failed as they must; outside the changed nets' fan-out, endpoints lose at most
       37.4 ps at the slow corner
   * - ``b1-trace``, ``b1-trace-bad-input``
     - TRACE PASS: 2,745 endpoint checks outside the changed nets' fan-out that lose more than 1 ps at some corner,
       mode and side, none left without a cause, no output or input delay reference moved. GROUND PASS: 206 nets
       rose, 85 of them without a coupling entry to a changed net, and their rise is in their ground capacitance.
       ``b1-trace-bad-input`` saw both checks fail, as they must. In the first part the trace stopped in the slow
       and typical sessions on the tile pin ``u_tile3/feed_towers[3]`` (fixed by ``06ef9f6``), and then left 17
       checks of 1.0 to 1.7 ps untraced, outputs whose output delay's reference pin moved (``s_axi_rdata[26]`` to
       ``s_axi_rdata[23]`` for 15 paths); the script of ``dd8cefe`` takes such a move as it takes an input
       delay's, and passed there

8 Not run
=========

- ``make signoff`` as one command on a clean checkout with an empty build folder. Its stages and steps ran as the
  separate commands of section 1 in one build folder, and the stages of both levels ran once each.
- ``signoff run --release`` on any of the three configurations.
- Flat timing at the typical corner, and the window of ``aclk`` against ``clk`` of the integration notes, section 4,
  on the new databases.
- The mask check of B1 against release 2.1's GDS. ``make b1-masks`` compares B1's GDS with the new top's.
- The stricter antenna deck on the GDS of releases 2.0 and 2.1. The two gates named in the specification, section
  18.1, were not measured by this project.
