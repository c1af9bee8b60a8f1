.. ---------------------------------------------------------------------------
.. rebuild.rst : revision B rebuilt by make signoff on a clean checkout
.. ---------------------------------------------------------------------------

=====================================================================
Run record: revision B rebuilt on a clean checkout (run rebuild)
=====================================================================

1 What was run
==============

Run ``rebuild`` holds four parts:

- ``make signoff`` as one command, on a clean clone of commit ``85b33a5`` with no build folder. Its flow stage
  scripts are those of ``c82bc63``, which built the databases of run ``revision-b``; later commits changed the
  top's [frozen] start, the spare-cell check, the sign-off configuration's start entry and the records. It ran at
  8 threads, on 8 cores of their own, with an empty home and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
  ``PYTHON_EXE`` in the environment (section 2).
- The end of ``make release-1.1`` (section 3).
- Flat timing at the typical corner on the final databases of run ``revision-b``, which gives the ``aclk`` to
  ``clk`` window and the insertion delays of the integration notes, section 4, for revision B (section 4).
- A CI trial of the split ``make ci`` (section 5).

2 Revision B from a clean checkout
==================================

``make signoff`` started at 05:21 on cores 0 to 7. It built the tile from synthesis to its final database in 51
minutes (detailed routing 32, timing ECO 11), its three views from the routed tile in 22, and the top in 101
(detailed routing 41, timing ECO 43), then the power sources, the hand-off and the top's [frozen] start, and ran
the two sign-off runs and the project checks one after another. The flow's stage times are in ``build/*/*.time``.

The hand-off that it wrote gives the same SHA-256 checksum as the committed ``handoff/MANIFEST`` for each level's
final DEF and netlist, so the rebuild at 8 threads reproduced revision B's released base (finding D2).
``make signoff`` ended at 10:24 with exit status 0, after 18,207 s (5 hours 3 minutes). Its verdicts:

- ``signoff run`` on ``jet_tile``: SIGNOFF PASS, 29 checks, [frozen] 4 of 4 items from the tile's DEF start.
- ``signoff run`` on ``jet_finder``: SIGNOFF PASS, 31 checks, [frozen] 4 of 4 items from the database start that
  make wrote from the committed DEF.
- The project's checks on the final databases, each passing: ``fourstate``, ``scan-tile`` and ``scan-top`` (four
  start patterns through every chain with the spare flops in them), ``flat-timing`` and ``tile-model`` (func and
  shift, slow and fast), ``check-layout``, ``pin-offsets`` (576 of 576 pairs at zero), ``check-spares`` on both
  final databases, ``check-floorplan``, ``check-supplies`` and ``check-base``, which found the DEF and netlist of
  both levels equal to the committed manifest's checksums.

With the final databases written, ``signoff run --release`` ran on both levels of the clean checkout beside the
sign-off runs of ``make signoff``, on cores 8 to 14. Both ended in SIGNOFF PASS: ``jet_tile`` with 29 checks in 12
minutes and ``jet_finder`` with 31 in 22 minutes, the [frozen] table passing 4 of 4 items at both levels and
``record`` 15 of 15 and 20 of 20. Every figure of both runs equals run ``revision-b``'s: tile setup +0.004 / +0.413
/ +0.605 ns and hold +0.165 / +0.097 / +0.028 ns, top setup +0.113 / +1.686 / +2.420 ns and hold +0.105 / +0.079 /
+0.049 ns (slow / typ / fast), IR drop 0.32% and 0.64%, power 79.3 and 367.0 mW. Run ``revision-b``'s release runs
counted one check more at each level, the lock check, which compares the sign-off limits with a locked copy beside
the project. The clean checkout has none, so ``lock`` is not applicable there, as in CI.

3 Release 1.1 rebuilt from its commit
=====================================

``make release-1.1`` ran from an empty folder in run ``revision-b`` and was stopped while the sign-off of
``jet_finder_eco`` ran. The same command ran again here in the same folder, on cores 8 to 14: the folder was at
release 1.1's commit with a clean tree, so it was kept, and ``make`` found every flow stage up to date by the
content of its inputs (the log shows no synthesis, placement, clock-tree, routing or ECO stage, only the views,
power sources and checks). Release 1.1's ``make signoff`` then wrote both hand-offs again and ran its three
sign-off runs and its project checks in full, in 3 hours 47 minutes, and ended with exit status 0.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Level
     - Verdict
     - Figures (slow / typ / fast)
   * - ``jet_tile`` (release 1.0)
     - PASS, 28 checks
     - setup +0.035 / +0.395 / +0.588 ns, hold +0.145 / +0.086 / +0.031 ns, IR drop 0.35%, power 76.2 mW, mutants
       29 / 18
   * - ``jet_finder`` (release 1.0)
     - PASS, 30 checks
     - setup +0.114 / +1.708 / +2.450 ns, hold +0.074 / +0.060 / +0.043 ns, IR drop 0.62%, power 353.2 mW,
       mutants 29 / 18
   * - ``jet_finder_eco`` (release 1.1)
     - PASS, 31 checks
     - setup +0.080 / +1.707 / +2.449 ns, hold +0.074 / +0.060 / +0.041 ns, IR drop 0.62%, 171 cells added, 115
       removed, 0 resized or moved, mutants 29 / 17, coverage 100% and 100%

The figures agree with release 1.1's README tables to the last digit, except release 1.0's top typical hold, which
the sign-off gives as 0.059506 ns and that README as +0.059 ns. The four-state simulation, the scan flush of both
levels, flat timing and the tile model in func and shift at the slow and fast corners, the layout check and the pin
offsets (576 of 576 at zero) passed on release 1.0's top and again on the ECO's top.

4 Flat timing at the typical corner and the clock window
========================================================

``make flat-timing FLAT_CORNERS=typ`` with the nominal SPEF files of both levels ran on the final databases of run
``revision-b`` in func and shift. Both reports ended in FLAT TIMING PASS and TILE MODEL PASS. The figures, with
the slow and fast reports of run ``revision-b`` beside them, are given in the following table (func).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - slow
     - typ
     - fast
   * - Design, setup / hold (ns)
     - +0.047 / +0.105
     - +1.697 / +0.079
     - +2.433 / +0.047
   * - Worst neighbour path, setup / hold (ns)
     - +4.430 / +1.044
     - +5.385 / +0.631
     - +5.938 / +0.413
   * - Worst wrap path, setup / hold (ns)
     - +2.717 / +2.101
     - +4.287 / +1.295
     - +5.185 / +0.848
   * - Tile model, largest optimism, setup / hold (ns)
     - 0.009 / 0.000
     - 0.005 / 0.001
     - 0.004 / 0.000
   * - ``clk`` mean / spread (ns), 27,734 registers
     - 4.658 / 0.408
     - 2.881 / 0.235
     - 1.910 / 0.163
   * - ``aclk`` mean / spread (ns), 129 registers
     - 4.492 / 0.233
     - 2.787 / 0.145
     - 1.862 / 0.094
   * - ``aclk`` to ``clk``, setup / hold (ns)
     - +1.184 / +0.128
     - +3.526 / +0.079
     - +4.841 / +0.063
   * - ``clk`` to ``aclk``, setup / hold (ns)
     - +2.438 / +1.038
     - +4.271 / +0.580
     - +5.309 / +0.333

The ``aclk`` edge may therefore arrive at most 0.063 ns ahead of the ``clk`` edge and at most 0.333 ns after it,
with the fast corner binding on both sides. Release 1.0 (run ``entry-buffer``) allows 0.174 ns ahead and 0.207 ns
after. The cause is the offset between the two trees: the mean ``aclk`` arrival is 0.166 / 0.094 / 0.048 ns ahead
of the mean ``clk`` arrival at the slow, typical and fast corners, against 0.051 / 0.026 / 0.003 ns on release 1.0.

The top's clock-tree stage delays the ``aclk`` root until the two means meet at the slow corner on placement
parasitics. Its summary of run ``revision-b`` gives 4.212 ns for ``clk`` and 4.247 ns for ``aclk``. Routed and
extracted, ``clk`` grew by 0.446 ns and ``aclk`` by 0.245 ns; on release 1.0 by 0.321 and 0.268 ns (clock-tree
summary of release 1.0 as ``make release-1.1`` rebuilt it). The flow does not balance the trees again after
routing. Which part of the ``clk`` tree grew more on revision B (the band's 90 spare flops on ``clk`` spread over
its length, or the tiles' insertion) was not traced.

Both windows contain the alignment that the specification states (``aclk`` edges at ``clk`` edges at the pins),
and every sign-off and flat check passes on revision B. A chip that relies on release 1.0's early side beyond 0.063
ns cannot take revision B unchanged. The integration notes, sections 4 and 10.3, say so.

The scan stages' chain reports of run ``revision-b`` give the chain lengths of revision B: 1,369 flops on chains 0
to 2 of each tile and 1,368 on chain 3 (release 1.0: 1,354 and 1,353), 1,945, 1,945 and 1,944 on the top's chains
16 to 18 and 129 on its ``aclk`` chain 19 (1,915, 1,915, 1,914 and 125). The longest load takes 1,945 shift cycles.

5 CI
====

``make ci`` now runs its simulation half (model, cases, lane recordings, four-state, testbench, coverage and
mutants) and its flow half (the flow of both levels through placement and scan stitching with the early sign-off,
floorplan, supply, SRAM-reset, pin-offset and spare-cell checks, and release 1.1's commit) as two makes side by
side, and the tile's three views side by side. A trial of ``.ci/run`` on a clean clone of ``24b1207``, with an
empty home, on 7 cores shared with the release 1.1 rebuild, passed in 1,283 s (21 min 23 s), against 1,725 s for
the landing CI of ``85b33a5``. A second trial, on a clean clone of ``518fd38`` with the machine otherwise idle,
passed in 861 s (14 min 21 s).

6 Open and not checked
======================

- The lock check is not applicable in the clean checkout, which has no locked copy of the limits beside it. It
  passed 2 of 2 items in the full and release sign-off runs of run ``revision-b``.
- ``make release-1.1`` did not run from an empty folder to its end in one go: its flow stages ran in run
  ``revision-b`` and its sign-offs and checks here, in the same folder, by the same command.
- The ``aclk`` window of revision B is narrower on its early side than release 1.0's (section 4). Which part of the
  ``clk`` tree grew more after the clock-tree stage was not traced, and the flow has no balance of the two trees
  after routing.
- Flat timing at the typical corner ran on run ``revision-b``'s databases, whose DEF and netlist equal this
  rebuild's by checksum. It was not run again on the rebuild.
