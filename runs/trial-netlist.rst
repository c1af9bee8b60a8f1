.. ---------------------------------------------------------------------------
.. trial-netlist.rst : first synthesis and placement of both levels
.. ---------------------------------------------------------------------------

===================================
Run record: trial netlist, placed
===================================

1 Cell counts and lanes
=======================

The first synthesis of the full design (``make tile-synth top-synth``, Yosys with the slow Liberty, flat within each
level, the tiles black boxes at the top) gave the counts in the following table. Logic cells exclude buffers and
tie cells, as the sign-off size check counts them.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 12 12 14 14

   * - Level
     - Logic cells
     - Flops
     - Clock gates
     - Buffers
     - Tie cells
     - Estimate
   * - jet_tile
     - 18,127
     - 5,415
     - 33
     - 23
     - 5,034
     - 16,000
   * - jet_finder (own cells)
     - 37,892
     - 5,865
     - 11
     - 9
     - 6,529
     - 18,000

With four lanes the tile comes to 18,127 logic cells, 13% above the 16,000 estimate. Two lanes would halve the
strip, window and local-maximum logic of about 9,000 cells, giving about 13,500, which is further from 16,000, so
``LANES`` stays at 4. The two-lane variant is not built, so that figure is an estimate. The tie cells come from the
flops without a reset, whose reset pin is tied high one cell a flop.

The top's own logic is 37,892 cells, about twice the 18,000 estimate, with the design complete. A synthesis of the
units alone gave 10,758 cells for the sort (1,906 flops), 1,302 for each of the eight calibration lanes and 1,645
for the AXI slave, access engine and counters. The sort's 23-bit compare-exchanges, of which 84 are needed for a
sort of eight and the merges of four batches, account for most of the difference. Nothing was padded or cut.

2 Placed timing
===============

The first placement of the top with the real tile views missed setup by 0.91 ns (TNS -28.8 ns). The worst paths
were these two kinds.

::

    fifo_level[7]/D                  6.59    7.50   -0.91 (VIOLATED)
    u_jet_fifo.unread[8]/D           6.58    7.19   -0.60 (VIOLATED)
    u_jet_sort.sort1_records[95]/D   6.52    7.03   -0.51 (VIOLATED)

Both FIFO paths start at ``jet_ready`` with its 3.2 ns input delay and run through the output handshake into a
9-bit counter. The ``FIFO_LEVEL`` counter now counts down on the registered word-read pulse, one cycle later, and
the unread count forms both of its next values ahead, so that ``jet_ready`` drives only the select. The sort stages
of two compare-exchange levels were 0.3 to 0.5 ns short after ``repair_design`` alone, and the placement scripts of
both levels now run ``repair_timing -setup`` with a 0.05 ns margin. The result is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Before (WNS / TNS, ns)
     - After (WNS / TNS, ns)
   * - jet_tile
     - +0.004 / 0
     - +0.036 / 0
   * - jet_finder
     - -0.912 / -28.78
     - +0.026 / 0

After the fix the worst top path is ``jet_ready`` into ``u_jet_fifo.unread``, which synthesis still builds as a
ripple of the decrement. It meets timing with 0.03 ns at placement. The worst tile path is the local maximum into
``raw_et``. Both are where the clock tree and routing stages will look first.

3 Checks run on these databases
===============================

The following checks were run on run ``trial-netlist``:

- ``signoff run --early`` on the placed tile: lock, sdc, constrained and exceptions pass in both modes (PARTIAL).
- ``signoff run --early`` on the top's synthesized netlist: lock, sdc and exceptions pass. ``constrained`` fails on
  ``westward_in[0]`` of tiles 0 to 2, because the tile view written by ``write_timing_model`` has no clk arc to
  ``westward_out[0]`` while the other 47 lane bits have one. The path is timed inside the tile (0.41 ns slack). The
  item stands in the pending list.
- ``flow/check_floorplan.tcl`` on the placed top: utilization of tile (58.0%) and band (52.7%), keep-out contents
  and metal, pin sides, channel widths (20.16 um), 576 pin pairs at equal y, macro orientation, routing layers and
  scan flops pass. Scan chains are not stitched yet, so the chain check is reported as open. The check failed, as
  it should, on a die 3% narrower (five failures, among them 776 instances inside the keep-out).
- ``flow/check_sram_resets.tcl`` on the top netlist: 497 registers behind SRAM pins or crossing from aclk to clk,
  none with a live asynchronous clear. It failed on a copy of the netlist in which one request address register was
  given the reset net.

4 Testbench and mutants
=======================

``signoff run --only lock,design,bench,mutants`` passes at both levels. The top-level testbench's 11 runs pass on the
RTL in about 12 s, with ``event_cycles`` 160 and ``ring_latency`` 40 (42 in ``gaps``). The mutant draw gave these
survivors, each answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Level, mutant
     - Change
     - Answer
   * - top 6, 91
     - a history stage of tile 2 or 3 shifts instead of holding in a drain (``below_hold``)
     - the ``gaps`` run now pauses after 1 to 6 rings of each next event on the new ``drains`` case; 6 is caught.
       91 changes only the eta of ring 0 of the new event in tile 3, which the top uses only to address the
       table of a jet, and ring 0 never has a jet (specification, section 2.2), so no test at the top can see it
   * - top 18
     - the first stage of the core reset synchronizer loses its reset
     - caught: the bench now checks that ``tower_ready`` stays low until the fourth ``clk`` edge after ``rst_n``
   * - top 28
     - in tile 0, bit 4 of the west neighbour's window is ORed into the west column of groups 1 to 3
     - still a survivor. The ``drains`` case holds jets at phi 4, 8 and 12 that any one of bits 0 to 7 of the window
       at phi 63 would hide, but the bench does not catch it, so the bit reaches a register other than the one this
       reading assumes. A listed miss
   * - tile 23, 90, 94, 101
     - the tile's slot registers load outside ``feed_first``
     - the tile-level bench drives random values on the slot pins outside ``feed_first``; 90, 94 and 101 are caught,
       23 (bit 0 of the hold inverted on load) still survives
   * - tile 93, 97, 100, 107
     - eta of an empty history entry, or of the output register in a slot whose centre is empty
     - not visible: ``raw_eta`` is defined only during the output cycles of a real centre

With the tile-level bench the tile's control mutants went from 13 of 20 to 16 of 20 caught (bar 14), and all
mutants stayed at 29 of 30 (bar 26). At the top 29 of 30 and 19 of 20 are caught.

Not run: clock tree, routing, hold, IR drop, DRC, LVS, flat timing, scan shift simulation, coverage.
