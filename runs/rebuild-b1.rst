.. ---------------------------------------------------------------------------
.. rebuild-b1.rst : make signoff with revision B1 on a clean checkout, tile sign-off first
.. ---------------------------------------------------------------------------

=======================================================================
Run record: make signoff with revision B1 from an empty folder, rebuilt
=======================================================================

1 What was run
==============

Run ``rebuild-b1`` ran ``make signoff THREADS=8`` as one command on a clean clone of commit ``b1b6c15`` whose
``build`` link pointed to an empty folder, with an empty home and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. It started at 22:04:10. It is the first run of the whole target with the order
of commit ``1b8bd4d``: the tile's sign-off first, then the sign-offs of ``jet_finder`` and ``jet_finder_b1`` side
by side, while the project checks run. Run ``clean-b1`` (``clean-b1.rst``) had ended in status 2 because the
top's sign-off started before the tile's report existed.

The machine was shared: from 22:05 to 22:13 five extractions of release databases, from 22:14 to 22:25 ``make
b1-trace`` at 4 threads in another build folder, from 22:37 to 22:51 a CI run, and from 01:17 to 01:25 the mask
comparison of section 2, so the times below are not those of a machine of its own.

2 Flow and checksums
====================

The stages ran in the order of the target. The tile's final database was written at 22:47:19 (detailed routing
1,623 s, timing ECO 608 s), its three views by 23:04:22, one corner a session, the top's final database at
00:37:04 (detailed routing 2,187 s, timing ECO 2,415 s), and B1's at 00:55:53 (``make b1-finish``:
``check-base`` passed first, then three route rounds leaving out ``spare_10_or2_1``, ``spare_10_o21ai_1`` and
``spare_26_o21ai_1`` as in run ``revision-b1``; routing 942 s). Both hand-offs were written by 01:13:01.

- ``check-base`` passed twice (before B1's stages and at the end): the DEF and netlist written from both rebuilt
  levels have the SHA-256 of ``handoff/MANIFEST``.
- B1's hand-off manifest, written by the run with commit ``b1b6c15`` and a clean tree, gives the checksums of
  ``handoff/jet_finder_b1/MANIFEST`` for every file but the GDS and the three SPEF files. The SPEF files differ from
  the released ones of run ``revision-b1`` only in their date line (``diff``). The two GDS files have the same
  length; read record by record, they differ in 1 BGNLIB and 349 BGNSTR records, the records that hold the time of
  writing, and in no other (a reading for this record, not a project check). ``flow/b1_masks.py`` run on run
  ``revision-b1``'s B1 GDS against this run's found no layer changed and all 118,160 cell placements equal
  (``MASK CHECK PASS``, 474 s).

3 Sign-off
==========

- ``jet_tile``: SIGNOFF PASS, 29 checks (report at 01:41:26; setup +0.004 ns, hold +0.028 ns, power 79.341 mW).
- ``jet_finder``: SIGNOFF PASS, 31 checks (report at 03:02:57): levels 1 of 1 and macros 15 of 15 read the tile's
  report, DRC 3 of 3 (4,881 s), LVS 12 of 12, goals 5 of 5, record 20 of 20 (setup +0.113 ns, hold +0.049 ns, power
  366.95 mW); control-mutant survivors 91, 95 and 110 as in run ``rebuild``.
- ``jet_finder_b1``: SIGNOFF PASS, 31 checks (report at 03:07:24): [frozen] 13 of 13 against release 2.0's top,
  equivalence 6 of 6, DRC 3 of 3 (5,150 s), goals 9 of 9, record 20 of 20 (setup +0.113 ns, hold +0.049 ns, power
  366.96 mW); control-mutant survivors 91 and 95 as in run ``revision-b1``.

The figures of all three are those of runs ``rebuild`` and ``revision-b1``. ``signoff run --release`` was not run on
this run's databases; its pass on ``jet_finder_b1`` is that of run ``revision-b1``, whose DEF and netlist have the
same checksums.

4 Project checks
================

Each passed, with no ``signoff: ... failed`` line for any of them:

- On revision B1's database: ``b1-checks`` (four-state on the patched RTL, scan flush through every chain, flat
  timing and the tile model in func and shift at the slow and fast corners, the layout check, pin offsets 576 of
  576 at zero, the spare check with the used list), ``b1-masks`` (``MASK CHECK PASS``, changed layers Metal1 to
  Metal4 and Via1 to Via3), ``b1-masks-bad-input`` and ``b1-spares-bad-input`` (each failed on its bad copy, as it
  must), ``b1-timing``, ``b1-trace`` (``TRACE PASS``) and ``b1-trace-bad-input`` (the trace failed on the renamed
  pin, as it must).
- On the base: ``fourstate``, ``scan-tile``, ``scan-top``, ``flat-timing`` and ``tile-model`` (func and shift, slow
  and fast), ``check-layout``, ``pin-offsets`` (576 of 576 at zero), ``check-spares`` on the final databases,
  ``check-floorplan``, ``check-supplies`` and ``check-base``.

The ground check of the trace (``flow/b1_ground.py``) is not part of ``b1b6c15``. ``make b1-trace
b1-trace-bad-input`` ran afterwards at commit ``a3881b0`` on this run's databases in 785 s: ``TRACE PASS`` and
``GROUND PASS``, with ``trace.txt``, ``neighbours.txt``, ``ground.txt`` and the list of nets that rose equal to
those of run ``revision-b1``'s databases (``cmp``), and the bad-input target saw both checks fail, as they must.

5 End of the run
================

``make signoff`` ended at 03:07:36 after 18,206 s (5 hours 3 minutes) with exit status 0. It printed the three
sign-off summaries, each ending in SIGNOFF PASS, and no ``signoff: ... failed`` line. This is the run that revision
B1 asked for: one command on a clean checkout with an empty build folder, ending in SIGNOFF PASS on ``jet_tile``,
``jet_finder`` and ``jet_finder_b1`` with every project check passing, on the B1 database too.
