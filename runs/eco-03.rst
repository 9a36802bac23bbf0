ECO 03: held wires in the ECO's routing, and the release 1.2 run
=================================================================

ECO 02 (``runs/eco-02.rst``) lost hold on revision A's ECO to clock wires
that the ECO's routing moved far from the change. This record holds the
trials that led to holding every kept wire while the router runs
(``flow/eco_hold.tcl``), the release run after them (commit d5ace13), and
the review draws of mutants in the new code with the proofs and the bench
test that they led to (commits 2391ecc and bc1dba9).

Trials
------

All trials routed the placed ECO database of revision A that commit
739c817's ``flow/eco_function.tcl`` wrote from eco 02's release 1.1
database (835 changed nets, 1,287 beside them), each on 14 threads with
``flow/eco_route.tcl`` as it stood at the time, by hand through the flow's
``run`` target. None wrote a database that was timed or judged. A fourth
trial with the stage in its final form was cut off with its machine after
its first pass (3,379 violations, as in the others); the release run below
is the first whole run of it.

1. Held as special nets, wires left on the nets: 64,371 held nets got
   special wires with their wires' shapes (1,226,876 shapes, 16 s).
   Passes 0 to 12 left 3,379, 654, 554, 451 and then 447 violations in
   each of passes 4 to 12, as in eco 02's first attempt. The router took
   55:38 (peak 33.7 GB). The stage then stopped on its own check: the held
   nets' wires had changed. On writing its result, the router destroys
   every net's ordinary wires, special nets' included, and writes them
   again from its own copy.
2. Wires detached from the held nets while the router runs: passes 0 to 4
   left the same counts (23:28 in the router, peak 30.9 GB). The router
   wrote its copy of the stand-ins onto every held net as ordinary wires;
   with those dropped and each net's own wires attached again, every held
   net's encoding was the same as before. Of the 447 violations left, none
   names a net routed here or a new cell: 443 are metal spacing at clock
   nets (371 of them against VDD or VSS on M1 and M2, 35 against the
   net's own clock gate), and 4 are end-of-line rules on M4 between two
   held nets, ``_023231_`` and ``_023410_``, at (142.3, 50.8) um. 403 of
   the 447 lie west of x = 110 um, beyond the new cells (114 to 156 um).
3. As 2, with the clock tree's non-default rule also taken off the held
   nets: passes 0 and 1 left the same 3,379 and 654 violations, so the
   rule does not cause them. Stopped after pass 1; the rule stays on.

The router's own check (``drt::check_drc``) on release 1.1's final
database of revision A (eco 02's clone) found 78 markers in the box
(0, 0) to (60, 60) um (47 end-of-line keep-out, 9 corner spacing, 9
end-of-line spacing, 9 metal spacing, 4 minimum width) and none in
(138, 47) to (146, 54) um; the whole die was not checked. Sign-off's
``routing`` check runs the same checker afresh over the whole die and
leaves out the false markers that a bare run reports at its tiles' edges;
it passed that database in route 09 and eco 02, as did ``drc``. Whether
the 78 are such edge markers was not read, so they show nothing about the
database. What the trials do show is that the 447 lie between shapes that
are the same as in release 1.1's final database: the held wires, the
supply and the old cells.

From this, ``flow/eco_route.tcl`` counts a violation against the change
only where it names a net routed here or a new cell. One that names only
held nets, supply nets and old cells lies between shapes that are the
same as in release 1.1's final database: it is listed in the log and
left, and no held net is routed again for it. Sign-off's ``routing``
(the router's checker afresh, over the whole die) and ``drc`` judge the
ECO's layout. The first attempt ends after pass 4
(``ECO_ROUTE_ITERATIONS`` 4 then 24).

``make eco-hold-check`` (``scripts/eco_hold_check.tcl``) on the same
placed database: 65,658 nets held and released with no router between
passed, and with the first held net's and ``clknet_0_core_clk_regs``'s
wires swapped in the list, the release failed naming both, as it must.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d5ace13,
with an empty build folder and an empty HOME, from 21:30 to 03:35 on one
15-core, 47 GB machine (6 hours 5 minutes, against the 4 hours aimed at;
peak 36.5 GB in one step). It rebuilt release 1.1 for both
revisions and applied the release 1.2 ECO to each revision's final
database. The review draws of mutants below ran beside it on 6 threads
from 21:35 to 23:30, so the steps of that time (revision A's routing,
revision B's global routing and the start of its detailed routing) took
longer than in eco 02: revision A's routing 55:56 against 46:01.

Verdicts: SIGNOFF PASS for base A, base B and revision A's ECO, and
SIGNOFF FAIL for revision B's ECO (``routing``, ``drc``, ``lvs`` and
``electrical``, below); ``make signoff`` exited 2. The own checks passed
beside all four. Release 1.2 is therefore not declared.

Steps and their peak memory (``build/signoff/make-*.time``; the peak is
``/usr/bin/time``'s figure in kB divided by 10^6):

==============================================  ==========  ========
Step                                            Time        Peak
==============================================  ==========  ========
A: synthesis to global placement                9:01        1.6 GB
ECO: patched copy, its synthesis and cones      7:01        0.7 GB
A: clock tree, global and detailed routing      55:56       27.2 GB
B: floorplan to global routing                  29:07       2.7 GB
A: ECO of the flow, fill, report, GDS           9:34        3.3 GB
B: detailed routing to GDS                      55:36       27.4 GB
A: own checks and ``signoff`` on 2 threads      54:00       9.0 GB
B: own checks and ``signoff`` on 14 threads     13:51       10.8 GB
B: ECO placement                                2:09        2.0 GB
A: ECO placement and routing                    33:49       31.4 GB
A: ECO fill, final report and GDS               5:39        2.9 GB
A: ECO own checks and ``signoff`` on 7 threads  21:37       8.9 GB
B: ECO routing (two attempts), fill, GDS        3:05:58     36.5 GB
B: ECO own checks and ``signoff`` on 7 threads  16:09       10.2 GB
==============================================  ==========  ========

Base: release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~

Both base configurations gave SIGNOFF PASS, 28 checks each, with the own
checks passing beside them. ``record`` wrote its figures to
``runs/signoff.csv`` in the clone, and the file came out the same as the
committed copy from route 09 (``git status`` clean in the clone): setup
+17.9 ps and hold +10.2 ps in revision A, +26.9 ps and +11.7 ps in
revision B, 65.2 and 65.5 mW.

Cone comparison
~~~~~~~~~~~~~~~

As in eco 02, ``scripts/eco_cones.py`` (``build/eco/eco_cones.txt``)
compared 9,063 endpoints of release 1.1's netlist (57,497 cells) with the
patched netlist's (57,705 cells) and found 34 whose cones changed (the 32
``axil_rdata`` bits, ``axil_bresp[1]`` and the read's mapped-offset
decode), 33 new registers (``u_control.race_count[31:0]`` and
``u_resolver.race_taken``) and 400 new gates (AND2 55, OAI22 49, AND3 39,
NAND2 37, OA22 36, OA222 28, OA211 25, INV 21, OR3 21, OR4 15, OAI21 14,
OR2 13, AO21 12, AO22 8, AND4 6, XOR2 6, OA21 4, OA33 4, OR5 3, NOR2 2,
AOI221 1, XNOR2 1). 47 old nets inside the changed cones are reused, each
proved equal by z3. The patch script adds 433 cells and removes 237 gates
that the change leaves dead, in both revisions.

Revision A's ECO
~~~~~~~~~~~~~~~~

Cells, from ``make eco-cells`` (``scripts/eco_cells.py``, in the clone
after the run), fill and decap cells aside:

- added 486: the 433 patch cells (the 33 flops mapped to SDFH scan flops),
  33 slew buffers and 20 hold delay cells (HB1). In all: AND2 55, OAI22
  49, AND3 39, NAND2 37, OA22 36, BUF 33, SDFH 33, OA222 28, OA211 25,
  INV 21, OR3 21, HB1 20, OR4 15, OAI21 14, OR2 13, AO21 12, AO22 8, AND4
  6, XOR2 6, OA21 4, OA33 4, OR5 3, NOR2 2, AOI221 1, XNOR2 1;
- removed 237 dead gates: OA222 43, OA22 34, AO21 24, OA21 24, OA211 20,
  NOR2 17, AND2 16, OAI22 15, OR2 13, BUF 9, AND4 7, OR3 7, OR4 4, HB4 2,
  AND3 1, OR5 1;
- kept cells moved, turned or resized: 0;
- the added cells stand between x 114.3 and 156.0 um and y 1.9 and 64.8
  um, most of them in the south between the table RAMs
  (``runs/eco_a.png``, ECO cells in green); 508 fill cells were left out
  under them.

The 33 new flops hang on 12 leaf nets of the register tree
(``clknet_leaf_405`` to ``409``, ``418``, ``419``, ``423``, ``424`` and
``429`` to ``431_core_clk_regs``): three on each of ten, two on one, one
on one. 32 went into chain 2 and ``race_count[5]`` into chain 0, giving
chains of 1093 1093 1124 1093 1092 1093 1092 1093 flops (2.9% spread,
within 5%). ``make eco-scan-shift`` traced and shifted every chain against
the new chain file, and ``make eco-scan-shift-bad`` failed the chain file
without the first new flop, as it must.

Routing (``flow/eco_route.tcl``): 835 changed nets, 1,287 beside them
routed again, and 64,371 held nets with 1,226,876 shapes. The first
attempt, passes 0 to 4 (27:14 in the router, peak 30.7 GB), left 3,379,
654, 554, 451 and 447 violations, as in the trials; the release gave every
held net its own wires back, and all 447 lie between kept shapes only
(443 metal spacing, every one at a clock net, 372 of them against VDD or
VSS; 3 end-of-line keep-out and 1 end-of-line spacing). None touched the
change, so the stage ended after one attempt. Sign-off's ``routing`` check
on the ECO database found 0 markers (``router_violations`` 0), and notes
that it holds nets with a non-default rule to the LEF's spacing, not to
that rule's: the router holds the clock nets to the clock tree's
non-default rule, which explains the 443 and not the 4 end-of-line ones.

``signoff`` on the ECO database (``signoff/gaultheria_src_eco.toml``):
SIGNOFF PASS, 28 checks passed (not applicable: lock, antenna, rebuilt,
levels, faults, record).

- ``frozen``: ports, pins, pin order, outline, placement and clock tree
  unchanged but for the listed exceptions (237 removed gates, 33 new
  sinks); goals cells_moved 0 (at most 0), cells_added 486 (at most 500),
  cells_removed 237, cells_resized 0, nets_rerouted 2,166 (recorded, no
  bound): the 835 changed nets and the 1,287 beside them make 2,122, and
  the other 44 were not traced.
- ``slack``: setup +17.7 ps (func, SS), hold +10.25 ps (func and shift,
  FF), the same hold as the base database; ``electrical`` 13 of 13, with
  ``port_buffers`` passing after commit 739c817.
- ``equiv`` proved the ECO's final netlist against the patched RTL's
  netlist; ``bench`` 16 of 16, ``coverage`` 100% of lines and branches,
  ``mutants`` 100% and 100%, ``gatesim`` 24 of 24 on the patched copy.
- power 65.24 mW (base 65.21 mW), IR drop 1.07%, clock slew 32.5 ps, port
  skew 54.8 ps, 66,535 placed cells, DRC 0.

The own checks beside it passed: the except list against the run's
(``make eco-except-check``), the held nets' check (``make
eco-hold-check``: 65,658 nets held and released unchanged, and the release
failed with ``_000000_``'s and ``clknet_0_core_clk_regs``'s wires
swapped), the floorplan check on the ECO database, the scan trace and
shift with its broken case, and the four-state simulation of the patched
RTL.

Timing before and after, on extracted wires (``make eco-timing``, in the
clone after the run):

=====================  ========================  ========================
                       release 1.1 (base)        ECO
=====================  ========================  ========================
overall setup, slow    +17.88 ps                 +17.69 ps
overall hold, fast     +10.25 ps                 +10.25 ps
changed setup, slow    +198.17 ps (264 of 363)   +105.66 ps (363)
changed hold, fast     +16.95 ps (264 of 363)    +18.41 ps (363)
=====================  ========================  ========================

The worst overall hold endpoint, ``g_bank[1].u_bank.g_entry[44].age[0]``'s
scan input, is the base database's, at the same slack: the held wires
kept the clock arrival that eco 02 lost (+9.96 ps there). The tightest
changed endpoint is the new ``race_count[29]`` flop, at +105.7 ps of
setup and +18.4 ps of hold. 99 of the 363 changed endpoints are new flops'
pins and do not exist in the base database.

Revision B's ECO
~~~~~~~~~~~~~~~~

The patch is the same; its placement on revision B's final database gave
28 slew buffers, 17 hold delay cells and 542 fill cells left out. The 33
new flops hang on 13 leaf nets (``clknet_leaf_419`` to ``425``, ``440``
and ``442`` to ``446_core_clk_regs``), three on each of ten and one on
each of three, and all 33 went into chain 2 (chains of 1092 1093 1125
1093 1092 1093 1092 1093 flops, 3.0% spread).

Routing: 845 changed nets, 1,502 beside them, and 63,671 held nets with
1,294,704 shapes.

- Attempt 1, passes 0 to 4 (31:14 in the router, peak 30.5 GB): 4,707,
  684, 565, 433 and 424 violations. 416 lay between kept shapes only
  (all metal spacing at clock nets, 324 of them against VDD or VSS), and
  8 touched the change: metal spacing, end-of-line and two shorts among
  four new nets (``eco_net_414`` to ``416`` and
  ``eco_slew_3_net14635``) at (136.4, 7.9) um. They named no held net,
  so the next attempt routed the same nets again.
- Attempt 2, passes 0 to 24 (2:19:14 in the router, peak 35.7 GB): the
  same counts to pass 4, then 416 at pass 5, with the 8 gone, and 416
  through pass 16; from pass 17 the router's later passes raised the
  count to 1,992 and it ended at 728 after pass 24, all between kept
  shapes only (460 end-of-line keep-out, 131 metal spacing, 59
  end-of-line spacing, 57 shorts, 21 cut spacing; 123 name a clock net
  and 48 a supply net). Every held net got its own wires back unchanged,
  so the stage ended with the ECO routed.

Attempt 2 spent 20 passes, about 1 hour 50 minutes, after its violations
touching the change were gone at pass 5, because the kept-only violations
never reach 0 and an attempt runs to its last pass.

``signoff`` on the ECO database (``signoff/gaultheria_src_b_eco.toml``):
SIGNOFF FAIL, 24 checks passed and 4 failed.

- ``routing``: 58 markers, in 13 of 17 items: 33 shorts on M2 to M5, end-
  of-line keep-out and spacing on M2 to M4, corner spacing on M2, cut
  spacing and a cut short on V3. They lie at (122 to 143, 63 to 77) um
  near the new cells, and at (87.9, 6.5), (98.2, 35.8) and (101.4, 35 to
  37) um. Nine pairs of nets named in the report were compared with
  release 1.1's database, and each is one net routed here (its wires
  differ) against one held net (its wires the same): ``net6105`` against
  ``_004079_``, ``_008415_`` against ``net8330`` and
  ``clknet_leaf_337_core_clk_regs``, ``_001263_`` against ``_003280_``,
  and five more.
- ``lvs``: 10 groups of shorted nets traced in the GDS, for example
  ``_004079_`` to ``_039919_`` to ``net6105``, among them the routing
  markers' nets.
- ``drc``: one M2 corner-to-corner spacing (M2.S.6) at (122.64, 63.51)
  um, the first of the routing markers.
- ``electrical``: signal slew up to 338.9 ps on 24 pins (limit 320 ps, aim
  288 ps), all loads of ``net7793``, a 45-pin net driven by
  ``place7795`` (BUFx5) that was routed again beside the change; its
  wires differ from release 1.1's. Clock slew rose from 32.4 to 49.0 ps.
- Passed: ``frozen`` (cells_moved 0, cells_added 478, cells_removed 239,
  cells_resized 0, nets_rerouted 2,317), ``slack`` (setup +21.0 ps, hold
  +11.67 ps), ``equiv``, bench, coverage, mutants, gatesim, power
  65.56 mW, IR drop 1.15%.

The router's last report named none of these: each of its 728 violations
named held nets, supply nets or old cells only, and the stage's check
found every held net's wires unchanged. So in passes 17 to 24 the router
routed changed nets across held wires without reporting it, or reported
it against other names; which of the two was not found. Revision A's
ECO, routed in passes 0 to 4 only, has none (``routing`` 0 markers), and
in revision B the count of kept-only violations was steady at 416 from
pass 5 to 16 and jumped to 1,992 at pass 17.

Own checks on revision B's ECO database, beside its sign-off: all passed
(except list, held nets' check with its swapped case, floorplan check,
scan trace and shift of every chain with its broken case, four-state).

Cells, from ``make eco-cells``: added 478 (the 433 patch cells, 28 slew
buffers, 17 hold delay cells), removed 239 (the 237 gates and two more
BUF), 0 kept cells moved or resized; the added cells stand between x
112.0 and 164.8 um and y 1.6 and 71.3 um (``runs/eco_b.png``).

``make eco-timing`` on revision B, extracted here: overall slow setup
went from +26.11 ps to -17.16 ps, at the enable of
``g_bank[0].u_bank.u_records.u_read_gate``. Its path runs from
``test_mode`` through ``_065600_``, whose output net feeds the new decode,
and the ECO's slew repair put a buffer (``eco_slew_6``, 56.6 ps) between
that gate and its 12 old loads, among them this path's. The ECO's timing
estimate reads only the endpoints on changed nets, so it did not see this
endpoint, two gates and five buffers further on. ``signoff``'s ``slack``
passed (+21.0 ps): it budgets ``test_mode`` in func mode by its
``[[timing.port]]`` entry, not by the SDC's input delay that
``scripts/eco_timing.tcl`` applies. Hold: +11.67 ps before and after;
changed endpoints +41.3 ps of setup (``race_count[30]``) and +17.2 ps of
hold.

Trial after the run
~~~~~~~~~~~~~~~~~~~

From revision B's counts (the change's own violations gone at pass 5, the
kept-only count steady from pass 5 to 16 and rising at pass 17) and
revision A's (clean at pass 4, steady through pass 12 in the trials), an
attempt should end after pass 5 or 6 and well before pass 17. One attempt
to pass 6 (``ECO_ROUTE_ITERATIONS`` 6) was routed by hand through the
flow's ``run`` target, with the clone's ``flow/eco_route.tcl``, on a copy
of the run's placed ECO database of revision B, in a folder of its own,
on 14 threads; fill, the final report and the GDS followed, and ``signoff
run --only`` with revision B's ECO configuration pointed at that
database (``placement``, ``electrical``, ``slack``, ``frozen``, ``lvs``,
``drc``, ``routing``).

- Routing, passes 0 to 6 (38:06 in the router, 43:34 in all, peak 31.1
  GB): 4,707, 684, 565, 433, 424, 416 and 416 violations. All 416 left lie
  between kept shapes only, every held net got its own wires back
  unchanged, and the stage ended with the ECO routed in one attempt.
- ``routing`` passed (0 markers), ``lvs`` 7 of 7, ``drc`` 3 of 3,
  ``frozen`` 7 of 7, ``slack`` 36 of 36 (setup +21.0 ps, hold +11.67 ps),
  ``placement`` 4 of 4: the shorts and spacing markers came from passes 7
  to 24 of the release run's second attempt.
- ``electrical`` failed as in the release run, with the same figures:
  338.9 ps on the same 24 loads of ``net7793``. That net has the same 45
  pins as in release 1.1 and no new load, but the ECO routed it again
  beside the change, and its wires differ from release 1.1's. So the
  slew miss does not come from the late passes; the beside nets' new
  wires were not timed before routing, and the ECO repairs slew only on
  placement estimates of the changed nets. Not tried: keeping such a net
  held, or repairing slew on the routed nets.

This trial is not a sign-off: it ran outside ``make``, with the flow
scripts of d5ace13 and an attempt list that no commit holds.


Hand-off views
~~~~~~~~~~~~~~

In the run's clone after the run: ``make views`` wrote release 1.1's views
of both revisions in 5:14 and ``make views-check`` loaded all four Liberty
views (400 pins each) and matched the two LEF abstracts' 364 signal pins.
``make eco-views`` then started to rebuild revision A's base flow from the
floorplan, since it went through ``views-revision``, whose prerequisite is
the base flow's rule for ``6_final.gds``; it was stopped in global
placement. It had written the clone's base ``2_*`` floorplan databases and
logs again; the base final databases, which the ECO starts from, were not
touched, and all figures above were taken before. Commit f1723d9 splits
the view writing out (``views-write``, with no prerequisite) and makes
``eco-views`` build each revision through ``eco-gds`` first; its commands
were checked with ``make -n`` only. The ECO views were written with
``views-write``'s commands by hand (6:40 for both), and ``make
views-check`` on them loaded all eight Liberty views, 400 pins each. The
pin comparison found every one of the 364 signal pins in the same layer
and shapes on the same edge between the two ECO revisions, and between
each revision's ECO and its release 1.1 views: no pin moved. Revision B's
ECO views come from a database that failed sign-off.

Mutants of the new code
-----------------------

``signoff``'s ``mutants`` check draws 50 mutants over the whole design, so
a release run's draw seldom falls in the 26 new lines. To see the new
code's mutants, ``make eco-mutants`` runs the same check on
``signoff/gaultheria_src_eco_mutants.toml``, which keeps the seven modules
that the patch leaves unchanged whole, so that each draw falls in the four
changed ones (resolver, core_control, config_regs, gaultheria_src), once
for each seed from 1 to 40. ``scripts/eco_mutants.py`` then lists the
drawn mutants whose change names ``race_count``, ``race_taken`` or
``OFFSET_RACES``, and fails on a survivor there. These draws are reviews,
not sign-off: a draw over four modules is not held to the bars, and 8 of
the 40 missed them.

- With d5ace13's bench patch (21:44 to 22:25, 6 threads): 2,016 mutants,
  35 in the new code, 32 caught and 3 survivors:
  ``race_count[26]`` and ``race_count[28]`` stuck at 0 at the adder's
  input (seeds 6 and 28), and ``read_offset[3]`` stuck at 1 in the
  ``RACES`` arm of the read multiplexer (seed 19), which makes word 0x006
  (address 0x018, unmapped) read the count.
- Commit bc1dba9 adds a bench test: with races counted, the race test
  reads the eight unmapped words one address bit away from ``RACES``
  (0x018, 0x03c, 0x078, 0x0b8, 0x138, 0x238, 0x438, 0x838), and the read
  monitor requires ``SLVERR`` with 0 from each. With it (22:38 to 23:22):
  the same 35 mutants, 33 caught (``read_offset[3]`` by ``test=race``)
  and the two counter bits still surviving
  (``runs/eco-03-mutants.txt``). ``make eco-mutants-bad`` failed on a copy
  of seed 2's table with a caught mutant of the new code turned into a
  survivor, as it must.
- Bit 26 of the counter is reached only after 2^26 race completions, and
  bit 28 after 2^28. The bench runs with bc1dba9's patch read at most
  1,337 (``test=random``, seed 2, by cycle 16,028), and all 16 runs
  together have 40 seconds (``signoff``'s bench rule), so no bench run
  reaches them; the design and the draw stay as they are. Commit 2391ecc adds two proofs on the patched RTL in
  Yosys's SAT solver, from any start state (``make eco-counter``,
  ``tests/eco_counter/``): one edge of the counter (0 on a core reset,
  else the count plus the strobe, modulo 2^32, in all 32 bits), and a
  read of ``RACES`` through ``config_regs`` (``axil_rdata`` takes the
  count as it stood before the edge that loads it, with OKAY). Both are
  complete, since their properties read one and two edges. ``make
  eco-counter-bad`` puts bit 26 stuck at 0 into the counter's adder and
  the read arm of a copy, and each proof then finds a counterexample.
  ``signoff`` does not read these proofs, so its mutants check still
  counts the two as survivors: by that check, not every mutant of the new
  code is caught.
- The review draws also left 172 distinct survivors (216 in all) in the
  release 1.1 code of the four modules, most of them in the AXI handshake
  (``axil_arready``, ``write_ready``), the resolver's queue pointer and
  grant, and the core's counters and tick; they are listed in
  ``runs/eco-03-mutants.txt``. The whole-design draws of the sign-off
  configurations pass the bars, and these were not answered here.
- ``signoff run signoff/gaultheria_src_eco.toml --only
  bench,coverage,mutants`` on bc1dba9's patched copy (working checkout,
  6 threads): bench 16 of 16, coverage 100% of lines and branches,
  mutants 2 of 2 items. The release run's own sign-off ran d5ace13's bench
  patch, without the new test.

Open
----

- Revision B's ECO fails sign-off (``routing``, ``lvs``, ``drc``,
  ``electrical``), listed in ``signoff/pending`` with what was tried;
  release 1.2 is not declared (design review E10).
- ``race_count[26]`` and ``race_count[28]`` stuck at 0 survive
  ``signoff``'s mutants draws; the proofs catch them and ``signoff`` does
  not read the proofs (``signoff/pending``, ``release-1.2:mutants-new-code``).
- The ECO's slew repair and its estimate (design review E11).
- The 172 distinct survivors in release 1.1's code of the changed modules
  (``runs/eco-03-mutants.txt``).
- ``nets_rerouted`` against the nets that the stage routed: revision A
  2,166 against 2,122 (835 changed, 1,287 beside), revision B 2,317
  against 2,347 (845 changed, 1,502 beside). The 44 more and the 30 fewer
  were not traced.
- The 4 end-of-line violations between held nets in revision A's router
  report are not explained by the clock tree's non-default rule; the
  ``routing`` check found no marker there.
- The run took 6 hours 5 minutes against 4 hours aimed at.
