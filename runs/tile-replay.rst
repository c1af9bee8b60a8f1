.. ---------------------------------------------------------------------------
.. tile-replay.rst : tile testbench, flat parasitics and release runs
.. ---------------------------------------------------------------------------

==========================================================
Run record: tile testbench, flat parasitics and release runs
==========================================================

1 What was run
==============

Run ``tile-replay`` is ``make signoff THREADS=8`` in the clean-checkout build of run ``outline-3to1``, at commit
``376a907``, then ``signoff run --record`` and ``signoff run --release`` of both levels at commit ``1d6f1d9``. The tile was rebuilt from its floorplan, because its stage stamps had been written from another
folder, and its final database came out byte-identical to that of run ``outline-3to1``
(``f1c47647d357625484a6a9b351ced203``). The top's stamps were unchanged, so make reused its databases up to the ECO
stage and ran its last stage again, since the tile's GDS carries the date on which it is written. The commits after
``376a907`` change only the tile's testbenches, its power run, the documents and the run records.

2 Causes and fixes
==================

2.1 Tile release
----------------

A release counts mutants by the design's own testbench alone. The tile's was the top-level testbench, with the tile
as ``dut.u_tile0``, and it caught 13 of 20 control mutants against 14. Its seven survivors change no port of the
top. The four-tile testbench caught 16 of 20, but ``signoff`` refused it as the design's testbench::

    fail dut: jet_tile must stand once, as dut; found: jet_tile_tb.dut, jet_tile_tb.tile[1].copy, ...

The tile's sign-off testbench now holds a single tile and replays, cycle by cycle, the pins of one tile of a passing
four-tile run (specification, section 13). It compares every output but ``scan_out`` in every cycle. Judged by it
alone, with both other testbenches removed from a scratch configuration, lines and branches were at 100%, and 29
of 30 mutants and 18 of 20 control mutants were caught. Three survivors remain, and each needs inputs outside the
tile's pin rules:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - What would show it
   * - 23
     - ``slot_hold`` bit 0 inverted in its load
     - ``feed_first`` 1 or 3 cycles apart, since the value is read 4 edges after ``feed_first``
   * - 100
     - ``below_hold[6]`` stuck at 0
     - a hold of 7, where the slot rules stop at 6
   * - 107
     - ``output_load`` inverted
     - ``feed_first`` off the four-cycle grid

2.2 Tile power
--------------

The top counts each tile with the power of the tile's own power run. With the dense replay as that run, the top
read 285.2 mW. The tile's power run is now a replay of the workload case streamed at the full rate into the four
tiles (``+test=workload +tile=1``), which reads 76.2 mW. Until this run the tile's power came from the whole of the
top's workload run, whose first 95% loads the tables with the tiles idle. The 14.9 mW of a tile and the 109.8 mW of
the block in the earlier records therefore leave most of the tiles' traffic power out.

2.3 Flat parasitics
-------------------

OpenSTA dropped every coupling capacitance that the tile's SPEF puts on a port node, because the port is a
hierarchical pin in the flat netlist. ``u_tile3/raw_eta[1]`` kept 0.0073 pF of wire of 0.0138 pF, so flat timing put
the clock-to-``raw_*`` paths up to 0.05 ns early, and most of the tile model's apparent hold optimism came from
that. Flat timing now reads copies of both SPEF files in which every coupling capacitance is grounded on its own
net. The model's hold differences are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Model hold optimism over 10 ps
     - Slow
     - Fast
   * - Couplings as read (run ``outline-3to1``)
     - 79 paths, worst 0.054 ns
     - 134 paths, worst 0.026 ns
   * - Couplings grounded (this run)
     - 2 paths, worst 0.0104 ns
     - 94 paths, worst 0.015 ns

The rest comes from the tile's ``clk`` port. It reaches the first clock buffers through a wire tree of 0.099 pF and
631 ohm, which the model can only give as a lumped pin capacitance. At the fast corner the top's ``sg13g2_buf_8``
drives an effective 0.100 pF in the model and 0.042 pF flat, and its delay is 0.064 ns against 0.049 ns.

3 Results
=========

The sign-off verdicts of the run are::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS jet_finder: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jet_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
    SIGNOFF PASS jet_finder: 31 passed; not applicable: frozen, rebuilt, faults                 (--release)

The first two ran with ``--record`` and wrote ``runs/signoff.csv``. The release runs compare their figures with
that record. In the ``make signoff`` pass before, at commit ``376a907``, the tile failed ``record`` on its new power
figure and bench figures that its own testbench no longer prints, and the top failed ``levels`` on the tile's report
and ``record`` on its power. A first release run of the top, started beside its ``--record`` run, ended before the
record was written and failed ``record`` on its power alone. The worst slacks, func and shift alike, equal those of
run ``outline-3to1`` and are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, check
     - Slow
     - Typical
     - Fast
   * - jet_tile, setup
     - +0.008 ns
     - +0.376 ns
     - +0.579 ns
   * - jet_tile, hold
     - +0.160 ns
     - +0.086 ns
     - +0.031 ns
   * - jet_finder, setup
     - +0.097 ns
     - +1.702 ns
     - +2.448 ns
   * - jet_finder, hold
     - +0.120 ns
     - +0.084 ns
     - +0.048 ns

Other figures of the release runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - jet_tile
     - jet_finder
   * - Power at the workload, typical corner
     - 76.2 mW
     - 355.0 mW with the four tiles
   * - Static IR drop, VDD / VSS
     - 0.35% / 0.27% (limit 1%)
     - 0.62% / 0.59% (limit 2%)
   * - Coverage, lines / branches, own testbench
     - 100% / 100%
     - 100% / 100%
   * - Mutants caught, all / control, own testbench
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The top's survivors are ``tile_peak.v:103`` (``peak_select[0]`` stuck at 1 in tile 0), ``tile_history.v:92``
(``below_hold[5]`` stuck at 0 in tile 3) and ``ring_feeder.v:35`` (``beat_valid`` stuck at 1). Flat timing on the
same databases, with the couplings grounded, is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat timing, func
     - Slow
     - Fast
   * - Worst neighbour path, setup / hold
     - +4.441 / +0.922 ns
     - +5.913 / +0.336 ns
   * - Worst wrap path, setup / hold
     - +2.800 / +2.065 ns
     - +5.199 / +0.835 ns
   * - ``clk`` spread: each tile, band, flat
     - 0.289, 0.336, 0.355 ns
     - 0.119, 0.159, 0.171 ns

``make handoff`` at commit ``447d230`` wrote the 20 files of the hand-off and its manifest. The Liberty, LEF and
netlist files have the checksums of the hand-off of run ``outline-3to1``. The SPEF and GDS files were written again
and have other checksums.

The project's checks on the same databases passed: flat timing in func and shift at both corners, scan flush
through every chain of both levels, the four-state simulation, pin offsets (576 of 576 at zero) and the layout
checks. ``make tile-model`` failed on the misses of section 2.3, so ``make signoff`` ended in an error.

4 Open
======

- The tile model's clock-to-``raw_*`` hold arcs stay optimistic, so release 1.0 is not declared. A clock buffer at
  the tile's ``clk`` pin, placed by the clock tree stage, takes the wire tree off the pin. A trial of it in the
  working build left a pin capacitance of 0.021 pF, but the tile missed setup by 0.019 ns at the slow corner, and
  the top has not been rebuilt on it.
- Each level's clock spread stays over its 0.20 ns share (slow: each tile 0.289 ns, band 0.336 ns, flat 0.355 ns).
