.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ---------------------------------------------------------------------------

=========================================
Comal-JF jet finder: design review record
=========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the statement of work and the plan, and a
second reading of the plan added cases C1 to C5. The design as landed after its first full pass through routing,
at commit ``772c52b``, was then reviewed in the same way, which added findings O1 and O2. Release 1.0, at commit
``347db5a``, and the plan of the release 1.1 ECO had the same review, which added F1 and F2 and E1 to E3. The plan
of revision B, a new base of both levels with spare cells (specification, sections 15 and 16), had the same review
too, which added D1 to D4, and the plan of revision B1, a fix of revision B's top in metal alone (specification,
section 17), added N1 to N4. Each finding below gives the failing case, its severity, the fix that the specification
now carries or the reason why none is made, and the test or run that covers it. Runs named ``test=...`` are runs of
the top-level testbench, and their results are in the run table under ``runs/``. The ECO's testbench is the
top-level testbench as the release 1.1 patch changes it (specification, section 14), and in revision B it is the
tree's own. Results on revision B are those of run ``revision-b``, those on revision B1 of run ``revision-b1``,
and a test that has not been run on them is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - A one-cycle gap before beat 0 of ring 11 made the old rule issue an empty slot inside the event, so every
       later ring sat one history position off and a raw ET 400 jet at (eta 10, phi 9) was lost.
     - high
     - Empty slots are issued only after the slot of ring 39, at most seven. Inside an event a late ring only
       delays its slot (specification, section 5).
     - ``test=gaps`` (random gaps inside and between rings), on case ``r1`` with ``+seed=2``
   * - R2
     - A 3,930 x 400 um band gave 38% utilization instead of 53%, and with a 53% band the FIFO pair overlapped the
       keep-out at W/2 + 300 to W/2 + 500.
     - high
     - Band height derived from the top's own cells at 53%; keep-out moved to W/2 - 500 to W/2 - 300; the floorplan
       script stops on a macro within 20 um of the keep-out or another macro, and on band utilization more than two
       points from 53% (specification, section 8).
     - ``make check-floorplan`` in CI, seen to fail on a die 3% narrower
   * - R3
     - The wrap path budget of 5.6 ns left 1.54 ns for 1.57 to 1.62 ns of uncertainty, derate, scan flop setup and
       skew, because capture setup was left out.
     - medium
     - Feedthrough 1.0 ns a tile and launch 1.2 ns, so the wrap path totals 4.5 ns with 1.07 ns to spare at the
       skew limit (specification, section 11).
     - ``make flat-timing``: every neighbour and wrap path of the routed design at both corners in both modes (run
       ``top-first-signoff``: wrap setup +2.82 ns, hold +0.85 ns or more)
   * - R4
     - At two lanes the empty slots come every 8 cycles, so ring 39 measured about 70 cycles under the old
       definition, and slot 1 with its four tables was never used.
     - medium
     - Missing rings count at the slot period (16/LANES). The built design has four lanes; two lanes are not
       built, so the two-lane slot rule is specified but not tested.
     - ``test=workload``, whose ring latency covers rings 33 to 39 of the last event
   * - R5
     - A diagonal pattern of towers of 100 reads a table every cycle; an AXI read waited 64 cycles, ring slots were
       then held and the next ring was 11 cycles late (latency 49).
     - medium
     - Lanes 0 and 1 of a group use slot 0 and lanes 2 and 3 slot 1, so a table is idle in the same group cycle of
       the next ring. The wait is at most three slot periods and no slot is ever held.
     - ``test=axi_dense`` with a bound on the wait, on the ``dense`` case
   * - R6
     - ``rst_n`` during a waiting table read left RVALID low for ever; ``aresetn`` during a waiting write made the
       clk side write 0 to entry 0; an access could be accepted in the cycle the core entered reset.
     - medium
     - The clk side copies address, data and request when it takes an access; the AXI side sees the core reset
       through its own synchronizer and answers SLVERR; a falling request cancels a clk-side access that has not
       reached its table (specification, section 3).
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
   * - R7
     - The reset distribution registers are scan flops, so a shifted 0 reaching the last one cleared every tile
       chain.
     - medium
     - In test mode every asynchronous reset input is driven from its pin through a bypass after the last register
       of its reset path (specification, section 12).
     - ``make scan-top``: scan shift simulation of the routed netlists through all 20 chains with 0 held in every
       distribution register (run ``top-first-signoff``, pass)
   * - C1
     - Ring 0 of the next event follows ring 39 without a gap and the source then pauses for 1,000 cycles. Rings 34
       to 39 of the previous event stayed in the tiles for the whole pause (latency about 1,038 cycles).
     - high
     - Drain slots: while the previous event still has centres to finish and the next ring is late, a slot holds
       the new event's k history stages, inserts an empty entry at stage k and shifts the rest, so the previous
       event finishes without moving the new one (specification, section 5).
     - ``test=gaps`` (next ring 0, then a 1,000-cycle pause, with the latency bound; then 2 to 6 rings of the
       next event before each pause, so that drains hold 1 to 6 stages)
   * - C2
     - ``aresetn`` falls just before the clk edge at which the clk side copies a waiting table write; the
       asynchronous clear reaches the registers at different times, and a half-cleared address and factor are
       written. An asynchronous ``rst_n`` can disturb SRAM pins the same way.
     - medium
     - Address and data registers that cross from aclk to clk have no reset, only the request flag has. Registers
       that drive SRAM pins have no asynchronous reset and are cleared synchronously at a clock edge
       (specification, section 3).
     - ``make check-sram-resets``: no register behind an SRAM pin or crossing from aclk to clk has a live
       asynchronous clear, seen to fail on a netlist with one such clear
   * - C3
     - With ``rst_n`` held low, an AXI read of a counter was never accepted, so the read channel was blocked and the
       STATUS register could not be read.
     - medium
     - The AXI side accepts an access to a clk-domain target during the core reset and answers SLVERR without
       passing it on (interface, section 4).
     - ``test=reset_core`` (counter read during the core reset, then STATUS)
   * - C4
     - A table write is done in the SRAM, then ``rst_n`` asserts before the acknowledgement reaches the AXI side,
       which answers SLVERR although the table changed.
     - low
     - Specified: a table write answered with SLVERR may or may not have taken effect; software writes the entry
       again after the core reset (interface, section 4).
     - ``test=reset_core`` (read-back after such a write accepts the old or the new value, nothing else)
   * - C5
     - The energy bin counts the leading-one position from 0, so a 12-bit raw ET reaches bin 6 at most and the
       clamp at 7 never acts. A calibration writer that counts from 1 loads every table one bin off from raw ET 32
       up.
     - medium
     - The interface specification states the counting, gives the raw ET range of each bin and says that bin 7 is
       never read in release 1.0 (interface, section 5). Release 1.1 counts from 1 (E3).
     - ``test=edges``, case ``bins``: a different factor in every bin of every table row, and jets at raw ET 31
       and 32, 63 and 64, and so on to 2,047 and 2,048, at 4,095 and at a window saturated to 4,095, in both slots
       of every tile
   * - O1
     - The top's own cells came to about 37,900 against the 18,000 estimated, so the band needs 484 um at 53%.
       With the tile at 970.56 x 910.98 um the die was 4,003.20 x 1,447.74 um (run ``cts-balance``), which is
       2.77:1, and the chip's slot for a block of about 3:1 does not take it.
     - high
     - Planned sizes corrected to 18,000 cells a tile and 38,000 of the top's own. The tile is reshaped at the same
       58% to a core aspect of 1.17 (1,017.12 x 869.40 um), which gives a die of 4,189.44 x 1,387.26 um (3.02:1)
       within the die area limit. The floorplan script also stops on a die aspect ratio outside 2.9 to 3.1
       (specification, section 8).
     - The sign-off goals ``die_area_um2`` (top at most 5,900,000 um2, tile at most 900,000 um2) and
       ``die_aspect_ratio`` (2.9 to 3.1), and the floorplan script's aspect stop, seen to fail on the 2.77:1 die
   * - O2
     - At the slow corner each tile's own clk spread was 0.507 ns, the band's 0.509 ns and the flat spread over both
       levels 0.592 ns against the 0.6 ns limit (run ``cts-balance``). The flat spread is never smaller than either
       level's own, so a fix of the tile tree alone leaves it above 0.5 ns, and any change to either level, the
       reshape of O1 among them, can take it over 0.6 ns.
     - medium
     - The specification derives the flat spread from each level's spread and the offset of the level means and
       shares it out: 0.20 ns for each level's own spread and 0.10 ns for the range of the means, 0.3 ns as the aim
       and at most 0.5 ns flat at the slow corner. The tile's clock-gate subtrees are balanced to one mean arrival,
       and the register leaves of both levels are buffered to their level's target (specification, section 10).
     - ``make flat-timing``: the band's, each tile's and the flat spread at both corners against their shares,
       failing above 0.5 ns at the slow corner
   * - F1
     - A logic fix found after tape-out needs new gates, but neither the tile nor the band holds spare cells, so
       every such fix changes all layers and needs a new placement and closure.
     - medium
     - Closed at both levels by the spare-cell check and the sign-offs of run ``revision-b``. Revision B places
       groups of spare cells at both levels, 30 in each tile and 47 in the band, each with its own tie cells,
       combinational cells and two live scan flops (specification, section 16). Releases 1.0 and 1.1 hold none,
       and the ECO of release 1.1 was made before tape-out and placed new cells in free sites. The top's release
       run is recorded in the README.
     - ``make check-spares`` on the scan-stitched and final databases of both levels, the tile's sign-off with
       ``--record`` and ``--release``, and the top's ``--record`` run with its [frozen] table (D4), all in run
       ``revision-b``. A metal-only trial ECO on revision B, judged by the sign-off command's [frozen] base
       layers, is not yet run
   * - F2
     - The first round of the top's timing ECO in run ``entry-buffer`` predicted +0.069 ns of setup at the slow
       corner and read -0.090 ns once routed and extracted, and a second round closed it. The ECO of release 1.1
       routes new cells in the band and relies on the same prediction.
     - medium
     - Cause, found on the release 1.0 database with ``flow/eco_prediction.tcl``: in a session that has read
       extracted parasitics, a net whose pins change (a swapped pin or an inserted buffer) keeps part of its
       parasitics or none, and nothing estimates them again (EST-0027). Round 1 changed the pins of 417 nets,
       which held 4.72 pF of wire in the session against 6.01 pF in the extraction it read, and its 211 new nets
       held none. At the worst routed endpoint 0.158 ns of the 0.160 ns was lost in the session's own timing and
       0.002 ns in the new routes. The timing ECO of release 1.0 is left as it is. The release 1.1 ECO routes and
       extracts its edit before the repair round, so that the round times every changed net from an extraction
       of its own routes, and the routed slack comes from the extraction after the final route
       (specification, section 14.2).
     - The ECO's run record gives the slack after the repair round and after detailed routing, and explains a
       difference over 20 ps
   * - E1
     - ``access_addr[2:0]`` reaches all eight lanes, and bits 0 to 2 are read only by the ``table_addr``
       multiplexers that the ECO replaces. With those and their idle repair buffers removed, the copied
       multiplexers could join only the register, whose output net would then carry about 2,100 um of wire
       (about 0.37 pF against 0.3 pF) and nine loads against the fanout limit of 8.
     - high
     - Each input of a copied cone joins the net that fed the old logic from the same source, behind release
       1.0's repair buffers, which stay. One round of extraction, design repair and timing repair on the changed
       nets runs before the final route (specification, section 14.2).
     - The sign-off run of ``jet_finder_eco`` (electrical checks and slack), and its run record of the repair
       round
   * - E2
     - At release 1.0 the testbench opened its cases at a fixed path from the project's root, where sign-off runs,
       so the ECO's testbench would read the cases of release 1.0. Case ``bins`` would then play a jet of raw ET 32
       against the output of the old layout, and the bench, gate-level simulation, coverage and mutants of
       ``jet_finder_eco`` would fail.
     - medium
     - The testbench takes its case folder from ``+cases=DIR`` (``tests/cases`` by default), and the ECO's design
       description names the patched folder in the copy (specification, section 14.4).
     - ``make eco-old-cases`` at release 1.1's commit (the ECO's testbench fails on the cases of release 1.0), and
       the ECO's testbench on its own cases
   * - E3
     - The interface specification of release 1.0 says that bin 7 is never read, so a loader may leave entries
       8r + 7 unwritten. On a release 1.1 part a raw ET of 3,000 reads such an entry, so the ring's highest jet
       can get any calibrated ET, and raw ET 32 to 2,047 reads a factor one bin too high. No register of release
       1.0 tells software which layout a part has.
     - medium
     - ``STATUS[1]`` reads 0 on release 1.0 and 1 on release 1.1, and the interface specification gives both bin
       tables, selected by that bit (interface, sections 4.1 and 5).
     - Every run of both testbenches reads ``STATUS`` as a whole 32-bit value at its end, and ``test=reset_core``
       also reads it with the core held in reset and after, with bit 1 expected 0 in the testbench of release 1.0
       and 1 in the ECO's and in revision B's. The directed run ``test=status`` (outside the sign-off list) reads
       it alone
   * - D1
     - Revision B removes the limits of the ECO configuration (``signoff/jet_finder_eco.limits.toml``) from the
       tree with the patch, while the lock still held a copy. The lock check needs an equal copy of every locked
       file in the project, so the first landing of revision B would fail the lock check in CI, and the project
       cannot mend the lock itself.
     - medium
     - The lock drops the ECO's limits in the same change that files revision B. Release 1.1's commit carries its
       own copy of them, which its sign-off uses when ``make release-1.1`` builds it (specification, section
       15.3).
     - CI's lock check on the tree after the ECO configuration left: ``signoff run --only lock`` passed with 2 of 2
       items on revision B's first commit, ``31c0b29`` (run ``function-top``). The lock check passes on the tree
       without ``signoff/jet_finder_eco.limits.toml``, with 2 of 2 items in every sign-off run of revision B (run
       ``revision-b``)
   * - D2
     - The Makefile's default was 6 threads, while every release was built at 8, so a plain ``make signoff``
       placed and routed at another count. One cell a site away gives a database that differs from the release,
       and a metal-only ECO started from such a rebuild passes its [frozen] base layers against it while its metal
       is drawn for a base that was never released. A rerun at another count can also fail timing.
     - high
     - The Makefile pins 8 threads (``RELEASE_THREADS``) for every placement, clock tree and routing stage and
       warns that a run at another count is not the release's, and ``make release-1.1`` runs at 8. The hand-off
       manifest of release 2.0 is committed with the checksum of each level's final DEF and netlist, and ``make
       check-base`` compares a rebuilt base with them and stops on a difference (integration notes, section 10.5).
     - ``make handoff`` at ``c82bc63`` on a clean tree wrote the committed manifest (24 files, each level's DEF and
       spare-cell list among them). ``make check-base`` on the same databases matched all four DEF and netlist
       checksums, and ``make base-bad-input`` stopped on a copy of the tile with one cell moved by one site (run
       ``revision-b``). ``make signoff`` as one command on a clean checkout of ``85b33a5`` with an empty build
       folder rebuilt both levels at 8 threads, and its DEF and netlist of both levels have the committed
       checksums (run ``rebuild``)
   * - D3
     - A spare flop with tied clock, reset and scan pins cannot be used by a metal-only fix. The nearest clock
       leaf may already drive 8 sinks or be a gated clock, so hooking the flop on costs a clock buffer or clocks
       it only when the gate is open. A tied reset leaves a fix register unknown after reset, which the four-state
       check fails, and a flop outside every chain breaks full scan.
     - medium
     - The spare flops are live in the base: clock tree sinks on an ungated ``clk`` branch within the fanout of 8
       (``aclk`` for the two band groups nearest the AXI registers, groups 10 and 11 in run ``revision-b``), reset
       from their domain's synchronized reset after the test bypass, and stitched into a chain of their own level
       and clock. A fix rewires only their data input and output (specification, sections 16.3 and 16.4).
     - The scan flush (``make scan-tile``, ``make scan-top``) on the final netlists with the spare flops in the
       chains, ``make check-spares`` on the scan-stitched and final databases of both levels, and the sign-off
       command's clock and electrical checks at both levels, all passed in run ``revision-b``
   * - D4
     - The [frozen] ``outline`` item compares the die and the core, and the core is taken from the rows, so a start
       DEF that holds only the die and the pins fails ``outline`` at both levels.
     - low
     - The start DEF holds release 1.0's die area, rows and pins (specification, section 15.2). A start without
       cells is refused by the sign-off command, so the start also holds release 1.0's placed cells without nets
       or fill. At the top, the command takes a DEF start's core from its rows (band only) and the final core from
       the stored core area, so the top's start is a database, ``build/start/jet_finder.odb``, which make writes
       from the committed DEF with release 1.0's stored core from the committed macro list
       (``flow/frozen_start_odb.tcl``). The tile keeps its DEF start.
     - Run ``revision-b``: the tile's [frozen] table passed 4 of 4 items with 0 changes from its DEF start. The
       top's ``--record`` run, on the DEF start, left [frozen] open with 30 checks passed. On the database start
       ``signoff run --only frozen`` passed 4 of 4 items with 0 changes, and it failed ``outline`` on a start with
       the core one row lower. ``make check-frozen-starts`` found the committed starts and macro list equal to
       those written from release 1.0's final databases as ``make release-1.1`` rebuilt them
   * - N1
     - Each constant response bit of revision B has its own tie cell and an ``sg13g2_buf_1`` to its port. Moved
       onto the new register, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` would be driven by the spare flop itself,
       and the first access to 0x2008 makes an unbuffered port switch, which a metal-only fix cannot mend.
     - high
     - Each response port keeps its revision B buffer, and only the buffer's input moves from its tie cell to the
       new register. The tie cell keeps its place and loses its load (specification, section 17.4).
     - The edit's list of rewired pins names ``_76337_/A`` and ``_76335_/A``, the buffers of ``s_axi_bresp[0]``
       and ``s_axi_rresp[0]``, and the sign-off command's electrical and [frozen] checks of ``jet_finder_b1``
       passed (run ``revision-b1``)
   * - N2
     - The route and ECO stages share a detailed-route step with antenna repair, which inserts diodes. On B1 a
       diode is an added cell and fails [frozen] ``base_layers`` and ``placement``. Spare inputs are small and lie
       70 to 300 um from the AXI registers.
     - medium
     - The B1 route runs without antenna repair, checks its own nets, and a violation would be mended by a jumper
       on Metal3 or Metal4 or by a nearer spare, never by a diode.
     - The route's antenna check found 0 violations on the 27 changed nets, the sign-off antenna check and
       [frozen] passed with 0 cells added (run ``revision-b1``)
   * - N3
     - Earlier edits of a routed database stripped every port net because the router refused their pin patches.
       On B1 that reroutes ``clk`` and ``aclk`` from their pins, shifts their insertion delays against an
       ``aclk`` window of +0.063 ns, and a port net with a Metal5 wire changes a mask that B1 keeps.
     - medium
     - Unchanged nets keep their wires. The route holds every other net as a special net in a session of its own,
       so no port net is stripped, and no base net routed on Metal5 or above may feed the patch. The route stage
       stops if a changed net has a wire on Metal5 or above.
     - [frozen] ``layers`` of ``jet_finder_b1`` (Metal5 and above unchanged), the mask check by XOR of the GDS
       against release 2.0, and the record's table of port paths, insertion delays and ``aclk`` window (run
       ``revision-b1``)
   * - N4
     - The read data of an error response is loaded from ``STATUS`` when ``request_addr[13:2]`` selects it,
       whatever ``misaligned`` says. A misaligned read of 0x2002 returns 0x00000002 on revision B and
       0x00000006 on B1, so "read data as in revision B" contradicts ``STATUS[2]``.
     - low
     - The interface specification, section 4.2, states the read data of every error response for both
       revisions: ``STATUS`` for 0x2000 to 0x2003 and ``SCRATCH`` otherwise, with the one exception of an
       outstanding clk-domain read that the clk side answers in the first ``aclk`` cycle in which the core reset
       is seen, which returns the value read.
     - ``test=decode`` (misaligned reads of 0x2001 to 0x2003, which return 0x00000006 with the core running and
       0x00000007 under the core reset, and the counter-read reset sweep), in ``make function-b1`` (run
       ``revision-b1``)
