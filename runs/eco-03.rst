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
with an empty build folder and an empty HOME, from 21:30 on one
15-core, 47 GB machine. It rebuilt release 1.1 for both
revisions and applied the release 1.2 ECO to each revision's final
database. The review draws of mutants below ran beside it on 6 threads
from 21:35 to 23:30, so the steps of that time (revision A's routing,
revision B's global routing and the start of its detailed routing) took
longer than in eco 02: revision A's routing 55:56 against 46:01.

Verdicts: base A, base B and ECO A SIGNOFF PASS; revision B's ECO sign-off follows its routing.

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
never reach 0 and an attempt runs to its last pass. That the kept-only
count rose after pass 16 while every held net's wires stayed the same
shows that those counts are the router's own view of the held shapes.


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
