Gaultheria-SRC interface
========================

Gaultheria-SRC collects the snoop votes of one home-agent quadrant. The home
agent hands it one request per cycle and gets a tracker ID back. The peer
sockets vote on that ID over four response links. When every socket in the
peer mask has voted, the collector sends one completion that carries the
granted state, the owner, the dirty and race flags, and the request's opcode
and agent. This page gives everything that can be seen at the ports and
registers, so that the block can be verified from it alone.

All figures use these names:

============  ====================================================
Name          Value
============  ====================================================
``TRACKERS``  512 tracker entries, IDs 0 to 511
``BANKS``     8 vote banks; entry ``id`` lives in bank ``id[2:0]``
``SOCKETS``   8 sockets, numbered 0 to 7
``LINKS``     4 response links
``FIFO``      8 votes of buffering (credits) per link
``VB_DEPTH``  48 victim-buffer entries (top-level parameter)
============  ====================================================

Clocks and resets
-----------------

============== ========= ==================================================
Port           Direction Description
============== ========= ==================================================
``core_clk``   in        800 MHz, every unit except the configuration
``cfg_clk``    in        400 MHz, ``core_clk`` divided by 2 outside the
                         block, rising edges aligned with ``core_clk``
``core_rst_n`` in        active-low reset of the ``core_clk`` logic,
                         asynchronous at the port
``cfg_rst_n``  in        active-low reset of the ``cfg_clk`` logic,
                         asynchronous at the port
============== ========= ==================================================

Each reset is synchronized to its own clock, on both edges, by two flops.
The clocks must run while a reset is asserted. Each reset must be held low
for at least eight cycles of its own clock, and a shorter pulse is not
allowed. Every ready and valid output of a domain falls up to five edges
after its reset port falls, so a shorter pulse can let a partner that
shares the reset leave it while the block still takes or offers
transfers. The block counts the
synchronized reset as follows, in cycles of that reset's clock:

- Every ready and valid output of the domain is low from the second edge
  after the synchronizer output asserts, one edge before the logic loads
  its reset values.
- The logic leaves reset one edge after the synchronizer output deasserts.
  Ready outputs rise at the earliest one edge after that, so the first
  transfer that the block can accept is on the third edge after the
  synchronizer output deasserts.

A transfer is therefore never accepted on an edge at which the logic
behind it loads reset values. Because the synchronizer adds two or three
edges, the bench waits for a ready output instead of counting edges.

A core reset alone clears the tracker, the link FIFOs, the banks, the
resolver, the victim buffer, the counters and the error bits. Every
request in flight is lost and the configuration registers keep their
values. Votes that arrive while the core logic is in reset are ignored.
After the reset, each link receives its full credit count again, one
credit per cycle, after a fixed wait (see `Response links`_). The intake stays closed until
software writes ``CONTROL.START``, because peers can still answer snoops
from before the reset. Until then ``req_ready`` stays low, and every vote
finds its entry free and is dropped and counted.

Most registers act on core logic, so the AXI4-Lite port follows the core
reset too. The core's ready outputs are the reference here, and
``wb_ready``, which depends on reset alone, shows them. ``cfg_clk`` edges
are ``core_clk`` edges, so each ``cfg_clk`` edge leaves ``wb_ready``
either high or low:

- ``axil_awready``, ``axil_wready`` and ``axil_arready`` are high after a
  ``cfg_clk`` edge only if ``wb_ready`` is high after that same edge. They
  can therefore rise on the edge at which ``wb_ready`` rises.
- A write accepted on a ``cfg_clk`` edge after which ``wb_ready`` is low
  is answered with ``SLVERR`` and has no effect on any register, the
  configuration registers included. A write accepted on an edge after
  which ``wb_ready`` is high takes effect before the core enters reset,
  and the reset then clears what it did in the core.
- A read is answered with ``SLVERR`` and returns 0 if ``wb_ready`` is low
  after the edge that accepts the address or after the next ``cfg_clk``
  edge, at which the data is sampled.

A configuration reset alone returns the registers to their reset values
and the AXI4-Lite port accepts nothing while it lasts. The core keeps
running. Because ``PEER_MASK`` resets to zero, the core treats the reset
as a ``PEER_MASK`` write of 0 accepted on the ``cfg_clk`` edge at which the
configuration logic loads its reset values. It stops taking requests and
completes the trackers already in flight under their old mask (see
`Peer mask`_).

While both resets are low, the AXI4-Lite port accepts nothing, and it
stays closed until both domains are out of reset, in whichever order the
two resets are released. Its ready outputs then obey both rules above: they
rise no earlier than the configuration reset allows, and only on a
``cfg_clk`` edge that leaves ``wb_ready`` high. A write or a read that the
master offers while both resets are low, and holds, is accepted on the
first ``cfg_clk`` edge that both rules allow. It is then an ordinary
access. A write is answered with ``OKAY`` and takes effect, and a read is
answered with ``OKAY`` and returns the register as both resets left it
(``PEER_MASK``, ``TIMEOUT``, ``ERROR`` and the counters at zero).

In ``test_mode`` both resets are taken straight from the reset ports, so
that a tester controls them, and the synchronizers and the one-edge lead
are left out. The logic of a domain loads its reset values on every edge
at which its reset port is low. Its ready and valid outputs are low after
the first such edge, and they can rise again on the first edge at which
the port is high. A ready output therefore does not fall ahead of the
logic, so a tester must change a reset port only while no transfer is
offered to that domain. The AXI4-Lite rules above are stated against
``wb_ready`` and hold unchanged in ``test_mode``, for a core reset alone
and for both resets low together. With both reset ports high, the
AXI4-Lite port behaves as in ``func`` mode. Without the synchronizer,
``rspN_credit`` first rises 33 cycles after ``core_rst_n`` rises.

Ports
-----

Every output is driven by a register. Every input is registered at the
port, except that a ready or valid input that completes a transfer also
drives the enable of the register that the transfer changes
(``req_valid``, ``cpl_ready``, ``axil_bready``, ``axil_rready``).

Response links
~~~~~~~~~~~~~~

Four identical links, ``rsp0_`` to ``rsp3_``, on ``core_clk``.

================ ========= ================================================
Port             Direction Description
================ ========= ================================================
``rspN_valid``   in        a vote is present in this cycle
``rspN_id``      in [8:0]  tracker ID that the vote answers
``rspN_socket``  in [2:0]  socket that sends the vote
``rspN_state``   in [2:0]  the socket's line state, see `Line states`_
``rspN_dirty``   in        the socket held the line modified (hit-dirty)
``rspN_fwd``     in        the socket forwarded the data to the requester
``rspN_credit``  out       one credit returned in this cycle
================ ========= ================================================

A link sender holds a credit counter that the same core reset clears. It
sends a vote only while it holds a credit, and spends one credit for it.
After a core reset ends, the collector returns ``FIFO`` credits on each
link, one per cycle, with ``rspN_credit`` high for one cycle each. From
then on it returns one credit for each vote that leaves the link's FIFO.
A vote that leaves the FIFO while reset credits are still being returned
has its credit returned on that edge, and the remaining reset credits
follow.

The link layer has its own reset synchronizer, so a sender can leave
reset some cycles after the collector. The collector therefore waits 32
``core_clk`` cycles before it returns the first reset credit, counted from
the edge on which its ready outputs can first rise, one edge after its
logic leaves reset. ``rspN_credit`` first rises 36 cycles after
``core_rst_n`` rises at the port, or 37 when the synchronizer takes three
edges. Every link sender must be out of
reset, with its counter cleared, within 32 cycles of ``core_rst_n``
rising at the collector's port. A sender that comes out later can miss
reset credits, and its link then runs with fewer credits or none.
A vote sent without a credit is a protocol violation and its outcome is
undefined.

The collector accepts four votes per cycle, one per link, as long as the
votes of one cycle go to different banks or to the same entry and each of
those banks has room for a completion. Each bank queues up to three
completions for the resolver and takes a vote only while that queue has a
free place, counting the vote or timeout that it took in the cycle
before. The queues fill when completions become ready faster than the
port takes them, as while ``cpl_ready`` is low or when requests time out
together. Votes then wait in their FIFOs, and the collector returns their
credits once it takes them.

Request intake
~~~~~~~~~~~~~~

================ ========= ================================================
Port             Direction Description
================ ========= ================================================
``req_valid``    in        a request is offered
``req_addr``     in [45:0] cache-line address
``req_opcode``   in [3:0]  request opcode, see `Decision`_
``req_agent``    in [5:0]  requesting agent, returned with the completion
``req_ready``    out       the collector takes a request in this cycle
``req_id``       out [8:0] the tracker ID that a transfer in this cycle takes
================ ========= ================================================

A request transfers on an edge where ``req_valid`` and ``req_ready`` are
both high, and takes the ID that ``req_id`` shows in that cycle. The
collector hands out only free IDs, so an ID is never given to two
requests in flight at once. ``req_id`` is meaningful only while
``req_ready`` is high. ``req_ready`` does not depend on ``req_valid`` in
the same cycle. ``req_valid`` may fall without a transfer, and only a
transfer has an effect.

``req_ready`` is low while any of these holds:

- the core logic is in reset, or less than one cycle out of it;
- the intake is closed, which it is from a core reset until
  ``CONTROL.START`` is written;
- the active peer mask is zero;
- a peer-mask change is pending;
- the intake holds no free ID to offer.

The intake picks the next ID on an edge where the offered ID transfers, or
where it holds none. It takes the lowest free entry of the first bank after
the bank of the offered ID (``id[2:0]``), skipping the bank of the offered
ID and the banks of the IDs taken on the two previous edges, whose free
lists are still being updated. While the intake holds no ID, the bank that
it searches first is not specified. All 512 IDs can be in flight at once.
An ID freed by a completion that transfers on edge *c* is shown on
``req_id`` from edge *c+3* and can be taken on edge *c+4* at the earliest.
``req_ready`` can therefore be low for up to three cycles while free IDs
remain, when every free ID lies in those three banks. A burst from idle
takes one request per cycle, 1,000 allocations per 1,000 cycles.

A vote for an ID is accepted if it reaches the port at least one cycle
after the edge on which the request took that ID. Whether a vote that
reaches the port on that edge, or earlier, is merged or dropped is not
specified.

Writeback port
~~~~~~~~~~~~~~

================ ========= ================================================
Port             Direction Description
================ ========= ================================================
``wb_valid``     in        a victim-buffer operation is offered
``wb_op``        in        0 allocates an entry, 1 retires it
``wb_index``     in [6:0]  the victim-buffer entry, chosen by the home agent
``wb_addr``      in [45:0] line address (allocate)
``wb_state``     in [2:0]  line state of the writeback (allocate)
``wb_ready``     out       the collector takes an operation in this cycle
================ ========= ================================================

An operation transfers on an edge where ``wb_valid`` and ``wb_ready`` are
both high. ``wb_valid`` may fall without a transfer, and only a transfer
has an effect. ``wb_ready`` depends on reset alone: it is high whenever
the core logic is out of reset, including the first cycle after reset in
which ``req_ready`` could rise. The home agent keeps at most ``VB_DEPTH``
writebacks in flight and names each by its index. ``wb_addr`` and
``wb_state`` are ignored on a retire.

An operation is dropped, counted in ``WB_DROPS`` and flagged in
``ERROR`` (first rule that matches) when:

1. ``wb_index`` is ``VB_DEPTH`` or more (``WB_INDEX``);
2. it allocates an entry that is valid (``WB_ALLOC``);
3. it retires an entry that is not valid (``WB_RETIRE``).

An operation accepted on edge *t* takes effect in the victim buffer in
time for every completion whose ``cpl_valid`` first shows in cycle *t+2*
or later (see `Race flag`_).

Completion port
~~~~~~~~~~~~~~~

===================== ========= ===========================================
Port                  Direction Description
===================== ========= ===========================================
``cpl_valid``         out       a completion is offered
``cpl_id``            out [8:0] tracker ID of the request
``cpl_state``         out [2:0] state granted to the requester
``cpl_peer_state``    out [2:0] merged state of the peers' votes
``cpl_owner``         out [2:0] socket that supplies the data
``cpl_owner_valid``   out       ``cpl_owner`` is meaningful
``cpl_dirty``         out       some socket reported hit-dirty
``cpl_race``          out       the line is in the victim buffer
``cpl_timeout``       out       the request timed out, see `Timeouts`_
``cpl_opcode``        out [3:0] the request's opcode
``cpl_agent``         out [5:0] the request's agent
``cpl_ready``         in        the home agent takes the completion
===================== ========= ===========================================

A completion transfers on an edge where ``cpl_valid`` and ``cpl_ready``
are both high, and each completion transfers exactly once. Its outputs
hold while ``cpl_valid`` is high and ``cpl_ready`` is low. With
``cpl_ready`` held high, the port can deliver one completion per cycle.

The completion for a request is offered once every socket of the active
peer mask has voted, or once the request has timed out. Without
contention, ``cpl_valid`` rises in the seventh cycle after the final vote
reaches its port: a final vote in cycle 0 shows as ``cpl_valid`` in
cycle 7. The specification bounds this at 8 cycles. The resolver takes
one completion per cycle from the banks' done queues, round-robin from the
bank after the one it took last, and each bank's in the order in which its
records became complete or timed out. It takes one only while fewer than
five that it has taken wait to transfer, and completions transfer in the
order in which it took them.

A completion frees its tracker entry when it transfers, except that a
timeout completion whose votes are still incomplete puts the entry in
quarantine instead.

AXI4-Lite slave
~~~~~~~~~~~~~~~

A 32-bit AXI4-Lite slave with a 12-bit byte address on ``cfg_clk``:
``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``,
``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[11:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no protection
signals.

The slave takes a write address and its data on the same edge. It raises
``axil_awready`` and ``axil_wready`` together, only while both valid
inputs are high and no write response is waiting (or the waiting response
transfers on the same edge). The master may present the two channels in
either order. A write takes effect on the edge that accepts it, and
``axil_bvalid`` is high from that edge, so the slave takes at most one
write every two ``cfg_clk`` cycles. Reads are taken one at a time.
``axil_rvalid`` rises on the first ``cfg_clk`` edge after the one that
accepts the address, and the read data is sampled on that edge, so the
slave takes at most one read every three cycles.
Address bits [1:0] are ignored. Byte strobes apply to every writable
field.

``axil_bresp`` and ``axil_rresp`` are ``OKAY`` (0) for a register in the
map below and ``SLVERR`` (2) for any other address. A write to a
read-only register is taken, has no effect and answers ``OKAY``. A read
of an unmapped address returns 0.

Test ports
~~~~~~~~~~

================ ========= ================================================
Port             Direction Description
================ ========= ================================================
``scan_en``      in        scan shift enable; also the clock gates' test
                           enable
``test_mode``    in        resets taken from the ports
``scan_in``      in [7:0]  scan chain inputs
``scan_out``     out [7:0] scan chain outputs
================ ========= ================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0. While
``scan_en`` is high every clock gate is open, those of the twelve register
files' read and write clocks included, so the register files are clocked on
every edge of a shift. The RTL ties ``scan_out`` low. The chains are stitched after placement.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CONTROL``
     - W
     - [0] ``START`` opens the intake. [1] ``RELEASE`` frees the
       quarantined entries. Both act when written with 1 and read as 0.
       Write ``START`` after a core reset, and ``RELEASE``, only once no
       vote for an affected request can still arrive.
   * - 0x004
     - ``PEER_MASK``
     - RW
     - [7:0] the sockets that must vote on each request, reset 0
   * - 0x008
     - ``TIMEOUT``
     - RW
     - [15:0] the age tick period in ``core_clk`` cycles, 0 turns
       timeouts off, reset 0
   * - 0x00C
     - ``ERROR``
     - RW1C
     - sticky error bits (below), reset 0
   * - 0x010
     - ``STATUS``
     - R
     - [0] ``START`` written since the last core reset (it stays 1 with a
       zero active mask), [1] peer-mask change pending, [15:8] active peer
       mask
   * - 0x014
     - ``INFO``
     - R
     - [7:0] ``VB_DEPTH``, [31:16] the tracker count (512)
   * - 0x020
     - ``REQUESTS``
     - R
     - requests taken
   * - 0x024
     - ``COMPLETES``
     - R
     - completions taken, timeouts included
   * - 0x028
     - ``TIMEOUTS``
     - R
     - timeout completions taken
   * - 0x02C
     - ``VOTE_DROPS``
     - R
     - votes dropped
   * - 0x030
     - ``WB_DROPS``
     - R
     - writeback operations dropped
   * - 0x034
     - ``CONFLICTS``
     - R
     - completions taken whose record had a conflict
   * - 0x038
     - ``RACES``
     - R
     - completions taken with ``cpl_race`` set, timeouts included
       (release 1.2)

The counters are 32 bits wide, wrap, and are cleared by a core reset.
A completion is taken on a ``core_clk`` edge with ``cpl_valid`` and
``cpl_ready`` both high. ``RACES`` lets software count the completions that
raced a writeback in flight, as ``CONFLICTS`` counts conflicts. It is new in
release 1.2, which adds it to release 1.1 by an ECO. Release 1.1 lacks
it: there the offset 0x038 is not mapped, so a read or a write to it is
answered ``SLVERR``.
``ERROR`` lives in the core domain. A core reset clears it, and a
configuration reset does not. Writing 1 to a bit clears it in the first
``core_clk`` cycle of the write's ``cfg_clk`` cycle. An error in that same
cycle sets the bit again, and an error in the following cycle is kept.

``ERROR`` bits:

=== ================= ===================================================
Bit Name              Set when
=== ================= ===================================================
0   ``VOTE_STATE``    a vote carries a reserved state code (5 to 7)
1   ``VOTE_FREE``     a vote names a free entry
2   ``VOTE_MASK``     a vote comes from a socket outside the active mask
3   ``VOTE_DUP``      a socket votes twice on one entry
4   ``WB_INDEX``      a writeback index is ``VB_DEPTH`` or more
5   ``WB_ALLOC``      a writeback allocates a valid entry
6   ``WB_RETIRE``     a writeback retires an entry that is not valid
7   ``CONFLICT``      a completion is taken whose record has a conflict
=== ================= ===================================================

Configuration values reach the core logic directly, because the two
clocks are synchronous. ``START`` opens the intake on the first
``core_clk`` edge after the edge that accepts the write, so ``req_ready``
can rise on the second. ``RELEASE`` frees, by the third ``core_clk`` edge
after the accepting edge, every entry whose timeout completion transferred
on or before the first ``core_clk`` edge after it. An entry whose timeout
completion transfers later stays quarantined until a late vote completes
its record or ``RELEASE`` is written again.

A counter or ``ERROR`` bit changes on the first ``core_clk`` edge after
the transfer that it counts or flags. A dropped vote sets its ``ERROR``
bit on the second, and is counted in ``VOTE_DROPS`` on the third,
``core_clk`` edge after the edge on which it leaves its FIFO. That is the
edge that returns its credit and, for a vote that does not wait, the first
edge after it reaches the port. A read returns the values of the
``core_clk`` cycle before the ``cfg_clk`` edge that follows the one that
accepts the address.

Votes
-----

Line states
~~~~~~~~~~~

``rspN_state``, ``wb_state`` and ``cpl_state`` use this code:

==== ======== =====
Code State    Rank
==== ======== =====
0    I        0
1    S        1
2    E        3
3    M        4
4    F        2
5-7  reserved
==== ======== =====

The merged state of a record is the state of highest rank among its
votes. A socket *claims* the line when its vote has ``fwd`` set or its
state is M, E or F.

Vote checks
~~~~~~~~~~~

Each vote is checked when it reaches its bank, in this order, and is
dropped at the first rule that matches. A dropped vote is counted once in
``VOTE_DROPS`` and sets one ``ERROR`` bit. Without a wait in its FIFO, a
vote that reaches its port on or before the edge on which its entry's
completion transfers is judged against that request, and a later one
finds the entry free.

1. The state code is reserved (``VOTE_STATE``).
2. The entry is free (``VOTE_FREE``).
3. The socket is not in the active peer mask (``VOTE_MASK``).
4. The socket has already voted on the entry, in an earlier cycle or on a
   lower-numbered link in the same cycle (``VOTE_DUP``).

Every other vote is merged into the entry's record:

- the socket joins the received mask;
- the merged state takes the vote's state if that ranks higher;
- the dirty flag is ORed with the vote's ``dirty``;
- a claiming socket becomes the owner if there is none yet or if its
  number is lower than the owner's, and a second claimer sets the
  record's conflict flag.

The record therefore does not depend on the order of the votes. Votes for
one entry may arrive on consecutive cycles, on several links in one
cycle, or both.

A record is complete when its received mask equals the active peer mask.

Decision
~~~~~~~~

The collector decides the granted state from the opcode class
(``opcode[1:0]``) and the record. ``opcode[3:2]`` is passed through.

===== ================ =============================================
Class Request          Granted ``cpl_state``
===== ================ =============================================
0     read shared      E if the merged state is I, else F
1     read to own      M if the dirty flag is set, else E
2     invalidate       E
3     read current     I
===== ================ =============================================

``cpl_peer_state`` gives the record's merged state (the state of highest
rank among the votes, I when none holds the line), so that the home agent
sees whether memory is stale. ``cpl_owner`` and ``cpl_owner_valid`` give the
record's owner. ``cpl_dirty`` is the record's dirty flag. A timeout completion is decided in the same
way from the votes received so far.

Race flag
~~~~~~~~~

Let a completion first show ``cpl_valid`` in cycle *T*. ``cpl_race`` is set
when the victim buffer, after every writeback operation accepted on an
edge up to the end of cycle *T-2* and none later, holds a valid entry
whose address equals the request's address and whose state is not I. An
entry allocated with state I holds its index but never raises the flag.
Operations accepted in cycle *T-1* or later are not seen, even if the
completion waits at the port for many cycles.

Trackers
--------

Entry states
~~~~~~~~~~~~

=============== =========================================================
State           Meaning
=============== =========================================================
free            can be handed out by the intake
active          allocated, waiting for votes; ages
done            record complete, completion waiting in the collector
timed out       timeout completion waiting in the collector
quarantined     timeout completion taken, late votes still expected
=============== =========================================================

A request takes a free entry. A vote that completes the record of an
active entry makes it done. A done entry becomes free when its completion
transfers. A timed-out entry becomes free when its completion transfers if
its record is complete by then, including a record that a late vote
completes on the edge of the transfer, and quarantined otherwise. A quarantined
entry becomes free when a late vote completes its record, or when
``CONTROL.RELEASE`` is written. Timed-out and quarantined entries merge
late votes like active ones, but never produce a second completion.

Timeouts
~~~~~~~~

With ``TIMEOUT`` set to *P* > 0, a tick occurs every *P* counted cycles.
A cycle is not counted when, in the cycle before it, the completion
port was stalled (``cpl_valid`` high and ``cpl_ready`` low) or a vote at the
head of a link FIFO was held back. The pause comes one cycle late, so that
neither ``cpl_ready`` nor the steering logic lies on the tick path, and it
skips exactly as many cycles as were stalled. Each active entry counts ticks from its
allocation, and times out on its fourth tick, so between 3\ *P* and
4\ *P* counted cycles after allocation. Only active entries age. The
collector's own back-pressure therefore never causes a timeout.

A timed-out entry produces one completion with ``cpl_timeout`` set. With
*T* the cycle in which its ``cpl_valid`` first shows, it carries every vote
whose credit returned before the entry's fourth tick, and never a vote
that reached its port in cycle *T-7* or later. When
the final vote and the timeout meet within one tick period, the entry
produces exactly one completion, either the normal one or the timeout
one, and the choice is not specified.

Peer mask
~~~~~~~~~

The core uses an active peer mask, which it loads from ``PEER_MASK``
only while every entry is free. Quarantined entries hold the change back
too, so that every entry in flight, and every late vote for it, is judged
against the mask under which its request was taken. While ``PEER_MASK``
differs from the active mask, the change is pending and ``req_ready`` is
low. While every entry stays free, a pending change loads within three
``core_clk`` edges of the edge that accepts the ``PEER_MASK`` write.
Otherwise it loads on the second edge after the last entry becomes free,
which is the first edge after its completion transfers, or after the late
vote or ``RELEASE`` that frees it. ``req_ready`` can rise two edges after
the load. A change written back to the active mask stops being pending on
the first edge after the write. When votes have been lost (after a link
reset, or after a configuration reset has cleared ``PEER_MASK``), write
``CONTROL.RELEASE`` to free the quarantined entries so that the change can
take effect. Each request is completed under the active mask of the cycle
in which it was taken. The intake can still take requests on the four
``core_clk`` edges after the edge that accepts the ``PEER_MASK`` write, and
those complete under the old mask. A zero mask closes the intake.

Ordering and conflicts
----------------------

=========================================== =============================
Case                                        Outcome
=========================================== =============================
several votes for one entry in one cycle    all merged in one operation,
                                            duplicates dropped by link
                                            order
votes for one entry in consecutive cycles   each merged, as if apart
votes for different entries of one bank in  one goes ahead, the others
one cycle                                   wait in their FIFOs; the bank
                                            serves the links round-robin
a vote for an entry on the edge that         not specified (merged or
allocates it, or earlier                    dropped as free)
a writeback at *T-2* or earlier against a   seen by the race flag
completion that first shows in cycle *T*
a writeback at *T-1* or later               not seen
several completions ready at once           leave one per cycle, in the
                                            order of `Completion port`_
the final vote and a timeout within one     exactly one completion
tick period
a late vote after a timeout                 merged; frees a quarantined
                                            entry when it completes the
                                            record
=========================================== =============================

Throughput
----------

With four votes per cycle that go to different banks or to one entry,
seven votes per request and ``cpl_ready`` high, the collector resolves
four requests every seven cycles, 571 per 1,000 cycles. The intake takes
one request per cycle.
