.. ---------------------------------------------------------------------------
.. clean-b1.rst : make signoff with revision B1 on a clean checkout
.. ---------------------------------------------------------------------------

=====================================================================
Run record: make signoff with revision B1 from an empty folder
=====================================================================

1 What was run
==============

Run ``clean-b1`` ran ``make signoff THREADS=8`` as one command on a clean clone of commit ``4ad0cf0`` whose
``build`` link pointed to an empty folder, with an empty home and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. It started at 16:50:44. The machine was shared: from 16:52 to 17:28 trace
sessions at 3 and 4 threads, from 17:31 to 17:45 and from 21:07 CI runs, from 21:07 the trace of section 4, from
20:03 to 20:35 sign-off runs in another build folder that a ``make -n signoff`` started (make runs a recipe that
names ``$(MAKE)`` even under ``-n``), stopped by process id, and from 20:03 the top's sign-off of section 3, so the
times below are not those of a machine of its own.

2 Flow and checksums
====================

The stages ran in the order of the target. The tile's final database was written at 17:36:56 (detailed routing
1,692 s, timing ECO 691 s), its three views by 17:53:54, the top's final database at 19:05:45 (detailed routing
1,718 s, timing ECO 1,823 s), and B1's at 19:18:40 (``make b1-finish``: ``check-base`` passed first, then three
route rounds leaving out ``spare_10_or2_1``, ``spare_10_o21ai_1`` and ``spare_26_o21ai_1`` as in run
``revision-b1``; routing 653 s). The power sources and both hand-offs were written by 19:39:14.

- ``check-base`` passed twice (before B1's stages and at the end): the DEF and netlist written from both rebuilt
  levels have the SHA-256 of ``handoff/MANIFEST``.
- B1's hand-off manifest, written by the run with commit ``4ad0cf0`` and a clean tree, gives the checksums of
  ``handoff/jet_finder_b1/MANIFEST`` for the DEF, netlist, LEF, spare-cell list, both SDC files and the pin-offset
  report. The three SPEF files differ from the released ones only in their date line (``diff``). The GDS files
  differ in bytes; ``flow/b1_masks.py`` run on run ``revision-b1``'s B1 GDS against this run's found no layer
  changed and all 118,160 cell placements equal (``MASK CHECK PASS``).

3 Sign-off
==========

- ``jet_tile``: SIGNOFF PASS, 29 checks (report at 20:00:31).
- ``jet_finder_b1``: SIGNOFF PASS, 31 checks, started after the tile's report: [frozen] 13 of 13 against release
  2.0's top, equivalence 6 of 6, DRC 3 of 3 (4,461 s), goals 9 of 9, record 20 of 20 (setup +0.113 ns, hold
  +0.049 ns, power 366.96 mW), mutants with survivors 91 and 95 (control) as in run ``revision-b1``.
- ``jet_finder``: SIGNOFF FAIL in the run, 25 checks passed; drc, lvs, power, ir and levels found no report of the
  tile, and record missed the power figure. The target started the top's sign-off beside the tile's, but the top's
  [[macro]] entry reads the tile's report, which the tile's run wrote only at 20:00:31. After it, ``signoff run -j
  4 signoff/jet_finder.toml`` on the same databases in a folder of its own passed: SIGNOFF PASS, 31 checks in
  3,587 s (DRC 3,576 s, LVS 12 of 12, record 20 of 20; setup +0.113 ns, hold +0.049 ns, power 366.95 mW).
  Commit ``1b8bd4d`` makes the target run the tile's sign-off first and the two tops' side by side after it; the
  order was tried with stub commands only, not in a run of the whole target.

``make signoff`` therefore ended with a failing status (section 5), and the done-when run of revision B1, one
command from empty ending in three passes, is still to be made with the order of ``1b8bd4d``.

4 Project checks
================

Each passed, with no ``signoff: ... failed`` line for any of them:

- On revision B1's database: ``b1-checks`` (four-state on the patched RTL, scan flush through every chain, flat
  timing and the tile model in func and shift at the slow and fast corners, the layout check, pin offsets 576 of
  576 at zero, the spare check with the used list), ``b1-masks`` (``MASK CHECK PASS``), ``b1-masks-bad-input`` and
  ``b1-spares-bad-input`` (each failed on its bad copy, as it must) and ``b1-timing``.
- On the base: ``fourstate``, ``scan-tile``, ``scan-top``, ``flat-timing`` and ``tile-model`` (func and shift, slow
  and fast), ``check-layout``, ``pin-offsets`` (576 of 576 at zero), ``check-spares`` on the final databases,
  ``check-floorplan``, ``check-supplies`` and ``check-base``.

``make b1-trace b1-trace-bad-input`` is not part of ``4ad0cf0``. It ran afterwards at commit ``1b8bd4d`` on this
run's databases in 574 s: ``TRACE PASS``, with ``trace.txt`` and ``neighbours.txt`` equal to those of run
``revision-b1``'s databases, and the bad-input target saw the trace fail, as it must.

5 End of the run
================

``make signoff`` ended at 21:15:06 after 15,862 s (4 hours 24 minutes) with exit status 2, for the top's sign-off
alone: it printed the three sign-off summaries and ``signoff: the sign-off of jet_finder failed``, and no other
step failed.
