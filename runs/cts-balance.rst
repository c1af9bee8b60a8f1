.. ---------------------------------------------------------------------------
.. cts-balance.rst : top closure with the clock gates balanced at the tree
.. ---------------------------------------------------------------------------

==========================================================
Run record: top closure with the clock gates in the balance
==========================================================

1 What was run
==============

``make signoff`` ran end to end for the first time, on a clean checkout of commit ``728e2ed`` with 6 threads
(section 5). Run ``cts-balance`` then rebuilt the top from its clock tree stage with the flow of commit
``6036eec`` and from its ECO stage with that of commit ``fcde13a`` (``make top-finish``, 6 threads), on a tile
that the same make rebuilt to the same views byte for byte. ``signoff run`` with every check ran on the
database of commit ``6036eec`` (section 3). On the database of commit ``fcde13a`` the checks up to LVS ran
(section 4), and the project's own checks ran in full.

2 Causes and fixes
==================

2.1 Clock gates left out of the balance
---------------------------------------

The clock subtree balance at the clock tree stage read each clock gate's arrival before the timer had been
brought up to date, so the ten sort clock gates had no arrival yet and were left out. They sat 1.3 to 1.7 ns
earlier than the register zones, hold repair put 1,267 buffers in, and the ECO stage had to add 209 balance
cells on the routed database, which moved every sort path again. ``clock_subtrees`` now updates the timer first.
A trial of the clock tree stage on the scan database of run ``eco-closure`` then ended at setup +0.053 ns and
hold +0.044 ns with 729 hold buffers, and the ECO added 45 and 20 balance cells in its two rounds.

2.2 Tile clock pins
-------------------

A tile's clk pin carries 0.14 pF. Driven by ``sg13g2_buf_2`` it saw 0.45 ns of slew at the slow corner, which
the tile view, timed from an ideal edge, does not see, so flat timing put the tiles' registers 0.15 ns later than
the balance counted them. A tile pin is now driven by ``sg13g2_buf_8`` (0.13 ns of slew at the clock tree
stage).

2.3 Far registers, SRAM clock buffers and SRAM delay cells
----------------------------------------------------------

- The builder left registers of the sort capture tree up to 411 um from their leaf buffer, and the longest
  leaf wire reached 222 ps of clock slew at the typical corner. Registers more than 120 um from their leaf get
  a buffer of their own group (68 buffers).
- Two SRAM clock buffers were hung on a zone net that had 7 loads (fanout 9). They now go only on nets with
  fewer than 8 loads.
- A delay cell for an SRAM address pin was placed between the pin buffer and the pin, at the macro's origin,
  and drove the pin at 1.09 ns of slew. It now goes before the pin buffer.

2.4 ECO margins, slow wires and bare ports
------------------------------------------

The ECO times its own new wires without parasitics. In run ``eco-closure`` the second round repaired to
+0.032 ns of setup and sign-off read -0.109 ns. The top's ECO margins are now 0.15 ns for setup and 0.06 ns
for hold. The database of commit ``6036eec`` then met hold (+0.046 ns fast) but missed setup by 0.072 ns at 19
sort endpoints, where one ``sg13g2_o21ai_1`` drove a 103 fF wire that the router had taken round an obstacle,
at 1.55 ns of slew. Setup repair had left it alone. The ECO now buffers each signal driver with more than
0.8 ns of slew on a path within 0.3 ns of setup (8 and 2 in the two rounds), and each input port that meets
logic with no buffer (``scan_in[16]``, ``scan_in[17]`` and ``test_mode``).

3 Sign-off of the database of commit 6036eec
============================================

``signoff run`` with every check: SIGNOFF FAIL, 28 checks passed. ``clocks`` failed only on its stale pending
row. ``electrical`` was open on the two bare scan input ports, and ``slack`` was open on setup.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - Figure
     - slow
     - typ
     - fast
   * - Setup WNS, func (ns)
     - -0.072 (19 endpoints)
     - +1.605
     - +2.372
   * - Hold WNS, func and shift (ns)
     - +0.105
     - +0.064
     - +0.046
   * - Clock-pin slew, worst (ps)
     - not judged
     - 142.8 (limit 150)
     - not judged

DRC 0 markers, LVS pass, IR drop 0.20% (VDD) and 0.15% (VSS), power 103.1 mW.

4 Database of commit fcde13a
============================

The project's timing of the final database (``flow/extract.tcl`` and OpenSTA, the same Liberty and SDC as
sign-off) gives setup +0.141 ns and hold +0.107 ns at the slow corner, and setup +2.401 ns and hold +0.044 ns at
the fast one. ``signoff run`` with every check ran on it up to LVS before the landing: ``slack``,
``electrical`` and ``clocks`` failed only because their pending rows had nothing left under them, and every
other check that had finished passed (LVS included). The DRC check had not finished. The three rows and the
flat timing row were then removed, and a second run was started, whose result is given in the README where it
finished.

Flat timing (``make flat-timing``) passes at both corners in both modes:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - slow
     - fast
   * - Worst neighbour path setup / hold (ns)
     - +4.471 / +1.052
     - see report
   * - Worst wrap path setup / hold (ns)
     - +2.668 / +2.347
     - see report
   * - Design setup / hold (ns)
     - +0.061 / +0.107
     - +2.393 / +0.033
   * - clk spread over all levels (ns, limit 0.6)
     - 0.592
     - 0.250

The band's own clk spread is 0.509 ns and each tile's 0.507 ns (slow). Scan flush through all 20 chains,
pin offsets (576 of 576 at zero) and the layout checks pass (band utilization 64.0% routed).

5 make signoff on a clean checkout
==================================

``make signoff`` on a clean checkout of commit ``728e2ed`` rebuilt both levels from RTL and reproduced run
``eco-closure`` to the last figure: the tile ended in SIGNOFF PASS with setup +0.042 ns and hold +0.020 ns, and
the top in SIGNOFF OPEN with setup -0.109 ns and hold -0.010 ns. The lock check was not applicable there, since
that checkout had no locked limits beside it. Scan flush, pin offsets and the fast-corner flat timing passed,
and the slow-corner flat timing failed on the same paths and the 0.627 ns spread. The longest stages were the
top's detailed route (37 min) and ECO (31 min) and the tile's detailed route (16 min).

6 Not run
=========

- The tile was not signed off again: its database is the one of run ``eco-closure`` (same views byte for byte),
  whose SIGNOFF PASS stands.
- ``make signoff`` was not run end to end on commit ``fcde13a``.
- The flat-timing fast-corner neighbour and wrap figures are in the reports of ``make flat-timing`` and are not
  copied here.
