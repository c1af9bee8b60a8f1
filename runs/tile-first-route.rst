.. ---------------------------------------------------------------------------
.. tile-first-route.rst : first scan, clock tree and route of the tile
.. ---------------------------------------------------------------------------

========================================
Run record: tile, first route (failed)
========================================

1 What was run
==============

The stages after placement (``make tile-scan tile-cts tile-route tile-finish``, scripts ``flow/tile_scan.tcl``,
``flow/tile_cts.tcl``, ``flow/tile_route.tcl``, ``flow/tile_finish.tcl``) were run once on the placed tile of run
``trial-netlist``, in a build folder of their own, with 6 threads. The tile's views still come from the placed
database, so the top does not use this run. No ``signoff`` check, DRC or LVS deck and no scan flush simulation
was run on it.

2 Results
=========

The stages reached a routed and filled tile with a GDS. The figures are given in the following table (slow corner
after OpenRCX extraction, functional mode).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Result
   * - Scan
     - 4 chains of 1,354, 1,354, 1,354 and 1,353 flops, traced from ``scan_in[k]`` to ``scan_out[k]``
   * - Clock insertion, slow
     - 1.861 ns mean, 1.624 to 2.064 ns over the registers (spread 0.440 ns)
   * - Global route
     - overflow 0 (Metal2 61.7%, Metal3 41.7%, Metal4 17.7%)
   * - Detailed route
     - 0 DRC markers, 0 antenna violations (334 diodes), 1,363,984 um of wire
   * - Setup WNS / TNS, slow
     - -1.828 / -161.4 ns
   * - Hold WNS / TNS, slow and fast
     - -0.137 / -2.34 ns and -0.190 / -6.12 ns
   * - Run time
     - scan 5 s, clock tree 23 s, route 519 s, finish 13 s

3 Diagnosis
===========

All 96 feedthrough outputs fail setup by about the clock insertion delay. After the tree, each lane input delay
counts from the mean clock arrival of its reference pin, about 1.9 ns, while the pin-to-pin ``set_max_delay`` of
the lanes does not give it back. With the bound raised by the mean arrival (a trial copy of the tile's SDC), the
slow corner read -0.586 / -13.4 ns. That change cannot stand as written, because ``mean_clock_arrival`` needs a
corner named when the clock-tree repair loads the slow and the fast corner together, and it was taken out again.
The remaining misses are the lane capture registers (``eastward_capture`` hold -0.19 ns fast, setup -0.39 ns slow)
and a hold delay cell on ``feed_first`` that breaks setup on the slot registers (-0.586 ns). The clock spread of
0.44 ns inside one tile is above the 0.3 ns aim for the whole design.

4 Next
======

Give the lane bound the latency of its own corner in each session, repair hold on the capture registers without
touching the feedthrough mux, and balance the tree before the views are taken from the routed tile.
