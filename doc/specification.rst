.. ---------------------------------------------------------------------------
.. specification.rst : jet finder function, pipeline and implementation plan
.. ---------------------------------------------------------------------------

======================================
Comal-JF jet finder: specification
======================================

1 Design
========

The jet finder takes one calorimeter event of 64 phi by 40 eta towers every 160 cycles of a 140 MHz clock, finds
every 9x9 tower window that is a local maximum, calibrates its energy and writes the eight highest jets of each eta
ring to an output FIFO. It is built in IHP SG13G2 as two levels, given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Instances
     - Content
   * - ``jet_tile``
     - ``u_tile0`` to ``u_tile3``
     - strip sums, strip history, window and ring-strip sums, local maximum, raw ET
   * - ``jet_finder``
     - top
     - tower input, four feeders, slot control, eight calibration lanes with their tables, bitonic sort, output
       FIFO with two SRAMs, AXI4-Lite slave, counters, reset synchronizers

Tile k covers phi 16k to 16k+15, and phi increases from west to east. The ports, the jet record, the registers and
the outcomes where requests meet are specified in the interface document. This document gives the function, the
pipeline and the implementation plan.

This document describes revision B, the base of release 2.0. It has the function of release 1.1 and the outline, pins
and macro positions of release 1.0, and both levels hold spare cells. Section 17 describes revision B1, the metal-only
fix of revision B's top that makes release 2.1, section 18 release 2.2, which builds both again with antenna diodes at
the inputs, and section 19 release 2.3, which builds the top of both again with stronger drivers at the tiles' clock
pins. Run ``revision-b`` built both levels, and the tile passed sign-off with ``--record`` and ``--release`` in it.
The top's release run is recorded in the README. The parts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Part
     - Commit
     - Energy bins (section 2.3)
     - Build
   * - Release 1.0
     - ``347db5a``
     - counted from 0, ``STATUS[1]`` = 0
     - both levels signed off
   * - Release 1.1
     - ``aa9828f``
     - counted from 1, ``STATUS[1]`` = 1
     - ECO on release 1.0's top, signed off with ``--release`` (section 14)
   * - Revision B
     - from ``31c0b29``
     - counted from 1, ``STATUS[1]`` = 1
     - new base of both levels with spare cells (sections 15 and 16), run ``revision-b``, ``jet_tile`` signed off
       with ``--release``
   * - Revision B1
     - revision B and ``eco/decode_errors.patch``
     - counted from 1, ``STATUS[1]`` = 1
     - metal-only fix of revision B's top, DECERR outside the register map and ``STATUS[2]`` = 1 (section 17)
   * - Release 2.2
     - from ``a401ba5``
     - counted from 1, ``STATUS[1]`` = 1
     - revision B and revision B1 built again with antenna diodes at the inputs (section 18), run
       ``antenna-diodes``
   * - Release 2.3
     - from ``155fbeb``
     - counted from 1, ``STATUS[1]`` = 1
     - release 2.2's tile, and the top of revision B and revision B1 built again with each tile's clock pin
       driven by ``sg13g2_buf_16`` (section 19), run ``clock-pin-slew``

2 Function
==========

2.1 Sums
--------

T(e, p) is the 9-bit tower ET at eta e and phi p. Phi indices are taken modulo 64, and any sum term at an eta
outside 0 to 39 is 0. The sums are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 50 10 22

   * - Sum
     - Definition
     - Bits
     - Largest value
   * - strip S(e, p)
     - T(e, p-4) + ... + T(e, p+4)
     - 13
     - 4,599
   * - window W(c, p)
     - S(c-4, p) + ... + S(c+4, p)
     - 16
     - 41,391
   * - lower ring strip L(c, p)
     - S(c-7, p) + S(c-6, p) + S(c-5, p)
     - 14
     - 13,797
   * - upper ring strip H(c, p)
     - S(c+5, p) + S(c+6, p) + S(c+7, p)
     - 14
     - 13,797

A window centred outside eta 0 to 39 is 0.

2.2 Local maximum and raw ET
----------------------------

The window at (c, p) is a jet when W(c, p) is nonzero, strictly greater than W(c+1, p-1), W(c+1, p), W(c+1, p+1)
and W(c, p+1), and greater than or equal to W(c-1, p-1), W(c-1, p), W(c-1, p+1) and W(c, p-1). Two adjacent
columns of one ring can never both be jets. The raw ET is W - 3 min(L, H), floored at 0 and saturated at 4,095.

Note that rings 0 to 3 never hold a jet. For c up to 3 the window at c+1 covers every ring of the window at c and
one more, so W(c+1, p) is never below W(c, p) and the strict comparison fails. A jet at ring 36 or above needs an
empty strip at ring c-5 below it, for the same reason.

2.3 Calibration
---------------

Each jet is calibrated with a factor from one of eight tables of 256 16-bit entries, addressed as in the interface
document, section 5. The calibrated ET is (raw ET x factor + 2048) >> 12. With a 12-bit raw ET and a 16-bit factor
it is at most 65,519, so the 16-bit saturation of the statement of work is never reached and needs no logic.

The table address is {folded ring, energy bin}. The energy bin is the leading-one position of the raw ET less 5,
clamped to 0 to 7. Revision B counts the position from 1 at the least significant bit, as release 1.1 does, so all
eight bins are used and a raw ET of 0 falls in bin 0. Release 1.0 counts it from 0, so its bins 0 to 6 are used and
bin 7 is never read. In every part the bin encoder is combinational and feeds the table address register of its
calibration lane. ``STATUS[1]`` reads 1 on revision B and release 1.1 and 0 on release 1.0, so that software can
load the matching layout.

2.4 Sort
--------

The jets of one ring are ranked by calibrated ET, highest first, with a tie going to the lower phi, and the eight
highest are written as eight records (interface, section 3).

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are given in the following table. Both come from the chip's clock generator.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - func period
     - shift period
     - Domain
   * - ``clk``
     - 7.142 ns
     - 50 ns
     - tiles, tower input, feeders, slot control, calibration, sort, FIFO, counters, AXI access engine
   * - ``aclk``
     - 14.284 ns
     - 50 ns
     - AXI4-Lite slave, ``STATUS`` and ``SCRATCH``

``aclk`` is ``clk`` divided by two, with every ``aclk`` rising edge aligned with a ``clk`` rising edge at the ports.
The constraints time the two as synchronous clocks, so no synchronizer sits between them. Uncertainty is 0.20 ns for
setup and 50 ps for hold in every mode, with 5% on-chip variation derates, early and late, on cells and nets.

3.2 Transfers between clk and aclk
----------------------------------

An AXI access to a clk-domain register uses a four-phase level handshake. The AXI side raises ``request`` with the
address, data and strobes held in registers, and the clk side copies all of them into its own registers when it
takes the request, so that nothing it uses later can change under it. The clk side raises ``acknowledge`` with the
result held, the AXI side then drops ``request``, and the clk side drops ``acknowledge``. Each side samples the
other's level on its own edges. Because the clocks are synchronous, these are timed paths, and a level is never
seen twice as two requests.

The address and data registers of the AXI side carry no reset. Only ``request`` is cleared by ``aresetn``. A
clear that reaches the registers at slightly different times can therefore never let the clk side copy a
half-cleared access. If ``request`` falls while the clk side still waits for its table, the access is cancelled.

3.3 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``aresetn`` for ``aclk``. Assertion is
asynchronous and release is synchronized by a two-stage synchronizer. Three synchronizers are used: ``rst_n`` to
``clk`` (core reset), ``rst_n`` to ``aclk`` (the core reset as seen by the AXI side) and ``aresetn`` to ``aclk``.
The synchronized core reset passes through two distribution register stages to each tile's ``rst_n`` and to the
top's own clk logic, so that every tile and the top leave reset in the same cycle and the tiles run in lockstep.

Registers whose outputs reach an SRAM pin carry no asynchronous reset. They are cleared at a clock edge by a local
register that samples the distributed core reset, so that an SRAM pin never changes between clock edges when
``rst_n`` asserts.

The AXI side registers its synchronized copy of the core reset once more before it decides on it, so that one
access is never split between two decisions. It therefore sees the core reset from the second ``aclk`` rising edge
after ``rst_n`` falls, and until the third ``aclk`` rising edge after ``rst_n`` rises. An access accepted at either of
these edges sees the core reset. A read of ``STATUS`` then returns bit 0 set, and a clk-domain access is answered
SLVERR. An access acknowledged by the clk side before the AXI side sees the core reset completes with OKAY, and a
read then returns the table entry.

The effect of each reset alone and its minimum length are given in the interface document, section 6. The
``rst_n`` minimum of 8 ``clk`` cycles covers the clk synchronizer and distribution (4 cycles) and the AXI side's
two-stage ``aclk`` synchronizer (2 ``aclk`` cycles). The ``aresetn`` minimum of 4 ``aclk`` cycles covers its
synchronizer and the cancellation of a waiting access on the clk side, which samples ``request`` every ``clk``
cycle.

3.4 Modes
---------

The modes are func and shift. In func, ``scan_en`` and ``test_mode`` are 0 by case analysis. In shift both are 1,
the tester drives ``clk`` and ``aclk`` at 20 MHz in phase, and every clock gate is forced open by its test enable.
In test mode every asynchronous reset input is driven from ``rst_n`` or ``aresetn`` through a bypass placed after
the last register of its reset path, which for the tiles is at each tile's ``rst_n`` input after the last
distribution stage. Capture runs at the func clocks.

3.5 Port budgets
----------------

The port budgets hold in func, counted from the mean clock arrival at the registers. Each port is driven by an
``sg13g2_buf_4`` and loaded with 10 fF. The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 14 36

   * - Ports
     - Edge
     - Outside, in
     - Outside, out
     - Clock
   * - ``tower_*``
     - west
     - 2.9 ns
     - 2.9 ns
     - ``clk``
   * - ``jet_*``
     - east
     - 3.2 ns
     - 3.2 ns
     - ``clk``
   * - ``s_axi_*``
     - south
     - 7.1 ns
     - 7.1 ns
     - ``aclk``

4 Pipeline and latency
======================

4.1 Stages
----------

The ring latency is counted from the handshake of the last beat of ring c+7 to the handshake of the last record of
ring c, with ``jet_ready`` high. Both handshake cycles are counted, so handshakes at ``clk`` edges X and Y are
Y - X + 1 cycles apart. For c above 32 the missing rings count as entering one slot period (4 cycles) apart after
ring 39, as the drain slots do. The designed stage counts, for four lanes and a ring that completes on the slot
grid, are given in the following table. They come from the RTL. The testbench's ``ring_latency`` figure is Y - X,
one cycle less than this count, so the 40 that its ``workload`` run prints is 41 cycles.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage
     - Cycles
   * - Input register, eastward pipeline register, sector buffer, slot start, feeder register (group 0)
     - 4
   * - Tile: input register, group delivery, strip sums with halo exchange, history, windows, local maximum with
       edge exchange, raw ET of the last group
     - 14
   * - Calibration: capture and address, table read, read register, two multiply stages, calibrated register
     - 5
   * - Sort: capture, sort of the last batch of eight (3), merge of the batch pair (2), final merge (2)
     - 8
   * - FIFO write, FIFO read, read register, output register, word 0 handshake
     - 6
   * - Words 1 to 3 of the ring
     - 3
   * - Total
     - 40

The limit is 48 cycles. A ring that completes off the four-cycle slot grid waits up to 3 more cycles for its slot,
which leaves 5 cycles of margin. An event takes 40 slots, 160 cycles.

4.2 Tile pipeline
-----------------

Inside the tile every stage is at a fixed cycle after the slot's first feed cycle P, as given in the following
table. The groups of a slot pass each stage in the order 0, 3, 1, 2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycles
     - Stage
   * - P+1 to P+4
     - tile input register holds groups 0, 3, 1, 2
   * - P+3, P+4
     - halo launch: group 0 towers to the west, group 3 towers to the east
   * - P+4 to P+8
     - strip sums in two stages, with the halo towers captured at P+4 (east) and P+5 (west)
   * - P+6 to P+9
     - strip sums at tap 0, history shift, masked partial window sums
   * - P+7 to P+10
     - window and ring-strip sums
   * - P+9, P+10
     - edge-window launch: column 15 to the east, column 0 to the west
   * - P+9 to P+12
     - raw ET
   * - P+10 to P+13
     - local maximum, with the neighbours' edge windows captured
   * - P+11 to P+14
     - ``raw_*`` outputs, ``raw_start`` at P+11

5 Ring slots
============

5.1 Normal slots
----------------

The feeder of tile k stores beat k of each ring in a double-buffered sector buffer of 16 towers. When all four beats
of a ring are in, the four feeders start a ring slot together, and each delivers its sector to its tile as four
groups of four columns, one group a cycle, in the order 0, 3, 1, 2. The edge groups come first so that the halo
towers and edge windows that a neighbour needs are ready soonest. Slots start only on a four-cycle grid, counted
from the end of the core reset, so the pipelines of all tiles keep a fixed phase and the exchange words of
section 7 never collide.

The tile keeps a history of 14 rings of strip sums behind the ring that enters (taps 0 to 14, tap 0 being the
entering ring). Every history entry carries its eta, an event parity bit and an empty flag. In each slot the tile
computes the centre ring at tap 7: its windows at rings c-1, c and c+1 from taps 4 to 12, 3 to 11 and 2 to 10,
and the ring strips from taps 12 to 14 and 0 to 2. Only entries of the centre's event that are not empty are
summed, so the result equals the direct sum of section 2 at an event boundary.

5.2 Drain slots
---------------

A ring inside an event that is late only delays its slot, so nothing in the history shifts without a ring. The
last seven rings of an event, however, need seven more slots to reach the centre. A drain slot serves them. It is
issued at a slot time when the next ring is not complete and fewer than seven slots have followed ring 39 of the
previous event. With k rings of the new event already in the history (k from 0 to 6), the drain slot keeps history
stages 0 to k-1, writes an empty entry into stage k and shifts the stages above k. The centre is then the next
unfinished ring of the previous event, and the new event's entries do not move.

With k = 0 the drain slot is the empty slot that follows ring 39 when the next event has not begun. With k above 0
it finishes the previous event when the next event has started and then paused. Drain slots stop when the next ring
is complete or when seven slots have followed ring 39. Every ring of every event therefore leaves within the ring
latency, whatever the source does afterwards.

5.3 Output FIFO credit
----------------------

A slot whose centre is a real ring reserves four FIFO words, and it is issued only when 256 words less the words
in the FIFO and the words reserved for rings in flight leave room for them. The pipeline between the feeders and
the FIFO therefore never stalls.

6 Memories
==========

The ten SRAMs are kit macros behind wrappers, with BIST inputs tied inactive and ``A_DLY`` and ``B_DLY`` tied to 1.
They are given in the following table. The slow-corner clock-to-output is 5.06 ns for the table and 5.32 ns for the
FIFO SRAM, so each read is registered straight after the macro.

.. list-table::
   :header-rows: 1
   :widths: 24 38 18 20

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - 8 tables, two per tile
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.78
     - calibration factors
   * - 2 FIFO halves
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - output FIFO, port A writes, port B reads

The FIFO holds 256 words of two records, which is 64 rings. Half 0 holds the even ranks and half 1 the odd ranks.
A word is never read in the cycle in which it is written.

7 Tile interface
================

7.1 Pins
--------

The tile master has the pin groups given in the following table, for four lanes.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 8 44

   * - Pins
     - Edge
     - Dir
     - Width
     - Function
   * - ``west_in``, ``west_out``
     - west
     - in, out
     - 48
     - exchange with the west neighbour
   * - ``east_in``, ``east_out``
     - east
     - in, out
     - 48
     - exchange with the east neighbour
   * - ``eastward_in``, ``eastward_out``
     - west, east
     - in, out
     - 48
     - wrap lane carrying tile 0's westward word to tile 3
   * - ``westward_in``, ``westward_out``
     - east, west
     - in, out
     - 48
     - wrap lane carrying tile 3's eastward word to tile 0
   * - ``feed_valid``, ``feed_first``, ``feed_empty``, ``feed_hold`` [2:0], ``feed_eta`` [5:0], ``feed_tag``,
       ``feed_towers`` [35:0]
     - south
     - in
     - 49
     - one group of four towers a cycle, with the slot control
   * - ``raw_start``, ``raw_eta`` [5:0], ``raw_valid`` [1:0], ``raw_et`` [23:0], ``raw_phi`` [9:0]
     - south
     - out
     - 43
     - up to two raw jets a cycle; ``raw_phi`` holds phi without bit 1, which equals the slot number
   * - ``clk``, ``rst_n``, ``tile_id`` [1:0], ``scan_en``, ``scan_in`` [3:0], ``scan_out`` [3:0]
     - south
     - in, out
     - 13
     - clock, reset, position, scan; the tile has no ``test_mode`` pin, since its reset bypass sits in the top

The tile reads ``feed_empty``, ``feed_hold``, ``feed_eta`` and ``feed_tag`` only in the cycle of ``feed_first``,
and ``feed_towers`` only while ``feed_valid`` is high, so these pins may hold any value at other times.

Tile k drives ``east_out`` into ``west_in`` of tile k+1 and ``west_out`` into ``east_in`` of tile k-1. The wrap
between tile 3 and tile 0 uses the feedthrough lanes: tile 3 drives its eastward word on ``westward_out``, tiles 2
and 1 pass ``westward_in`` to ``westward_out`` through one multiplexer, and tile 0 takes the word from
``westward_in``. The eastward lane carries tile 0's westward word to tile 3 in the same way. ``tile_id`` is tied in
the top and selects, in the end tiles only, the lane launch register or the lane capture register in place of the
neighbour pins. Every neighbour and wrap output comes straight from a register and every such input goes straight
into a register at the edge where it arrives, with the selection made after the register. Each pin on the west edge
has its partner on the east edge at exactly the same y.

7.2 Exchange word
-----------------

One 48-bit word crosses each channel in each direction every cycle. It is time-multiplexed on a fixed slot phase.
In the halo cycle it carries the four towers of the tile's edge group in bits [35:0] (group 0 to the west, group 3
to the east). In the window cycle it carries the edge column's three windows, W(c+1) in bits [15:0], W(c) in
[31:16] and W(c-1) in [47:32] (column 0 to the west, column 15 to the east), already zeroed where the neighbouring
ring lies outside the centre's event. In the halo cycle bits [47:36] are 0.

7.3 Lanes
---------

The tile parameter ``LANES`` sets the number of columns that a tile takes in one cycle. Only 4 is supported, and any
other value stops the elaboration of ``jet_tile`` in Yosys, Verilator and Icarus. The tile is written for four
columns a cycle and a slot of four cycles (section 4.2). Its strip sums take groups of four towers, the local maximum
keeps lanes 0 and 3 for the neighbouring groups, and the exchange word carries four halo towers. The top has no
``LANES`` parameter, and its feeders deliver four towers a cycle to each tile. Three lanes cannot divide the 16
columns of a sector.

The statement of work accepts 2 to 4 lanes and the architecture plan 2 or 4 (section 12). Two lanes would need an
8-cycle slot, an event of 320 cycles, their own stage table and the slot assignment by even and odd groups. None of
this is built, so the two-lane rules are neither implemented nor tested.

8 Floorplan
===========

8.1 Tile
--------

The tile outline follows from its cell area at 58% utilization and a core aspect (width over height) of 1.17, which
is chosen so that the top of section 8.2 comes to 3:1. The core is sized in whole rows of 3.78 um and whole sites of
0.48 um, and a margin of 16 sites at the west and east edges and 2 rows at the north and south edges holds the pins.
The sizes are derived in the following table from the cell area after scan replacement, which the floorplan log of
run ``outline-3to1`` gives.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Item
     - Derivation
     - Value
   * - Cell area A
     - after scan replacement
     - 496,414 um2
   * - Core area
     - A / 0.58
     - 855,886 um2
   * - Rows
     - round(sqrt(855,886 / 1.17) / 3.78) = round(226.27)
     - 226, 854.28 um
   * - Sites
     - round(855,886 / (226 x 3.78) / 0.48) = round(2,087.25)
     - 2,087, 1,001.76 um
   * - Core aspect
     - 1,001.76 / 854.28
     - 1.173
   * - Die
     - 1,001.76 + 2 x 16 x 0.48 wide, 854.28 + 2 x 2 x 3.78 high
     - 1,017.12 x 869.40 um
   * - Die area
     - 1,017.12 x 869.40
     - 884,284 um2 (limit 900,000 um2)
   * - Utilization at floorplan
     - A over the core's 855,784 um2
     - 58.0%

The outline is sized from the cell area without spare cells, and the spare cells of section 16 are placed only
after that, so the tile keeps release 1.0's outline. In the floorplan of run ``revision-b`` the tile's utilization
is 58.0% without the spare cells and 59.0% with them.

The tile's pins are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Placement
   * - West and east pins
     - Metal3, every west pin at the y of its east partner
   * - South pins
     - Metal2, in the middle third of the south edge, clear of the tables below
   * - Power pins
     - Metal5 straps, 2.2 um wide at a 75.6 um pitch; Metal4 straps 1.6 um at 100.8 um

8.2 Top
-------

The four tiles sit in a row along the north edge in phi order, all in R0, with channels of 20.16 um. Because every
tile is the same master in the same orientation, a west pin of one tile and the east pin of its neighbour lie at
exactly the same y, and each neighbour and wrap net crosses its channel as a straight wire with no cell. The die
width follows from the tile row. The band below the tiles holds the top's own cells, the eight tables and the FIFO.
Its height follows from the top's cell area at 53% over the band, plus the rows lost to the SRAMs with their 10 um
halos, to the keep-out and to the strip under the tiles, each rounded out to whole rows. Widths are rounded to the
site grid, so the 30 um tile margin is 30.24 um, and the 10 um core margin is 10.08 um across and 11.34 um (3 rows)
up. The sizes are derived in the following table from the top's cell area after scan replacement (floorplan of run
``outline-3to1``).

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Item
     - Derivation
     - Value
   * - Die width W
     - 2 x 30.24 + 4 x 1,017.12 + 3 x 20.16
     - 4,189.44 um
   * - Core width
     - W - 2 x 10.08
     - 4,169.28 um
   * - Cell area B
     - after scan replacement
     - 696,158 um2
   * - Row area for the cells
     - B / 0.53
     - 1,313,506 um2
   * - Strip under the tiles
     - 3 rows (the tiles' 10 um halo) over the core width
     - 47,280 um2
   * - Tables
     - 38 rows (118.78 um, two halos and one row) over the core width less the four 503.52 um stretches between
       each tile's two tables
     - 309,573 um2
   * - FIFO pair
     - 39 rows (136.97 um and one halo) over 2 x 702.83 + 40 + 10 um
     - 214,593 um2
   * - Keep-out
     - 54 rows (200 um and one row) over 200 um
     - 40,824 um2
   * - Band
     - (1,313,506 + 612,270) / (4,169.28 x 3.78) = 122.19, rounded up
     - 123 rows, 464.94 um
   * - Die height H
     - 11.34 + 464.94 + 869.40 + 30.24 + 11.34 (band top at 476.28)
     - 1,387.26 um
   * - Aspect
     - W / H
     - 3.020 (2.9 to 3.1)
   * - Die area
     - W x H
     - 5,811,843 um2 (limit 5,900,000 um2)
   * - Band utilization at floorplan
     - B over the band's rows after the cuts, 1,325,514 um2
     - 52.5%

The band is sized in the same way from the cell area without spare cells. In the floorplan of run ``revision-b``
the band's utilization is 52.5% without the spare cells and 53.5% with them.

The placement of the macros, the keep-out and the pins is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Placement
   * - Keep-out
     - x = W/2 - 500 to W/2 - 300 um (1,594.72 to 1,794.72 um), y = 30 to 230 um: no rows, a placement blockage,
       and routing blockages on Metal1 to Metal4
   * - Channel pin pairs
     - 192 in each of the three channels, every pair at equal y
   * - Tables
     - along the band's north side, two under each tile near its ends, pins facing south
   * - FIFO SRAMs
     - side by side in the south-east corner, pins facing north
   * - Tower pins
     - west edge, at the height of the band
   * - Jet pins
     - east edge, above the FIFO
   * - AXI4-Lite, clocks, resets and scan pins
     - south edge, east of the keep-out, near the centre

The top's own cells came to about 37,900 against the 18,000 estimated, so the planned sizes are now 18,000 cells a
tile and 38,000 of the top's own. With the tile of run ``cts-balance`` (970.56 x 910.98 um, core aspect 1.07) the
same rules gave a band of 128 rows and a die of 4,003.20 x 1,447.74 um, which is 2.77:1. The tile is therefore
reshaped at the same 58% to the core aspect of 1.17. With the same cell areas, these rules keep the die within 2.9
to 3.1 for tile core aspects from about 1.12 (2.90) to 1.19 (3.07).

The floorplan script stops with an error when a macro's halo comes within 20 um of the keep-out or of another macro,
when the band's utilization, counted with the spare cells, leaves 53% by more than two points, or when the die's
aspect ratio leaves 2.9 to 3.1. It stopped on the 2.77:1 die with the following line::

    ERROR: die aspect ratio 2.765 (4003.20 x 1447.74 um) is outside 2.9 to 3.1

9 Power
=======

Both levels use ``VDD`` and ``VSS`` at 1.2 V nominal. The tile grid is the Metal1 rails, sparse Metal4 straps and
Metal5 straps, and the Metal5 straps are the tile's supply pins. The top grid is Metal5 straps in the band, which
also cross the Metal4 supply pins of the SRAMs (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and TopMetal1 and TopMetal2
over the whole die, with TopMetal1 joining every tile's Metal5 straps. The 3% static IR-drop limit is shared as 1%
for the tile from its Metal5 pins and 2% for the top, since the drops of the two levels add. The top is fed where
the chip's grid joins it, at the ends of its TopMetal2 straps on the west and east edges and of its TopMetal1 straps
on the north and south edges.

10 Clock tree
=============

10.1 Trees
----------

The ``clk`` tree of the top drives the four tile clock pins, the band's registers and the SRAM clocks. It is built
with the tiles' clock insertion delay from their timing views, so that registers of the top and of every tile see
the same mean arrival. The skew across tiles and top is measured flat over all registers of both levels and is
shared out between them as in section 10.2. The ``aclk`` tree is balanced to the ``clk`` tree. The kit's fanout
limit of 8 binds both trees.

The band's ungated registers are split into four zones, one under each tile, with the boundaries at the middle of the
channels. Most of them lie under tile 0, and a single tree, which splits every level into halves of equal count, hung
western registers on eastern branches up to 1,200 um away. Each zone, each clock gate and each tile clock pin is the
root of its own subtree, and the roots are delayed by plain buffers until their mean arrivals meet the latest of them
at the slow corner. The buffers at a tile clock pin are ``sg13g2_buf_16``, so that the pin sees about the slew that
the tile's timing views are written with (section 19). A tile counts as its pin arrival plus the middle of the clock
tree paths in its view. The SRAM clock pins are left off while the tree is built, because the builder would put them
on one macro tree with the tiles and delay them by the tiles' insertion, and each SRAM is then driven by a buffer of
its own from the net above the nearest register leaf.

In the tile, the ``clk`` pin drives a single ``sg13g2_buf_8`` (``clk_entry``) 6 um inside the pin, which drives the
subtree roots. The pin's load is then one gate input, which the tile's timing view gives exactly as a pin
capacitance. Without it the pin drove a wire tree of about 0.1 pF and 630 ohm, which the view could only give as a
lumped capacitance, and the view's clock came about 0.014 ns late at the fast corner against flat timing.

10.2 Spread over both levels
----------------------------

The flat ``clk`` spread is the latest register arrival less the earliest, taken over the registers of both levels. A
level is the band or one tile. The upper half of a level is its latest arrival less its mean, and its lower half is
its mean less its earliest arrival, so the level's own spread is the sum of its two halves. The flat spread is
then::

    flat spread = max over levels (mean + upper half) - min over levels (mean - lower half)

It can never be smaller than the own spread of any level. With roughly symmetric levels it is about the largest
level spread plus the range of the level means. The spread is shared out as given in the following table. The
0.5 ns holds at the slow corner and every other figure at both corners.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share
     - At most (ns)
   * - Own spread of the band and of each tile
     - 0.20
   * - Range of the five level means
     - 0.10
   * - Flat spread, design aim
     - 0.3
   * - Flat spread, slow corner
     - 0.5
   * - Flat spread, limit
     - 0.6

10.3 Balance
------------

In run ``cts-balance`` the band's own spread was 0.509 ns, each tile's 0.507 ns and the flat spread 0.592 ns at the
slow corner. In the tile, the builder made the subtree under each clock gate on its own, and nothing balanced the
subtrees against each other, so their means ran from 2.03 ns for the history stages to 2.38 ns for the lane 0 peak
gate. Within a gated subtree, leaves one buffer level shallower than the rest came 0.15 ns early (history stage 3,
1.85 to 2.09 ns). In the band, registers more than 120 um from their leaf buffer are given a buffer of their own
(a far-register buffer). Those of the sort capture tree, which sat behind such a buffer in series with their leaf
buffer, came 0.2 to 0.37 ns after their subtree's mean, and the leaves of the zones spread over about 0.25 ns.

The clock tree stage of each level therefore balances its tree in the following steps.

#. In the tile, each clock gate's subtree is delayed at the gate's clock pin by plain buffers until the subtrees
   meet at one mean arrival.
#. In the band, a far-register buffer is driven from the net above its leaf buffer, where that net has room
   within the fanout of 8, so that it sits at the depth of its leaf. One that still comes more than 0.07 ns after
   the band's target is driven one level further up, and the wire into it gets an ``sg13g2_buf_8`` every 300 um.
   Some registers of the sort capture tree are placed up to 1,200 um from the rest of it, and a single wire of
   that length put 0.65 ns into their buffer.
#. At both levels, every register leaf (the registers on one clock net) whose mean falls short of the level's
   target by more than 0.07 ns gets ``sg13g2_buf_2`` buffers in series, placed among its registers, of about
   0.14 ns each, to the nearest whole step. A leaf that comes late keeps its buffers, because taking them out
   again on a database with estimated parasitics stopped the tool (EST-0104). The tile's target is its latest
   leaf. The band's target is the tiles' mean register arrival, each tile counted as its pin arrival plus the
   middle of the clock tree paths in its view. Tiles and SRAMs are not leaves.

The clock tree stage judges these steps on placement parasitics. The top's timing ECO, which runs on the routed
database with its extracted parasitics, brings the clock gates' subtrees and the tiles to one mean arrival again,
and from release 2.2 drives each far-register buffer whose leaf mean lies more than 0.25 ns after the mean of the
top's own ``clk`` registers one level further up, within the fanout of 8 (``flow/far_leaves.tcl``). On the routed
top of run ``antenna-diodes`` three far-register leaves of the sort capture tree came 0.33 to 0.41 ns after that
mean, and the flat spread was 0.553 ns at the slow corner; with the three raised it was 0.447 ns.

11 Boundary timing
==================

The neighbour and wrap paths are one cycle, register to register, because the window sums need them every ring.
They are budgeted as in the following table at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Path part
     - Budget (ns)
   * - Tile register to ``east_out``, ``west_out`` or a lane launch pin
     - 1.2
   * - Channel
     - 0.1
   * - Feedthrough, ``westward_in`` to ``westward_out`` in one tile
     - 1.0
   * - Tile input pin to capture register (data arrival at D)
     - 1.0
   * - Neighbour path, total
     - 2.3
   * - Wrap path (launch, two feedthroughs, three channels, capture)
     - 4.5

The 7.142 ns period less the wrap path's 4.5 ns leaves 2.64 ns for 0.20 ns uncertainty, 0.23 ns data derate,
0.34 ns capture setup of a scan flop, about 0.2 ns clock derate on the non-common tree and 0.6 ns skew between
tiles, with 1.07 ns to spare at the skew limit. Hold on these paths at the fast corner is fixed inside the tiles,
so that the channels hold no cells.

Inside the tile, the port budgets are measured from the mean clock arrival, and the 5% clock derates on the
tile's 1.9 ns insertion take about 0.19 ns of each budget. A lane capture register then needs about 0.3 ns of
delay at the fast corner for hold within a setup window of about 0.8 ns at the slow corner, where a delay cell is
about 2.6 times slower, and an output held 0.15 ns past the mean edge is alike. Each such register and port
buffer gets a delay cell of its own, sized to the size that leaves the most of both slacks, and a delay cell that
hold repair shares between paths is sized by the worst paths through it. A wrap lane launches the column from the
far edge of the tile, so its launch register and output mux are placed beside the output pin, and the long wire
lies ahead of the register within the full period.

12 Test
=======

Every register is a scan flop in a chain, and every clock gate is a wrapper of the kit's ``sg13g2_slgcp_1`` with
its test enable on ``scan_en``. Each tile has four chains, which the top brings out as chains of their own, beside
the top's three ``clk`` chains and one ``aclk`` chain. No chain mixes ``clk`` and ``aclk`` registers, and no chain
ends on a synchronizer's first stage. Clock gates sit on the strip history, the window registers, the sort stages
and the ``SCRATCH`` register, each enabled by the valid of its stage. The spare flops of section 16 are stitched
into the chains as well, those of a tile into the tile's chains and those of the band into a top chain of their own
clock.

13 Verification
===============

The reference model (``model/jet_model.py``) implements section 2 bit for bit and writes the test cases under
``tests/cases``. The self-checking top-level testbench reads those cases from the folder given by ``+cases=DIR``,
``tests/cases`` by default, and compares every output word, every AXI response and every counter with them. Its
runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - all tables over AXI, eight back-to-back events with ``jet_ready`` high; prints ``event_cycles`` and
       ``ring_latency``
   * - ``gaps``
     - random ``tower_valid`` gaps inside and between rings (R1), the next event's ring 0 followed by a pause of
       1,000 cycles (C1), and pauses after 2 to 6 rings of the next event, so that drain slots hold every stage
       count, with the latency bound; case ``drains``, and case ``r1`` with ``+seed=2``
   * - ``backpressure``
     - random ``jet_ready``, the FIFO filled, no loss and ``tower_ready`` falling
   * - ``axi_dense``
     - table reads and writes against the densest jets (R5), with a bound on the wait, and the counters
   * - ``reset_core``, ``reset_axi``, ``reset_both``
     - each reset alone and both together, asserted in every cycle of a waiting table access, at the minimum length,
       in mid-traffic, then an access in the first cycle after the reset ends (R6, C3, C4)
   * - ``edges``, ``random``
     - phi wrap and tile seams, eta edges, ties, saturation and floor of the raw ET, then cases ``bins`` (a
       distinct factor in every bin of all eight tables and a jet on each side of every bin boundary, C5) and
       ``bin_edges`` (section 14.4), then case ``halo``, in which a jet in each tile sits one count above its west
       or east neighbour window while a 511 halo tower of ring c+9 crosses from the next tile, so that a stray bit
       0 to 7 of the neighbour word hides it; random events
   * - ``status``
     - ``STATUS`` read as a whole 32-bit value with the core running and with it held in reset, then random traffic
       on case ``random``. It is a directed run outside the sign-off list. Every run of that list reads ``STATUS``
       whole at its end with the other registers, and ``reset_core`` also reads it with the core held in reset and
       after, with bit 1 expected from the table layout (E3)
   * - ``test_mode``
     - ``test_mode`` held at 1 with ``scan_en`` at 0, so that every reset comes from its pin through the bypass:
       ``tower_ready`` rises within 4 edges of the ``rst_n`` release, an access after an ``aresetn`` pulse is
       answered sooner than in functional mode, and case ``r1`` runs in full

The tile has two testbenches of its own. The four-tile testbench (``tb/jet_tile_tb.v``) wires four tiles as the
top does and plays the feeders with the slot rules of section 5, including drains with every hold from 0 to 6, and
puts random values on the slot pins outside ``feed_first`` and on ``feed_towers`` while ``feed_valid`` is low. It
checks every ``raw_*`` pin of every tile in every cycle against the raw jets of the cases, with ``raw_start``
exactly at P+11. Its runs are ``drains``, ``edges``, ``dense``, ``random``, ``reset`` (a second reset in
mid-traffic) and ``workload`` (case ``workload`` with every ring on time).

The tile's sign-off testbench (``tb/jet_tile_replay_tb.v``) holds a single tile and replays the pins of one tile of
a four-tile run, recorded cycle by cycle under ``tests/lanes``. A recording is taken only from a run that ends in
``BENCH PASS``, so its raw jets have been checked against the cases. The testbench drives ``rst_n`` and the feed
pins at the falling edge and the lane inputs a quarter period after the rising edge, as the neighbours' registers
change them. When ``rst_n`` falls it clears the lane inputs at once, as the neighbours' lane registers clear. From
the first reset on, every output pin but ``scan_out`` is compared with the recording in every cycle, valid or not,
so the exchange words and the wrap feedthrough are checked as well as the raw jets. ``scan_out`` is left out because
the scan chains drive it in the netlist. ``make tile-lanes`` writes the recordings, and ``make check-lanes`` writes
them again and fails when one differs from the committed file. The runs (``+test=RUN +tile=K``) are given in the
following table. Together they cover the lane launch and capture registers of both end tiles and the feedthrough of
both middle tiles. The tile's power is taken on a further replay, ``+test=workload +tile=1``, in which the
eight events of the top's workload case stream through a middle tile at the full rate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Tiles
     - Content
   * - ``drains``
     - 0, 1, 3
     - drain slots with every hold from 0 to 6
   * - ``edges``
     - 0, 2, 3
     - phi wrap through the lanes, tile seams, eta edges, ties, saturation and floor of the raw ET
   * - ``dense``
     - 1, 2
     - a lattice of jets, the densest of the cases
   * - ``random``
     - 2, 3
     - random events with 40% of the rings late
   * - ``reset``
     - 0, 1
     - a second reset in mid-traffic

14 Release 1.1: energy bins as an ECO
=====================================

14.1 Change
-----------

Release 1.1 was made as an ECO on release 1.0's top. Its patch, ECO stages and sign-off configuration are not in
revision B's tree, which carries the change in its RTL (section 15), and this section describes them as they stand
at release 1.1's commit, ``aa9828f``.

Release 1.1 counts the leading-one position of the raw ET from 1 in the bin encoder of each of the eight
calibration lanes, and sets ``STATUS[1]`` (section 2.3; interface, sections 4.1 and 5). The changed registers are
``table_addr[2:0]`` of each lane and the ``STATUS`` read data bit (``s_axi_rdata[1]``). Only their combinational
fan-in changes. No register, port, clock, scan chain or table size changes, the table address stays {folded ring,
energy bin}, and the tile is untouched.

14.2 Method
-----------

At release 1.1's commit, release 1.0's RTL and scripts stay as they are, so that make rebuilds and signs off
release 1.0 there as well. The RTL,
model, case and testbench changes of release 1.1 are one patch, ``eco/energy_bins.patch``, which ``make
eco-source`` applies to a copy at ``build/eco/src``. ``make eco-check`` fails when the patch needs fuzz or when the
patched model writes other cases than those in the patch.

The ECO is made on release 1.0's final top database as make rebuilds it, in the build folder
``build/jet_finder_eco``. The patched RTL is synthesized as the top was (``make eco-synth``), and
``flow/eco_cones.py`` takes from that netlist the fan-in cone of each changed register (``make eco-cones``).
``flow/eco_edit.tcl`` (``make eco-edit``) copies the cones into the released database, removes the gates that then
drive nothing, places the new cells in free sites beside their lane with every other cell locked, and routes the
changed nets. It stops before it changes anything when a cone names a register, pin or port that the database does
not hold (``make eco-bad-input``).

Each input of a copied cone joins the net that fed the old logic from the same source, behind release 1.0's repair
buffers, so those buffers stay. The shared ``access_addr`` bus, for example, reaches all eight lanes across the band
through such buffers, and hung on its register alone it would break the fanout and capacitance limits. Release 1.0
inverts ``access_addr[1]`` and ``access_addr[2]`` beside their registers and carries them inverted across the band.
Where the new netlist reads a source inverted and release 1.0 carried it inverted, the copied inverter is dropped
and its loads join the inverted net. Where the new cone needs a source straight but release 1.0 carried only its
inverse near the lane, the ECO adds one inverter beside the lane. The inverse counts as near when its nearest load
lies at least 100 um closer to the lane than any load of the straight net. Each cone output takes over the net that
the old logic drove, so the buffers between it and its register stay.

``flow/eco_repair.tcl`` (``make eco-repair``) then runs one round of extraction, design repair and timing repair,
in which only the new cells and the changed nets may change, and routes what the repair changed. The extraction is
of the edit's own routes, so the round times every changed net with its parasitics, because a session that edits
the pins of a net after reading extracted parasitics loses part of them (design review record, F2). Design repair
first gives the new loads of a changed net their own buffer where the net would otherwise exceed the fanout limit
of 8, and then runs the kit's repair with every other cell and net held. It reports the
slack that it predicts after the round, and ``flow/eco_routed.tcl`` reports the slack again on the finished
database, so that the run record can set the two side by side. ``make eco-finish`` reuses ``flow/top_finish.tcl``
for fill, GDS and SPEF. ``make eco`` runs every stage and fails when the list of removed cells differs from the
committed one.

14.3 Sign-off
-------------

The ECO has its own sign-off configuration, ``jet_finder_eco`` (``signoff/jet_finder_eco.toml``), with the same
locked limits as ``jet_finder``. Its [frozen] table starts from release 1.0's final top database and keeps the
ports, the outline, the placement and the clock tree, with the TopMetal1 and TopMetal2 grid unchanged. Every cell
of release 1.0 keeps its place, and the added cells and fill sit in free sites. The removed cells are listed by
name, with their reason, in the configuration's except list, which the edit writes and which is committed beside
the configuration. The tile's GDS, views and full sign-off run are those of release 1.0.

At that commit ``make signoff`` builds the ECO after both levels of release 1.0 and runs the sign-off command on all
three configurations. Revision B's tree runs it there with ``make release-1.1`` (section 15.3). ``make eco-checks``
runs the project's own checks on the ECO's database: the four-state simulation, the scan flush of the top, flat
timing and the tile model, the layout checks and the pin offsets.

14.4 Verification
-----------------

The ECO's testbench is the patched testbench, and its design description passes the patched case folder in the
copy with ``+cases``. In revision B that testbench, the model and the cases are the tree's own, so the default case
folder holds them. The patch regenerates case ``bins`` for the new layout and adds case ``bin_edges``, which the
run ``edges`` plays after ``bins`` (``+test=bin_edges`` plays it alone). It places a jet on each side of every bin
boundary of release 1.1 (31 and 32 up to 2,047 and 2,048) and at raw ET 0 and 4,095, at the smallest and the
largest folded ring, with a distinct factor in each bin. Raw ET 0 calibrates to 0 whatever the factor, so its bin
is not seen at the outputs, and it is played at folded ring 0 only, because eta 39 has no ring beyond it to hold a
jet of raw ET 0. The testbench of release 1.1 and revision B expects ``STATUS[1]`` at 1 in every read of
``STATUS``. At release 1.1's commit, ``make function-eco`` runs the bench checks of ``jet_finder_eco``, and ``make
eco-old-cases`` runs the ECO's testbench on the cases of release 1.0 and passes only when it fails.

15 Revision B
=============

15.1 Function
-------------

Revision B is a new base of both levels. Its function is exactly that of release 1.1, with energy bins counted from
1 and ``STATUS[1]`` reading 1, and it has the same registers, ports, clocks, modes and memories. The RTL, model,
case and testbench changes of release 1.1's patch are made in the tree at commit ``31c0b29``, which is revision B's
RTL freeze, and a later change of the RTL needs a written reason. The tile's RTL is that of release 1.0. On that
commit ``make function-top`` passed the sign-off command's lock, design and bench checks of the top, the bench with
16 of 16 runs (run ``function-top``).

15.2 Base
---------

Revision B keeps the outline, the pins, the pin order and the macro positions of release 1.0 at both levels, so that
it can be used in place of release 1.0 or 1.1. Both levels hold spare cells (section 16), and the outlines are not
grown for them. The floorplan scripts compute the die, the pins and the macro positions from the die and macro
sizes, and none of them depends on the thread count.

Each level's sign-off configuration holds a [frozen] table against release 1.0 of the same level, which keeps
``ports``, ``pins``, ``pin_order`` and ``outline``. The tile's start is a DEF of release 1.0's die area, rows, pins
and placed cells, with no nets and no fill. The rows are needed because the ``outline`` item compares the core as
well as the die, and the cells because the sign-off command refuses a start without any. The command takes a DEF
start's core from its rows, which at the top cover only the band, and the final database's core from its stored
core area. The top's start is therefore a database, ``build/start/jet_finder.odb``, which make writes with
``flow/frozen_start_odb.tcl`` from the top's committed DEF and release 1.0's stored core area, taken from the
committed macro list. ``make frozen-starts`` writes each DEF and the macro list from the final database of its
level that ``make release-1.1`` rebuilds, and they are committed with their generator. ``make
check-frozen-starts`` writes them again and fails when they differ from the committed ones. The floorplan check
compares the top's die and stored core and the place and orientation of the four tiles and ten SRAMs with those of
release 1.0.

In run ``revision-b`` the tile's [frozen] table passed 4 of 4 items with 0 changes. The top's ``--record`` run,
whose start was then the DEF, left ``outline`` open. On the database start ``signoff run --only frozen`` passed 4
of 4 items with 0 changes, and it failed ``outline`` on a start with the core one row lower. ``make
check-frozen-starts`` found the committed start DEFs and macro list equal to those written from release 1.0's
final databases as ``make release-1.1`` rebuilt them in the same run, and the floorplan check passed.

15.3 Earlier releases
---------------------

The tree holds revision B only. Releases 1.0 and 1.1 are built from their own commits. ``make release-1.1`` exports
commit ``aa9828f`` from the repository's history into a folder under ``build`` and runs its own ``make signoff``
there at 8 threads, which builds and signs off both levels of release 1.0 and the ECO of release 1.1. It stops when
the history lacks the commit. The configuration ``jet_finder_eco``, its limits and except list, the patch and the
ECO stages left the tree with revision B, and the lock no longer holds the ECO's limits. The lock check passed
with 2 of 2 items in every sign-off run of revision B (run ``revision-b``). The thread count of every build and the
check of a rebuilt base against the released one are given in the integration notes, section 10.5.

In run ``revision-b``, ``make release-1.1`` reproduced the netlist and DEF of release 1.0 at both levels byte for
byte. Their SHA-256 checksums begin as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Netlist
     - DEF
   * - ``jet_tile``
     - ``7d6e8a31``
     - ``ac1a9d70``
   * - ``jet_finder``
     - ``be154d7d``
     - ``fa635b9b``

16 Spare cells
==============

16.1 Groups
-----------

A logic fix after tape-out is made in metal alone with spare cells, which sit in groups spread over both levels.
Each group holds the 18 cells in the following table. The combinational cells are the functions that small logic
fixes need, the buffer drives a longer repair wire, and the flops are the design's scan flop. NN is the group's
number, two digits from 00, counted in each level over the grid points that hold a group, row by row from the
south-west. Pairs take the suffixes ``_a`` and ``_b``, for example ``spare_07_nand2_1_b``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 36 30

   * - Cell
     - Count
     - Instances
     - In the base
   * - ``sg13g2_tielo``
     - 1
     - ``spare_NN_tielo``
     - drives ``spare_NN_low``
   * - ``sg13g2_tiehi``
     - 1
     - ``spare_NN_tiehi``
     - output open
   * - ``sg13g2_inv_2``
     - 2
     - ``spare_NN_inv_2_a``, ``_b``
     - input low, output open
   * - ``sg13g2_buf_4``
     - 1
     - ``spare_NN_buf_4``
     - input low, output open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - ``spare_NN_nand2_1_a``, ``_b``, ``spare_NN_nor2_1_a``, ``_b``
     - inputs low, outputs open
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - ``spare_NN_and2_1`` and so on, by cell
     - inputs low, outputs open
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``spare_NN_sdfrbpq_1_a``, ``_b``
     - data input low, clock, reset and scan pins live, output to the next scan input only

16.2 Placement
--------------

The groups sit on a regular grid over each level's placement area, one group at the centre of each grid cell. Each
group is a compact cluster on two adjacent rows, with its cells split between the rows by width. It is placed and
locked in the floorplan stage, after the die is sized and before global placement, so that placement, clock tree
and repair work round it and never move it. A grid point at which two free adjacent rows cannot hold the cluster,
such as one on an SRAM, its halo or the keep-out, is left out. The tile takes a 6 x 5 grid over its core, at a pitch
of 167.0 x 170.9 um, and the band a 24 x 3 grid over its core width and height, at 173.7 x 155.0 um. The floorplan
stage stops when a tile holds other than 30 groups or the band other than 45 to 50. The groups and their share of
the cell area are given in the following table (floorplan of run ``revision-b``). The utilizations with and without
them are given in section 8.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Grid points
     - Groups
     - Cell area (um2)
     - Share of cell area
   * - ``jet_tile``
     - 30
     - 30
     - 8,491
     - 1.68%
   * - ``jet_finder`` band
     - 72
     - 47
     - 13,303
     - 1.87%

16.3 Connections in the base
----------------------------

Every input of a combinational spare and the data input of each spare flop are held by the group's own tie-low cell
on the net ``spare_NN_low``, never by a functional tie cell, and the tie nets are never buffered. The tie-high cell
stays unconnected for a fix that needs a constant 1.

The spare flops are live, because a metal-only fix cannot add a clock buffer, a reset or a scan connection. The
clock pin of each spare flop is joined to ``clk`` in the floorplan stage, and the clock tree takes it as a sink on
an ungated branch within the fanout of 8. In the band, the placement stage moves the two groups nearest the centre
of the cells on the ungated ``aclk`` net (registers and clock gates), as global placement leaves them, to ``aclk``
before repair, scan insertion and the clock tree. Their cells stay where the floorplan fixed them. The reset pin
takes the synchronized reset of its domain after the test bypass, which is the tile's ``rst_n`` pin in a tile and
the top's core reset or, for the two ``aclk`` groups, the AXI reset in the band. The scan enable is ``scan_en``, and
scan insertion stitches each spare flop into a chain of its own level and clock. Each tile thus gains 60 scan
flops, and the band 90 on ``clk`` and 4 on ``aclk``. Like every register, a spare flop is cleared by its reset, and
its output drives nothing but the next scan input.

In run ``revision-b`` the ``aclk`` groups are 10 and 11, the two nearest the centre of the 94 cells on the ungated
``aclk`` net. Note that the 31 registers behind the ``aclk`` clock gates are not counted. Counting them as well,
group 12 would lie 3 um nearer the centre than group 10 (184 against 187 um).

16.4 Use in a metal-only fix
----------------------------

A fix that needs a register takes a spare flop of a group near its logic, lifts the data input off
``spare_NN_low``, and wires the data input and the output to the new logic. The clock, reset and scan connections
stay as they are, and so does the chain, since the output keeps driving the next scan input. A fix that needs a gate
takes a combinational spare, lifts the inputs that it uses off the tie net and wires them and the output to the
new logic. An input that must be 0 stays on the tie net, and one that must be 1 is moved to the group's tie-high
cell. Every spare instance name begins with ``spare``, so that the [frozen] table of a later fix can name the spare
cells as ``spare*``.

16.5 Check
----------

``make check-spares`` reports, for each level, the groups and the cells by type, that every combinational spare
input and every spare data input is held by its group's tie cells, that every spare flop has its clock, its reset
and its place in a chain, the spares' share of the cell area, and the largest distance from a logic cell to the
nearest group. ``make spares-bad-input`` shows it failing on a copy of the tile with one spare input cut
(``spare_07_nand2_1_b/B``).

In run ``revision-b`` the check passed on the scan-stitched and the final databases of both levels. Its figures on
the final databases are given in the following table, with the share taken over the final cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 16 32

   * - Level
     - Groups
     - Spare cells
     - Share of cell area
     - Largest distance to a group
     - Spare flops in chains
   * - ``jet_tile``
     - 30
     - 540
     - 1.40%
     - 119.0 um
     - 60 on chains 0 to 3, all on ``clk``
   * - ``jet_finder``
     - 47
     - 846
     - 1.54%
     - 234.0 um
     - 94 on chains 16 to 19, 90 on ``clk`` and 4 on ``aclk``

The scan flush through every chain (``make scan-tile``, ``make scan-top``) passed on the final netlists with the
spare flops in the chains, and the sign-off command's clock and electrical checks, which cover the live spare flops
too, passed at both levels in the same run.

17 Revision B1
==============

17.1 Function
-------------

Revision B1 answers an aligned AXI access to an address outside the register map (0x2008, 0x200C and 0x202C to
0x3FFC) with DECERR instead of SLVERR, with no effect and whatever the core reset does, and ``STATUS[2]`` reads 1
(interface, sections 4.1 and 4.2). Misaligned accesses inside and outside the map, writes to read-only registers and
accesses to clk-domain registers while the AXI side sees the core reset are still answered SLVERR. The read data of
an error response is loaded at acceptance as in revision B, ``STATUS`` for 0x2000 to 0x2003 and ``SCRATCH`` for
every other address, so a misaligned read of 0x2002 returns 0x00000006 with the core running. The interface
specification, section 4.2, gives the one exception, an outstanding read that the clk side answers in the first
``aclk`` cycle in which the core reset is seen. Every other register
and every port, clock, mode, memory, scan chain and table are those of revision B, and the tile is untouched.

The AXI slave gains one register, ``decode_error``, loaded at acceptance from ``request_addr`` and ``misaligned``
alone. It drives bit 0 of ``bresp`` and ``rresp``, whose bit 1 is already 1 for every access that it marks.
``STATUS[2]`` adds one constant bit to the read data of ``STATUS``. The register takes no input from the clk side,
so no crossing is added.

17.2 Method
-----------

The tree holds revision B's RTL and scripts, so that make still rebuilds and signs off release 2.0. The RTL, model,
case and testbench changes of revision B1 are one patch, ``eco/decode_errors.patch``, which ``make b1-source``
applies to a copy at ``build/b1/src``. ``make b1-check`` fails when the patch needs fuzz or when the patched model
writes other cases than those in the patch. The fix is made in metal alone on release 2.0's final top database,
with spare cells (section 16.4). Its sign-off configuration, ``jet_finder_b1``, has the same locked limits as
``jet_finder`` and a [frozen] table against release 2.0's top database.

17.3 Verification
-----------------

The testbench of revision B1 is the patched testbench, and its design description passes the patched case folder
with ``+cases``. The patched model gives the response and the read data of every access from the register map, and
writes case ``decode``, a list of 4,583 AXI steps, each with its expected response and read data. Every run of
the testbench expects ``STATUS[2]`` at 1 in every read of ``STATUS``. Runs ``edges`` and ``random`` expect DECERR
from their aligned accesses outside the map, run ``edges`` expects ``SCRATCH`` as the read data of each error
response, and the sweeps of runs ``reset_core`` and ``reset_both`` expect it from every table read answered SLVERR.
The run ``decode`` plays the parts given in the following table, in that order.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Content
   * - Edges
     - 0x1FFC, 0x2000, 0x2004, 0x2008, 0x200C, 0x2010, 0x2028, 0x202C and 0x3FFC each read, written and read again,
       and after each outside address the table entry at the same address with bit 13 cleared
   * - Read-only
     - a write to ``STATUS`` and to each counter, each followed by a read that finds the value unchanged
   * - Misaligned
     - 18 addresses in the tables, ``STATUS``, ``SCRATCH``, a counter and both outside ranges, each read and written,
       then the word that holds it where it is a table entry or ``SCRATCH``
   * - Back to back
     - 37 accesses in which every kind of access (a read or a write answered OKAY, SLVERR or DECERR) follows every
       kind, itself included, each presented as soon as the one before it is answered, played with responses taken
       at once, after 3 ``aclk`` cycles and after 0 to 15; then 8 writes presented in the same cycle as a read
   * - Core reset
     - 20 accesses of every kind while the AXI side sees the core reset, then reads after it
   * - ``aresetn``
     - 5 accesses (DECERR, SLVERR and OKAY) whose response waits when ``aresetn`` falls, each followed by an access
       of another kind
   * - Window
     - every word from 0x1FF0 to 0x3FFC written and read, and the misaligned bytes of every 64th word
   * - Tables
     - every table entry written by the list read back
   * - Reset sweeps
     - ``rst_n`` asserted in each of 12 cycles from the start of an access outside the map and of a counter read,
       then ``aresetn`` in each of 12 cycles from the start of an access outside the map, each followed at once by
       a read of 0x3FFC and a table read when the reset ends
   * - Traffic
     - random traffic on case ``random``, as in run ``random``

The sign-off list of ``jet_finder_b1`` holds 12 runs, those of revision B with ``decode`` in place of ``random``
with ``+seed=2``. That run repeated a run on the same case with other random numbers, while ``gaps`` with
``+seed=2`` plays case ``r1``, the test of review finding R1, and ``decode`` ends with random traffic of its own.
``make function-b1`` runs the lock, design and bench checks of ``jet_finder_b1``, and ``make b1-old-rtl`` runs the
testbench of revision B1 on revision B's RTL and passes only when run ``decode`` fails at its first step, a read of
0x2008 answered SLVERR.

The figures of the bench checks on the copy in run ``revision-b1`` are given in the following table. The mutant
draw holds one mutant of the new logic, the load enable of ``decode_error`` stuck at 0, which run ``random``
catches. The survivors are revision B's mutants 91 and 95 in the tile's strip history, and revision B's survivor
110 is no longer drawn. Changes to ``decode_error`` that show only while ``bvalid`` and ``rvalid`` are low, such as
a load in every cycle, a load at the response or a lost reset, are not seen by the testbench, because the response
bits have no meaning then.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``function-b1``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 items (12 runs)
   * - ``coverage-b1``
     - lines 100% (605 of 605), branches 100% (241 of 241)
   * - ``mutants-b1``
     - 30 of 30 caught (1 set aside), control 18 of 20 caught (1 proved equivalent), survivors 91 and 95
   * - ``b1-old-rtl``
     - design passes, bench 0 of 12 runs pass, run ``decode`` first fails on 0x2008 answered 10 against DECERR

17.4 Fix in metal
-----------------

The fix starts from the top's final database of release 2.0 as make rebuilds it, after ``make check-base`` has
found both levels' DEF and netlist equal to release 2.0's committed manifest. The patched RTL is synthesized with
the top's own script, and both netlists are simulated with biased random words over the same register outputs,
macro outputs and input ports. A register input or output port whose word differs is a changed point. The changed
points are the D input of ``s_axi_rdata[2]``, the two response ports and the new register's data input. The cone of
each point is cut at every net whose word equals that of a release 2.0 net, which then feeds the patch. A port net,
a clock net and a net with a wire on Metal5 or above never feeds it, because their wires must stay. Where the new
function of a register input covers the old one, the point may instead take the old net ORed with a net of the
patched cone. ``s_axi_rdata[2]`` takes that form, because its direct patch needs the clk-side read data net
``response_data[2]``, which is routed on Metal5. The patch is mapped onto the spare cell types alone. The
equivalence check of the sign-off command, which compares the finished netlist with the patched synthesis, proves
the result.

Each gate of the patch takes the free spare of its type nearest its sources, and the new register takes the spare
flop of groups 10 and 11 nearest the patch. Only spare inputs leave their tie nets, the spare flop keeps its clock,
reset and place in chain 19, and each response port keeps its revision B buffer, of which only the input moves to
the new register. Gates of revision B that leave the function (the tie cells of the two buffers) keep their place
and inputs and lose their loads.

The changed nets are routed on Metal1 to Metal4 without antenna repair, in a session read from DEF in which every
other net is a special net with its wires and patch rectangles as special shapes, so that the router moves no other
wire. The routes are then written into the edited database by wire encoder calls, and the router's checker runs
again there over the changed nets' area, because the routing session judges special shapes by their own width and
not by the width of the net's merged shape. The check in the database decides: a violation that only the routing
session shows is printed and left to sign-off's DRC on the GDS. Where a violation is left on a spare's pin under a
held wire, the spare is left out, and where it is left on another cell's pin, that base net is given up for another
of the same function. The patch, edit
and route then run again, at most six times, and a violation that neither mends stops the stage. The mask check
compares the GDS of the fix with release 2.0's by XOR on every layer, and fails on a change outside Metal1 to Metal4
and Via1 to Via3 or on a cell that moved.

The fix of run ``revision-b1`` is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Run ``revision-b1``
   * - Spare cells used
     - 11 combinational cells and 1 flop in groups 9, 10 and 11 (section 16)
   * - Input pins rewired
     - 22 of spare cells (the flop's D among them) and 3 of revision B's cells (the D of ``s_axi_rdata[2]`` and
       the inputs of the two response buffers)
   * - Nets changed and routed again
     - 27 (11 new), 4,296 um of wire and 394 vias
   * - Route rounds
     - 3, leaving out ``spare_10_or2_1`` and ``spare_10_o21ai_1`` after the first and ``spare_26_o21ai_1`` after
       the second
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Changed layers
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4

18 Release 2.2: antenna diodes at the inputs
============================================

18.1 Fault
----------

The sign-off antenna check reads ``check_antennas`` on each level's database. At the top it sees a tile only as its
abstract, which gives neither the gates nor the metal inside it, and a memory as its LEF, whose gate areas it reads
but whose own metal it leaves out (the LEF gives that metal's ratio as up to 82.4, 41% of the limit of 200). A wire
of the top into a tile input can therefore break the antenna rule at a gate inside the tile while the check passes
at both levels. On the GDS of the release 2.1 layout, built from commit ``2a08710``, a copy of the kit's antenna deck
that counts a diode or driver at a layer only where the metal up to that layer joins it to the gate marks two such
gates, behind ``u_tile0/feed_empty`` and ``u_tile3/feed_empty``, at ratios of 530 and 522 on Metal3 against 200, in
both ``jet_finder`` and ``jet_finder_b1``. The project did not run the deck on those databases itself.

Revision B has a diode beside each tile input pin. A diode protects a gate at a layer only where the metal up to
that layer joins the two, and nothing in revision B's flow makes the router join the pin's diode below the wires
that run to the gate. The two gates lie in the tiles at the ends of the row.

18.2 Fix
--------

Release 2.2 keeps revision B's RTL, function, pins, outline, macro places and spare cells, and adds an
``sg13g2_antennanp`` in these places before global routing, at the pin or at the cell's lower-left corner, after
which the placer legalizes them with the rest:

- in the tile, beside each gate that a tile input drives, beside the pin's diode of revision B
  (``flow/tile_route.tcl``)
- at the top, beside each input pin of the block and each gate that such an input drives, beside each input of a
  memory or tile whose net a cell of the top drives, and beside each gate that a tile output drives, as in
  revision B (``flow/top_route.tcl``). A net that a tie cell drives is left out, since the tie cell's own diffusion
  beside it protects it, and so is a net from one tile to the next, which has no row beside its pins.
- at the top from release 2.3, after each round of the timing ECO, beside each gate whose ratio by
  ``check_antennas`` lies within 10% of a limit (``flow/antenna_margin.tcl``), because the GDS check of section 18.3
  reads the drawn gates and metal and parts from ``check_antennas`` by a few tenths of a percent

A diode beside the gate is joined to it by the lowest metal, so it protects the gate on every layer, wherever the
rest of the net runs. The base layers change at both levels, so release 2.2 is a new layout of both levels of
revision B, and ``handoff/MANIFEST`` holds its checksums. Revision B1 is the same fix in metal alone (section 17)
made again on release 2.2's top by the same stage scripts. On that base the routing session left three Metal2
spacing violations between changed and held nets that the check in the database does not find, so the database's
check now decides each route round (section 17.4 and the run record ``runs/antenna-diodes.rst``).

18.3 Check
----------

``make antenna-tile``, ``make antenna-top`` and ``make antenna-b1`` run the kit's antenna deck on the GDS of the
tile, of ``jet_finder`` and of ``jet_finder_b1``, with the tiles and the memories in it (``flow/antenna_gds.sh``).
The script writes a copy of the deck at run time with three changes: every net is held to the ratio without a
diode, a diode or driver adds to a net at a layer only where the metal up to that layer joins it to the gate, and
the ratio of each layer is summed from the metal so joined. It fails on any marker of any rule, on a change that did
not match the kit's text, on a deck whose log does not reach its last rule, on an error in the log, and on a report
without a section for every rule. ``make antenna-gds-bad-input`` builds a fixture from the kit's cells at run time:
an ``sg13g2_inv_1`` whose input has a 600 um Metal1 wire, and the same with an ``sg13g2_antennanp`` on the wire
beside it. The check must fail and mark the bare gate alone. ``make signoff`` runs all four, and CI the last.

In run ``antenna-diodes`` the check found no marker in any rule section on the GDS of the tile, of ``jet_finder``
and of ``jet_finder_b1``, and failed on the fixture, marking the bare gate alone (``runs/antenna-diodes.rst``,
section 6).

19 Release 2.3: clock slew at the tile pins
===========================================

19.1 Fault
----------

The tile's timing views are written with a fixed slew at its ``clk`` pin, 0.040, 0.026 and 0.017 ns at the slow,
typical and fast corners, and their clock-to-output arcs hold for that slew alone. The tile's clock entry buffer
(section 10.1) switches about 0.55 ns later for each ns of slew at the pin, so a tile whose pin sees a slower edge
launches its outputs later in flat timing than with its model. Release 2.2's top drove each tile pin from an
``sg13g2_buf_8``, and the pins saw 0.045 to 0.050 ns at the slow corner (0.028 to 0.031 ns typical, 0.018 to 0.020 ns
fast). Every ``raw_*`` output of the four tiles was then 3 to 11 ps optimistic in setup with the model at the slow
corner, most on ``u_tile2``, whose pin saw 0.050 ns, and four of its paths passed the 0.010 ns bound of the tile
model (up to 0.011 ns at ``u_tile2/raw_et[8]``).

On release 2.2's databases, views written with 0.050 ns at the slow corner brought the largest optimism to 0.005 ns,
so the pin slew gave most of it. The rest follows the load on the output's net. Sizing the tile's 143 ``sg13g2_buf_1``
output buffers up to ``sg13g2_buf_4`` in the tile's netlist, with the same wires, did not reduce it: the largest
optimism with the stronger pin drivers below went from 0.003 to 0.006 ns (run record of run ``clock-pin-slew``,
section 2).

19.2 Fix
--------

Release 2.3 keeps release 2.2's tile, and its top drives each tile's ``clk`` pin from ``sg13g2_buf_16`` buffers
(``flow/clock_balance.tcl``, the clock-tree stage and the timing ECO of the top). The tile's clock-tree stage reads
the same script, ran again and wrote the same database, so the tile and its views are release 2.2's. The top is
built again from its clock-tree stage, and revision B1 is made again on it by its stage scripts. The function, pins,
outline, macro places and spare cells of both revisions are unchanged.

On the first top so built, the GDS antenna check (section 18.3) marked one gate, the ``D`` pin of
``access_rdata[77]``, at a cumulative Metal4 ratio of 200.9 against 200, which ``check_antennas`` read as 199.9.
The top's timing ECO therefore ends each round with a diode beside every gate within 10% of a limit by
``check_antennas`` (section 18.2).

19.3 Check
----------

``make tile-model`` judges the model against flat timing on every ``raw_*``, neighbour and wrap pin of the four tiles,
in func and shift at the slow and fast corners, and fails on a path where the model is more than 0.010 ns optimistic
(integration notes, section 9). It failed at the slow corner on release 2.2's base and B1. On release 2.3's it passes
on both, and on the base at the typical corner too, where the largest optimism is 0.004 ns of setup and 0.002 ns of
hold (run record of run ``clock-pin-slew``, section 6).
