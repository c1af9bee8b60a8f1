.. ---------------------------------------------------------------------------
.. entry-buffer.rst : tile clock entry buffer, fixed tile views and release 1.0
.. ---------------------------------------------------------------------------

=============================================================================
Run record: tile clock entry buffer, fixed tile views and release 1.0
=============================================================================

1 What was run
==============

Run ``entry-buffer`` is ``make signoff THREADS=8 SIGNOFF="signoff run -j 8 --record"`` in a clean checkout at
commit ``df39df8``, with an empty build folder, so both levels were built from synthesis. Once the top was built,
its remaining steps ran as the same commands side by side (section 3.1). Then ``signoff run --release`` ran on both
levels, each with its own output folder, ``make flat-timing`` ran at the
typical corner in func for the integration notes, and ``make handoff`` wrote the hand-off. The flow was tried
first in a working build, whose figures are named below as the trial.

2 Causes and fixes
==================

2.1 Tile model
--------------

Run ``tile-replay`` left the tile's Liberty model optimistic on clock-to-``raw_*`` hold paths against flat timing,
by up to 0.015 ns at the fast corner. OpenSTA's ``write_timing_model`` gives each output arc as the port's arrival
plus the lumped delay of the load on the table's axis, less that of the internal port net, and gives the internal
net's load as the pin capacitance, which the top then adds. Three things in the view broke that:

- The tile's ``clk`` pin reached its subtree roots through a wire tree of 0.099 pF and 631 ohm, which the model can
  only give as a lumped pin capacitance. The top's ``sg13g2_buf_8`` then drove an effective 0.100 pF in the model
  and 0.042 pF flat, and the model's clock came 0.014 ns late at the fast corner.
- The views were written from the tile's func constraints, whose ``set_load 0.010 [all_outputs]`` stayed inside
  every clock-to-output arc: clock to ``raw_et[16]`` came 0.046 ns slow at the slow corner, so the top read hold on
  ``raw_*`` better than flat.
- The model carries one clock slew. The top gives the tiles' ``clk`` pins slews of 0.038 to 0.043 ns at the slow
  corner and 0.016 to 0.018 ns at the fast one, where the view had assumed the constraints' own input drive.

The fixes:

- The tile's clock tree stage puts one ``sg13g2_buf_8`` (``clk_entry``) 6 um inside the ``clk`` pin after the tree
  is built, so that the pin carries one gate input. The trial tile's ``clk`` pin capacitance is 0.0194 pF.
- The view script reads the func constraints without the output-load line and stops if that line is not found
  exactly once, and sets the clock's input slew to 0.040, 0.026 and 0.017 ns at the slow, typical and fast
  corners, the middle of what the top gives.
- Clearing the output pins' capacitance was tried and rejected: the top then missed the internal port-net load,
  and the model was up to 0.102 ns optimistic in setup.

On the trial top built on the entry-buffer tile with the old views, the model comparison listed 169 hold paths
optimistic by up to 0.022 ns at the slow corner. With the fixed views on the same databases it listed none, and
the largest differences were +0.005 ns of setup and +0.001 ns of hold at the slow corner, and +0.003 ns and
+0.001 ns at the fast one.

2.2 Tile setup after the entry buffer
-------------------------------------

The entry buffer moves every tile register's clock by the buffer's delay. The first entry-buffer tile missed setup
by 0.019 ns at the slow corner at one lane capture register, whose data path held a lone
``sg13g2_dlygate4sd3_1`` placed for hold with 0.094 ns of hold to spare. No single ladder cell met both margins.
The timing ECO now splits such a lone delay cell into two cells of the ladder, sized together. On the trial tile it
split 5 cells and ended at +0.035 ns of setup (slow) and +0.031 ns of hold (fast).

2.3 Typical corner and the clock crossing
-----------------------------------------

The integration notes give the insertion delay and the worst paths between ``aclk`` and ``clk`` at three
corners. These came from hand sessions before. ``make flat-timing`` now takes the typical corner, with the nominal
SPEF files, and its report gives the worst setup and hold path each way between the two clocks.

3 Results
=========

3.1 Build
---------

``make signoff`` built the tile from synthesis to GDS and wrote its views, then built the top. It was stopped once
the top's last stage was written, and the rest of it ran as the same commands, side by side: the tile's
``signoff run --record``, ``make power-sources``, the top's ``signoff run --record``, ``make handoff`` and the
project's checks (``fourstate``, ``scan-tile``, ``scan-top``, ``flat-timing``, ``tile-model``, ``check-layout``,
``pin-offsets``). The flow's own timing at its stages, as each stage's report gives it, is in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, setup / hold
     - jet_tile
     - jet_finder
   * - Clock tree
     - -0.086 / -0.032 ns
     - +0.022 / +0.041 ns, 287 balance cells
   * - Global route, after repair, setup
     - -0.212 ns
     - -0.184 ns
   * - ECO round 1, read before the round, setup
     - -0.293 ns
     - -0.579 ns, +0.069 ns predicted after repair
   * - ECO round 2, read before the round, setup
     - +0.018 ns
     - -0.090 ns, +0.164 ns predicted after repair
   * - Final, setup / hold, slow corner
     - +0.035 / +0.145 ns
     - +0.114 / +0.074 ns

The tile's first ECO round split 5 lone delay cells (section 2.2).

3.2 Sign-off
------------

The sign-off verdicts are::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS jet_finder: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jet_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
    SIGNOFF PASS jet_finder: 31 passed; not applicable: frozen, rebuilt, faults                 (--release)

The first two ran with ``--record`` and wrote ``runs/signoff.csv``. The release runs compare their figures with
that record. A plain run of the tile beside the build, before the record was written, failed ``record`` alone
(excepted endpoints 1,664 against 1,684 recorded from run ``tile-replay``). The worst slacks, func and shift alike,
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, check
     - Slow
     - Typical
     - Fast
   * - jet_tile, setup
     - +0.035 ns
     - +0.395 ns
     - +0.588 ns
   * - jet_tile, hold
     - +0.145 ns
     - +0.086 ns
     - +0.031 ns
   * - jet_finder, setup
     - +0.114 ns
     - +1.708 ns
     - +2.450 ns
   * - jet_finder, hold
     - +0.074 ns
     - +0.059 ns
     - +0.043 ns

Other figures of the release runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - jet_tile
     - jet_finder
   * - Power at the workload, typical corner
     - 76.2 mW
     - 353.2 mW with the four tiles
   * - Static IR drop, VDD / VSS
     - 0.35% / 0.27% (limit 1%)
     - 0.62% / 0.59% (limit 2%)
   * - Clock spread of the level's own registers, slow
     - 0.281 ns
     - 0.323 ns
   * - Coverage, lines / branches, own testbench
     - 100% / 100%
     - 100% / 100%
   * - Mutants caught, all / control, own testbench
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The tile's survivors are mutants 23, 100 and 107 of run ``tile-replay``, which need inputs outside the tile's pin
rules. The top's survivors are the same three as in run ``tile-replay``: ``tile_peak.v:103`` (``peak_select[0]`` stuck at 1 in tile 0), ``tile_history.v:92`` (``below_hold[5]`` stuck at 0 in tile 3) and ``ring_feeder.v:35`` (``beat_valid`` stuck at 1).

3.3 Flat timing and the tile model
----------------------------------

Every report of ``make flat-timing`` ended in FLAT TIMING PASS and TILE MODEL PASS, func and shift at the slow and
fast corners, and so did the func report at the typical corner. The figures in func are given in the following
table. A difference is the model's slack less the flat slack, so that a positive one is optimism.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, func
     - Slow
     - Typical
     - Fast
   * - Worst neighbour path, setup / hold (ns)
     - +4.454 / +0.934
     - not read
     - +5.949 / +0.359
   * - Worst wrap path, setup / hold (ns)
     - +2.726 / +2.083
     - not read
     - +5.148 / +0.859
   * - Design, setup / hold (ns)
     - +0.074 / +0.074
     - +1.698 / +0.060
     - +2.446 / +0.042
   * - Tile model, largest setup difference
     - +0.008 ns at ``u_tile1/raw_valid[1]``
     - +0.006 ns at ``u_tile1/raw_valid[1]``
     - +0.004 ns at ``u_tile1/raw_valid[1]``
   * - Tile model, largest hold difference
     - +0.001 ns at ``u_tile0/raw_et[16]``
     - +0.001 ns at ``u_tile3/raw_phi[0]``
     - +0.000 ns at ``u_tile3/raw_phi[6]``
   * - Tile model, paths optimistic by more than 0.010 ns
     - 0
     - 0
     - 0
   * - ``clk`` spread: each tile, band, flat (ns)
     - 0.281, 0.323, 0.370
     - 0.170, 0.205, 0.233
     - 0.110, 0.141, 0.161
   * - Range of the five level means (ns)
     - 0.088
     - 0.064
     - 0.051
   * - ``aclk`` to ``clk``, setup / hold (ns)
     - +0.948 / +0.378
     - +3.383 / +0.250
     - +4.736 / +0.174
   * - ``clk`` to ``aclk``, setup / hold (ns)
     - +3.204 / +0.789
     - +4.720 / +0.409
     - +5.571 / +0.207

The shift reports give the same model differences as func. The flat ``clk`` spread rose from 0.355 ns (run
``tile-replay``) to 0.370 ns at the slow corner, over the 0.3 ns aim and below the 0.5 ns bound; the band's own
spread went from 0.336 to 0.323 ns and each tile's from 0.289 to 0.281 ns, and the range of the level means is
0.088 ns. The ``aclk`` registers now lie 0.051 ns ahead of the ``clk`` registers at the slow corner, against
0.192 ns in run ``outline-3to1``.

3.4 Other checks and the hand-off
---------------------------------

The four-state simulation, the scan flush of both levels (four start patterns, every chain), the layout checks and
the pin offsets (576 of 576 pairs at zero) passed. ``make handoff`` at commit ``347db5a``, with a clean tree,
wrote the 20 files of the hand-off and its manifest. ``runs/pin-offsets.txt`` is an excerpt of its pin-offset report.

4 Open
======

- Three of the tile's mutants survive its own testbench (section 3.2).
- Each level's own clock spread stays over its 0.20 ns share, and the flat spread over the 0.3 ns aim (section 3.3).
- Each round of the top's ECO reads worse once routed than it predicted (section 3.1). The cause has not been
  looked into.
- The model comparison was run with the clock slews that the views assume; other slews at the tiles' ``clk`` pins
  have not been tried.

5 Release
=========

Release 1.0 is commit ``347db5a``, which adds this record: it holds the code of commit ``df39df8``, from which run
``entry-buffer`` built both levels, and the record of the run's sign-off in ``runs/signoff.csv``. The top's release
run was started beside the end of its ``--record`` run and read the record at its own end, after it was written.
