.. ---------------------------------------------------------------------------
.. eco-closure.rst : closure of both levels with the ECO stage
.. ---------------------------------------------------------------------------

==================================================
Run record: closure of both levels with the ECO stage
==================================================

1 What was run
==============

Run ``eco-closure`` rebuilt the tile from placement and the top from its floorplan with the stages of commits
``15c6d85`` to ``853615c`` (``make tile-finish``, then ``make tile-views`` and ``make top-finish``, 6 to 8
threads), and ran ``signoff run`` with every check on each level. The tile passed (SIGNOFF PASS). The top's result
is given in section 4. Several trial builds went before it, and their findings are given in section 2 with the
fix that followed each.

2 Causes and fixes
==================

2.1 Cell Liberty revision
-------------------------

Sign-off reads the cell Liberty from the flow platform, while the flow read the kit's ``libs.ref`` copy, which is a
later revision with other tables (7,066 differing lines). The flow read the ``feed_first`` path 0.07 ns slower than
sign-off did, and balanced the lane delay cells to the wrong window. Every stage from the floorplan on now reads
the platform's copy. Synthesis still maps with the kit's copy, which has the same cells, and timing is judged from placement on. With that
change the project's own timing of the final tile equals sign-off's to the picosecond.

2.2 Lane launch registers
-------------------------

A wrap lane launches the column from the far edge of the tile, so the placer left the launch register and its
output mux midway, and the 1.2 ns launch budget carried half the tile's width.

.. code-block:: text

   0.314    2.869 v _28719_/X (sg13g2_mux2_2)          mux at x = 584 um
   0.191    3.060 v place1893/X (sg13g2_buf_8)
   0.138    3.198 v place1166/X (sg13g2_buf_8)         pin at x = 970 um
  -0.065   slack (VIOLATED)  eastward_launch[4] to eastward_out[4]

The placement stage now moves each launch register, its mux and the placer's repeaters between them beside the
pin, and keeps 20% slew margin with no unbuffered wire over 500 um, since the registers' inputs then cross the
tile. Placed setup went from -0.148 to +0.011 ns. Two repeaters left in series beside a pin only slowed the lane
feedthrough (0.0003 ns short), so the ECO removes the second one (8 ports).

2.3 Delay cells in a narrow window
----------------------------------

The lane capture registers and the lane outputs have a hold window of about 0.25 ns between a 0.3 ns hold need at
the fast corner and the setup budget at the slow one. Hold repair had put an ``sg13g2_dlygate4sd3_1`` of 0.685 ns
in front of ``west_out[14]`` and one on the ``feed_tag`` port net, which both then missed setup. The delay cell
sizing of ``flow/delay_cells.tcl`` now also covers output port buffers, sizes a shared delay cell by the worst
paths through it, sizes one cell at a time, and sizes a chain of two delay cells as a pair. The ECO's setup repair
leaves the delay cells alone, because upsizing one to ``sg13g2_buf_2`` took a lane capture register 0.09 ns under
hold.

2.4 ECO on the routed database
------------------------------

The first ECO attempts reported 235,834 router violations in the first pass and were stopped. The cause was the
extraction in the same session, which rewrites the router's wires, so that the incremental router saw them as
shorts. The extraction now runs in a session of its own (``flow/extract.tcl``), and ``flow/eco.sh`` runs two
rounds of extraction and repair (three at the top). The port nets lose their wires too, because the router's pin
patches come back from the database as non-orthogonal wires, which it refuses (DRT-1010). Buffer removal in setup
repair crashed on the extracted parasitics (signal 11 in ``stitchTrees``) and is left out, and ``repair_design`` is
left out, because with parasitics from a file it falls back on wire load models (EST-0027) and rebuffered the
reset tree 0.2 ns slower. The tile's two rounds read as follows in the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Round
     - Setup at start / end (ns)
     - Hold at start / end (ns)
   * - 1
     - -0.228 / +0.033
     - +0.013 / +0.020
   * - 2
     - +0.014 / +0.042
     - +0.020 / +0.020

``sta::worst_slack`` read -7.7 ns after the delay cell sizing of each round while every path group's worst path
read -0.006 ns or better, which points at a stale value in the timer after the netlist edits. The later repair
and a fresh extraction showed no such path.

2.5 Tile view
-------------

``write_timing_model`` lost the clock arc to ``westward_out[0]``, so the top saw ``u_tile0-2/westward_in[0]``
unconstrained. It visits the inputs one at a time and deletes the arrivals each one reaches before it reads the
clock-to-output arcs, and ``westward_in[0]`` is visited last. A second model with every input but ``clk``
disabled supplies the missing arcs, with checks that stop on any other difference. All 48 lane bits now have the
arc at every corner.

2.6 Top clock tree
------------------

Of the band's 3,860 ungated ``clk`` registers 71% lie west of its centre, and the tree builder, which splits every
level into equal halves under the fanout limit of 8, hung western registers on eastern branches 600 to 1,200 um
away. It also put the SRAM clocks on one macro tree with the tiles and delayed them by up to 20 buffers. The tree
is now built in four zones with the SRAMs taken off, and the zones, clock gates and tile pins are balanced by
timing. At placement estimates the band's spread fell from 0.90 to 0.375 ns. Routed, the first build read tile
pins 0.24 ns apart, so the ECO balances the subtrees again on the extracted clock wires (41 buffers on that
build, which took its starting setup from -0.717 to -0.611 ns).

2.7 Top SRAM pins
-----------------

Routed wires loaded the SRAM outputs up to 96.5 fF against 64 fF, and slowed SRAM inputs to 1.06 ns against
0.595 ns, and repair leaves a net that a macro drives as it is. Each SRAM output and switching input now gets a
buffer beside its pin at placement (640 pins).

3 Tile
======

The tile's sign-off run gave SIGNOFF PASS with 27 checks passed. Its figures are given in the following table,
against those of run ``tile-full-signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - tile-full-signoff
     - eco-closure
   * - Setup WNS, func and shift, slow / typ / fast
     - -0.059 / +0.401 / +0.602 ns
     - +0.042 / +0.385 / +0.574 ns
   * - Hold WNS, func and shift, slow / typ / fast
     - +0.172 / +0.043 / -0.023 ns
     - +0.129 / +0.072 / +0.020 ns
   * - Clock arrival (mean), slow / fast
     - 1.932 / not recorded
     - 2.025 / 0.813 ns
   * - Clock skew in the tile
     - 0.454 ns
     - 0.507 ns
   * - Static IR drop
     - 0.12%
     - 0.12% (1.48 mV)
   * - Power on the workload
     - 13.5 mW
     - 13.6 mW
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Cell area, utilization routed
     - 576,484 um2, 67.4%
     - 583,845 um2, 68.2%
   * - Mutants caught, design / control
     - 96.7% / 80%
     - 96.7% / 80%

The scan flush of ``make scan-tile`` passed on the final netlist, with every chain of 1,353 or 1,354 flops
clean under all four patterns.

4 Top level
===========

The top was built on the signed-off tile. Its ECO read as follows in the flow's own timing, where each round's
end figure leaves the nets that it made without parasitics, so the next round's start is the one that counts.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Clock balance cells
     - Setup at start / end (ns)
     - Hold at start / end (ns)
   * - 1
     - 209
     - -0.276 / +0.030
     - -0.190 / +0.030
   * - 2
     - 65
     - -0.322 / +0.032
     - -0.337 / +0.030
   * - after 2, extracted
     -
     - -0.109
     - -0.010 (slow), +0.002 (fast)

The sign-off run gave SIGNOFF FAIL. The tool's lines for the failed checks were:

.. code-block:: text

   OPEN  electrical   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_jet_fifo.u_high_half.u_macro/A_ADDR[2]
                      1.091 ns (at most 0.5952)
                      fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_5_0_clk_zone_net_224456/X 9 (at most 8)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.10943 ns ... u_jet_sort.sort1_records[145]$_DFF_P_/Q to
                      u_jet_sort.sort2_records[74]$_DFF_P_/D; 23 of 12988 endpoints miss, by 1.155 ns in all
                      fail hold/func/slow_1p08V_125C: -0.010175 ns ... request_data[0]$_DFFE_PP_/Q to access_data[0]$_DFFE_PN_/D
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 221.98 ps (at most 150), u_jet_sort.capture_records[162]$_DFF_P_/CLK;
                      8 of 5869 pins over
   FAIL  constrained  fail pending/endpoints/*: nothing fails under the pending row jet_finder:constrained:endpoints/*:
                      remove the row

The ``levels`` failure is the stale row of the tile's slack, which the tile's pass closed, and the
``constrained`` failure is the stale row of the lane arc that section 2.5 restored, and the row was removed.
The SRAM address slews come from the delay cell sizing, which put ``sg13g2_dlygate4sd3_1`` hold cells between the
SRAM input buffers and the pins, so the hold delay at an SRAM pin must go ahead of its input buffer. The fanout
miss comes from two SRAM clock buffers hung on a zone net that already had seven loads. The clock slew misses and
the sort's setup miss were not yet traced to their cause.

The figures of the top against route 2 of run ``top-first-signoff`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - top-first-signoff, route 2
     - eco-closure
   * - Setup WNS, func, slow / typ / fast
     - -0.493 / +1.758 / +2.470 ns
     - -0.109 / +1.550 / +2.343 ns
   * - Hold WNS, func, slow / typ / fast
     - +0.050 / +0.013 / -0.017 ns
     - -0.010 / +0.010 / +0.002 ns
   * - Flat clk spread, slow / fast
     - 1.012 / 0.463 ns
     - 0.627 / 0.240 ns
   * - Band's own clk spread, slow
     - 0.87 ns
     - 0.371 ns
   * - Worst neighbour and wrap path, setup (slow) / hold (fast)
     - +2.83 / +0.32 ns
     - +2.480 / +0.341 ns
   * - Static IR drop
     - 0.18%
     - 0.30% (3.55 mV on VDD)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Band utilization routed
     - 62.2%
     - 65.1%

The project's checks on the final databases passed: the scan flush of all 20 chains with the reset distribution
held at 0 (``make scan-top``), pin offsets (0 for all 576 pairs) and the layout checks (channels 20.16 um, empty
keep-out, layers within limits). Flat timing failed only on the clock spread and the design paths above.

A third ECO round was tried outside the flow on the top's final database (4 threads), to see whether it closes
the top. It met hold (+0.041 ns slow, +0.012 ns fast) but left setup at -0.180 ns on the same sort path, so
more rounds alone do not close the top, and the sort's clock subtrees are the next thing to read.

5 Not run or not checked
========================

``make signoff`` was not run end to end. The fast corner was not used in the top's clock balance, which reads the
slow corner only. The typical-corner clock slew check was not run on the flow side before sign-off.
