.. ---------------------------------------------------------------------------
.. revision-b1.rst : decode errors in metal alone, release 2.1
.. ---------------------------------------------------------------------------

=====================================================================
Run record: revision B1, decode errors in metal alone (release 2.1)
=====================================================================

1 What was run
==============

Run ``revision-b1`` made revision B1 (specification, section 17) on the top's final database of release 2.0 in
``build/jet_finder``, built by run ``revision-b``, which ``make check-base`` found equal to the committed manifest of
release 2.0. The stages ran as ``make b1-finish`` at 8 threads, the sign-off of ``jet_finder_b1`` as
``signoff run --release`` in a folder of its own, and the project's checks as ``make b1-checks``, ``make b1-masks``,
``make b1-timing`` and the bad-input targets, side by side. The stage scripts changed twice during the run, after
the two sign-off failures of section 4, and ``make`` redid the stages whose inputs changed. ``make signoff`` did not
run as one command.

2 Patch
=======

Synthesis of the patched RTL and a comparison of both netlists by simulation found four changed points: the D input
of ``s_axi_rdata[2]``, the ports ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, and the data input of one new register,
``u_axi_slave.decode_error``. The two ports take the new register's output, and the four ``aclk`` spare flops of
groups 10 and 11 were the only spare flops with its clock and reset. The next state of the new register needed 5
cells of the patched netlist beyond the release 2.0 nets that it could start from. The direct patch of
``s_axi_rdata[2]`` needed the clk-side read data net ``response_data[2]``, which is routed on Metal5, so the tool
took the old input net ``_00876_`` ORed with one ``o21ai`` term of the patched cone instead (specification, section
17.4). With the two port buffers of the patched netlist, which the mapping leaves out, the patch holds 8 cells of
the patched netlist, mapped onto 11 spare cells. Its sources are the following release 2.0 nets:
``_08393_``, ``net25626``, ``_23777_``, ``_23780_``, ``_23786_``, ``u_axi_slave.scratch[2]``, ``_29678_``,
``_29681_``, ``_29684_`` and ``_00876_``, with the spare flop's output.

The spare cells used are given in the following table, with the lower left corner of each cell from release 2.0's
spare-cell list. All lie in groups 9, 10 and 11 of the band's lowest row.

.. list-table::
   :header-rows: 1
   :widths: 26 20 30 24

   * - Instance
     - Cell
     - Function
     - Place (um)
   * - ``spare_10_sdfrbpq_1_a``
     - ``sg13g2_sdfrbpq_1``
     - ``decode_error``
     - 1,988.64, 86.94
   * - ``spare_10_inv_2_b``
     - ``sg13g2_inv_2``
     - next ``decode_error``
     - 2,020.80, 86.94
   * - ``spare_10_nand2_1_a``
     - ``sg13g2_nand2_1``
     - next ``decode_error``
     - 2,021.76, 90.72
   * - ``spare_10_nand2_1_b``
     - ``sg13g2_nand2_1``
     - next ``decode_error`` (hold)
     - 2,022.72, 86.94
   * - ``spare_09_nand2_1_b``
     - ``sg13g2_nand2_1``
     - next ``decode_error``
     - 1,848.96, 86.94
   * - ``spare_09_nor2_1_b``
     - ``sg13g2_nor2_1``
     - next ``decode_error``
     - 1,850.88, 86.94
   * - ``spare_09_or2_1``
     - ``sg13g2_or2_1``
     - next ``decode_error``
     - 1,840.32, 86.94
   * - ``spare_09_o21ai_1``
     - ``sg13g2_o21ai_1``
     - next ``decode_error``
     - 1,842.72, 86.94
   * - ``spare_10_inv_2_a``
     - ``sg13g2_inv_2``
     - next ``s_axi_rdata[2]``
     - 2,019.84, 90.72
   * - ``spare_11_inv_2_b``
     - ``sg13g2_inv_2``
     - next ``s_axi_rdata[2]``
     - 2,194.56, 86.94
   * - ``spare_11_o21ai_1``
     - ``sg13g2_o21ai_1``
     - next ``s_axi_rdata[2]``
     - 2,190.24, 86.94
   * - ``spare_09_nand2_1_a``
     - ``sg13g2_nand2_1``
     - next ``s_axi_rdata[2]``
     - 1,848.00, 90.72

The edit rewired 25 input pins: 21 of the combinational spares, the D of the spare flop, which keeps its clock,
reset and place in chain 19, the D of ``s_axi_rdata[2]``, and the A input of the two response buffers ``_76337_``
(``s_axi_bresp[0]``) and ``_76335_`` (``s_axi_rresp[0]``), which moved from their tie cells to the new register.
The tie cells ``_76337__15146`` and ``_76335__15145`` and the cell that drove ``_00876_`` keep their places and
inputs. The tie cells lost their loads, and ``_00876_`` now feeds a spare inverter in place of the D pin. The full
list is ``build/jet_finder_b1/used_spares.txt``, and the hand-off's spare-cell list gives each spare's use.

3 Route
=======

27 nets changed: 11 new nets, the 3 tie-low nets of groups 9 to 11, the two old tie nets of the response buffers,
the spare flop's output net, ``_00876_`` and the 9 other release 2.0 nets that gained a load. They were routed on
Metal1 to Metal4 without antenna repair while every other net was held (specification, section 17.4). The rounds of
the final stage scripts are given in the following table. Each violation lay on a spare pin under a held wire: a
clock wire on Metal2 over the output of ``spare_10_or2_1``, and in the second round a held wire over
``spare_26_o21ai_1``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 54

   * - Round
     - Nets routed
     - Violations
     - Left out for the next round
   * - 1
     - 27
     - 2 (Metal2)
     - ``spare_10_or2_1``, ``spare_10_o21ai_1``
   * - 2
     - 28
     - 2 (Metal2)
     - ``spare_26_o21ai_1``
   * - 3
     - 27
     - 0, and 0 in the database
     - none

The last round wrote 4,296 um of wire (6 um on Metal1, the rest on Metal2 to Metal4) and 394 vias. Its antenna
check found 0 violations on the changed nets, so no jumper or nearer spare was needed. The stage took 943 s.

4 Two failures on the way
=========================

The first sign-off run of ``jet_finder_b1`` failed [frozen] on Metal5 and Via4:

::

    fail layer/Metal5: 1 changes: response_data[2] (Via4_YX gone from 1714.08 16.38)

The patch had taken ``response_data[2]`` as a source, and the net was routed again on Metal1 to Metal4 only. The
mask check found the same, 2 Metal5 and 4 Via4 shapes removed. The patch tool now reads the base DEF and never takes
a net with a wire on Metal5 or above (4,312 such nets), the route stage stops if a changed net has one, and the
tool may join a point's old net with a term of the patched cone, which gave the form of section 2.

The second sign-off run failed ``routing``:

::

    FAIL  routing      5 of 6 items passed, 759 s
            fail rules/Metal_Spacing/Metal2: 8 in .../routing/violations.txt: _08393_ and
            u_jet_sort.sort3_records[84] at 2025.120 57.305 um, ...

The routing session had held the other nets by their path shapes, and the database's path walk leaves out the
router's RECT patches, so the changed nets came within 0.17 um of patches that it never saw (one at 2,025.02,
57.39 to 2,025.22, 57.96 um on ``u_jet_sort.sort3_records[84]``). The session now reads the 85,585 patch rectangles
of the held nets from the DEF, and the stage runs the router's checker again on the spliced database over the
changed nets' area. On the second run's database that checker found the same 8 violations. On the final one it
found none, and sign-off's ``routing`` passed 6 of 6.

5 Changed masks
===============

``make b1-masks`` compares the GDS of B1 with release 2.0's by XOR on every layer of the top cell's own wiring, its
via cells included, and the placed cells below it as instances. The layers with a difference are given in the
following table, as merged shapes added and removed. Every other layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and
TopMetal2 among them, has none, and all 118,160 cell placements are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - GDS
     - Added
     - Removed
   * - Metal1
     - 8/0
     - 31
     - 21
   * - Via1
     - 19/0
     - 32
     - 20
   * - Metal2
     - 10/0
     - 166
     - 122
   * - Via2
     - 29/0
     - 154
     - 60
   * - Metal3
     - 30/0
     - 108
     - 21
   * - Via3
     - 49/0
     - 70
     - 0
   * - Metal4
     - 50/0
     - 35
     - 0

``make b1-masks-bad-input`` runs the same check on a copy of release 2.0's GDS with one Metal5 box added, where it
must fail, and it failed on Metal5 as expected.

6 Timing
========

6.1 Paths of the patch
----------------------

``make b1-timing`` times the paths through every used spare's output and every rewired pin, once on the edited
database before routing with placement estimates (the prediction) and once on the final database with its extracted
SPEF, one corner a session and without the sign-off's derates. The worst slack of each changed point is given in the
following table (func mode, slow setup and fast hold).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Changed point
     - Setup, predicted
     - Setup, routed
     - Hold, predicted
     - Hold, routed
   * - ``decode_error`` (``spare_10_sdfrbpq_1_a/D``)
     - +9.618
     - +9.105
     - +0.511
     - +0.559
   * - ``s_axi_rdata[2]`` D
     - +1.900
     - +1.481
     - +0.703
     - +0.627
   * - ``s_axi_bresp[0]``
     - +6.103
     - +6.053
     - +0.253
     - +0.241
   * - ``s_axi_rresp[0]``
     - +6.097
     - +6.052
     - +0.258
     - +0.242

The prediction was 0.42 ns optimistic on ``s_axi_rdata[2]``, whose new path runs from ``_00876_`` to a spare in
group 11 and back to group 9 (about 350 um each way). In release 2.0 that input had +2.970 ns of setup and +0.270 ns
of fast hold. Its worst path is the clk-side read data into ``s_axi_rdata``, so the ``clk`` to ``aclk`` crossing
setup slack fell from +2.438 to +1.481 ns (section 6.3).

6.2 Every endpoint against release 2.0
--------------------------------------

The same sessions time every endpoint and input port of B1 and of release 2.0. The sign-off figures of both are
given in the following table (func mode, with derates).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (ns)
     - slow
     - typ
     - fast
   * - Setup, release 2.0
     - +0.113
     - +1.686
     - +2.420
   * - Setup, B1
     - +0.113
     - +1.686
     - +2.420
   * - Hold, release 2.0
     - +0.105
     - +0.079
     - +0.049
   * - Hold, B1
     - +0.105
     - +0.080
     - +0.049

Of 13,726 setup endpoints, 494 lose more than 1 ps at the slow corner in func mode, 87 of them behind a changed net
(in the fan-out of a pin on one) and 407 outside. The worst outside loss is 77 ps, on
``u_jet_sort.sort3_records[31]`` (+0.345 to +0.268 ns). Hold loses more than 1 ps at 28 slow, 7 typical and 3 fast
endpoints, and no hold slack of the design moves. ``build/jet_finder_b1/timing/compare.txt`` lists them.

An unchanged net keeps its wires, so its delay can change only through the load of a new wire near it.
``flow/b1_coupling.py`` compares every net's capacitance in both slow SPEF files: 266 unchanged nets gained more than
0.1 fF (the most 9.8 fF, ``u_jet_sort.sort3_records[148]``), 199 of them with coupling to a changed net in B1's SPEF,
and 23 lost. Of the 20 worst outside endpoints, 16 trace to a rise on their data pin's own net, coupled to the new
nets ``b1_n14`` to ``b1_n23`` that cross the sort network between groups 9, 10 and 11. The other 4 are
``response_data[23]`` and ``[24]``, whose paths from ``request_addr[2]`` gained 3 fF on the net of ``_68192_`` and
1 fF on two more nets of the AXI decode, 52 ps in all. The 67 nets whose rise shows no coupling to a changed net
gained at most 0.93 fF each (``_14597_``); among them are the ``aclk`` leaf net ``clknet_2_1_0_aclk_regs``
(0.30 fF) and ``clk`` (0.10 fF).

``make b1-trace`` (commit ``ae14cb0``, on the databases of this run) traced them and every endpoint. Up to commit
``d66ed2c`` its SPEF reader took the second node of each coupling capacitor as the other net and counted couplings
written as 0 (grounded) as entries: a coupling to a pin node (``*instance:pin``) stayed with the instance's name,
and a net with only grounded couplings to a changed net counted as coupled. That reader gave 241 coupled nets and
25 without an entry; ``flow/b1_spef.py`` now resolves pin and port nodes through the ``*CONN`` sections and counts
only couplings above 0, and the figures here are its own. For the 67 nets, ``flow/b1_neighbours.py`` measured the
gap from each unchanged net's wires to the nearest changed wire on the same layer or the layer above or below: 60
of them cross a changed wire a layer apart, and 7 lie 0.22 to 1.06 um from one (3 of them on the same layer). Of
the 57,548 unchanged signal nets, 901 have a changed wire within 0.5 um, and 259 of those rose by more than 0.1 fF.
``make b1-trace`` then extracts both final databases again with a coupling threshold of 0 fF
(``flow/b1_extract_zero.tcl``), and ``flow/b1_ground.py`` compares them: every net's total equals that of the
sign-off extraction, and none of the 67 nets has a coupling to a changed net at 0 fF either, while at least 90 % of
each one's rise is in its ground capacitance (``GROUND PASS``; the same check fails with the two extractions
swapped, in ``make b1-trace-bad-input``). The extraction of this flow therefore writes the capacitance from these
nets to the changed wires that cross them or run near them as ground capacitance of each net, not as coupling; the
trace counts it as "load without a coupling entry".

For the endpoints, ``flow/b1_trace.tcl`` wrote the worst path of each endpoint that loses more than 1 ps outside
the changed nets' fan-out, at every corner, mode and side (1,972 endpoint checks), with both clock paths, input
pins, loads and slews, from both databases, and ``flow/b1_trace.py`` gave each stage's change of delay to a cause:
the load of the stage's own net, split by whether the SPEF couples that net to a changed net; the slew that an
earlier stage passed on; or none. The launch clock, the capture clock and the terms after the capture clock pin
(uncertainty, pessimism removal, library time) are causes of their own. Where B1's worst path to an endpoint is not
release 2.0's (9 checks at the typical and fast corners), B1's path was timed in both databases through its own
pins; its loss bounds the endpoint's and is the one split. Two input-port paths at the typical corner changed only
their launch clock, because the input delays of the core inputs refer to the register clock pin nearest the clock's
mean arrival, and that pin moved. The trace ended in ``TRACE PASS``: no endpoint check keeps more than 0.5 ps
without a cause. ``make b1-trace-bad-input`` saw it fail on a copy with one pin of the first slow path renamed. The
sums over the endpoints, in ps (``build/jet_finder_b1/trace/trace.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 9 9 9 8 8 9 9 9

   * - Corner, mode, side
     - Checks
     - Loss
     - Coupled net's load
     - Load, no entry
     - Slew passed on
     - Launch clock
     - Capture clock
     - Library and pessimism
     - None
   * - slow, func, setup
     - 407
     - 3,531.1
     - 2,278.7
     - 233.1
     - 618.8
     - 325.1
     - -196.0
     - 267.8
     - 3.5
   * - slow, shift, setup
     - 409
     - 3,475.1
     - 2,277.7
     - 224.1
     - 620.8
     - 234.1
     - -157.7
     - 271.4
     - 4.6
   * - slow, func, hold
     - 23
     - 33.3
     - -0.4
     - 1.6
     - -0.5
     - -9.2
     - 36.6
     - 5.4
     - -0.2
   * - typ, func, setup
     - 321
     - 1,883.8
     - 1,291.5
     - 137.3
     - 326.6
     - 150.2
     - -78.3
     - 76.9
     - 2.4
   * - fast, func, setup
     - 225
     - 977.4
     - 685.6
     - 44.3
     - 170.5
     - 61.7
     - -32.7
     - 47.1
     - 0.9

The load of nets coupled to a changed net gives two thirds of the setup loss, the slew that those stages pass on a
sixth, and the clocks and library terms the rest. The nets that cost the most, summed over the endpoints at every corner and mode, are
``u_event_counters.jets_written_step[1]`` (2.2 ns over 192 endpoint checks, the 32 counters of ``jets_written``),
``u_jet_sort.sort3_records[176]`` and the reset fan-out net ``net22222``. One net, ``_16101_``, gives 139 ps over
264 checks with a load change below the 0.1 fF that ``flow/b1_coupling.py`` counts. Hold loses at most 3.8 ps at an
endpoint, mostly through a later capture clock at ``aclk`` registers and the ``sort3`` registers. The typical and shift rows not shown and the fast shift row are
like their neighbours (``trace.txt``).

6.3 Ports, clock roots and the ``aclk`` window
----------------------------------------------

No port net changed, so no port wire was rerouted. The input ports' worst slack moved by at most 3 ps, through the
coupling above. Of the 125 other output ports, 20 lose more than 1 ps of slow setup, at most 14 ps on
``s_axi_rdata[16]``, and gain as much hold. The trace of section 6.2 gives their 85.9 ps in all to the load of
coupled nets (54.3 ps), load without a coupling entry (8.4), slew (19.4) and the launch clock of ``aclk`` (36.3),
less 32.0 ps gained at the capture clock. ``s_axi_rdata[16]`` loses 10.5 of its 14.3 ps on ``net21037``, the net
from its register to its output buffer, which couples to a changed net.
The two response bits were constant in release 2.0 and now have +6.05 ns of slow setup and +0.24 ns of fast hold,
about as much as the bit beside them.
The flat timing reports of both give the figures in the following table (func; release 2.0's typical figures are
those of run ``rebuild``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (ns), slow; typ; fast
     - Release 2.0
     - B1
   * - ``clk`` mean insertion / spread, 27,734 registers
     - 4.658 / 0.408; 2.881 / 0.235; 1.910 / 0.163
     - 4.658 / 0.408; 2.881 / 0.235; 1.910 / 0.163
   * - ``aclk`` mean insertion / spread, 129 registers
     - 4.492 / 0.233; 2.787 / 0.145; 1.862 / 0.094
     - 4.493 / 0.232; 2.788 / 0.144; 1.862 / 0.093
   * - ``aclk`` to ``clk``, setup / hold
     - +1.184 / +0.128; +3.526 / +0.079; +4.841 / +0.063
     - +1.132 / +0.129; +3.494 / +0.080; +4.824 / +0.063
   * - ``clk`` to ``aclk``, setup / hold
     - +2.438 / +1.038; +4.271 / +0.580; +5.309 / +0.333
     - +1.481 / +1.038; +3.796 / +0.580; +5.072 / +0.332

The ``aclk`` edge may still arrive at most 0.063 ns ahead of the ``clk`` edge and at most 0.332 ns after it (fast
corner), against 0.063 and 0.333 ns on release 2.0. The spare flop is one of the 129 ``aclk`` registers in both.

7 Sign-off and project checks
=============================

``signoff run --record`` on ``jet_finder_b1`` wrote its row of ``runs/signoff.csv`` and ended in SIGNOFF PASS with
31 checks passed (its DRC, with the extra decks of a record run, took 4,460 s). ``signoff run --release`` then
ended in SIGNOFF PASS with 32 checks passed, record 20 of 20 and goals 9 of 9. Among its checks, [frozen] passed 13
of 13 items against release 2.0's top database (base layers, placement, clock tree, ports, pins, pin order, outline
and the six layers from Metal5 up), with 0 cells added, removed, resized or moved and 27 nets rerouted. The
equivalence check proved the B1 netlist against the patched synthesis (6 of 6), the structure check passed without
the constant-output allowance of release 2.0, and DRC and LVS passed on the B1 GDS. An earlier ``--release`` run on
the same database failed only ``record``, because no row of B1 stood in ``runs/signoff.csv`` yet.

The project's checks gave the lines in the following list, all on the B1 database of this run.

- ``make b1-checks``: ``FOURSTATE PASS`` (10 outputs, ``s_axi_bresp`` and ``s_axi_rresp`` known in every sample
  with their valid), ``SCAN PASS`` for all four start patterns through the 20 chains with chain 19 at 129 flops,
  ``FLAT TIMING PASS`` and ``TILE MODEL PASS`` in func and shift at the slow and fast corners, ``layout check: all
  passed``, ``pin offsets: PASS`` (576 of 576 at zero), and ``SPARE CHECK PASS`` for the tile and for the B1 top with
  the used list (22 spare pins on 12 spares and 3 base pins, 1,388 other inputs still on their tie nets).
- ``make flat-timing FLAT_CORNERS=typ`` on B1: ``FLAT TIMING PASS`` in func and shift.
- ``make b1-masks``: ``MASK CHECK PASS`` (section 5), and ``make b1-masks-bad-input`` saw it fail on an added
  Metal5 box.
- ``make b1-spares-bad-input``: the spare check failed on a copy of B1 with ``spare_20_nand2_1_a/A`` rewired and
  left out of the used list, for that pin alone, and passed once the list named it.
- ``make handoff-b1`` on a clean tree at ``d78ab81`` wrote B1's 11 hand-off files with their manifest, committed as
  ``handoff/jet_finder_b1/MANIFEST``. It names release 2.0's manifest and commit ``c82bc63`` as its base, and the
  spare-cell list gives 12 spares a function and 834 as free.

After the release commit, ``make b1-finish`` ran again at 8 threads in a clean clone of ``77df506`` whose build
folder held copies of release 2.0's two level folders. make found every stage of both levels up to date, ``make
check-base`` passed, and the B1 stages took 13 min 15 s in the same three rounds. The DEF and netlist written from
the new final database have the checksums of ``handoff/jet_finder_b1/MANIFEST``, the SPEF files equal the released
ones but for their date line, and the mask check found no layer changed between the two GDS files, whose bytes
differ only where the GDS format stores the time of writing.

8 Not checked and open
======================

- ``make signoff`` did not run as one command in this run, and not on a clean checkout. The B1 stages ran in the
  build folder of run ``revision-b``, whose databases ``make check-base`` matched with release 2.0's manifest. Run
  ``clean-b1`` ran it later from an empty folder (``runs/clean-b1.rst``).
- The slacks of section 6 come from sessions without the sign-off's derates and are comparisons. The sign-off's own
  figures are those of section 6.2's first table.
- The trace of section 6.2 reads where the extractor puts a rise without a coupling entry (ground capacitance, at a
  coupling threshold of 0 fF too), not how the extractor's rules derive it; no second extractor was run.
- The prediction before routing was 0.42 ns optimistic on ``s_axi_rdata[2]`` and 0.51 ns on ``decode_error``,
  because placement estimates do not see the detour of a net to a spare in another group.
