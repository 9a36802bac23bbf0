ECO 02: the first release 1.2 run, stopped after revision A's ECO failed sign-off
=================================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 9161a73,
with an empty build folder and an empty HOME, from 12:55 to 17:08 on one
15-core, 47 GB machine. It rebuilt release 1.1 for both revisions and
signed both off, then applied the release 1.2 ECO (*Gaultheria-SRC
specification*, *Releases*) to revision A's final database, where
``signoff`` failed one check. The run was stopped during revision B's ECO
routing, since revision B's sign-off would fail the same check. Release
1.2 is therefore not declared; this record gives what the run showed and
what was changed after it.

Base: release 1.1 rebuilt
-------------------------

Both base configurations gave SIGNOFF PASS, 28 checks each, with the own
checks passing beside them (floorplan check on the placed and the final
database, feed points, four-state simulation, scan trace and shift).
``record`` wrote its 17 figures to ``runs/signoff.csv``, and the file came
out the same as the committed copy from route 09, byte for byte: the
base part rebuilds release 1.1 with route 09's figures (setup +17.9 ps
and hold +10.2 ps in revision A, +26.9 ps and +11.7 ps in revision B,
65.2 and 65.5 mW).

Steps and their peak memory (``build/signoff/make-*.time``):

=============================================  ==========  ========
Step                                           Time        Peak
=============================================  ==========  ========
A: synthesis to global placement               9:26        1.6 GB
ECO: patched copy, its synthesis and cones     6:25        0.7 GB
A: clock tree, global and detailed routing     46:01       27.9 GB
B: floorplan to global routing                 23:09       2.7 GB
A: ECO of the flow, fill, report, GDS          8:35        3.3 GB
B: detailed routing to GDS                     47:00       27.4 GB
A: own checks and ``signoff`` on 2 threads     46:31       9.0 GB
B: own checks and ``signoff`` on 14 threads    13:03       10.4 GB
B: ECO placement                               2:08        2.0 GB
A: ECO placement and routing                   1:21:55     32.6 GB
A: ECO fill, final report and GDS              6:25        2.9 GB
A: ECO own checks and ``signoff`` on 7 threads 23:11       10.2 GB
B: ECO routing, stopped in its first attempt   54 minutes  n/a
=============================================  ==========  ========

The whole machine peaked at 42.8 GB (16:20: revision A's ECO sign-off
beside revision B's ECO routing).

Cone comparison
---------------

As in the trial (``runs/eco-01.rst``), ``scripts/eco_cones.py`` found 34
endpoints whose cones changed (the 32 ``axil_rdata`` bits,
``axil_bresp[1]`` and the read's mapped-offset decode), 33 new registers
(``u_control.race_count[31:0]`` and ``u_resolver.race_taken``) and 400
new gates, with 47 old nets reused inside the changed cones, each proved
equal by z3. The patch script is the trial's, line for line.

Revision A's ECO
----------------

Cells, from ``make eco-cells`` (``scripts/eco_cells.py``, run on the
clone's final DEFs afterwards), fill and decap cells aside:

- added 489: the 433 patch cells (33 flops, mapped to SDFH scan flops,
  and the 400 gates by kind as above), 33 slew buffers and 23 hold delay
  cells (HB1). In all: AND2 55, OAI22 49, AND3 39, NAND2 37, OA22 36,
  BUF 33, SDFH 33, OA222 28, OA211 25, HB1 23, INV 21, OR3 21, OR4 15,
  OAI21 14, OR2 13, AO21 12, AO22 8, AND4 6, XOR2 6, OA21 4, OA33 4,
  OR5 3, NOR2 2, AOI221 1, XNOR2 1;
- removed 237 dead gates: OA222 43, OA22 34, AO21 24, OA21 24, OA211 20,
  NOR2 17, AND2 16, OAI22 15, OR2 13, BUF 9, AND4 7, OR3 7, OR4 4, HB4
  2, AND3 1, OR5 1;
- kept cells moved or resized: 0;
- the added cells stand between x 114.3 and 156.0 um and y 1.6 and 64.8
  um, most of them in the south between the table RAMs (``runs/eco_a.png``,
  ECO cells in green).

The 33 new flops hang on 12 leaf nets of the register tree
(``clknet_leaf_405`` to ``431_core_clk_regs``), three on each of ten
leaves, two on one and one on one. 32 went into chain 2 and one
(``race_count[5]``) into chain 0, giving chains of 1093 1093 1124 1093
1092 1093 1092 1093 flops (2.9% spread, within 5%). ``make
eco-scan-shift`` traced and shifted every chain on the ECO database
against the new chain file, and ``make eco-scan-shift-bad`` failed the
chain file with ``race_count[5]`` left out, as it must.

Routing, in attempts that each start from the placed database
(``flow/eco_route.tcl``): 838 changed nets, and 1,301 nets beside them
whose M1 to M3 guides pass within 0.5 um of a new cell.

- attempt 1, passes 0 to 12 (53:40): 3,432, 675, 577, 457 and then 447
  violations in each of passes 4 to 12. Every one of the 447 names a net
  that had kept its wires: 372 are spacing against VDD or VSS on M1 and
  M2, 35 against a cell, 40 between two kept nets. 120 of the 165 nets in
  them are clock nets far from the change, among them ``core_clk``,
  ``core_clk_regs``, ``clknet_0_core_clk_regs`` and the gated clocks of
  the victim entries and the banks.
- attempt 2, passes 0 to 6 (22:53), with those 165 nets routed again
  too: 4,550, 319, 120, 4, 2, 2 and 0 violations. Peak 29.2 GB in the
  router.

``signoff`` on the ECO database (``signoff/gaultheria_src_eco.toml``):
SIGNOFF FAIL, 27 checks passed and one failed.

- ``electrical`` failed ``port_buffers``: three ports meet logic with no
  buffer between, ``axil_araddr[2]``, ``axil_awaddr[4]`` and
  ``axil_awvalid``. Each of these ports meets a hold buffer (``hold9187``,
  ``hold10463``, ``hold10921``) and no port buffer, and the ECO followed
  only a BUF when it took a port's signal, so it tied the new decode gates
  to the port nets themselves.
- ``frozen`` passed: ports, pins, pin order, outline, placement and clock
  tree unchanged but for the listed exceptions (237 removed gates, 33 new
  sinks), with cells_added 489, cells_removed 237, cells_resized 0,
  cells_moved 0 and nets_rerouted 2,299.
- ``equiv`` proved the ECO's final netlist against the patched RTL's
  netlist; ``bench`` (16 runs), ``coverage`` (100% of lines and branches),
  ``mutants`` and ``gatesim`` passed on the patched copy.
- ``mutants`` drew 50 mutants over the whole patched copy (30 of the
  whole design, 20 of its control) and caught all of them; none fell in
  the new code (``build/signoff/eco-a/mutants/mutants.csv``), so this run
  does not show that every mutant of the new code is caught. ``faults``
  was not applicable: the ECO configurations list no ``[[fault]]``, since
  the two planted register-file faults are patches against release 1.1's
  RTL and were not carried over to the patched copy.
- ``goals``: cells_moved 0 (at most 0), cells_added 489 (at most 500),
  power 65.248 mW (at most 80), die area 23,147 um2.
- ``slack`` passed at every corner in both modes, but the worst hold is
  +9.96 ps (func, FF), under the +10 ps that release 1.2 requires. Setup
  is +15.7 ps (func, SS).

Timing before and after (``make eco-timing``, extracted here at both
corners, both modes timed together):

=========================  ============================  ============================
                           Release 1.1 (base)            After the ECO
=========================  ============================  ============================
setup, slow corner         +17.88 ps, merge_claim[2]     +15.72 ps, merge_claim[2]
hold, fast corner          +10.25 ps, age[0] SI (bank 1) +9.96 ps, op_addr[18] SI
changed endpoints, setup   +198.17 ps (264 of 363)       +108.93 ps, axil_rdata[7]
changed endpoints, hold    +16.95 ps (264 of 363)        +19.40 ps, timeout_count[15] SI
=========================  ============================  ============================

(The base database holds 264 of the 363 changed endpoints; the others
are new.) The new logic is far from the worst paths. The overall hold
moved because the routing moved clock wires that the ECO never touched:
attempt 1 changed them, and attempt 2 routed them again. At ``u_victim.op_addr[18]`` SI the data path is the same
in both databases to 0.1 ps (arrival 208.2 ps), while the capture clock
arrives 5.6 ps later (177.9 ps to 183.4 ps): the wire of
``clknet_0_core_clk_regs``, the register tree's first trunk, now takes
10.4 ps to ``clkbuf_1_0_0_core_clk_regs`` against 6.3 ps (17.0 fF
against 14.7 fF), so hold falls from +15.6 ps to +10.0 ps there. Setup at
``merge_claim[2]`` fell by 2.2 ps; its paths were not read.

Revision B's ECO
----------------

Placement (``eco_function.txt``): 433 patch cells, 28 slew buffers and 20
hold delay cells (481 added), 239 dead gates removed, 848 changed nets.
All 33 new flops went into chain 2 (1,125 flops; chains 1092 to 1125,
3.0% spread), on 13 leaf nets. Routing attempt 1 gave 4,872, 711, 553,
423, 423, 417 and then 416 violations in passes 6 to 9, the same stall as
revision A's, when the run was stopped at 17:08. Revision B's ECO has no
sign-off figures.

What was changed after this run
-------------------------------

- Port signals (commit 739c817): new logic on an input port now takes its
  signal from behind the port's first cell when that is a BUF or a hold
  buffer (HB), and any other port load stops the ECO with an error. On
  revision A's placed ECO database, ``signoff run --only electrical`` then
  passed 13 of 13 items, where the same check on the database that this
  run placed failed ``port_buffers`` on the three ports; the new placement
  needed 20 hold delay cells instead of 23, since the three decode inputs
  now come after the hold buffers, and the frozen check's exception list
  is unchanged (``make eco-except-check``).
- The clock wires that the router moves are not yet kept: see *Open*.

Two probe routings of revision A's re-placed ECO database (passes 0 and
1 only, 14 threads, ``flow/eco_route_probe.tcl``: a copy of
``flow/eco_route.tcl`` that records every kept net's wire before the
router and compares it after; ``make eco-route-probe REV=a
PROBE_PIN_ACCESS=0`` and ``PROBE_CLEAR_NDR=1``) looked for the cause.
The probes ran the script by hand with these settings; the make target
was written after them and has not run yet.

- without the script's ``pin_access`` call: 3,557 and 653 violations, and
  the wires of 138 kept nets changed. 137 of them are all the kept nets
  that carry a non-default rule from the clock tree stage (``CTS_NDR_*``,
  double spacing on M2 to M6): the clock ports, the clock gates' outputs
  and the first trunks of each tree. The block has 138 such nets, and
  the 138th, ``clknet_0_cfg_clk``, is routed again by the ECO anyway. The
  one other changed net, ``net6480``, has no rule. No leaf net changed.
- with ``pin_access`` and with the rule taken off the 137 kept nets while
  the router ran: 3,379 and 654 violations, and the same nets and one
  more (``_023231_``) changed. Taking
  the rule off the net does not stop it; the wires of these nets were
  drawn under the rule, and what the router does with them was not found.

Open
----

- Attempt 1's stall is on wires of kept nets, the 138 clock nets with a
  non-default rule, that the detailed router changes although they have
  no guides, as *ECOs* in *signoff help closing* warns ("The router also
  moves neighbours and the clock trunks"). Until those wires are kept
  (one way not tried: record them before the router and write them back
  after it, then check the result with the router's own DRC check) or
  the ECO times the moved trunks and repairs what they cost, the ECO can
  lose a few ps of hold and setup anywhere on the block. Revision A's release 1.1 hold
  margin is 0.25 ps, so any such move can take it under +10 ps.
- nets_rerouted is 2,299, against 838 changed nets, 1,301 beside the new
  cells and 165 that attempt 1 left in violations (2,304; the five nets
  of difference were not traced). The 165 are not what the change needs,
  and a router that kept the clock wires would not route them again.
- Mutants of the new code: no recorded run shows every one caught (see
  ``mutants`` above). Working draws with other seeds before this run,
  whose logs were lost with their machine and which were not re-run,
  left a mutant of ``race_count[26]`` surviving: a 32-bit counter's bit
  26 is reached only after 2^26 race completions, beyond any bench run.
  The same draws found the patched bench missing three mutants of
  release 1.1's code in seeds 1, 12 and 16 that the locked bench catches,
  since the added checks shift the bench's random sequence. These need a
  recorded run and, for the old-code misses, a better test in the patch.
- Whether ``ECO_RESIZE`` could use the same steps: ``flow/eco_route.tcl``
  routes a placed database's changed nets with guides only for them and
  their neighbours, and converged in two attempts here; the timing ECO's
  sizing and buffering could hand their touched nets to it instead of the
  full detailed route that failed in route 04. It would inherit the same
  clock-wire moves, so it is not proved until those are understood.
