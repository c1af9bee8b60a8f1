.. ---------------------------------------------------------------------------
.. integration.rst : what chip integration needs from the jet finder block
.. ---------------------------------------------------------------------------

======================================
Comal-JF jet finder: integration notes
======================================

1 Block
=======

``jet_finder`` is a hard block in IHP SG13G2. It holds four instances of the hardened tile ``jet_tile`` in a row
along its north edge, and below them a band of its own logic with ten SRAMs. The core runs on ``clk`` at 140 MHz and
the AXI4-Lite slave on ``aclk`` at 70 MHz, both from ``VDD`` and ``VSS`` at 1.2 V. The function, the ports and the
registers are given in the specification and the interface specification.

This document covers revision B, the base of release 2.0. It has the function of release 1.1, the die, pins and macro
positions of release 1.0, and spare cells at both levels, and it can be used in place of either release (section
10.3). Revision B1, release 2.1, is revision B's top with a fix in metal alone, and drops in for all of them (section
10.6). Release 2.2 builds both again with antenna diodes at the inputs and replaces releases 2.0 and 2.1, whose GDS
breaks the antenna rule inside two tiles (sections 2.4 and 10.7). Release 2.3 keeps release 2.2's tile and builds the
top of both revisions again with stronger drivers at the tiles' clock pins, so that the tile model holds within its
bound (sections 9 and 10.8), and replaces release 2.2. The outline and pins of section 2 hold for all of them. Run
``revision-b`` built both levels of revision B at 8 threads from an empty build folder, and both passed sign-off with
``--release``. Run ``rebuild`` built them again with ``make signoff`` as one command on a clean checkout and gave the
same databases (section 10.5).

Revision B's figures are those of run ``revision-b`` and name it. Where that run has no figure, the document gives
release 1.0's from run ``entry-buffer``, which built both levels with ``make signoff`` from an empty build folder at
commit ``df39df8`` and on whose databases release 1.0 was signed off, and says which figures of revision B were not
measured. Figures of run ``cts-balance`` come from the earlier 2.77:1 outline of 4,003.20 x 1,447.74 um and are
named with it.

2 Outline
=========

2.1 Die and pins
----------------

The die and the places of the tiles and the keep-out are given in the following table (floorplan of run
``entry-buffer``, derived in the specification, section 8). The origin is the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 4,189.44 x 1,387.26 um, 5,811,843 um2, aspect 3.020
   * - Tiles
     - ``u_tile0`` to ``u_tile3`` in R0, 1,017.12 x 869.40 um each, at x = 30.24 + 1,037.28 k um and y = 476.28 um
   * - Channels
     - 20.16 um between the tiles, no cells, 192 neighbour and wrap pin pairs in each at equal y (all 576 pairs
       at zero offset in the pin-offset report of the hand-off of run ``entry-buffer``)
   * - Keep-out
     - x = 1,594.72 to 1,794.72 um, y = 30 to 230 um (section 2.3)

Every signal pin is on the west, east or south edge, in bus order and spread evenly over one stretch of its edge.
The north edge has no pin. The pins are given in the following table, with the stretches as pin centres on the
final top of run ``entry-buffer``. The pitch alternates between two values because every pin sits on the routing
grid of its layer.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 16 28

   * - Edge
     - Pins
     - Count
     - Layer, size
     - Stretch
   * - west
     - ``tower_data[143:0]``, ``tower_valid``, ``tower_ready``
     - 146
     - Metal3, 1.0 x 0.2 um
     - y = 22.26 to 302.82 um, the logic strip below the tables
   * - east
     - ``jet_data[63:0]``, ``jet_valid``, ``jet_ready``
     - 66
     - Metal3, 1.0 x 0.2 um
     - y = 190.68 to 474.18 um, above the FIFO
   * - south
     - ``s_axi_*`` (110), ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - 156
     - Metal2, 0.2 x 1.0 um
     - x = 1,954.08 to 2,573.76 um at pitches of 3.84 and 4.32 um, centred between the keep-out and the FIFO
   * - all
     - ``VDD``, ``VSS``
     - 2
     - TopMetal1, TopMetal2
     - straps over the whole die (section 3)

2.2 Abstract view
-----------------

The LEF is written from the final database with ``write_abstract_lef -bloat_occupied_layers``. It holds the die as
a ``CLASS BLOCK`` macro, every signal pin with its layer and rectangle, ``VDD`` and ``VSS`` as their TopMetal1 and
TopMetal2 straps, and obstructions over the whole die on Metal5, TopMetal1 and TopMetal2. The view script then
writes the obstructions of Metal1 to Metal4 again, as four rectangles a layer that cover the die around the
keep-out and leave it open. The chip can therefore route nothing over the block outside the keep-out and joins it
only at its pins. The tile's LEF has one
obstruction on each layer from Metal1 to Metal5, over the tile up to y = 862.06 um of its 869.40 um height. The
tile's views are handed off because the block's netlist and flat timing take the tile as instances of
``jet_tile``.

2.3 Keep-out
------------

The keep-out is 200 x 200 um, from x = W/2 - 500 to W/2 - 300 um and from y = 30 to 230 um, where W is the die
width. It is left for the chip's process monitor and temperature sensor. It holds no cells, no rows and no shape on
Metal1 to Metal4, so only Metal5 and above may cross it. The block's own wires that may cross it are signal wires
on Metal5 and the TopMetal1 and TopMetal2 straps. On the final top of run ``entry-buffer`` the layout check
(``make check-layout``) found no instances and no rows in it and no net with a Metal1 to Metal4 wire, via or pin
inside. Run ``outline-3to1`` looked at its DEF by hand: the shapes over the keep-out were Metal5 signal wires, the
TopMetal1 and TopMetal2 straps and the vias between those two layers.

2.4 Antennas
------------

The abstract view gives no antenna values, so the chip's own antenna check sees no gate behind an input pin and no
driver behind an output pin. From release 2.2 every input of the block has an ``sg13g2_antennanp`` beside its pin
and another beside each gate that it drives, and the same holds for each input of the tiles inside. A chip wire
into an input pin therefore cannot break the antenna rule at a gate inside the block, on any layer. An output is
driven by a cell inside, but the chip cannot count that driver's diffusion from the LEF: a chip gate that an
output drives needs its own diode beside it, as the block gives each gate that a tile drives.

``make antenna-top`` runs the kit's antenna deck on the block's GDS with the tiles and the SRAMs in it, counting a
diode or driver at a layer only where the metal up to that layer joins it to the gate (specification, section 18).
Releases 2.0 and 2.1 lack the diodes beside the gates, and their GDS breaks the rule at two gates inside
``u_tile0`` and ``u_tile3`` (section 10.7).

3 Power
=======

The block's grid is the Metal1 rails, Metal5 straps over the SRAMs, and TopMetal1 and TopMetal2 straps over the
whole die. TopMetal1 lands on the Metal5 straps of every tile, which are the tile's supply pins. The chip's grid
must join the block where the sign-off IR check feeds it, at the ends of the straps given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Layer
     - Direction
     - Width and pitch
     - Fed at
   * - TopMetal2
     - west to east, die width
     - 8.0 um, 60 um for each net, ``VDD`` and ``VSS`` alternating 30 um apart
     - both ends, on the west and east edges
   * - TopMetal1
     - south to north, die height
     - 6.0 um, 60 um for each net, ``VDD`` and ``VSS`` alternating 30 um apart
     - both ends, on the south and north edges

On the final top of run ``entry-buffer`` these are 182 strap ends for ``VDD`` and 186 for ``VSS`` (22 TopMetal2
straps of ``VDD`` and 23 of ``VSS``, 69 TopMetal1 straps of ``VDD`` and 70 of ``VSS``). ``make power-sources`` writes
these feed points into the top's sign-off configuration.

The static IR-drop limit of 3% a rail is shared between the levels, since their drops add. The shares and the
measured drops, at the typical corner and the power of the workload, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 20 38

   * - Level
     - Share
     - Fed from
     - Revision B, sign-off of run ``revision-b``
     - Release 1.0, sign-off of run ``entry-buffer``
   * - ``jet_tile``
     - 1%
     - its Metal5 pins
     - 0.32%
     - 0.353% on ``VDD``, 0.272% on ``VSS``
   * - ``jet_finder``
     - 2%
     - the strap ends above
     - 0.64%
     - 0.617% on ``VDD``, 0.594% on ``VSS``

The drop of the chip's own grid up to the strap ends is outside these shares.

Power on the workload (typical corner) is 367.0 mW for the whole block, about 306 mA from 1.2 V, and 79.3 mW for
each tile (sign-off of run ``revision-b``). The block's figure is taken over the traffic of the testbench's
``workload`` run (eight back-to-back events), and the tile's on the tile's own testbench while the eight events of
the same case stream through it at the full rate. The IR drops above were taken at these powers. Release 1.0 takes
353.2 mW for the block, of which 47.8 mW in the top's own cells, and 76.2 mW a tile (run ``entry-buffer``). The
top's own share was not split out on revision B. Earlier records give 109.8 mW for the block, with each tile
counted over the whole workload run, most of which loads the tables with the tiles idle.

4 Clocks
========

``clk`` and ``aclk`` must come from one source in the chip's clock generator. ``aclk`` is ``clk`` divided by two,
and every ``aclk`` rising edge is aligned with a ``clk`` rising edge at the block's pins. The constraints time the
two as one synchronous pair with no clock groups, and no synchronizer sits between them, so the chip must keep that
alignment. The clocks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - func period
     - shift period
     - Uncertainty and derates
   * - ``clk``
     - 7.142 ns
     - 50 ns
     - 0.20 ns setup, 50 ps hold, 5% early and late on cells and nets
   * - ``aclk``
     - 14.284 ns
     - 50 ns
     - as ``clk``

In shift mode the tester drives both clocks at 20 MHz in phase. Every input, ``clk`` and ``aclk`` included, is timed
as driven by an ``sg13g2_buf_4``, so a slower edge from the chip's driver adds to the insertion delay below.

The insertion delay from each clock pin to its registers on revision B is given in the following table. Each
figure is the latency of a register's clock pin midway between its early and late values, as the port budgets
count it, over the registers of both levels, the spare flops included. The SRAM clock pins are left out. The
figures come from the clock skew section of ``make flat-timing`` in func, on the final netlists and SPEF of both
levels of run ``revision-b``: the slow and fast corners in that run, and the typical one, with the nominal SPEF,
in run ``rebuild`` on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 15 15 15 15

   * - Pin
     - Corner
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``
     - slow
     - 27,734
     - 4.503
     - 4.658
     - 4.911
     - 0.408
   * - ``clk``
     - typ
     - 27,734
     - 2.787
     - 2.881
     - 3.022
     - 0.235
   * - ``clk``
     - fast
     - 27,734
     - 1.841
     - 1.910
     - 2.003
     - 0.163
   * - ``aclk``
     - slow
     - 129
     - 4.427
     - 4.492
     - 4.660
     - 0.233
   * - ``aclk``
     - typ
     - 129
     - 2.747
     - 2.787
     - 2.891
     - 0.145
   * - ``aclk``
     - fast
     - 129
     - 1.836
     - 1.862
     - 1.930
     - 0.094

At the slow corner the band's own ``clk`` spread is 0.359 ns and each tile's 0.275 ns. The band's tree also reaches
the 90 spare flops on ``clk``, which are spread over the band's length. Release 1.0 (run ``entry-buffer``) had
27,404 ``clk`` registers with a mean of 4.510 / 2.796 / 1.854 ns and a spread of 0.370 / 0.233 / 0.161 ns at the
slow, typical and fast corners, and 125 ``aclk`` registers with a mean of 4.459 / 2.770 / 1.851 ns and a spread of
0.096 / 0.061 / 0.039 ns.

On revision B the mean ``aclk`` arrival is 0.166 ns ahead of the mean ``clk`` arrival at the slow corner, 0.094 ns
at the typical one and 0.048 ns at the fast one, against 0.051, 0.026 and 0.003 ns on release 1.0. The top's flow
balances the ``aclk`` tree to the ``clk`` tree at the clock-tree stage on placement parasitics, where revision B's
means were 4.212 ns (``clk``) and 4.247 ns (``aclk``) at the slow corner. From there to the routed database the
``clk`` mean grew by 0.446 ns and the ``aclk`` mean by 0.245 ns (release 1.0: 0.321 and 0.268 ns). The flow does not
balance the two trees again after routing.

Inside a tile, the mean arrival from the tile's own ``clk`` pin is 2.345 ns at the slow corner, 1.454 ns at the
typical one and 0.959 ns at the fast one (tile sign-off of run ``entry-buffer``). The tile's timing views carry it
for a top timed with the tile model. The tile's ``clk`` pin drives one ``sg13g2_buf_8`` inside the tile, and its
pin capacitance in the views is 0.0207 pF at the slow corner, 0.0200 pF at the typical one and 0.0194 pF at the
fast one.

The constraints put both clock edges at their pins with no source latency. Any offset between the ``aclk`` and
``clk`` edges at the pins is therefore taken from the slack of the paths between the two domains, whose worst
slacks on revision B are given in the following table (func, in the same sessions as the insertion delay above),
with release 1.0's (run ``entry-buffer``) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Paths
     - Setup, slow / typ / fast (ns)
     - Hold, slow / typ / fast (ns)
   * - ``aclk`` to ``clk``
     - +1.184 / +3.526 / +4.841 (+0.948 / +3.383 / +4.736)
     - +0.128 / +0.079 / +0.063 (+0.378 / +0.250 / +0.174)
   * - ``clk`` to ``aclk``
     - +2.438 / +4.271 / +5.309 (+3.204 / +4.720 / +5.571)
     - +1.038 / +0.580 / +0.333 (+0.789 / +0.409 / +0.207)

An ``aclk`` edge that arrives early takes from the hold of the ``aclk`` to ``clk`` paths, and one that arrives late
from the hold of the ``clk`` to ``aclk`` paths. On revision B the chip must therefore deliver the ``aclk`` edge at
most 0.063 ns ahead of the ``clk`` edge and at most 0.333 ns after it, as the fast corner binds. Both figures
already hold the uncertainty of the table above. The worst ``aclk`` to ``clk`` hold path runs from
``request_addr[4]`` to ``access_addr[2]``, the worst ``clk`` to ``aclk`` one from ``response_data[9]`` to
``s_axi_rdata[9]``.

Releases 1.0 and 1.1 allow the ``aclk`` edge at most 0.174 ns ahead and at most 0.207 ns after. Revision B's window
lies 0.111 ns later on the early side and 0.126 ns later on the late side, because its ``aclk`` registers are
clocked further ahead of its ``clk`` registers (above). A chip that delivers ``aclk`` at the ``clk`` edge, as the
specification states, meets both windows; one that delivers it more than 0.063 ns early meets release 1.0's window
and not revision B's (section 10.3).

5 Resets
========

Each clock domain has its own active-low reset. Assertion is asynchronous, and release is synchronized inside the
block by two-stage synchronizers, so the chip need not time either reset to a clock. The resets are given in the
following table (specification, section 3.3).

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Reset
     - Clock
     - Minimum length
     - Release
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Synchronized to ``clk`` for the core and to ``aclk`` for the AXI side. In functional mode ``tower_ready``
       rises at the fifth ``clk`` rising edge after release, and the first beat can be taken at the sixth.
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - Synchronized to ``aclk``.

Both clocks must run during the minimum length. The resets may be asserted in any order and at any time, alone or
together, and neither needs the other. The AXI side reports the core reset in ``STATUS[0]`` from the second
``aclk`` rising edge after ``rst_n`` falls until the third after it rises, and an access accepted at either of these
edges sees the core reset (interface, section 6).

With ``test_mode`` at 1, every asynchronous reset input is driven from ``rst_n`` or ``aresetn`` through a bypass
after the last register of its reset path, which for the tiles is at each tile's ``rst_n`` input. Each reset then
acts straight from its pin, and the reset distribution registers, which are scan flops, cannot clear the chains.
The tester holds both resets released while it shifts. In functional use ``test_mode`` must be tied to 0.

6 Scan
======

Every register is a scan flop in one of 20 chains, each with its own ports. No chain mixes ``clk`` and ``aclk``
registers, and no chain ends on a synchronizer's first stage. The chains of revision B are given in the following
table (chain reports of the scan stages of run ``revision-b``), with release 1.0's lengths in brackets (run
``entry-buffer``, the same lengths as in runs ``cts-balance`` and ``outline-3to1``).

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
   * - 4k to 4k + 2 (k = 0 to 3)
     - chains 0 to 2 of tile k
     - ``clk``
     - 1,369 each (1,354)
   * - 4k + 3
     - chain 3 of tile k
     - ``clk``
     - 1,368 (1,353)
   * - 16, 17
     - top
     - ``clk``
     - 1,945 each (1,915)
   * - 18
     - top
     - ``clk``
     - 1,944 (1,914)
   * - 19
     - top
     - ``aclk``
     - 129 (125)

To shift, the tester sets ``scan_en`` and ``test_mode`` to 1 and drives ``clk`` and ``aclk`` at 20 MHz in phase.
Every clock gate is then forced open by its test enable, which is ``scan_en``. On revision B the longest chain takes
1,945 shift cycles, 97.25 us a load (release 1.0: 1,915 cycles, 95.75 us). Capture runs at the func clocks with
``scan_en`` at 0. ``make scan-top`` shifts patterns through all 20 chains of the routed netlists with 0 held in
every reset distribution register. On the netlists of run ``entry-buffer`` it passed with no mismatch in any chain,
for each of its four start patterns.

Revision B keeps the 20 chains and their ports, and adds its spare flops to them (specification, section 16.3).
In run ``revision-b`` each tile holds 60 spare flops on its chains 0 to 3, 15 on each, and the top 94 on chains 16
to 19, 90 on ``clk`` and 4 on ``aclk``. The scan flush (``make scan-tile``, ``make scan-top``) passed on the final
netlists of run ``revision-b`` with the spare flops in the chains.

7 Port budgets
==============

The port budgets are counted from the block's mean register arrival of the port's clock (section 4), which lies one
mean insertion delay after the edge at the clock pin. The chip's side of each path has the time in the following
table, and every clocked port keeps a hold check from 0 ns. Each input is timed as driven by an ``sg13g2_buf_4`` and
each output as loaded with 10 fF (specification, section 3.5).

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 24 24

   * - Ports
     - Edge
     - Clock
     - func, in / out
     - shift, in / out
   * - ``tower_data``, ``tower_valid`` / ``tower_ready``
     - west
     - ``clk``
     - 2.9 / 2.9 ns
     - 2.9 / 2.9 ns
   * - ``jet_ready`` / ``jet_data``, ``jet_valid``
     - east
     - ``clk``
     - 3.2 / 3.2 ns
     - 3.2 / 3.2 ns
   * - ``s_axi_*``
     - south
     - ``aclk``
     - 7.1 / 7.1 ns
     - 7.1 / 7.1 ns
   * - ``scan_in[18:0]`` / ``scan_out[18:0]``
     - south
     - ``clk``
     - 2.0 / 2.0 ns
     - 2.0 / 2.0 ns
   * - ``scan_in[19]`` / ``scan_out[19]``
     - south
     - ``aclk``
     - 2.0 / 2.0 ns
     - 2.0 / 2.0 ns
   * - ``rst_n``
     - south
     - none
     - reaches its synchronizers within 7.142 ns, no hold check
     - within 50 ns
   * - ``aresetn``
     - south
     - none
     - within 14.284 ns, no hold check
     - within 50 ns
   * - ``scan_en``, ``test_mode``
     - south
     - none
     - held at 0
     - held at 1

Because the reference is the mean register arrival, the chip's registers that exchange data with the block must be
clocked at the block's clock pin plus the mean insertion delay, or the difference must come out of the budgets
above.

8 Hand-off views
================

``make handoff`` collects the views of the final databases of both levels in ``build/handoff``. It writes the
tile's views again from the tile's final database and stops if they differ from the views that the top was built
with, writes the top's abstract LEF and pin-offset report, and ends with a manifest that gives the commit, whether
the tree was clean, the databases, and every file with its size and SHA-256. It builds no stage, and a missing file
stops it with no manifest. The views are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 24 16 24

   * - File
     - View
     - Corner or mode
     - Serves
   * - ``jet_finder/jet_finder.gds``
     - layout with the tiles, SRAMs and cells merged
     - none
     - chip assembly, DRC, LVS
   * - ``jet_finder/jet_finder.lef``
     - abstract (section 2.2)
     - none
     - placement and routing
   * - ``jet_finder/jet_finder.v``
     - netlist, the tiles as instances of ``jet_tile``
     - none
     - timing, LVS, simulation
   * - ``jet_finder/jet_finder_slow.spef``
     - parasitics, capacitance 1.12 x nominal
     - slow_1p08V_125C
     - setup and hold
   * - ``jet_finder/jet_finder_typ.spef``
     - parasitics, nominal extraction
     - typ_1p20V_25C
     - power and IR drop
   * - ``jet_finder/jet_finder_fast.spef``
     - parasitics, capacitance 0.88 x nominal
     - fast_1p32V_m40C
     - hold
   * - ``jet_finder/jet_finder.func.sdc``
     - constraints
     - func
     - functional timing
   * - ``jet_finder/jet_finder.shift.sdc``
     - constraints
     - shift
     - scan shift timing
   * - ``jet_finder/jet_finder_pin_offsets.rpt``
     - report
     - none
     - offset of every neighbour and wrap pin pair across the channels
   * - ``jet_finder/jet_finder.def``
     - placed and routed design
     - none
     - checksum of the released base (section 10.5)
   * - ``jet_finder/jet_finder_spares.txt``
     - spare-cell list
     - none
     - metal-only fixes (section 10.4)
   * - ``jet_tile/jet_tile.v``
     - the tile's netlist
     - none
     - flat timing
   * - ``jet_tile/jet_tile.def``
     - the tile's placed and routed design
     - none
     - checksum of the released base (section 10.5)
   * - ``jet_tile/jet_tile_spares.txt``
     - the tile's spare-cell list
     - none
     - metal-only fixes (section 10.4)
   * - ``jet_tile/jet_tile.gds``, ``.lef``
     - the tile's layout and abstract
     - none
     - reference only, since the block's GDS holds the tiles
   * - ``jet_tile/jet_tile_slow.spef``, ``_typ``, ``_fast``
     - the tile's parasitics, scaled as the top's
     - each corner
     - flat timing
   * - ``jet_tile/jet_tile_slow.lib``, ``_typ``, ``_fast``
     - the tile's timing model, one corner a file
     - each corner
     - timing the top with the tile model
   * - ``jet_tile/jet_tile.func.sdc``, ``.shift.sdc``
     - the tile's constraints
     - func, shift
     - timing the tile alone
   * - ``MANIFEST``
     - list
     - none
     - checksums and source revision

The DEF files and spare-cell lists are new in revision B. The manifest gives the checksum of each level's DEF
beside that of its netlist (section 10.5). ``make handoff`` at commit ``c82bc63`` on a clean tree wrote 24 files
for run ``revision-b``, and their manifest is committed.

The kit's extraction rules hold one nominal corner, so the slow and fast SPEF files are the nominal extraction with
its capacitance scaled, as sign-off times them. The kit has no SRAM view at -40 C, so the project's timing reads
the -55 C ones beside the cells' -40 C views at the fast corner.

Every SDC sources ``/opt/signoff/sdc.tcl``, a helper of the sign-off tool, for ``at_mean_arrival``. It returns
``-clock CLOCK -reference_pin PIN`` for the register whose clock arrival lies nearest the mean at every corner of
the session, and only ``-clock CLOCK`` while the clock is ideal. The integrator must have that file or replace the
two calls (``set core`` and ``set axi``) with a reference pin or a clock latency of its own. The mean is taken over
the registers that the session sees, so a flat session takes it over both levels and one with the tile model over
the top's own registers. In a flat session on the final netlists of run ``outline-3to1`` (func, slow) it chose
``u_tile1/u_strip.delay_4[3]$_DFF_P_/CLK`` for ``clk`` and ``request_addr[10]$_DFFE_PP_/CLK`` for ``aclk``; this
was not repeated on the databases of run ``entry-buffer``. The
choice is made again in every session, so it can differ between corners.

9 Timing the block
==================

``make flat-timing`` times the block at the slow and fast corners in func and shift, from the final netlists and
SPEF of both levels. ``FLAT_CORNERS=typ`` with ``FLAT_TOP_SPEF`` and ``FLAT_TILE_SPEF`` set to the nominal
``final.spef`` files times it at the typical corner too. For each corner and mode it runs two OpenSTA sessions. One times the top with each tile as its
Liberty model, and the other times the flat design and sets the model's slack beside the flat one on every tile
boundary pin. The report lists every neighbour and wrap path, the worst path of each path group and the clock
latency of each level against its share (specification, section 10.2). It fails on a missing input, a wired driver
without parasitics, an empty path group, a negative slack, and a spread of either clock above 0.5 ns at the slow
corner or 0.6 ns at the fast one. A boundary path on which the model is more than 10 ps optimistic is a miss of the
model, which the report gives on a line of its own and ``make tile-model`` judges. ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF`` and ``FLAT_TILE_LIB`` point it at other views, such as
those of the hand-off, with ``%`` standing for the corner.

A chip session that times the block flat reads ``jet_finder.v`` and ``jet_tile.v``, links ``jet_finder``, reads
``jet_finder_CORNER.spef`` and, for each of ``u_tile0`` to ``u_tile3``, ``jet_tile_CORNER.spef`` with ``-path``, and
then the constraints. OpenSTA drops every coupling capacitance that the tile's SPEF puts on a port node, because
the port is a hierarchical pin in the flat netlist. On ``u_tile3/raw_eta[1]`` it kept 0.0073 pF of wire for the
0.0138 pF that the two files give, and the clock-to-``raw_*`` paths came out up to 0.05 ns early. ``make
flat-timing`` therefore reads copies of both files in which ``flow/ground_spef.py`` has grounded every coupling
capacitance on its own net, as sign-off and the tile's views treat them, and a chip session must do the same. A session with the tile model reads ``jet_tile_CORNER.lib`` in place of the tile's netlist and
parasitics, one corner a session, because each view holds the clock-to-output arcs of its own corner only. The model
leaves the paths inside the tiles out, and those are covered by the tile's own sign-off.

The results of ``make flat-timing`` in func are given in the following table. The neighbour figure is the worst of
the ``east_out`` and ``west_out`` paths, and the wrap figure the worst of the two wrap groups. Revision B's columns
come from the final databases of run ``revision-b``: its own reports at the slow and fast corners, and run
``rebuild`` at the typical one. Release 1.0's columns come from run ``entry-buffer``.

.. list-table::
   :header-rows: 1
   :widths: 31 14 14 14 14 13

   * - Figure
     - Revision B, slow
     - Revision B, typ
     - Revision B, fast
     - 1.0, slow
     - 1.0, fast
   * - Worst neighbour path, setup / hold (ns)
     - +4.430 / +1.044
     - +5.385 / +0.631
     - +5.938 / +0.413
     - +4.454 / +0.934
     - +5.949 / +0.359
   * - Worst wrap path, setup / hold (ns)
     - +2.717 / +2.101
     - +4.287 / +1.295
     - +5.185 / +0.848
     - +2.726 / +2.083
     - +5.148 / +0.859
   * - Design, setup / hold (ns)
     - +0.047 / +0.105
     - +1.697 / +0.079
     - +2.433 / +0.047
     - +0.074 / +0.074
     - +2.446 / +0.042
   * - ``clk`` spread over both levels (ns)
     - 0.408
     - 0.235
     - 0.163
     - 0.370
     - 0.161
   * - Tile model, largest optimism, setup / hold (ns)
     - 0.009 / 0.000
     - 0.005 / 0.001
     - 0.004 / 0.000
     - 0.008 / 0.001
     - 0.004 / 0.000
   * - Tile model, paths optimistic by more than 0.010 ns
     - 0
     - 0
     - 0
     - 0
     - 0

Every report of revision B, func and shift at the three corners, ended in FLAT TIMING PASS and TILE MODEL PASS. The
largest optimism in setup is at ``u_tile2/raw_valid[1]`` at each corner.

Every report of run ``entry-buffer`` ended in FLAT TIMING PASS and TILE MODEL PASS, func and shift at both corners,
and the typical corner in func ended in FLAT TIMING PASS and TILE MODEL PASS too (largest optimism 0.006 ns of setup
and 0.001 ns of hold). The largest optimism in setup is at ``u_tile1/raw_valid[1]`` at both corners, and in hold at
``u_tile0/raw_et[16]`` (slow) and ``u_tile3/raw_phi[6]`` (fast). Where the model differs more, it is pessimistic:
by up to 0.510 ns of setup at ``u_tile2/east_in[7]`` and 1.638 ns of hold at ``u_tile3/eastward_in[39]`` at the slow
corner, because a check value of the model holds the worst of the tile's paths from its pin. The tile's ``clk`` pin
drives one ``sg13g2_buf_8`` inside the tile, which the view gives exactly as a pin capacitance, and the views are
written without the constraints' output load and with a clock slew at the tile's pin of 0.040, 0.026 and 0.017 ns at
the slow, typical and fast corners, since ``write_timing_model`` would keep the first inside every clock-to-output
arc and uses the second for all of them. The model's clock-to-output delays do not follow the pin's slew, while the
tile's clock entry buffer switches about 0.55 ns later for each ns of slew, so a slower edge at the pin makes the
model optimistic in setup and a faster one in hold. The top of release 2.3 drives each tile's pin from an
``sg13g2_buf_16``, which gives 0.035 to 0.038, 0.022 to 0.024 and 0.015 to 0.016 ns (run ``clock-pin-slew``). A chip
that times the block with the tile model should drive the tiles' ``clk`` pins with slews near these.

Revision B's sign-off figures, the worst of func and shift, are given in the following table (run
``revision-b``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``jet_tile``
     - ``jet_finder``
   * - Setup slack, slow / typ / fast (ns)
     - +0.004 / +0.413 / +0.605
     - +0.113 / +1.686 / +2.420
   * - Hold slack, slow / typ / fast (ns)
     - +0.165 / +0.097 / +0.028
     - +0.105 / +0.079 / +0.049
   * - Clock skew, slow (ns)
     - 0.275
     - 0.359

In run ``revision-b`` flat timing over both levels passed in func and shift at the slow and fast corners, and in
run ``rebuild`` on the same databases at the typical corner, with the tile model at most 0.009 ns optimistic
(``u_tile2/raw_valid[1]``, setup, slow). The flat ``clk`` spread at the slow corner is 0.408 ns.

10 Releases, revision B and revision B1
=======================================

10.1 Release 1.1
----------------

Release 1.1 counts the leading-one position of the raw ET from 1 where release 1.0 counts it from 0, so the energy
bins of the calibration tables move, and it sets ``STATUS[1]`` (interface, section 5). It is an ECO on the final top
database of release 1.0, with its own sign-off configuration ``jet_finder_eco`` (specification, section 14). Nothing
changes at the block's boundary. The pins, the outline, the keep-out, the power grid, the clocks, the resets, the
scan chains and the port budgets are those of release 1.0, and the tile is the same. The figures of sections 2 to 9
come from release 1.0 and were not taken again on the ECO's top.

At release 1.1's commit, ``aa9828f``, ``make handoff`` writes the views of section 8 for release 1.0 and then, in
``build/handoff_eco``, the top's views of the ECO database (GDS, LEF, netlist, SPEF of each corner, SDC of each
mode and the pin-offset report) with a manifest of their own. The files are named ``jet_finder_eco``, and the cell
inside them keeps the name ``jet_finder``. The tile's views serve both releases. Revision B's ``make release-1.1``
rebuilds both releases from that commit (section 10.5).

10.2 Table loader
-----------------

Tables loaded for release 1.0 are wrong on a release 1.1 or revision B part. Every jet from raw ET 32 up reads a
factor one bin too high, and a jet from raw ET 2,048 up reads the entry of bin 7, which a loader written for release
1.0 may leave unwritten. Software must read ``STATUS[1]`` (0 on release 1.0, 1 on release 1.1 and revision B) before
it loads the tables, and load the layout that the bit gives (interface, section 5.3). A loader that does so serves
all three parts.

10.3 Revision B as a drop-in part
---------------------------------

Revision B can take the place of release 1.0 or release 1.1 with no change in the chip. Its die, tile places,
keep-out, every pin with its layer, size and place, the pin order and the places of the ten SRAMs are those of
release 1.0 (section 2), and its function, registers and ports are those of release 1.1. Each level's sign-off
configuration holds a [frozen] table against release 1.0 of the same level, which keeps the ports, the pins, the pin
order and the outline, and the floorplan check compares the place and orientation of the four tiles and ten SRAMs
with those of release 1.0 (specification, section 15.2). In run ``revision-b`` the [frozen] table found 0 changes
in all four items at both levels, the top's on its database start (specification, section 15.2), and the
floorplan check passed.

Inside the block, the spare cells add 60 scan flops to each tile and 94 to the top's own logic, so the register
counts, the chain lengths, the power, the IR drop and the clock and timing figures change. Sections 3 to 9 give
revision B's figures where run ``revision-b`` has them and release 1.0's otherwise.

One of those figures bears on the chip: the window in which the ``aclk`` edge may arrive against the ``clk`` edge at
the pins (section 4). Release 1.0 allows ``aclk`` from 0.174 ns ahead to 0.207 ns after, and revision B from 0.063
ns ahead to 0.333 ns after. A chip that aligns the two edges at the pins, as the specification states, takes
revision B unchanged. A chip whose clock timing relies on release 1.0's early side beyond 0.063 ns does not.

10.4 Spare cells
----------------

Both levels of revision B hold groups of spare cells for a logic fix in metal alone (specification, section 16).
Each group holds a tie-low and a tie-high cell, combinational cells with their inputs on the group's tie-low net,
and two scan flops with live clock, reset and scan connections. Two of the band's groups, those nearest the AXI
registers (groups 10 and 11), are clocked by ``aclk``. The spare instances are named ``spare_NN_CELL``, with ``_a``
and ``_b`` for the two cells of a pair. The spare cells of the final databases of run ``revision-b`` are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 16 38

   * - Level
     - Groups
     - Spare cells
     - Share of cell area
     - Largest distance from a logic cell to a group
   * - ``jet_tile``
     - 30
     - 540
     - 1.40%
     - 119.0 um
   * - ``jet_finder``
     - 47
     - 846
     - 1.54%
     - 234.0 um

The hand-off carries a spare-cell list for each level, ``jet_tile/jet_tile_spares.txt`` and
``jet_finder/jet_finder_spares.txt``. Each line gives the group, the instance, the cell, the x and y of the cell's
lower left corner in um, the orientation and, for a spare flop, its clock net. The tile's list is in the tile's own
coordinates. Every tile is placed in R0, so a spare cell of a tile lies at its place in the list plus that tile's
origin (section 2.1).

10.5 Thread count and rebuilt bases
-----------------------------------

Placement, clock tree and routing results depend on the number of threads that they run on, and one cell placed a
site away gives a database that is not the release's. Every release was built at 8 threads, and the Makefile sets
that count (``RELEASE_THREADS``) for every placement, clock tree and routing stage of both levels. A run at another
count prints a warning that its result is not the release's, and the database that it gives must not be used as
the released base, even where it passes sign-off. ``make release-1.1`` runs release 1.1's commit at 8 threads as
well.

The hand-off manifest of release 2.0, with the SHA-256 checksum of each level's final DEF and netlist, is committed.
A rebuilt base is the released one only when those checksums agree. ``make check-base`` compares the DEF and
netlist of each level that make rebuilds with the committed checksums and stops on a difference, so that a later
metal-only fix is drawn for the base that was released. In run ``revision-b`` it matched all four checksums on the
databases from which the manifest was written, and ``make base-bad-input`` showed it stopping on a copy of the tile
with one cell moved by one site. In run ``rebuild``, ``make signoff`` as one command on a clean checkout with an
empty build folder rebuilt both levels at 8 threads, and ``make check-base`` found all four checksums equal.

10.6 Revision B1 as a drop-in part (release 2.1)
------------------------------------------------

Revision B1 is revision B's top with a fix in metal alone (specification, section 17): an aligned AXI access
outside the register map is answered DECERR instead of SLVERR, and ``STATUS[2]`` reads 1 (interface, section 4.2).
It drops in for release 2.0 and, like revision B, for releases 1.0 and 1.1. Its cells, their places, the clock
tree, the tiles, the SRAMs, the pins, the outline and every shape from Metal5 up are those of release 2.0, held by
the [frozen] table of ``jet_finder_b1`` and by the mask check, and only Metal1 to Metal4 and Via1 to Via3 change.
The tile and its views are release 2.0's.

Two output ports now switch: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which read 0 on every earlier part, are 1
with ``bvalid`` or ``rvalid`` for an access answered DECERR. Each is driven by the same ``sg13g2_buf_1`` as in
revision B, whose input moved from a tie cell to the new register, so the drive and the pin are unchanged, and their
output budgets are those of the other ``s_axi_*`` outputs (section 7). A chip that ties off or leaves unconnected
bit 0 of either response, because it never changed, must connect it. Software reads ``STATUS[2]`` to tell which
answer to expect.

``make handoff`` writes B1's views beside release 2.0's, in ``build/handoff_b1/jet_finder_b1``: GDS, LEF, netlist,
DEF, SPEF of each corner, SDC of each mode, the pin-offset report and the spare-cell list, whose last column gives
each spare's use, ``free`` or its function in B1. The files are named ``jet_finder_b1``, and the cell inside them
keeps the name ``jet_finder``. Their manifest is committed as ``handoff/jet_finder_b1/MANIFEST`` and names the
base's manifest, ``handoff/MANIFEST``, as its base. Both now hold release 2.3's files (section 10.8). Those of
releases 2.0, 2.1 and 2.2 are the versions of commits ``7a3ac12``, ``def1bb3`` and ``ae522ba`` in the repository's
history.

10.7 Release 2.2: antenna diodes
--------------------------------

Release 2.2 builds both levels of revision B and revision B1's top again with the antenna diodes of section 2.4
(specification, section 18). The outline, the pins and their order, the keep-out, the macro places, the function,
the registers and the ports of each revision are unchanged, held by the same [frozen] tables and floorplan check,
so release 2.2's revision B drops in where release 2.0 did and its B1 where release 2.1 did. Every layer changes,
and ``handoff/MANIFEST`` and ``handoff/jet_finder_b1/MANIFEST`` hold release 2.2's checksums. The GDS of releases
2.0 and 2.1 breaks the antenna rule at the gates behind ``u_tile0/feed_empty`` and ``u_tile3/feed_empty`` (ratios
of 530 and 522 on Metal3 against 200, specification, section 18.1), and release 2.2 replaces both.

The placement and clock tree were built again, so the clock and timing figures of sections 4, 7 and 9 change. Run
``antenna-diodes`` measured those given in the following table (``runs/antenna-diodes.rst``). Sections 2 to 9 give
release 2.0's figures otherwise, which were not measured again.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.2
     - Release 2.0
   * - Worst hold, ``aclk`` to ``clk`` / ``clk`` to ``aclk``, flat, func, fast corner
     - +0.071 / +0.313 ns
     - +0.063 / +0.333 ns
   * - Flat ``clk`` spread, slow / fast corner
     - 0.447 / 0.136 ns
     - 0.408 / 0.163 ns
   * - Setup / hold slack of the top, func, slow / fast corner
     - +0.075 / +0.042 ns
     - +0.113 / +0.049 ns
   * - Power at the workload, block / tile (typical corner)
     - 367.6 / 79.4 mW
     - 367.0 / 79.3 mW

By section 4's reading, the ``aclk`` edge may then arrive at most 0.071 ns ahead of the ``clk`` edge and at most
0.313 ns after it on release 2.2.

10.8 Release 2.3: clock slew at the tile pins
---------------------------------------------

Release 2.3 keeps release 2.2's tile, with the same views, and builds the top of revision B and of revision B1
again with each tile's ``clk`` pin driven from an ``sg13g2_buf_16``, so that the pin sees about the slew with which
the tile's views are written (section 9, specification, section 19). The top's timing ECO also puts a diode beside
each gate within 10% of an antenna limit (specification, section 18.2). The outline, the pins and their order, the
keep-out, the macro places, the function, the registers and the ports of each revision are unchanged, so release
2.3's revision B and B1 drop in where those of release 2.2 did. The top's layers change, and ``handoff/MANIFEST``
and ``handoff/jet_finder_b1/MANIFEST`` hold release 2.3's checksums, with release 2.2's tile files in them.

Run ``clock-pin-slew`` measured the figures given in the following table (its run record, sections 2 and 6 to 8).
Sections 2 to 8 give release 2.0's figures otherwise, which were not measured again.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 2.3
     - Release 2.2
   * - Slew at the tiles' ``clk`` pins, slow / typical / fast corner
     - 0.035 to 0.038 / 0.022 to 0.024 / 0.015 to 0.016 ns
     - 0.045 to 0.050 / 0.028 to 0.031 / 0.018 to 0.020 ns
   * - Tile model, largest optimism in setup / hold, slow / typical / fast corner
     - 0.004 / 0.002, 0.004 / 0.002, 0.003 / 0.001 ns
     - 0.011 / none at the slow corner, 0.005 / none at the fast one; typical not measured
   * - Worst hold, ``aclk`` to ``clk`` / ``clk`` to ``aclk``, flat, func, fast corner
     - +0.109 / +0.255 ns
     - +0.071 / +0.313 ns
   * - Flat ``clk`` spread, slow / typical / fast corner
     - 0.459 / 0.226 / 0.139 ns
     - 0.447 / not measured / 0.136 ns
   * - Setup / hold slack of the top, func, slow / fast corner
     - +0.039 / +0.039 ns
     - +0.075 / +0.042 ns
   * - Power at the workload, block / tile (typical corner)
     - 367.9 / 79.4 mW
     - 367.6 / 79.4 mW

By section 4's reading, the ``aclk`` edge may then arrive at most 0.109 ns ahead of the ``clk`` edge and at most
0.255 ns after it on release 2.3.

11 Open items and known limitations
===================================

The following items are open or limit the use of the hand-off.

- Each round of the top's timing ECO of release 1.0 reads worse once routed than it predicted (run
  ``entry-buffer``: +0.069 ns of setup predicted, -0.090 ns routed), because the round times the nets that it
  edits with part of their parasitics or none (design review record, F2). The second round closes it. That ECO is
  left as it is, and the ECO of release 1.1 extracts its routed edit before its repair round.
- Neither level of releases 1.0 and 1.1 holds spare cells, so a logic fix after tape-out changes every layer of
  those parts. Revision B holds spare cells at both levels (design review record, F1). In the band a logic cell can
  lie up to 234 um from the nearest group, against 119 um in a tile (run ``revision-b``).
- The tile model's slacks lie within 0.010 ns of flat timing only for clock slews near those of section 9 at the
  tiles' ``clk`` pins. Release 2.2's top gave 0.045 to 0.050 ns at the slow corner, and the model was up to 0.011 ns
  optimistic there (section 10.8).
- Every SDC sources ``/opt/signoff/sdc.tcl``, a helper of the sign-off tool (section 8). A chip flow without that
  file must replace the two ``at_mean_arrival`` calls.
- Inside the block of revision B the mean arrival of the ``aclk`` registers is 0.166 ns ahead of that of the
  ``clk`` registers at the slow corner, 0.094 ns at the typical one and 0.048 ns at the fast one (release 1.0:
  0.051, 0.026 and 0.003 ns). The flow balances the two trees at the clock-tree stage on placement parasitics and
  not again after routing, and on revision B the routed ``clk`` tree grew 0.201 ns more than the ``aclk`` tree. The
  crossing slacks of section 4 include this offset, and it narrows the early side of the ``aclk`` window from
  0.174 ns to 0.063 ns (sections 4 and 10.3).
- The flat ``clk`` spread of revision B, 0.408 ns at the slow corner against release 1.0's 0.370 ns, is over the
  design aim of 0.3 ns and below the 0.5 ns bound, and the own spreads of the band (0.359 ns) and of each tile
  (0.275 ns) are over their 0.20 ns share (specification, section 10.2; run ``revision-b``).
- The slow and fast SPEF files are scaled from the nominal extraction and are not extractions of their own corners.
- No timing model of ``jet_finder`` itself is delivered. The chip times the block flat or with the tile model.
- No test patterns and no fault coverage are delivered, only the chains and the scan flush simulation. No mode of
  the constraints times a capture with ``test_mode`` at 1.
- Power is measured on the workload at the typical corner only. Peak power and dynamic IR drop are not measured.
