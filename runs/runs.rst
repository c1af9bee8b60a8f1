.. ---------------------------------------------------------------------------
.. runs.rst : table of flow runs
.. ---------------------------------------------------------------------------

===================
Comal-JF flow runs
===================

Each run that decided something is listed in the following table, newest last. Slacks are at the slow corner
(slow_1p08V_125C) with ideal clocks, 5% derates and 0.20 ns setup uncertainty, from placement-based parasitic
estimates. Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 10 10 8 10 8 14

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - placed-first
     - jet_tile
     - placement
     - +0.004
     - 0
     - not run
     - not run
     - not run
     - 496,075
   * - placed-first
     - jet_finder
     - placement
     - -0.912
     - -28.78
     - not run
     - not run
     - not run
     - 744,191
   * - trial-netlist
     - jet_tile
     - placement
     - +0.036
     - 0
     - not run
     - not run
     - not run
     - 504,126
   * - trial-netlist
     - jet_finder
     - placement
     - +0.026
     - 0
     - not run
     - not run
     - not run
     - 734,738
   * - tile-first-route
     - jet_tile
     - detailed route
     - -1.828
     - -161.4
     - -0.190
     - 0
     - 0
     - not measured (558 hold buffers added)

The run records of ``trial-netlist`` and ``tile-first-route`` are in this folder. The pictures ``jet_tile_placed.png`` and ``jet_finder_placed.png`` show the
placed databases of run ``trial-netlist``, reduced by ``make pictures``.
