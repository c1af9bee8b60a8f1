.. ---------------------------------------------------------------------------
.. energy-bins.rst : energy-bin ECO on the released top, release 1.1
.. ---------------------------------------------------------------------------

==========================================================================
Run record: energy-bin ECO on the released top and release 1.1
==========================================================================

1 What was run
==============

Run ``energy-bins`` made the ECO of release 1.1 (specification, section 14) on the top's final database of release
1.0 as run ``entry-buffer`` left it. The build folder held that run's databases, and ``make`` found every stage of
both levels up to date by the content of its inputs, so ``make eco THREADS=8`` ran only the ECO's stages:
``eco-source``, ``eco-synth``, ``eco-cones``, ``eco-edit``, ``eco-repair`` and ``eco-finish``. The rest of
``make signoff`` then ran as the same commands side by side: ``signoff run --record`` on ``jet_tile``, then on
``jet_finder`` and on ``jet_finder_eco``, and ``make eco-checks``. The testbench had gained the ``+cases``
plusarg, whole-value checks of ``STATUS`` and a ``status`` run, which in those record runs stood in both sign-off
lists in place of ``+test=random +seed=2`` (section 6.1). The lists were then put back as in release 1.0, and the
``--release`` runs followed, each with an output folder of its own. The edit and the
repair round were first run in a scratch folder, with the same figures as below.

Before the ECO, the cause of finding F2 was looked for on the databases of run ``entry-buffer`` (section 2).

2 Why the top's timing ECO read worse once routed
=================================================

The first round of the top's timing ECO in run ``entry-buffer`` printed ``repaired setup 0.069 ns`` and the next
round read ``before setup -0.090 ns`` on its routed result. ``make eco-prediction`` replays that round with
``flow/eco.tcl`` unchanged and times the same netlist three ways at the slow corner: in the round's own session,
with the round's input SPEF read again in a fresh session, and with the extraction of the routed result. The worst
endpoints read as follows, setup slack in ns.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoint
     - Round's session
     - Input SPEF again
     - Routed
   * - ``u_jet_sort.sort3_records[162]``
     - +0.070
     - -0.088
     - -0.090
   * - ``u_jet_sort.sort3_records[164]``
     - +0.107
     - -0.047
     - -0.002
   * - ``u_jet_sort.sort3_records[159]``
     - +0.213
     - +0.063
     - +0.002

The same parasitics read again in a fresh session already give -0.088 ns, so the routes explain 0.002 ns of the
0.160 ns and the round's own session the other 0.158 ns. In a session that has read a SPEF, a net whose pins
change (a swapped pin or an inserted buffer) keeps part of its parasitics or none, and no estimator refills them,
because none runs in that session (EST-0027). Resizing a cell keeps them. Round 1 changed the pins of 417 nets by
120 pin swaps and 211 inserted cells. Those nets hold 6.01 pF of wire in the SPEF that the round read, 4.72 pF in
the round's session (158 of them none) and 5.17 pF once routed, and the 211 new nets held none in the session
against 0.97 pF routed. Along the worst path the swapped-pin nets lost 0.124 ns in the session, resized cells moved
in legalization 0.019 ns, and the clock path 0.010 ns. Neighbours rerouted beside a path act both ways: one lost
11.4 fF of coupling and gained 63 ps of slack on one stage.

Estimates do not mend a session that has read a SPEF. ``estimate_parasitics -placement`` or ``-global_routing``
replaces the parasitics of every net, and at five endpoints none of the estimates tried held 20 ps against the
routed extraction (whole-design estimates were off by up to 0.257 ns). The ECO of release 1.1 therefore routes and
extracts its edit before the repair round, so that the round times every changed net from its own routes. Only the
nets that the round itself makes go without parasitics, and the routed slack is read from the extraction after the
final route. The timing ECO of release 1.0 is left as it is.

The round's log names ``output_stalls[22]`` as its worst setup endpoint. That is the worst path of the first path
group (asynchronous, about +2 ns), and the worst endpoint lies in the sort.

3 The edit
==========

3.1 Cones
---------

``flow/eco_cones.py`` found the following cones in the patched netlist. Each lane's ``table_addr[2:0]`` share one
cone of 20 cells with 11 inputs (``raw_valid`` and ``raw_et[11:5]`` from the tile, ``access_addr[2:0]``), and the
``STATUS`` read data bit ``s_axi_rdata[1]`` has 19 cells with 19 inputs.

The patched synthesis reads its sources in other polarities than release 1.0. Release 1.0 inverts
``access_addr[1]`` and ``access_addr[2]`` beside their registers and carries the inverted bits across the band
through its repair buffers, while the new cones read ``access_addr[1]`` inverted and ``access_addr[2]`` straight.
The edit logged each join, for example::

    eco_edit: lane0 inverter of access_addr\[1\]$_DFFE_PN_ Q joins net22577
    eco_edit: lane0 inverter of u_tile0 raw_valid[0] joins _09206_
    eco_edit: lane0 input {access_addr\[2\]$_DFFE_PN_} Q from net22572 through an inverter
    eco_edit: lane0 input {access_addr\[0\]$_DFFE_PN_} Q joins net23101
    eco_edit: lane2 input {access_addr\[2\]$_DFFE_PN_} Q joins access_addr\[2\]

Every lane's copied inverter of ``access_addr[1]`` was dropped for release 1.0's inverted net beside the lane, and
lanes 0, 1 and 4 to 7 got an inverter of their own from the inverted ``access_addr[2]`` net. Lanes 2 and 3 lie
beside the ``access_addr`` registers and join the register's own net, as release 1.0's logic there did. No input
joined the register of the shared bus from the far lanes.

3.2 Cells
---------

The edit and the repair round changed the cells of release 1.0 as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Cells of the cones, placed (lanes 0 to 7, STATUS bit)
     - 19, 19, 18, 18, 19, 19, 19, 20, 19 (170)
   * - Antenna diodes of the edit's detailed route
     - 6
   * - Fanout buffer of the repair round
     - 1
   * - Cells added (sign-off figure ``cells_added``, diodes not counted)
     - 171
   * - Cells removed, every one a logic gate (``cells_removed``)
     - 115
   * - Cells resized or moved (``cells_resized``, ``cells_moved``)
     - 0, 0
   * - Nets rerouted (``nets_rerouted``)
     - 477
   * - Repair buffers of release 1.0 removed
     - 0
   * - Cells of release 1.0 moved
     - 0
   * - New cells' largest distance from the old logic's centre
     - 32.68 um

The removed gates are 32 ``o21ai_1``, 25 ``nand2_1``, 17 ``nor2_1``, 8 each of ``nor2b_1``, ``nand4_1``,
``inv_1``, ``a21oi_1`` and ``a21o_1``, and one ``a221oi_1``, the old encoders and ``table_addr`` multiplexers of
the lanes and part of the old ``STATUS`` read mux. The edit writes their names to the except list of the
configuration, which ``make eco`` compares with the committed ``signoff/jet_finder_eco.removed.toml``.

The edit rerouted 658 nets: the 290 whose pins changed and every port net, whose wires the router refuses as they
come back from the database (DRT-1010, as in the timing ECO). The router started from 880 violations and ended at
none, and its antenna check found 5 nets, mended by 6 diodes. Sign-off counts 477 nets whose wires differ from release
1.0. The picture ``jet_finder_eco_changes.png`` shows the ECO top with the 177 added cells, diodes
included, in red and the removed ones in cyan, made by ``make eco-picture``.

.. image:: jet_finder_eco_changes.png
   :width: 600

4 Repair round and prediction
=============================

The extraction of the routed edit was read in the repair session. One net that the new cells joined,
``net23511`` (``raw_valid`` of lane 2 behind a fanout buffer), came to 10 loads against the fanout limit of 8, which
the trial's electrical check in sign-off confirmed. The kit's ``repair_design`` stopped on it with RSZ-3006,
because it could not buffer the held loads of release 1.0, so the round gives the 4 new loads a buffer of their
own first::

    eco: net23511 had 10 loads, 4 new ones now behind a buffer
    eco: 1 nets split for fanout
    eco: 1 nets made by repair, timed without parasitics

``repair_design`` and ``repair_timing`` then changed nothing. The slack of the whole top and of the paths through
the new cells after the edit, after the repair round (the prediction) and on the finished database (its own
extraction after the final route) is given in the following table, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner, check
     - Edit, extracted
     - After repair (predicted)
     - Routed
   * - Slow, setup
     - +0.080 (ECO paths +1.488)
     - +0.080 (+1.488)
     - +0.080 (+1.488)
   * - Slow, hold
     - +0.074 (+0.878)
     - +0.074 (+0.878)
     - +0.074 (+0.878)
   * - Fast, setup
     - +2.448 (+4.922)
     - +2.448 (+4.922)
     - +2.448 (+4.922)
   * - Fast, hold
     - +0.041 (+0.220)
     - +0.041 (+0.220)
     - +0.041 (+0.220)

The prediction held to the picosecond, because the repair round made one net and the final route rerouted only the
two nets of its buffer. The edit itself cost the top 0.034 ns of setup on a path that it does not touch. Read the
same way on release 1.0, the top has +0.114 ns of setup, and its path from
``u_jet_sort.capture_records[129]`` to ``sort1_records[102]`` had +0.129 ns. On the ECO top that path has
+0.080 ns: the net of ``place13442`` gained 11 fF (0.076 to 0.087 pF) and its two stages 0.042 ns, because the
edit's detailed route moved its wires while clearing the violations of the 658 rerouted nets. A scratch edit that
kept the port nets' wires (290 nets rerouted) raised no DRT-1010, started its detailed route from 838 violations
instead of 880, and read the same +0.080 ns of slow setup and +0.041 ns of fast hold after extraction, so the loss
comes from the routes of the changed nets themselves, not from the port nets. The ECO keeps its port-net step.

5 Sign-off
==========

The sign-off verdicts are::

    SIGNOFF PASS jet_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS jet_finder: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jet_finder_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS jet_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)
    SIGNOFF PASS jet_finder: 31 passed; not applicable: frozen, rebuilt, faults                 (--release)
    SIGNOFF PASS jet_finder_eco: 32 passed; not applicable: rebuilt, faults                     (--release)

The first three ran with ``--record``. ``make handoff`` then wrote both hand-offs at commit ``aa9828f``
with a clean tree. The tile and the top wrote the same figures as run ``entry-buffer``, and
``jet_finder_eco`` its own rows of ``runs/signoff.csv``, which its release run then met (``record``, 20 of 20). The [frozen] check of ``jet_finder_eco`` reads::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopMetal2: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 115 changes

The worst slacks of ``jet_finder_eco`` against release 1.0's top, func and shift alike, are given in the
following table, in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Slow
     - Typical
     - Fast
   * - Setup, ``jet_finder_eco``
     - +0.080
     - +1.707
     - +2.449
   * - Setup, ``jet_finder``
     - +0.114
     - +1.708
     - +2.450
   * - Hold, ``jet_finder_eco``
     - +0.074
     - +0.060
     - +0.041
   * - Hold, ``jet_finder``
     - +0.074
     - +0.059
     - +0.043

Sign-off's slow setup of +0.080 ns and fast hold of +0.041 ns equal the flow's prediction after the repair round
(section 4). The other figures of ``jet_finder_eco`` are those of release 1.0 within rounding: static IR drop
0.62%, 353.2 mW at the workload (typical corner), DRC 0, LVS pass, 38,195 logic cells (38,200), wire length
3,062,443 um (3,050,440), clock spread 0.323 ns. Its own testbench covered 100% of lines and branches, and caught
29 of 30 mutants and 17 of 20 control mutants in both its record and its release run. The survivors are ``tile_peak.v:103`` (mutant 28),
``tile_history.v:92`` (91), ``tile_history.v:94`` (95) and ``ring_feeder.v:35`` (110), none of them in the logic
that the ECO changes. The top's own record run caught 28 of 30 and 18 of 20. Mutant 95 was set aside by sign-off's rule
in that run and survived in both of the ECO's, and mutant 8 (``jet_tile.v:78``, ``slot_hold`` never reset) the other way
round. In the CI run of the same RTL both 8 and 95 were set aside, and 110 too, so which mutants that rule sets
aside differs from run to run, and the counts differ with it. The top's release run, with the list of release 1.0,
set aside 8 and 95 and caught 29 of 30 and 18 of 20, with the survivors of release 1.0 (28, 91 and 110).

6 Project's checks
==================

6.1 Testbench
-------------

The ECO's testbench passed on its own cases and failed on those of release 1.0 (``make eco-old-cases``), on
wrong output words in 10 of its 12 runs, for example::

    fail run/test=workload,cases=cases: ... ERROR cycle 25066: word 16 (event 0 eta 4 word 0) expected 111d10f7113e1237 seen 111d10a7113e11e7

The two runs that still passed play case ``r1``, whose tables hold one factor in every bin. In simulations run by
hand while the patch was written, release 1.0's RTL under the ECO's testbench and cases failed ``bin_edges``, ``status`` and ``edges`` (``register 0x2000 read 00000000,
expected 00000002``), and release 1.1's RTL under release 1.0's testbench failed ``status``. The edit script stopped
on a cone whose register is not in the database (``make eco-bad-input``)::

    Error: eco_edit.tcl, 137 eco_edit: instance lane[0].u_calib.no_such_register is not in the database

The ``status`` run first took the place of ``+test=random +seed=2`` in both sign-off lists, because a testbench may
have 12 runs. The top's record run then caught one mutant fewer, and the lists were put back as in release 1.0
before the release runs. That mutant (8) was later set aside in a CI run (section 5), so the swap was not shown to
be the cause. Every run of the list reads ``STATUS`` whole at its end, and ``reset_core`` reads it in reset, so the
table layout bit is checked without the ``status`` run.

6.2 Database
------------

``make eco-checks`` passed on the ECO's database: the four-state simulation of the patched RTL (``FOURSTATE PASS``,
10 outputs), the scan flush of every chain of the top with the tiles' netlists (``SCAN PASS``, chains 0 to 19),
flat timing and the tile model in func and shift at the slow and fast corners (``FLAT TIMING PASS`` and ``TILE
MODEL PASS`` in all four), the layout checks and the pin offsets (576 of 576 at zero). The flat figures are given
in the following table, in ns.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (func)
     - Slow
     - Fast
   * - Worst setup, whole design
     - +0.074
     - +2.445
   * - Worst hold, whole design
     - +0.074
     - +0.041
   * - Wrap paths, setup (westward / eastward)
     - +3.014 / +2.721
     - +5.290 / +5.146
   * - Neighbour paths, hold (east_out / west_out)
     - +1.100 / +0.931
     - +0.404 / +0.358
   * - Tile model optimism, setup / hold
     - +0.007 / +0.001
     - +0.004 / +0.000
   * - Flat ``clk`` spread
     - 0.373
     - 0.162

7 What was not checked
======================

- The 0.034 ns that the edit's route cost the top's slow setup on an untouched sort path was not won back. Holding
  the other nets' wires, as special nets in a scratch session, was not tried.
- The ECO's prediction was checked on one ECO whose repair round made one net. A repair round that makes many nets
  times them without parasitics, as the timing ECO of release 1.0 did.
- The typical corner of flat timing and the aclk/clk crossing window of the integration notes were not measured
  again on the ECO's database, nor was power at any corner other than the typical one.
- Mutants 28, 91, 95 and 110 survive the ECO's testbench and got no new test in this run.
- No spare cells were added (finding F1).
