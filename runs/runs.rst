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
   * - tile-first-signoff
     - jet_tile
     - sign-off
     - -0.117
     - -0.787
     - -0.037
     - 0
     - 0
     - 563,988
   * - tile-full-signoff
     - jet_tile
     - sign-off
     - -0.059
     - -0.392
     - -0.023
     - 0
     - 0
     - 576,484
   * - top-first-signoff, route 1
     - jet_finder
     - finish (flow's extraction)
     - -1.408
     - -121.9
     - -0.033 (slow)
     - 0
     - 0 (router)
     - not measured
   * - top-first-signoff, route 2
     - jet_finder
     - sign-off
     - -0.493
     - -1.716
     - -0.017
     - 0
     - 0
     - 818,550 (own cells)
   * - eco-closure
     - jet_tile
     - sign-off
     - +0.042
     - 0
     - +0.020
     - 0
     - 0
     - 583,845
   * - eco-closure
     - jet_finder
     - sign-off
     - -0.109
     - -1.155
     - -0.010 (slow)
     - 0
     - 0
     - 856,995 (own cells)
   * - cts-balance (commit 6036eec)
     - jet_finder
     - sign-off
     - -0.072
     - -0.709
     - +0.046
     - 0
     - 0
     - 842,830 (own cells)
   * - cts-balance (commit fcde13a)
     - jet_finder
     - finish (project's timing)
     - +0.141
     - 0
     - +0.044
     - 0
     - not finished at landing
     - not measured
   * - outline-3to1
     - jet_tile
     - sign-off
     - +0.008
     - 0
     - +0.031
     - 0
     - 0
     - 595,290
   * - outline-3to1
     - jet_finder
     - sign-off
     - -0.117
     - -0.352
     - +0.045
     - 0
     - 0
     - 855,118 (own cells)
   * - outline-3to1 (second pass)
     - jet_finder
     - sign-off
     - +0.097
     - 0
     - +0.048
     - 0
     - 0
     - 857,694 (own cells)
   * - tile-replay
     - jet_tile
     - release
     - +0.008
     - 0
     - +0.031
     - 0
     - 0
     - 595,290
   * - tile-replay
     - jet_finder
     - release
     - +0.097
     - 0
     - +0.048
     - 0
     - 0
     - 857,694 (own cells)
   * - entry-buffer
     - jet_tile
     - release
     - +0.035
     - 0
     - +0.031
     - 0
     - 0
     - 595,125
   * - entry-buffer
     - jet_finder
     - release
     - +0.114
     - 0
     - +0.043
     - 0
     - 0
     - 858,830 (own cells)
   * - energy-bins
     - jet_finder_eco
     - sign-off (record)
     - +0.080
     - 0
     - +0.041
     - 0
     - 0
     - 859,254 (own cells)
   * - energy-bins
     - jet_finder_eco
     - release
     - +0.080
     - 0
     - +0.041
     - 0
     - 0
     - 859,254 (own cells)
   * - revision-b
     - jet_tile
     - placement
     - -0.091
     - -0.400
     - not run
     - not run
     - not run
     - 533,907
   * - revision-b
     - jet_tile
     - release
     - +0.004
     - 0
     - +0.028
     - 0
     - 0
     - 608,474
   * - revision-b
     - jet_finder
     - placement
     - -0.045
     - -0.058
     - not run
     - not run
     - not run
     - 788,647 (band)
   * - revision-b
     - jet_finder
     - sign-off (record)
     - +0.113
     - 0
     - +0.049
     - 0
     - 0
     - 867,889 (own cells)
   * - rebuild
     - jet_tile
     - release
     - +0.004
     - 0
     - +0.028
     - 0
     - 0
     - 608,474
   * - rebuild
     - jet_finder
     - release
     - +0.113
     - 0
     - +0.049
     - 0
     - 0
     - 867,889 (own cells)
   * - revision-b1
     - jet_finder_b1
     - release
     - +0.113
     - 0
     - +0.049
     - 0
     - 0
     - 867,889 (own cells)
   * - rebuild-b1
     - jet_tile
     - sign-off
     - +0.004
     - 0
     - +0.028
     - 0
     - 0
     - 608,474
   * - rebuild-b1
     - jet_finder
     - sign-off
     - +0.113
     - 0
     - +0.049
     - 0
     - 0
     - 867,889 (own cells)
   * - rebuild-b1
     - jet_finder_b1
     - sign-off
     - +0.113
     - 0
     - +0.049
     - 0
     - 0
     - 867,889 (own cells)
   * - antenna-diodes
     - jet_tile
     - sign-off
     - +0.033
     - 0
     - +0.029
     - 0
     - 0
     - 609,744
   * - antenna-diodes
     - jet_finder
     - sign-off
     - +0.075
     - 0
     - +0.042
     - 0
     - 0
     - 879,108 (own cells)
   * - antenna-diodes
     - jet_finder_b1
     - sign-off
     - +0.075
     - 0
     - +0.042
     - 0
     - 0
     - 879,108 (own cells)
   * - clock-pin-slew
     - jet_tile
     - sign-off
     - +0.033
     - 0
     - +0.029
     - 0
     - 0
     - 609,744
   * - clock-pin-slew
     - jet_finder
     - sign-off
     - +0.039
     - 0
     - +0.039
     - 0
     - 0
     - 877,823 (own cells)
   * - clock-pin-slew
     - jet_finder_b1
     - sign-off
     - +0.039
     - 0
     - +0.039
     - 0
     - 0
     - 877,823 (own cells)

From run ``tile-first-signoff`` on, slack, TNS and hold are sign-off's (slow-corner setup, fast-corner hold, with
extracted parasitics and propagated clocks), and TNS is the sum of the missing endpoints' slack. This folder holds the
run records of ``trial-netlist``, ``tile-first-route``, the tile's sign-off runs (``tile-signoff.rst``), the top's
first routes (``top-first-signoff.rst``), the closure with the ECO stage (``eco-closure.rst``), the top closure with
the clock gates in the balance (``cts-balance.rst``), the closure on the 3:1 outline (``outline-3to1.rst``), the
release runs with the tile's own testbench (``tile-replay.rst``) and release 1.0 with the tile's clock entry buffer
(``entry-buffer.rst``), release 1.1 with the energy-bin ECO on the released top (``energy-bins.rst``), and revision B
with spare cells, release 2.0 (``revision-b.rst``), rebuilt by ``make signoff`` on a clean checkout (``rebuild.rst``),
and revision B1, release 2.1, the decode-error fix in metal alone (``revision-b1.rst``), with ``make signoff`` run
from an empty folder (``clean-b1.rst``, and with the tile's sign-off first ``rebuild-b1.rst``), and release 2.2 with
antenna diodes beside the gates at both levels (``antenna-diodes.rst``), and release 2.3 with the tiles' clock pins
driven at the views' slew (``clock-pin-slew.rst``). The pictures ``jet_tile_placed.png`` and ``jet_finder_placed.png``
show the placed databases of run ``trial-netlist``, and ``jet_tile_final.png`` and ``jet_finder_final.png`` the routed
tile of run ``antenna-diodes``, which release 2.3 keeps, and the top of run ``clock-pin-slew``, with the spare groups
marked in yellow, drawn by ``make pictures``. ``jet_finder_eco_changes.png`` shows the ECO top of run ``energy-bins``
with its added and removed cells marked, drawn by ``make eco-picture`` at release 1.1's commit.
``jet_finder_b1_spares.png`` shows B1's top of run ``clock-pin-slew`` with the spares that B1 uses marked, drawn by
``make b1-picture``.
