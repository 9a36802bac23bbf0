Gaultheria-SRC design review
============================

The plan was reviewed before any design work against the owner's
requirements. Each finding below has a failing case, a fix that is now part
of the specification, and the bench run or flow run that covers it. Bench
runs are named by their plusargs (``test=NAME``) in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With ``cpl_ready`` registered, completion A is taken in cycle *t* but shows again in *t+1* and is taken twice. Waiting for the registered ready halves the rate to 500 per 1,000 cycles, below 571. The AXI responses fail the same way.
     - ``cpl_ready`` drives the load enable of the completion register directly (655 ps left after the port budget). A queue behind the register lets the resolver stall from a register. ``axil_bready`` and ``axil_rready`` do the same.
     - bench ``test=review``: random ``cpl_ready``, each ID completed exactly once; ``test=workload`` figure ``cpl_per_kcycle``
   * - R2
     - serious
     - With ``req_valid`` registered, requests taken in cycles *t* and *t+1* get the same ID, or the intake offers an ID every second cycle (500 per 1,000).
     - ``req_valid`` advances the ID register directly (715 ps left).
     - bench ``test=review``: back-to-back requests get unique IDs; ``test=workload`` figure ``alloc_per_kcycle``
   * - R3
     - serious
     - An allocate of line L accepted four or six cycles after the final vote is missed by the completion for L in cycle 7. A completion stalled for 200 cycles misses an allocate made while it waits.
     - The race flag covers operations accepted two or more cycles before the completion first shows. Every resolution past the compare applies allocates and retires until it is loaded into the completion register.
     - bench ``test=race``: allocate and retire of the completing line at every offset, with and without a stalled ``cpl_ready``; Murphi pipeline model
   * - R4
     - serious
     - A bank with one done entry takes final votes for Q and R in consecutive cycles; R is pushed into a full queue, lost, times out with every vote in and leaks.
     - A bank takes an operation only if its done queue has a place after counting the operation in its merge stage.
     - bench ``test=review``: four entries completing in one cycle with ``cpl_ready`` low; Murphi pipeline model
   * - R5
     - serious
     - A victim-buffer entry's clock gate opens only on allocate or retire, so during reset its flops are never clocked and a valid bit that powered up at 1 stays 1.
     - Every clock gate's enable is ORed with its domain's reset.
     - ``make four-state``: Icarus run from both resets with no unknown control output after reset; ``signoff`` ``gatesim`` on the synthesized and the final netlist of both revisions in route 07: every bench test passed from three random starting states and from all ones
   * - R6
     - serious
     - With ``cpl_ready`` low past the timeout, complete entries time out and get a second completion, and entries whose final votes wait in a link FIFO complete with a partial record.
     - Done entries do not age, the age tick pauses while the completion port is stalled or a link head is held back, and a timed-out or quarantined entry never completes again.
     - bench ``test=timeout``: long ``cpl_ready`` stall with the timeout armed, then a real timeout with late votes and quarantine
   * - R7
     - moderate
     - With 64 entries held, a registered ``wb_ready`` either refuses the retire that would free an entry or lets an allocate overwrite a live entry.
     - ``wb_ready`` depends on reset alone. The home agent names the entry, holds at most ``VB_DEPTH`` and reads the depth over AXI. Illegal operations are dropped, counted and flagged.
     - bench ``test=errors``: full victim buffer with retire and an illegal allocate
   * - R8
     - moderate
     - After a core reset alone, a stale vote for ID 0 merges into the new request that took ID 0, naming a wrong owner.
     - The intake stays closed after a core reset until ``START`` is written, and every vote until then is dropped and counted.
     - bench ``test=core_reset``: reset in mid-traffic, stale votes after release, first request after ``START``
   * - R9
     - moderate
     - ``cfg_rst_n`` falls and on the next edge the AXI master completes a write while the registers load their reset values, so ``BVALID`` never comes. The request and writeback ports fail the same way.
     - Both reset edges are synchronized, ready outputs fall one edge before the logic enters reset and rise one edge after it leaves. The AXI master shares ``cfg_rst_n``.
     - bench ``test=core_reset`` and ``test=cfg_reset``: a transfer offered on every edge around assertion and in the first cycle after release
   * - R10
     - serious
     - Sizing the die from 7,000 um2 of placed cells gives 36 to 43% starting utilization instead of 50%.
     - The core is sized from the synthesized, scan-swapped area, and utilization excludes the keep-out.
     - floorplan check in CI: utilization of the placed design
   * - R11
     - moderate
     - Half of the victim buffer lands east of the keep-out and its compare spans 120 um.
     - The address table moves to the south edge east of the keep-out; the west side below the banks holds the victim buffer and the intake.
     - placement picture and the floorplan check's macro arrangement item (placement 04); the compare path met with the rest of the design after placement, and its own slack is not recorded yet

Three points came up without a failing case and are now stated in the
specification: the first-vote flag clears on the edge that writes the first
record, how quarantined entries meet a peer-mask change (settled by the
protocol model check below), and the static IR drop, which depends on strap
widths and pitches that the power grid sets and its first sign-off run
measures.

Protocol model check
--------------------

The Murphi models (*Protocol model check*) found two more faults after the
review. They were fixed the same way and are covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - Entry 1 is taken under peer mask {1}, software writes 0 to
       ``PEER_MASK``, entry 1 times out and is quarantined, and the mask
       change takes effect. Socket 1's late vote is then dropped as
       ``VOTE_MASK``. With the check relaxed, an entry quarantined under
       {1, 2} is freed by socket 1 alone after a change to {1}, and socket
       2's old vote merges into the next request on that ID.
     - Quarantined entries hold back a peer-mask change like every other
       entry that is not free, and ``RELEASE`` frees them when their votes
       are lost.
     - message model (a copy without the hold-back fails in nine steps);
       bench ``test=mask``: a quarantined entry holds the change until its
       late votes or ``RELEASE``
   * - M2
     - serious
     - An allocate accepted four cycles after the final vote sits in the
       writeback port register while the resolution is compared, and
       reaches the victim buffer only after it, so the completion in cycle
       7 misses it (the case of R3).
     - The compare applies the port register too.
     - pipeline model (a copy without it fails in eight cycles); bench
       ``test=race``

Second review
-------------

A second reading of the plan against the requirements gave six more
cases. Each was run on the design as it then stood. Four were already
handled by the specification and the RTL, and two were faults that are now
fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - An allocate of the completing line accepted three cycles before the
       completion shows sits in the writeback port register during the
       compare and is written only after it, so the plan's pipeline
       reports no race. A retire at that offset leaves a false race.
     - Already handled: the compare applies the port register (M2).
     - bench ``test=race``: allocate and retire at every offset from
       *T-8* to *T+3*, and with ``cpl_ready`` held, race flag as specified
   * - S2
     - serious
     - The final vote completes an expired entry, and in the next cycle
       the bank injects the entry's timeout from its one-cycle-old
       candidate. The entry goes from done to timeout issued, its own
       completion then quarantines it, and the ID leaks until
       ``RELEASE``.
     - Fixed: an injection moves only an entry that is still expired, and
       a timeout operation that meets an entry that is no longer waiting
       pushes nothing.
     - bench ``test=timeout``: final vote swept over 37 offsets across the
       timeout, one completion per request, and every ID reused
   * - S3
     - serious
     - A late vote completes a timed-out entry while its completion waits
       in the collector. The plan has no state for that, so the entry is
       quarantined when the completion transfers and is never freed.
     - Already handled: the tracker has a state for a timed-out entry
       whose record is complete, and the transfer frees it.
     - bench ``test=entries``: all 512 IDs with the late vote from *T-5*
       to *T+1* around the transfer, every ID handed out again without
       ``RELEASE``
   * - S4
     - serious
     - A link sender leaves its own reset some cycles after the
       collector and misses the reset credits, so the link runs short of
       credits or stops.
     - Fixed: the collector waits 32 cycles after its reset before the
       reset credits, and every sender must be out of reset within 32
       cycles of ``core_rst_n`` rising.
     - bench, every run: senders released 0 to 32 cycles late at boot;
       ``test=core_reset``: eight resets in mid-traffic with delays from
       0 to 32, full rate afterwards
   * - S5
     - serious
     - With quarantined entries ignored by a peer-mask change, a late
       vote completes an entry under the new mask, the ID is reused, and
       another socket's old vote merges into the new request. A
       configuration reset to mask 0 drops the late votes instead.
     - Already handled: quarantined entries hold the change back (M1), so
       late votes are judged against the mask of their request.
     - bench ``test=mask``: change pending until the last late vote, and
       a configuration reset with three quarantined entries
   * - S6
     - serious
     - Only ``core_rst_n`` is asserted and software writes ``START``. The
       AXI slave, on the other clock, accepts the write and answers
       ``OKAY``, but the core is in reset and the write is lost.
     - Fixed: the AXI4-Lite ready outputs follow the core's reset too, and
       an access that the core reset overtakes is answered with
       ``SLVERR`` and has no effect.
     - bench ``test=axi``: write and read offered at every ``cfg_clk``
       edge around a core reset, in both clock phases

Revision B floorplan
--------------------

Revision B's floorplan was checked before its first run from the
requirements, the specification and a description of the new floorplan
(outline, macros, grid, feed points and area) alone. The check worked the
area and routing at about 55%, the keep-out at 43% of the new width, the
east band and the drop with fewer feed points.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - Revision A already missed the 3% drop at the record RAMs, and
       revision B carries 7.8% more cell current per unit of area on the
       same grid with no plan to strengthen it. Bank 0's record RAM stays
       the worst, 41 um from its nearest VSS point.
     - Fixed for both revisions: wider M8 and M9 straps and each register
       file's own M5, M6 and M7 straps (grid 01).
     - grid 01 estimate on revision B's placement (13.0 and 14.6 mV
       against 29.9 and 28.5 mV on the old grid); ``signoff`` ``ir`` on
       revision B in route 07: 1.56% VDD (10.9 mV), 1.57% VSS (11.0 mV),
       passed
   * - B2
     - moderate
     - With the VSS pads east of the edge gone, the east end is fed from
       one side only. The drop east of table RAM 3 and at bank 7's east
       room grows by up to 2.4 times in the reviewer's M8 and M9 model.
     - Not changed. The estimate on revision B's placement finds the
       worst VSS drop at table RAM 1, not in the east, at 14.6 mV.
       Placement blockages in the east are held back until ``signoff``
       reads the drop there.
     - grid 01 estimate on revision B's placement; ``signoff`` ``ir`` on
       revision B in route 07: the worst VSS drop, 11.0 mV, is at
       (131.652, 25.38) um, 58 um west of the east edge, and the worst
       VDD drop at the record RAMs' clock buffer (78.3, 105.57) um
   * - B3
     - moderate
     - The wide gap between revision A's table pairs held 316 um2 of
       cells (configuration unit, core control, resolver). Closing the
       pairs up leaves them no named place, and core control in the
       south-east corner would stretch the peer mask and age tick to
       bank 0 to about 238 um.
     - Not changed: the placer puts them, and timing after the clock
       tree and global routing judges the result.
     - revision B's placement, clock tree and global route timing:
       route 07 read setup +8.4 ps at global routing and +32.5 ps on the
       routed database; ``signoff`` ``slack`` on revision B in route 07:
       setup +22.0 ps, hold +7.7 ps, passed
   * - B4
     - minor
     - About 266 nets may cross table RAM 0 on M6 if the read
       multiplexer sits by the victim buffer, against about 220 usable
       tracks.
     - Not changed: revision A routed the same crossing without
       overflow.
     - revision B's global route overflow: none in routes 05 and 07, and
       0 markers after detailed routing; ``signoff`` ``drc`` and
       ``routing`` on revision B in route 07 passed
   * - B5
     - minor
     - Revision A's chain order in revision B's placement stretches the
       hops of about 800 moved flops, 6 to 10% more scan wire.
     - Accepted: the chain order is frozen with the netlist, so that
       revision B's netlist is revision A's.
     - revision B's scan shift simulation and hold repair
   * - B6
     - minor
     - The floorplan description gave revision A's east VSS strap at
       197.480 um and the share of bank 7's room that table RAM 3 would
       take as 44%.
     - The feed points are now generated from the database, so no
       hand-written strap position remains.
     - ``make feed-points-check`` in CI

Register-file clock gating
--------------------------

Release 1.1 drives each register file's read and write clocks through a
clock gate of its own (*Gaultheria-SRC specification*, *Memories*). The
change brings the failing cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A read on an edge whose read gate is shut returns the data of the
       macro's previous read, and a write on an edge whose write gate is
       shut is lost. An enable taken from a coarser or a later condition
       than the macro's own would do this on some edges.
     - Each gate is enabled by exactly the enable of its own macro pin,
       ORed with the logic reset, and opened by ``scan_en`` in shift.
     - every bench run of ``design.json`` on the gated RTL; the
       ``faults`` check plants a read gate that opens on the write enable,
       in a record RAM and in a table RAM, and each must fail ``bench``;
       ``make regfile-activity`` counts each pin's rising edges and fails
       if they differ from its sampled enable
   * - G2
     - serious
     - A gate adds about 100 ps at the slow corner, so a register file
       hung behind it where its old clock buffer stood is clocked up to
       42 ps after its merge registers. Hold repair at the write data then
       puts delay cells on the read-merge-write loop, which lost about
       230 ps of setup slack in the clock tree trial.
     - A record RAM's gates take their clock from the net of their bank's
       merge gate, so that the RAM is clocked ahead of the merge registers
       by the merge subtree's buffers.
     - ``make loop-timing`` after the clock tree, against release 1.0's
       tree (clock tree 04), and on route 08's final database of revision
       A: record write data +255.8 ps, read data +212.7 ps, write in
       flight +310.3 ps; ``signoff`` ``slack`` on that database, setup
       +17.9 ps, passed; the same on route 09's final databases (release
       1.1): A as route 08, B +286.1, +244.5 and +329.1 ps, ``signoff``
       setup +17.9 ps (A) and +26.9 ps (B), passed
   * - G3
     - moderate
     - The table RAMs' read enable is the resolver's grant decoded by
       ``id[8:7]``, which reaches its gate late in the cycle.
     - Kept as the fine enable. Its slack is read after the clock tree and
       at sign-off, and a coarser enable (any grant) is the fallback.
     - ``make loop-timing``: +33.6 ps after revision A's clock tree and
       +34.9 ps on route 08's final database; on route 09's, +34.9 ps (A)
       and +26.9 ps (B); ``signoff`` ``slack``, passed in route 09
   * - G4
     - serious
     - The table RAMs' write gates, fed where their read gates are, clock
       the write pins 39 ps after the intake registers that launch the
       write data, and the routed hold at those pins read -0.58 ps at the
       fast corner in route 08.
     - The write gates are fed four levels above the leaf through a
       buffer of their own, about 30 ps earlier.
     - route 08's second routing of revision A: hold +10.25 ps on the
       routed database, +20.0 ps at the table RAMs' pins; ``signoff``
       ``slack``, hold +10.2 ps, passed; route 09 (release 1.1):
       ``signoff`` hold +10.2 ps (A) and +11.7 ps (B), passed

Release 1.2 ECO
---------------

Release 1.2 adds the ``RACES`` counter to release 1.1's routed layouts by
ECO (*Gaultheria-SRC interface*, *Registers*). The rows below are the ways
in which such an ECO fails, each with the test or run that covers it. The bench runs are those of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - A race completion is taken on the edge on which a core reset
       starts. Its count strobe, registered on that edge, would add one to
       a counter that the reset has just cleared.
     - The strobe register and the counter take the core's logic reset, so
       a strobe from the last edge before the reset is cleared with the
       counter.
     - bench ``test=core_reset``: ``RACES`` read under traffic before a
       mid-traffic core reset, then 0 after it and after each later
       reset; ``test=cfg_reset``: races taken while ``cfg_rst_n`` is low
       are all kept
   * - E2
     - moderate
     - An increment falls on the edge of a read of ``RACES``, and the read
       returns a value from outside the cycles of the read.
     - The read multiplexer takes the counter straight from the core flops
       on the sampling edge, as for the other counters.
     - bench ``test=race``: a held race completion taken on each cycle from
       8 before to 6 after the read's accept edge, each value checked
       against the read-window rule
   * - E3
     - serious
     - A new flop is left out of the scan chains or off the clock tree.
       Shift then skips it, or it is never clocked.
     - ``flow/eco_function.tcl`` puts each new flop into the chain link of
       its clock that it lengthens least and writes the chain file again,
       and hangs it on the leaf net of the nearest flop with the same
       clock root.
     - ``make eco-scan-shift`` (trace and shift of every chain on the ECO
       database against the new chain file), ``make eco-scan-shift-bad``
       (a chain file without a new flop must fail); ``signoff``
       ``frozen`` with the new flops listed as the only new sinks
   * - E4
     - serious
     - A new scan hop between two neighbouring flops misses hold at the
       fast corner in shift mode.
     - The ECO puts delay cells in front of every endpoint of a changed
       net that is under 18 ps of hold on the session's estimate.
     - ``signoff`` ``slack`` (both modes, both corners) on the ECO
       databases; ``make eco-timing`` at the changed endpoints
   * - E5
     - serious
     - A start cell is moved or removed by the legalizer, or a gate that
       is still needed is swept with the dead ones.
     - Every start cell is locked while the new cells are legalized, and
       only gates that drive nothing are removed, back from the rewired
       pins. Equivalence proves the result against the patched RTL's
       netlist.
     - ``signoff`` ``frozen`` (``placement``, ``clock_tree``) and the goal
       ``cells_moved`` of 0; ``signoff`` ``equiv`` against the patched
       netlist
   * - E6
     - serious
     - New logic on an input port is tied to the port's own net, where the
       port's first cell is a hold buffer rather than a port buffer, so
       the port meets logic with no buffer between.
     - The ECO takes a port's signal from behind its one first cell, a BUF
       or a hold buffer (HB), and stops with an error on any other port
       load.
     - eco 02 (``runs/eco-02.rst``): ``signoff`` ``electrical`` failed
       ``port_buffers`` on ``axil_araddr[2]``, ``axil_awaddr[4]`` and
       ``axil_awvalid`` before the fix; eco 03 (``runs/eco-03.rst``):
       ``port_buffers`` passed on both revisions' ECO databases
   * - E7
     - serious
     - The detailed router changes wires of clock nets that the ECO never
       touched, and routing them again moves clock arrival far from the
       change: hold at ``u_victim.op_addr[18]`` fell by 5.6 ps, to
       +9.96 ps, under release 1.2's +10 ps.
     - Every net that keeps its wires is held while the router runs
       (``flow/eco_hold.tcl``): its wires are detached, and special wires
       of the same shapes stand in for them, which the router never
       routes; afterwards each net gets its own wires back and the stage
       stops if any differ. Violations that name only held nets, supply
       nets and old cells are left, and no held net is routed again for
       them.
     - eco 02 (``runs/eco-02.rst``): ``make eco-timing`` before and after,
       and ``signoff`` ``slack`` on revision A's ECO database, before the
       fix; the trials and the release run in eco 03 (``runs/eco-03.rst``)
       after it, in which revision A's ECO kept hold at +10.25 ps, the
       base database's figure, and passed ``routing`` with 0 markers;
       ``make eco-hold-check``, which fails when two held nets' wires are
       swapped. Revision B's ECO failed for the reason in E10
   * - E8
     - moderate
     - A fault in the ``RACES`` counter's upper bits, or in their path to
       the read data, shows only after 2^k race completions. No bench run
       counts that far, so a bench alone misses it: ``signoff``'s mutants
       draws leave ``race_count[26]`` stuck at 0 surviving.
     - Two proofs from any start state on the patched RTL: one edge of the
       counter (0 on a core reset, else the count plus the strobe, modulo
       2^32) and a read of ``RACES`` through the read multiplexer, in all
       32 bits.
     - ``make eco-counter`` (``tests/eco_counter/``), and ``make
       eco-counter-bad``, in which bit 26 stuck at 0 in the counter and in
       the read gives a counterexample to each proof; ``make eco-mutants``
       (review draws over the four changed modules) in eco 03
       (``runs/eco-03.rst``). ``signoff``'s own mutants check does not read
       the proofs, and its survivor there stays listed
   * - E9
     - moderate
     - The ``RACES`` decode or read arm also matches a word one address
       bit away from 0x038, so a read of that unmapped word returns the
       count with ``SLVERR``. While the count is 0, no read shows it.
     - The read multiplexer compares all ten word bits of the offset, as
       for every register.
     - bench ``test=race``: with races counted, the eight unmapped words
       one address bit away from ``RACES`` are read, and the read monitor
       requires ``SLVERR`` with 0 from each; ``make eco-mutants`` in eco
       03 (``runs/eco-03.rst``): ``read_offset[3]`` stuck at 1 in the
       ``RACES`` arm survived before this test and is caught with it
   * - E10
     - serious
     - An ECO routing attempt runs on past the pass where the change's
       own violations are gone, since the violations between held shapes
       never reach 0. In its late passes the router routes changed nets
       across held wires without a violation that names them, and the
       layout gets shorts and long wires: revision B's ECO in eco 03, after
       passes 17 to 24 of its second attempt, had 58 routing markers, 10
       LVS shorts and 24 pins over the slew limit.
     - Open. The attempts must end before the router's late passes; from
       eco 03's counts (revision A clean at pass 4, revision B at pass 5,
       both steady through pass 16 and revision B's rising at pass 17), a
       first attempt to pass 6 is the candidate. Tried on revision B's
       placed ECO database after the run (eco 03, *Trial after the run*):
       one attempt, ``routing``, ``lvs`` and ``drc`` passed. Not yet in
       the flow or through a release run. The slew miss on ``net7793``
       stayed: it comes from the beside net's new wires, and is open.
     - ``signoff`` ``routing``, ``lvs``, ``drc`` and ``electrical`` on
       revision B's ECO database in eco 03 (``runs/eco-03.rst``), which
       failed
   * - E11
     - moderate
     - The ECO's slew repair buffers every load of a changed net, old
       loads included, and its timing estimate reads only the endpoints
       on changed nets. A path through an old load then slows where no
       estimate looks: in revision B's ECO, ``test_mode`` to the enable of
       ``g_bank[0].u_bank.u_records.u_read_gate`` gained a 56.6 ps
       buffer.
     - Open: buffer only the new loads of a net that old cells also load,
       and time every endpoint behind a buffered net.
     - ``make eco-timing`` on revision B in eco 03: -17.2 ps on that
       endpoint with the SDC's input delay; ``signoff`` ``slack`` passed
       it (+21.0 ps) under the port budget of the sign-off configuration
