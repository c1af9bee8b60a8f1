.. ---------------------------------------------------------------------------
.. interface.rst : ports, records, registers and access outcomes
.. ---------------------------------------------------------------------------

==================================
Comal-JF jet finder: interface
==================================

1 Ports
=======

The block ``jet_finder`` has one tower input stream, one jet output stream, an AXI4-Lite slave and the scan ports.
Every output comes from a register. This document specifies revision B, the base of release 2.0, and revision B1
(release 2.1), a metal-only fix of revision B. It holds as well for the earlier parts, release 1.0 and release 1.1.
All four have the same ports and registers. Release 1.1 and revision B have the same function, and release 1.0
differs from them only in the energy bins of the table address (section 5), which ``STATUS[1]`` tells apart.
Revision B1 differs from revision B only in the response to an aligned access outside the register map, which
``STATUS[2]`` tells apart (section 4.2). The ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``tower_data``
     - in
     - 144
     - clk
     - 16 towers of one beat, tower i (phi 16b + i of beat b) in bits [9i+8:9i]
   * - ``tower_valid``
     - in
     - 1
     - clk
     - beat valid
   * - ``tower_ready``
     - out
     - 1
     - clk
     - beat accepted when valid and ready are both high
   * - ``jet_data``
     - out
     - 64
     - clk
     - two jet records, [31:0] rank 2w and [63:32] rank 2w+1 of word w
   * - ``jet_valid``
     - out
     - 1
     - clk
     - word valid
   * - ``jet_ready``
     - in
     - 1
     - clk
     - word taken when valid and ready are both high
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - aclk
     - AXI4-Lite write channels: ``awaddr`` [13:0], ``wdata`` [31:0], ``wstrb`` [3:0], ``bresp`` [1:0]
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - aclk
     - AXI4-Lite read channels: ``araddr`` [13:0], ``rdata`` [31:0], ``rresp`` [1:0]
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode; selects the reset bypass
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     -
     - scan chains: bit 4k+j is chain j of tile k, bits 16 to 18 the top's clk chains, bit 19 its aclk chain

2 Tower stream
==============

An event is 64 phi by 40 eta towers of 9-bit unsigned ET. It arrives as 40 rings in eta order, and each ring as
four beats. Beat b of a ring holds phi 16b to 16b+15, and tower i of beat b is phi 16b + i. Framing is by count
from the end of the core reset: the first beat accepted is beat 0 of ring 0 of an event, and events follow each
other with no marker. ``tower_valid`` may drop at any beat, inside a ring or between rings, and the stream continues
with the next beat when it returns. ``tower_valid`` may also fall before its beat is accepted. The tower input
changes no state unless ``tower_valid`` and ``tower_ready`` are both high, so a beat withdrawn in this way is taken
when it is offered again.

``tower_ready`` is low from the assertion of the core reset until the edge given in section 6, and whenever the
sector buffers for the next ring are not free. The buffers are freed as the jet pipeline takes rings, and the
pipeline takes a ring only when the output FIFO has room for every ring then in flight. Back-pressure on
``jet_ready`` therefore reaches ``tower_ready`` without loss.

A source that offers a beat in every cycle meets the rate of one event every 160 cycles. After a cycle without a
beat, ``tower_ready`` can be low for up to two cycles with the output free, while the late ring waits for its slot
time (specification, section 5.1). A source below the full rate keeps its own rate if it can queue three beats.

3 Jet stream
============

3.1 Records
-----------

Every ring of every event produces exactly eight records, written as four words. A record holds one jet of the
ring, or marks an empty rank. The record layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - [15:0]
     - ``et``
     - calibrated ET, (raw ET x factor + 2048) >> 12; 0 in an empty record
   * - [21:16]
     - ``phi``
     - phi of the jet's window centre, 0 to 63; 0 in an empty record
   * - [27:22]
     - ``eta``
     - eta of the ring, 0 to 39
   * - [28]
     - ``valid``
     - 1 for a jet, 0 for an empty record
   * - [31:29]
     - ``event``
     - event number modulo 8, counted from the end of the core reset

3.2 Order
---------

Rings leave in event order and, within an event, in eta order. The records of a ring are ranked by calibrated ET,
highest first, and a tie goes to the lower phi. A ring with n jets, n below eight, has its jets at ranks 0 to n-1 and
empty records at ranks n to 7. A ring with more than eight jets keeps its eight highest. Word w (0 to 3) of a ring is
``{rank 2w+1, rank 2w}``.

The event number of a record advances after the ring with eta 39 has been written. It is the count of events
whose rings were written since the core reset, modulo 8.

4 AXI4-Lite registers
=====================

4.1 Map
-------

The slave decodes 14-bit byte addresses of 32-bit registers, a window of 16 KB. The map is given in the following
table. The domain column says which clock the register belongs to. An access to an address with bits [1:0] not
zero, to an address not in the table, or a write to a read-only register has no effect. Revision B and the earlier
releases answer each of them with SLVERR, and revision B1 answers an aligned access to an address not in the table
with DECERR (section 4.2).

.. list-table::
   :header-rows: 1
   :widths: 26 16 8 8 42

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000 + 0x400 t + 4a
     - ``TABLE[t][a]``
     - RW
     - clk
     - calibration factor of table t (0 to 7), entry a (0 to 255), in [15:0]; [31:16] read 0
   * - 0x2000
     - ``STATUS``
     - RO
     - aclk
     - [0] 1 while the AXI side sees the core reset. [1] table layout (section 5), 0 on release 1.0 and 1 on
       release 1.1 and revisions B and B1. [2] decode errors (section 4.2), 1 on revision B1 and 0 on revision B
       and every earlier release. Other bits read 0.
   * - 0x2004
     - ``SCRATCH``
     - RW
     - aclk
     - 32-bit register for bus tests, byte strobes apply, cleared by ``aresetn``
   * - 0x2010
     - ``EVENTS``
     - RO
     - clk
     - events whose last beat was accepted
   * - 0x2014
     - ``RINGS``
     - RO
     - clk
     - rings written to the output FIFO
   * - 0x2018
     - ``JETS_FOUND``
     - RO
     - clk
     - raw jets found by the tiles, before the sort
   * - 0x201C
     - ``JETS_WRITTEN``
     - RO
     - clk
     - records with ``valid`` set written to the output FIFO
   * - 0x2020
     - ``INPUT_STALLS``
     - RO
     - clk
     - cycles with ``tower_valid`` high and ``tower_ready`` low
   * - 0x2024
     - ``OUTPUT_STALLS``
     - RO
     - clk
     - cycles with ``jet_valid`` high and ``jet_ready`` low
   * - 0x2028
     - ``FIFO_LEVEL``
     - RO
     - clk
     - words written to the output FIFO and not yet taken on ``jet_data``, 0 to 256, one cycle behind the
       handshake

Table t serves tile t/2, raw jet slot t mod 2 (section 5). Entries 160 to 255 of each table are never read by the
calibration. A table write uses ``wstrb[0]`` for bits [7:0] and ``wstrb[1]`` for bits [15:8]. The counters are 32
bits wide, wrap, and are cleared by the core reset only. After the core reset, the first cycle that
``INPUT_STALLS`` counts ends at the fifth ``clk`` rising edge after ``rst_n`` rises, so a source that holds
``tower_valid`` high through the release reads 1 if no later stall occurs. A counter read returns the value of one
``clk`` cycle.

4.2 Responses
-------------

The slave answers every access that it accepts, with the codes of the AXI4-Lite protocol on ``bresp`` and
``rresp``: OKAY (2'b00), SLVERR (2'b10) and DECERR (2'b11). EXOKAY (2'b01) is never given. The response bits have
a meaning only while ``bvalid`` or ``rvalid`` is high. An access answered SLVERR or DECERR has no effect.

The response to each kind of access is given in the following table, for both revisions. The core reset column
says whether the AXI side sees the core reset (``STATUS[0]``) when the access is accepted. Only the aligned access
outside the map differs between the revisions.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Access
     - Core reset
     - Revision B
     - Revision B1
   * - Read or write of a table entry, read of a counter
     - not seen
     - OKAY
     - OKAY
   * - Read or write of a table entry, read of a counter
     - seen
     - SLVERR
     - SLVERR
   * - Read of ``STATUS``, read or write of ``SCRATCH``
     - either
     - OKAY
     - OKAY
   * - Write of ``STATUS`` or of a counter
     - either
     - SLVERR
     - SLVERR
   * - Misaligned (address bits [1:0] not zero), inside or outside the map
     - either
     - SLVERR
     - SLVERR
   * - Aligned, outside the map
     - either
     - SLVERR
     - DECERR

The addresses outside the map are given in the following table. Every aligned address in them is answered DECERR on
revision B1, with no effect, whatever the core reset does. The addresses next to each range are registers of the
map and are answered as the table above gives.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - First aligned address
     - Last aligned address
     - Words
     - Between
   * - 0x2008
     - 0x200C
     - 2
     - ``SCRATCH`` (0x2004) and ``EVENTS`` (0x2010)
   * - 0x202C
     - 0x3FFC
     - 2,037
     - ``FIFO_LEVEL`` (0x2028) and the end of the window

Software reads ``STATUS[2]`` to learn which answer to expect for an address with no register behind it: DECERR when
the bit is 1 (revision B1) and SLVERR when it is 0 (revision B and every earlier release). A driver that treats both
errors as a refusal runs unchanged on both revisions.

In both revisions the read data of a read answered SLVERR or DECERR is loaded when the access is accepted, with the
one exception given below the next table. It is the value of ``STATUS`` for the addresses 0x2000 to 0x2003 and the
value of ``SCRATCH`` for every other address. A misaligned read of 0x2001 to 0x2003 therefore returns ``STATUS``,
which differs between the revisions in bit 2. The read data of every error response is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 44 14 21 21

   * - Read
     - Core reset
     - Revision B
     - Revision B1
   * - Misaligned, 0x2001 to 0x2003
     - not seen
     - SLVERR, 0x00000002
     - SLVERR, 0x00000006
   * - Misaligned, 0x2001 to 0x2003
     - seen
     - SLVERR, 0x00000003
     - SLVERR, 0x00000007
   * - Misaligned, any other address
     - either
     - SLVERR, ``SCRATCH``
     - SLVERR, ``SCRATCH``
   * - Aligned, outside the map
     - either
     - SLVERR, ``SCRATCH``
     - DECERR, ``SCRATCH``
   * - Table entry or counter
     - seen
     - SLVERR, ``SCRATCH``
     - SLVERR, ``SCRATCH``
   * - Table entry or counter, accepted before the AXI side sees the core reset and answered after (section 4.4)
     - becomes seen
     - SLVERR, ``SCRATCH`` or the value read
     - SLVERR, ``SCRATCH`` or the value read

Such an outstanding read returns ``SCRATCH``, unless the clk side answers it in the first ``aclk`` cycle in which
the AXI side sees the core reset. The read data is then the value that the clk side read. A read of ``STATUS``
answered OKAY returns 0x00000002 on revision B and 0x00000006 on revision B1 with the core running, and 0x00000003
and 0x00000007 while the AXI side sees the core reset.

4.3 Handshakes
--------------

The slave serves one access at a time. It raises ``awready`` and ``wready`` together for one cycle once it sees
both ``awvalid`` and ``wvalid``, and ``arready`` for one cycle for a read. When a write and a read are both presented
in the same cycle, the write is served first. The response follows as ``bvalid`` or ``rvalid`` from a register and is
held until ``bready`` or ``rready``. An access answered with an error leaves the slave as an OKAY does, and the next
access is served and answered by its own address and the core reset alone.

4.4 Meeting on one resource
---------------------------

The outcomes where requests meet are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI access to a table and a calibration read of that table in the same cycle
     - The calibration read is done. The AXI access waits and is done in the first ``clk`` cycle in which the table
       has no calibration read, which is at most 12 cycles later. No ring slot is ever held for it.
   * - AXI write of a table entry while rings are being calibrated
     - A jet calibrated after the write's ``bvalid`` uses the new factor. A jet calibrated between the write's
       acceptance and its ``bvalid`` may use either factor.
   * - AXI write and read presented together
     - The write is served first.
   * - Output FIFO full
     - No ring slot is issued, so no ring waits inside the pipeline. ``tower_ready`` falls once the sector buffers
       are full. Nothing is lost.
   * - AXI access to a clk-domain register while the AXI side sees the core reset
     - Accepted at once and answered SLVERR with no effect. ``STATUS`` and ``SCRATCH`` stay accessible.
   * - Aligned AXI access outside the map while the AXI side sees the core reset
     - Accepted at once with no effect, and answered DECERR on revision B1 and SLVERR on revision B, as with the
       core running.
   * - AXI access to a clk-domain register outstanding when the AXI side sees the core reset
     - Answered SLVERR, with the read data of section 4.2. A table write answered so may or may not have taken
       effect, and software writes the entry again after the core reset.
   * - ``aresetn`` asserted while a table access waits for its table
     - The clk side cancels the access if it has not reached the table. The jet pipeline runs on.

5 Table addressing
==================

5.1 Address
-----------

The calibration reads table t = 2k + s for a raw jet of tile k (phi div 16) in raw jet slot s. The slot is 0 for
lanes 0 and 1 of a four-column group (phi mod 4 below 2) and 1 for lanes 2 and 3. The entry address is 8 x folded
ring + energy bin, where the folded ring is 19 - eta for eta below 20 and eta - 20 otherwise. The folded ring runs
from 0 to 19, so the highest entry read is 159.

5.2 Energy bin
--------------

The energy bin is the position of the leading one of the 12-bit raw ET less 5, clamped to 0 to 7, and a raw ET of 0
uses bin 0. The parts count the position in one of two ways. Revisions B and B1 and release 1.1 count it from 1 at
the least significant bit, so all eight bins are used and raw ET 32 to 63 has a bin of its own. Release 1.0 counts it
from 0, so only bins 0 to 6 are used. ``STATUS[1]`` reads 1 on revisions B and B1 and release 1.1, and 0 on release
1.0.
The raw ET range of each bin in the two layouts is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Energy bin
     - Revisions B and B1, release 1.1, ``STATUS[1]`` = 1
     - Release 1.0, ``STATUS[1]`` = 0
   * - 0
     - 0 to 31
     - 0 to 63
   * - 1
     - 32 to 63
     - 64 to 127
   * - 2
     - 64 to 127
     - 128 to 255
   * - 3
     - 128 to 255
     - 256 to 511
   * - 4
     - 256 to 511
     - 512 to 1,023
   * - 5
     - 512 to 1,023
     - 1,024 to 2,047
   * - 6
     - 1,024 to 2,047
     - 2,048 to 4,095
   * - 7
     - 2,048 to 4,095
     - never read

5.3 Loading the tables
----------------------

Software reads ``STATUS[1]`` before it loads the tables and writes the layout that the bit gives. The entries that
must be written for each folded ring r (0 to 19) are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Layout
     - ``STATUS[1]``
     - Entries to write
     - Entries never read
   * - Revisions B and B1, release 1.1
     - 1
     - 8r to 8r + 7
     - 160 to 255
   * - Release 1.0
     - 0
     - 8r to 8r + 6
     - 8r + 7, and 160 to 255

Tables loaded for one layout are wrong on a part of the other. On a revision B, B1 or release 1.1 part, tables loaded
for release 1.0 give every jet from raw ET 32 up the factor of the next bin up, and a jet from raw ET 2,048 up reads
entry 8r + 7, which a release 1.0 loader may have left unwritten. Neither reset clears the tables, so such an entry
holds its power-up content or a factor of an earlier load. On a release 1.0 part, tables loaded for the layout with
``STATUS[1]`` = 1 give every jet from raw ET 32 up the factor of the next bin down.

6 Resets
========

The resets and their minimum lengths are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears the tower input, the jet pipeline, the output FIFO and the counters. ``tower_ready`` and ``jet_valid``
       are low while it is asserted. The tables keep their contents. The AXI side sees it through its own
       synchronizer and answers accesses to clk-domain registers with SLVERR. After release the tower stream starts
       again at beat 0 of ring 0, and the event number starts at 0.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Clears the AXI slave and ``SCRATCH``. The port accepts nothing while it is asserted, and a response not yet
       taken is dropped. A table access that has not reached its table is cancelled. The jet pipeline runs on
       unharmed.

The AXI side sees the core reset, and ``STATUS[0]`` reads 1, from the second ``aclk`` rising edge after ``rst_n``
falls until the third ``aclk`` rising edge after it rises. An access accepted at either of these edges sees the core
reset. An access that the clk side acknowledged before the AXI side sees the core reset completes with OKAY.

In functional mode ``tower_ready`` rises at the fifth ``clk`` rising edge after ``rst_n`` rises, and the first beat
can be taken at the sixth.

The lengths cover the two-stage synchronizers of both clocks and the clearing of every pipeline and handshake.
Both resets may be asserted in any order and at any time.
