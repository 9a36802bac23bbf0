Gaultheria-SRC specification
============================

Gaultheria-SRC is the snoop-response collector of one home-agent quadrant of
an eight-socket server processor with source-broadcast snooping. Every
request of the home agent is snooped to the seven peer sockets, and each
peer answers with a vote on one of four coherence links. The collector
tracks up to 512 requests, merges their votes, and sends one completion per
request with the state granted to the requester, the owner that supplies
the data and a flag for a race with a writeback in flight.

The block is one flat level, ``gaultheria_src``, in ASAP7 at 800 MHz
(SS, 0.63 V, 100 C), with twelve register-file macros. What the ports and
registers do is specified in *Gaultheria-SRC interface*.

Releases
--------

============ ===============================================================
Release      Content
============ ===============================================================
1.1          the block as specified here, without ``RACES``
1.2          release 1.1 with the ``RACES`` counter at 0x038, added by an
             ECO on release 1.1's routed layouts
============ ===============================================================

``RACES`` counts the completions taken with ``cpl_race`` set, timeouts
included. The resolver registers a count strobe on the transfer edge, as it
does for ``CONFLICTS``, and core control adds it to the counter one cycle
later. The counter lives in the core domain with the other counters.
Release 1.2 changes no port, no other register and no port budget.

Targets
-------

=========================== =============================================
Item                        Target
=========================== =============================================
``core_clk``                800 MHz (1.25 ns)
``cfg_clk``                 400 MHz, ``core_clk`` divided by 2, synchronous
scan shift                  100 MHz on both clocks
setup corner                SS, 0.63 V, 100 C
hold corners                SS and FF
uncertainty                 35 ps setup, 10 ps hold
on-chip variation           5% early and late, 10% on the macros
throughput                  four votes and one allocation per cycle
latency                     at most 8 cycles, final vote to completion
outline                     1.8 times as wide as tall, 50% starting
                            utilization
keep-out                    15 x 15 um site with 2 um halo, M1 to M7,
                            centerline at 40% of revision A's width
static IR drop              3% per rail
Vt mix                      SLVT at most 35% of cells
scan                        eight chains within 5% of each other
=========================== =============================================

Clocks and modes
----------------

============ ====== ======= ===== ========================================
Clock        Source func    shift Logic
============ ====== ======= ===== ========================================
``core_clk`` port   1.25 ns 10 ns tracker, links, banks, resolver, victim
                                  buffer, counters
``cfg_clk``  port   2.5 ns  10 ns AXI4-Lite slave and configuration
                                  registers
============ ====== ======= ===== ========================================

``cfg_clk`` is divided from ``core_clk`` outside the block with its rising
edges aligned to those of ``core_clk``. Both clocks are defined on their
ports and timed as one synchronous family, so a transfer between them is a
single-cycle path with no synchronizer. A path from ``core_clk`` to
``cfg_clk`` and one back both get 1.25 ns, because each ``cfg_clk`` edge
falls on a ``core_clk`` rising edge.

The block has two modes. In ``func`` the clocks run at the periods above
with ``scan_en`` and ``test_mode`` held at 0. In ``shift`` both clocks run at
10 ns with ``scan_en`` and ``test_mode`` held at 1.

Resets
------

Each domain has its own active-low reset port. A reset controller per
domain synchronizes the port with two flops on its own clock, on both
edges, and derives two signals from the synchronized reset:

- the logic reset, which follows the synchronized reset by one edge and
  drives the synchronous reset of every flop of the domain;
- the port enable, which is registered with every ready and valid output of
  the domain. It falls one edge before the logic reset rises and rises on
  the same edge as the logic reset falls.

A ready output therefore falls one edge before the logic loads its reset
values, and rises only after the logic has left reset. Every flop has a
synchronous reset, because the ASAP7 scan flops have none. Every clock
gate's enable is ORed with its domain's logic reset, so that gated
registers load their reset values (design review R5). In ``test_mode`` the
controller takes the reset straight from the port, so that a tester
controls it.

Two signals cross from the core's reset into other logic. The
configuration unit lets its AXI4-Lite ready outputs rise only with the
core's ready outputs, and answers ``SLVERR`` to an access that the core
reset overtakes, because most registers act on core logic. Core control
holds the link credits back for 32 cycles after the core leaves reset, so
that a link sender whose own reset synchronizer releases later still
counts every reset credit. Both rules are given in the interface
specification (*Clocks and resets*, *Response links*).

Units
-----

================= ==========================================================
Unit              Job
================= ==========================================================
link receivers    one per link: the port registers, an eight-vote FIFO and
                  the credit return
vote steering     compares the four FIFO heads, merges votes for one entry
                  into one operation, and issues at most one operation per
                  bank per cycle, serving the links round-robin
vote banks        eight, one per ``id[2:0]``: the record RAM with its
                  read-merge-write, the write-in-flight bypass, the 64
                  tracker entries (state, first-vote flag, age), the
                  timeout injection and a done queue
intake            the request port, the next free tracker ID, the
                  allocation and the address-table write
address table     four 128x64 RAMs holding address, opcode and agent per
                  tracker entry
victim buffer     ``VB_DEPTH`` entries of address, state and valid in flops,
                  each behind its own clock gate, and the compare of one
                  address against all of them
resolver          picks one done entry per cycle, reads its address, checks
                  it against the victim buffer, decides the granted state
                  and holds the completion until ``cpl_ready``
core control      intake gate, active peer mask, age tick, credit wait after
                  reset, error bits and counters in the core domain
configuration     the AXI4-Lite slave and the registers on ``cfg_clk``
reset controllers one per domain
================= ==========================================================

The tracker state lives in the banks, because each bank reads and writes its
own entries in every cycle. A record is not written at allocation. The
first-vote flag is set instead, and the first vote merges into an empty
record in place of the RAM's data.

Pipeline
--------

A vote is at its port in cycle 0. Without contention its completion is at
the port in cycle 7, one cycle inside the 8-cycle bound.

===== ==================================================================
Cycle Work
===== ==================================================================
0     the vote is registered into its link FIFO
1     steering compares the heads and arbitrates; the chosen entry drives
      the bank's record RAM read row directly
2     RAM data (218 ps), bypass, first-vote select, checks and merge; the
      new record goes to the RAM write pins and to the write-in-flight
      register; a complete record is pushed into the done queue
3     resolver arbitration over the eight done queues drives the
      address-table read row
4     address-table data (218 ps) is registered beside the victim buffer
5     victim-buffer compare and reduce, registered as the race flag and
      match vector
6     granted state and owner, loaded into the completion register
7     ``cpl_valid`` at the port
===== ==================================================================

Votes to one entry may come in consecutive cycles. The second vote reads
the RAM on the same edge that writes the first vote's result, so it takes
the write-in-flight register instead. A vote two cycles later reads the RAM
normally. The bypass takes priority over the first-vote select, which takes
priority over the RAM's data, and the first-vote flag clears on the edge
that writes the first record.

Up to four entries can complete in one cycle, but only one resolves per
cycle. Each bank therefore has a three-entry done queue, and takes an
operation in cycle 1 only if the queue has a free place for it after
counting the operation already in its merge stage (design review R4). Two
entries were enough for the workload, but under random completion stalls
they held the banks back twice as often. The resolver serves the banks
round-robin.

The resolver pops a done queue on credit, so that it stalls from a register
(design review R1). The pop cannot wait for ``cpl_ready``, which arrives
560 ps into the cycle and would have to reach the eight banks and the
address-table read row. A popped resolution spends four cycles in the
resolver's three stages and the completion register before its place can
be counted free again, so one pop per cycle needs five places: the
completion register and a four-entry completion queue behind it. Every
queue entry keeps its address and match vector up to date.

The intake prefetches one free ID. Each bank offers its lowest free entry
from a registered candidate, and the intake takes the candidate of the
first bank after the bank of the offered ID. It skips the bank of the
offered ID and the bank of the ID taken on the previous edge, because their
candidates do not yet show the allocation. The bank itself withholds its
candidate in the cycle after an allocation, so the bank of the ID taken
two edges before is skipped too. This keeps the 64-entry search off the
path from ``req_valid``, which drives the ID register directly (design
review R2).

The compare applies the operation in the writeback port register as well
as the victim buffer's entries, because that operation reaches the entries
only on the next edge. Every resolution that has passed the compare keeps
applying the writeback operations of later cycles until it is loaded into
the completion register. An allocate is compared with the resolution's address,
and a retire clears its index from the match vector. This gives the race
rule of *Gaultheria-SRC interface*, section Race flag: a completion that first shows in cycle
*T* sees every writeback operation accepted up to cycle *T-2* (design
review R3).

Memories
--------

=================== ======= ===== ============================== ===========
Macro               Count   Words Use                            Row
=================== ======= ===== ============================== ===========
fakeregfile_64x64   8       64    vote records, one per bank     ``id[8:3]``
fakeregfile_128x64  4       128   address, opcode, agent         ``id[6:0]``
=================== ======= ===== ============================== ===========

The address table's macro is chosen by ``id[8:7]``. Each macro sits behind
a wrapper (``record_ram`` and ``table_ram``) that ties its bit mask to all
ones and drives each clock pin from ``core_clk`` through a clock gate of its
own. The read gate is enabled by the macro's read enable and the write gate
by its write enable, so a clock pin toggles only on an edge that reads or
writes the macro. Each pin draws its internal power on every rising edge,
whether or not the macro is accessed, which made the register files more
than half of the block's power with ungated clocks. Like every clock gate,
the two gates also open during reset and while ``scan_en`` is high.

The record RAM's read enable is the bank's selected operation (a steered
vote or an injected timeout), which also enables the merge registers' gate.
The address table's enables are the intake's table write and the
resolver's table read, each decoded by ``id[8:7]``. A read on an edge whose
read gate is shut would return the data of the macro's previous read, so
every read of the design is enabled on the edge that reads. The macros give read data 218 ps
after the clock edge and have no write-through, so a read of the row that
the same edge writes returns unknown data. The record path avoids that read
with the write-in-flight bypass. The address table never meets it, because
a row is written within two cycles of its request and read only after a
vote that reaches the port at least one cycle after the request.

The macros have only a typical timing view, so they are timed with a 10%
derate at every corner. The figures that rest on them are estimates.

Timing margins
--------------

The main single-cycle paths at the slow corner, in ps of the 1,250 ps
period:

==================================== =====================================
Path                                 Budget
==================================== =====================================
record read-merge-write loop         1,250 - 35 uncertainty - 240 derated
                                     access - 50 macro setup = 925 for the
                                     bypass, checks, merge, wires and the
                                     hold buffers at the macro pins
``req_valid`` to the ID register     1,250 - 500 - 35 = 715 (design review
                                     R2)
``cpl_ready`` to the completion      1,250 - 560 - 35 = 655 (design review
register                             R1)
response link inputs                 1,250 - 625 - 35 = 590, registered
                                     at the port
``cfg_clk`` to ``core_clk`` paths    1,250 - 35 = 1,215
AXI4-Lite inputs and outputs         2,500 - 1,000 - 35 = 1,465
==================================== =====================================

Size
----

The victim-buffer depth ``VB_DEPTH`` is the sizing parameter, 48 to 80
entries. Throughput does not depend on it. The first synthesis, at 64
entries, gave 64,238 cells and 9,644 flops, about twice the 30,000 cells
that the plan estimated, with the eight vote banks as two thirds of the
cells (the table gives each unit synthesized alone). Each victim-buffer
entry costs about 127 cells, so no depth in the
accepted range brings the block near 50,000 placed cells, and the depth is
set to the smallest accepted value, 48. At that depth the netlist holds
57,924 cells and 8,733 flops, and about 7,800 um2 of cells once the flops
are scan flops.

============================ ======================
Part                          Cells at 64 entries
============================ ======================
vote banks (8)                36,047
victim buffer                 8,152
resolver                      3,817
link receivers (4)            3,180
control, AXI, intake, table   2,039
vote steering                 749
============================ ======================

Floorplan
---------

The layout follows the data flow from north to south.

- The link pins sit in the middle of the north edge, with the link FIFOs
  and the steering just below them.
- The eight record RAMs form a band across the north half, above the
  keep-out, as four back-to-back pairs. Each macro's pin edge faces its own
  bank logic, with room for about five hold buffers on each input.
  At least 60% of the cells beside a record RAM lie on its pin side,
  except in banks 0 and 7. Their pin edges face the core's west and east
  edges, while half of their logic works with the steering in the middle,
  so that half lies across the pair, and about 50% is expected there. The
  floorplan check holds them to 35%.
- The keep-out is a 15 x 15 um site plus a 2 um halo (19 x 19 um) on the
  horizontal centerline, centred at 40% of revision A's width. Placement
  and routing on M1 to M7, power straps included, are blocked over it.
  M8 and M9 may cross it.
- The victim buffer and the intake take the west side below the bank band,
  beside the request and writeback pins (design review R11).
- The address table's four RAMs stand as two pairs along the south edge
  east of the keep-out, beside the resolver and the completion pins.
- The configuration unit sits in the south-east, beside the AXI pins and
  outside the east 8%.
- No north or south pin lies in the east 8% of revision A's width, and the
  east edge has no pins, so revision B keeps every pin where it is.

Signals route on M1 to M7. The starting utilization counts the synthesized
cells with scan flops and the macros over the core area less the keep-out
(design review R10). About 8,000 um2 of cells and 2,996 um2 of macros at 50%
need 22,040 um2 of core besides the 361 um2 keep-out. With a 1.08 um core
margin on every side and the die 1.8 times as wide as tall, rounded up to
whole rows (0.27 um) and sites (0.054 um), revision A is 204.120 x 113.400
um, with a core of 3,740 sites by 412 rows and a starting utilization of
49.8%. The keep-out is centred at x = 81.648 um, y = 56.700 um.

Revision B
~~~~~~~~~~

Revision B is 189.810 x 113.400 um, revision A's height and 3,515 sites of
its 0.054 um grid, so that the die (21,524.5 um2) stays under 93% of
revision A's 23,147.2 um2. It is built from revision A's synthesized netlist
and chain order under the same constraints, and only the outline, the macro
places, the power grid, placement and routing differ. The pins and the
keep-out are placed from revision A's width, so the west, north and south
pins and the keep-out do not move, and the east edge has no pins.

The record band stays where it is, because it was spread over the west 92%
of revision A's width and revision B's core ends 0.9 um beyond that line.
The table RAMs keep their height, their orientation and the first pair's
place, but the second pair closes up to one 10.8 um channel behind the
first, at x = 139.914 and 159.084 um. With revision A's spacing the last
table RAM would stand 11 um from the new core edge with its back to it.
The read data of every table RAM go to the registers beside the victim
buffer and its writes come from the intake, both in the west, so the move
shortens those buses by 10 um and leaves 21 um at the east edge for the
configuration unit and the east bank's logic.

Starting utilization rises from 50.0% to 53.8% at the floorplan. The same
7,938 um2 of scan-swapped cells, 111 um2 of tap cells and 2,996 um2 of
register files stand on 20,513 um2 of core less the keep-out (187.650 x
111.240 um less 361 um2), against 22,105 um2 in revision A.

Power grid
----------

The grid uses M1 and M2 followpin rails, straps on M5 to M7, and M8 and M9
straps from the top, where the block's supply pins are. Each macro gets a
macro grid that reaches its M4 supply pins. Static IR drop must stay within
3% per rail, with 2.0 mW for each 64x64 macro and 3.0 mW for each 128x64
macro. The block is one level, so the whole 3% belongs to it until chip
integration divides it between the levels.

Test
----

Every flop is swapped to an ``SDFH`` scan flop after the floorplan, and
eight chains are stitched by placement after global placement, each within
5% of the others' length. Each chain holds its ``core_clk`` flops first
and its ``cfg_clk`` flops after them, and a lockup latch clocked by the
launching ``core_clk`` flop's clock is placed where it passes from one to
the other. No chain ends on a synchronizer's first stage. The clock gates,
the register files' gates included, take ``scan_en`` as their test enable.
Revision B reuses revision A's chain order, so its netlist is revision A's.
