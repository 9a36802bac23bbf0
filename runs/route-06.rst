Route 06: global routing layers and the slew margin
===================================================

Route 05 showed two things to fix before one ``make signoff`` of both
revisions can run inside a working day:

- revision B's sign-off failed signal slew on 5 pins, worst 340.7 ps at SS
  against 320 ps, after the flow had repaired slew to the limit itself;
- the whole run took about 6 hours, of which detailed routing was 1:33
  (revision A) and 2:16 (revision B), one after the other because each
  takes about 25 GB.

Commit d0dd7f5 set ``SLEW_MARGIN`` = 15 (repair to 272 of 320 ps) and
global-route layer adjustments of 0.65, 0.50, 0.35 and 0.15 on M2, M3, M4
and M5 to M7 (from 0.50, 0.35, 0.25 and 0.15). A clean ``make signoff`` of
that commit was started and stopped during revision A's placement, once
the trials below showed revision B's global routing overflowing. The
trials started from route 05's clock-tree databases of both revisions
(``4_cts.odb``), with the flow scripts of commit d0dd7f5, 3 or 4 threads
for global routing and 12 for detailed routing, on one machine with other
trials beside them.

Global routing
--------------

Demand in global-routing units, after the post-repair incremental routes.

=========================  ==========  ==========  ==========  ==========  ==========
Layer                      A, 05       A, 0.65     B, 05       B, 0.55     B, M3 0.50
=========================  ==========  ==========  ==========  ==========  ==========
M2                         167,808     119,841     176,498     153,039     174,534
M3                         218,310     195,745     241,394     213,625     206,711
M4                         193,611     195,702     215,697     219,914     187,044
M5                         47,780      81,466      75,398      111,101     103,931
M6                         75,551      118,652     96,877      116,009     127,915
M7                         1,094       2,723       4,105       8,081       5,730
overflow                   0           0           0           0           0
setup before repair        -2.6 ps     -47.4 ps    -20.0 ps    -23.9 ps    -17.3 ps
setup, final               +13.8 ps    +7.2 ps     +7.9 ps     +6.1 ps     +9.3 ps
hold, final                +15.0 ps    +14.3 ps    +14.5 ps    +9.1 ps     +11.3 ps
=========================  ==========  ==========  ==========  ==========  ==========

The columns: route 05's own figures (adjustments 0.50, 0.35, 0.25, 0.15,
no slew margin); A with 0.65, 0.50, 0.35, 0.15; B with 0.55, 0.45, 0.30,
0.15; B with 0.50, 0.50, 0.35, 0.10. The three trial columns have the slew
margin. Revision B with 0.65, 0.50, 0.35, 0.15 still overflowed after 30
extra passes, and the router then took the non-default rule off a clock
net (``GRT-0273`` on ``clknet_0_g_bank[0].u_bank.merge_clk``); the trial
was stopped there. A's setup before repair fell by 45 ps on a victim
buffer's clock-gate enable (``u_victim.g_entry[18].u_gate.u_cell/ENA``),
and repair brought it back to +7.2 ps.

With the margin, repair at global routing found 6 slew violations in
revision A (15 buffers) and 65 and 23 in the two B trials (133 buffers in
64 nets for the first).

Detailed routing of revision A
------------------------------

=======================  =====================  =====================
Pass                     route 05               0.65, 0.50, 0.35
=======================  =====================  =====================
0: violations, elapsed   19,529, 23:27          16,852, 27:15
1: violations, elapsed   2,511, 29:28           2,015, 34:38
2: violations, elapsed   1,905, 20:12           1,426, 21:55
CPU time, passes 0-2     13:35 h                15:02 h
=======================  =====================  =====================

The trial was stopped after pass 2. Moving 29% of the M2 demand up cut
the opening violations by 14%, but each pass took longer, in CPU time too,
and the first three passes took 84 minutes against 73. About two thirds of
the violations stay on M2 (end-of-line keep-out, 5,973 of 16,852), where
they come from pin access, not from global routes.

Revision B with route 05's layers and the 15% slew margin
---------------------------------------------------------

Global routing from route 05's clock-tree database of revision B, with
route 05's adjustments and the 15% margin (3 threads), found 33 slew
violations and put 67 buffers on 32 nets; setup +7.9 ps and hold +14.5 ps
after repair, as in route 05. Detailed routing on 12 threads, with no other
run beside it after its first pass:

=======================  =====================  =====================
Pass                     route 05               route 06 trial
=======================  =====================  =====================
0: violations, elapsed   21,262, 26:45          21,409, 30:03
1: violations, elapsed   3,280, 42:17           3,212, 33:13
2: violations, elapsed   2,270, 32:07           2,254, 26:22
3: violations, elapsed   51, 19:48              46, 15:15
total                    2:15:43, 11 passes     1:50:45, 7 passes
peak memory              25.7 GB                25.9 GB
=======================  =====================  =====================

Route 05's detailed routing of revision B shared the machine with revision
A's sign-off, so part of the 25 minutes is that, not the margin.

The ECO stage (``flow/eco.tcl``, unchanged) on the routed database:

=========================================  ===============  ===============
Figure                                     route 05         route 06 trial
=========================================  ===============  ===============
routed setup, slow corner                  -26.3 ps         -0.6 ps
routed hold, fast corner                   +9.1 ps          +9.1 ps
drivers of nets over the slew limit        35               8
setup after the Vt swaps                   +13.0 ps         +16.6 ps
hold after the Vt swaps, fast corner       +8.1 ps          +7.9 ps
=========================================  ===============  ===============

The 8 pins over 320 ps all lie on one net, ``_002724_``: the QN of the scan
flop ``g_bank[5].u_bank.g_entry[41].state[2]`` (SDFHx1, the only scan flop,
with one drive strength) feeds six gates beside it and the scan input of
``g_bank[3].u_bank.g_entry[47].age[1]``, 50 um away, with 328.3 ps there
at SS in the ECO's extraction. The ECO swaps only flavours, and the flop
has no faster one that keeps hold.

A scratch session routed the same global-route database again, read the
slew at SS of every pin above 200 ps with the global-route estimate, then
with the routed database's extraction: over the 1,003 pins in both lists
the extracted slew was 1.01 times the estimate at the median, 1.16 at the
90th percentile and 1.36 at the most, on that net (241.8 ps estimated).
The highest ratios are all scan links from a flop's QN. A margin of 15%
repairs to 272 ps, and a net estimated there could read 370 ps routed at
that ratio. To keep 320 ps, the estimate must stay under 320 / 1.36 = 235
ps: a margin of at least 27%. The scratch session's global route is not
the flow's own (which repair changed incrementally), so its estimates are
close to the flow's but not the same.

Revision B's global routing with a 30% margin
---------------------------------------------

The same global routing with ``SLEW_MARGIN`` = 30 (14 threads, 17
minutes):

=====================================  ===============  ===============
Figure                                 15%              30%
=====================================  ===============  ===============
slew violations found by repair        33               131
buffers inserted, nets                 67, 32           267, 124
instances after global routing         68,017           68,223
utilization after global routing       56.60%           56.72%
setup after repair                     +7.9 ps          +7.9 ps
hold after repair                      +14.5 ps         +14.7 ps
=====================================  ===============  ===============

It was not routed in detail. Revision A's global routing from route 05's
clock-tree database with the 30% margin (4 threads) found 27 slew
violations and put 54 buffers on 25 nets; 68,419 instances against route
05's 68,365, setup +13.8 ps and hold +15.0 ps, both as in route 05. It was
not routed in detail either.

Decision
--------

- The layer adjustments go back to route 05's figures.
- ``SLEW_MARGIN`` is 30: repair to 224 ps, under 320 / 1.36 = 235 ps.
- Detailed routing runs on 14 threads: in route 05 its 12 threads gave
  about 10 cores' worth of work (22:14 h of CPU in 2:15:43 for revision
  B). Revision A's sign-off, beside revision B's detailed routing, gets 2
  threads.
