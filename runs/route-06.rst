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

Decision
--------

The layer adjustments go back to route 05's figures. The slew margin
stays. Detailed routing keeps 12 threads.
