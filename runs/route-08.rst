Route 08: the gated register files through routing
==================================================

Route 08 built both revisions of the gated design in the working build,
stage by stage, from commit 9b7fdd7's flow (the gates hung as clock tree 04
chose, a hold margin of 18 ps) with the ECO of commit 3bd011a. It is a
trial, not a release run: stages were restarted by hand, and the table
RAMs' write gates changed between its two passes over revision A.

Placement, clock tree and global routing
----------------------------------------

==================== ============= =============
Stage, slow corner   Revision A    Revision B
==================== ============= =============
hold cells (tree)    6,313         5,859
clock tree           +17.6 / +17.1 +28.9 / +15.6
global route         +5.4 / +17.9  +7.2 / +18.0
M2, M3 usage         50.7%, 39.2%  59.0%, 45.4%
overflow             0             0
==================== ============= =============

Figures are setup / hold in ps, hold at the worst corner. Both revisions'
scan chains traced and shifted their full length on the placed databases
(``make scan-shift``).

Side-by-side routing
--------------------

Revision A's router on 6 threads and revision B's on 8 started together.
In their first pass they held 22.8 and 23.0 GB, and at 21:06 the machine
reached 45.6 GB of its 47 GB, where a watchdog stopped revision A's
router. The router's memory barely follows its thread count (26.5 GB on
14 threads for revision A alone), so commit d090bd3 routes the revisions
one after the other again, as route 07 did.

Revision A, first pass
----------------------

Revision A's detailed routing on 14 threads took 39:03 with 12.5 cores
busy and a peak of 26.5 GB, in six passes::

    20067  2736  1898  41  ...  0

The ECO on the routed database::

    eco: routed         slow  setup    7.36 ps  hold   37.14 ps
    eco: routed         fast  setup  299.56 ps  hold   -0.58 ps
    eco: routed: 2 setup and 9 hold endpoints below their targets
    eco: slew: 0 drivers of nets over 275.0 ps, 0 swapped
    eco: setup vt: 2 endpoints worked, 2 cells changed
    eco: hold vt: 9 endpoints worked, 8 cells changed
    eco: after ECO      fast  setup  299.56 ps  hold    7.54 ps
    eco: after ECO: 0 setup and 4 hold endpoints below their targets

No clock cell was swapped. The hold misses were all on table RAM 0's
write data pins (``wdata_in[11]``, ``[3]``, ``[6]`` and ``[0]``), launched
by the intake's table registers at 128 ps and captured by the RAM's write
clock at 167 ps at the fast corner, behind a gate fed two levels above the
leaf. Commit 95ec72b feeds the table RAMs' write gates four levels up
through a buffer of their own, which clocks them about 30 ps earlier at
the fast corner (table RAM 0: write clock 148 ps, read clock 178 ps in
revision B's tree), and leaves the read gates, whose enable is the tightest,
two levels up.

``signoff`` on this first database ran until it was stopped for the second
pass, with 20 checks passed (lock, size, design, structure, grid,
placement, crossings, equiv, lvs, power, routing, macros, ir, bench,
electrical, parasitics, slack, corners, and the not-applicable frozen,
rebuilt and antenna); drc, clocks, sdc, constrained, exceptions, coverage,
mutants, faults, gatesim, levels, goals and record did not finish. Its
power on the workload was 65.18 mW: 37.18 mW of instances, of which
19.59 mW are the register files' Liberty power, and the limits' 28.0 mW.

Revision A, second pass
-----------------------

With commit 95ec72b's tree (table RAM write gates four levels up through
their own buffer), revision A's clock tree, global routing and detailed
routing ran again on 14 threads, beside revision B's first routing
attempt, which ran out of memory and was stopped. The routed database
read setup +17.88 ps and hold +10.25 ps in the ECO's extraction, with 3
hold endpoints under the ECO's 13 ps target and no Vt swap that passed
the judgement, and no pin over the 275 ps slew target::

    eco: routed         slow  setup   17.88 ps  hold   35.87 ps
    eco: routed         fast  setup  312.42 ps  hold   10.25 ps
    eco: routed: 0 setup and 3 hold endpoints below their targets
    eco: slew: 0 drivers of nets over 275.0 ps, 0 swapped
    eco: hold vt: 3 endpoints worked, 0 cells changed

``signoff`` ran on its final database in two parts with their own
``--out``, since a full run no longer fitted before the end of the session.
The first part passed power, slack, clocks, electrical, parasitics,
corners, ir, sdc, constrained and exceptions, and ``goals`` passed its
power item (65.209 mW, at most 80) and failed the four goals whose figures
that part does not measure (the bench figures and the die area). The
second part passed drc, lvs, routing, macros, grid, placement, size,
structure, equiv, crossings and gatesim (66,286 placed cells, 8,915 um2 of
cells, 53.5% utilization, 0 router and 0 DRC violations). Lock, design,
bench, coverage, mutants and faults ran on the RTL of this flow (16 of 16
bench runs, 100% coverage, 50 of 50 mutants, 2 of 2 faults), and record
and the release bars did not run. The figures of the first part::

    power_mw=65.209 setup_slack_ns=0.017881 hold_slack_ns=0.010248
    clock_slew_ps=32.495 clock_skew_ns=0.089 port_skew_ns=0.055 ir_drop_pct=1.073

The worst setup path is ``_104976_/QN`` to bank 0's ``merge_claim[2]``
(func, SS), the worst hold a scan path from link 1's ``slots[3][15]`` to
bank 1's ``g_entry[44].age[0]`` SI (func and shift, FF), and the worst
signal slew 240.5 ps at bank 2's record read gate enable. Port skew rose
from release 1.0's 39.8 ps to 55 ps, against 62.5 ps. The own checks
passed on the final database: the floorplan check (final utilization
54.4%, ``core_clk`` insertion 206.4 to 324.1 ps, skew 117.7 ps), the
four-state simulation, and the scan trace and shift of all eight chains.

.. image:: route-08.png

Revision A's final database of the second pass, signal nets drawn
(``scripts/layout_picture.tcl``).

``make power-groups`` on that part's report, against release 1.0's::

    group                        release 1.0  route 08 A
    register files, Liberty           53.408      19.592
    clock gates                        0.042       0.152
    clock tree buffers                 6.779       6.459
    flops and lockup latches           6.965       6.940
    hold delay cells                   0.113       0.112
    other logic                        4.431       3.955
    register files, the limits        28.000      28.000
    power_mw                          99.738      65.209

The register files' clock pins came to 18.03 mW of internal power against
the plan's 17.87 mW (``runs/power-01.rst``). The clock tree lost 0.3 mW
with the register files' own clock buffers, and the gates cost 0.11 mW.

The record loop on the final databases with their SPEF, slow corner, func
mode (``make loop-timing LOOP_STAGE=6_final``), against release 1.0's
rebuilt final database:

================================ ============ ============
Path, setup slack in ps          release 1.0  route 08 A
================================ ============ ============
bank 0 RAM / merge registers, ps 278 / 283    264 / 292
bank 4 RAM / merge registers, ps 281 / 280    249 / 277
record read row                  +151.1       +111.8
record read enable               +274.9       +129.7
record read gate enable          n/a          +222.7
record read data to registers    +215.3       +212.7
record write data                +308.0       +255.8
record write gate enable         n/a          +566.6
write in flight                  +331.6       +310.3
table read gate enable           n/a          +34.9
table write gate enable          n/a          +593.2
table read data                  +758.7       +795.4
================================ ============ ============

The record RAMs are clocked 14 to 28 ps ahead of their merge registers.
The read row and read enable lose what the earlier RAM clock takes, and
keep over 110 ps. The table RAMs' read gate enable, the resolver's grant
decoded by ``id[8:7]``, is the tightest gate enable at +34.9 ps, so the
fine enable is kept.

Revision B
----------

Revision B's tree and global routing came from the same flow as revision
A's second pass, built on 2 threads in a scratch folder from revision B's
placed database of this build and copied in (the flow's own count is 8,
so a release run can differ slightly). Global routing read setup +16.1 ps
and hold +18.0 ps with no overflow (M2 59.2%, M3 45.6%). Detailed routing
on 14 threads needed seven passes in 44:32 (11.5 cores, 25.7 GB peak),
beside revision A's layout checks::

    21126  3093  2333  54  5  5  0

The ECO on the routed database::

    eco: routed         slow  setup   26.11 ps  hold   34.36 ps
    eco: routed         fast  setup  306.26 ps  hold   11.67 ps
    eco: routed: 0 setup and 3 hold endpoints below their targets
    eco: slew: 0 drivers of nets over 275.0 ps, 0 swapped
    eco: hold vt: 3 endpoints worked, 1 cells changed
    eco: Vt swaps       fast  setup  306.26 ps  hold   11.67 ps

No clock cell was swapped, and no pin of revision B read over 275 ps in
the ECO's extraction (release 1.0's sign-off read 306.4 ps on one).

``signoff`` ran power, slack, clocks, electrical, parasitics, corners and
ir on revision B's final database (its own ``--out``), and all seven
passed::

    power_mw=65.522 setup_slack_ns=0.026934 hold_slack_ns=0.009248
    clock_slew_ps=32.37 clock_skew_ns=0.0896 port_skew_ns=0.0538 ir_drop_pct=0.9996

Signal slew peaked at 238.8 ps (bank 4's ``done_head[21]`` SI, SS),
under the 288 ps aim. The worst setup path runs from bank 0's
``done_used[0]`` into table RAM 2's read gate enable (+26.9 ps), and the
worst hold, +9.25 ps at FF in both modes, is the input port
``req_addr[0]`` into the intake's ``table_addr[0]``, which the ECO's view
read at 11.67 ps or more, so no swap was tried there. Revision B misses
the +10 ps hold aim by 0.75 ps on that one input path. The other checks,
``frozen`` among them, did not run on revision B in route 08.

Stage times
-----------

``make stage-times`` at the end of route 08 (elapsed, cores busy, peak
memory; revision A's stages from its second pass, revision B's tree and
global routing from the scratch build on 2 threads)::

    stage              revision A               revision B
    1_2_yosys          0:02:49  1.1   0.7 GB    (revision A's)
    3_3_place_gp       0:03:39  2.2   1.5 GB    0:04:16  2.3   1.6 GB
    4_1_cts            0:09:48  1.3   1.7 GB    0:12:40  1.0   1.7 GB
    5_1_grt            0:12:19  2.7   2.5 GB    0:29:57  1.2   2.5 GB
    5_2_route          0:49:21 10.7  26.2 GB    0:44:32 11.5  25.7 GB
    6_report           0:04:21  1.3   2.7 GB    0:03:52  1.6   2.7 GB
    sum of stages      1:28:49                  1:41:56

Revision A's second routing ran beside revision B's first attempt and
took 49:21; its first, alone on the machine, took 39:03.

What route 08 leaves open
-------------------------

- Revision B's hold at ``req_addr[0]``, +9.25 ps against the +10 ps aim.
  The cause is read below: the ECO timed the input port against another
  reference register than ``signoff`` did. Commit 3b6f17a changes the
  ECO; route 08's databases were not built again with it.
- Neither revision was built by one clean ``make signoff``; revision B's
  tree and global routing ran on 2 threads against the flow's 8.
- Port skew rose to 55 ps (A) and 54 ps (B) against 62.5 ps, from
  release 1.0's 39.8 and 42.8 ps. The cause is read below; nothing in the
  flow was changed for it.

Port budgets in the ECO, read after route 08
--------------------------------------------

The SDC refers each port budget to the register nearest the mean clock
arrival (``at_mean_arrival``). ``signoff`` reads the SDC in one session a
corner, so each corner gets its own register. The flow reads it once after
the clock tree with both corners loaded, writes the register it chose into
its SDC, and the ECO read that SDC. On revision B's final database, with
``signoff``'s fast-corner parasitics in OpenSTA:

=================================================  ==========  ==========
Reference register, ``core_clk``                   FF early    FF late
=================================================  ==========  ==========
``g_bank[3].u_bank.g_entry[27].state[2]`` (flow)   162.2 ps    186.3 ps
``u_resolver.stage6_addr[7]`` (``signoff``, FF)    153.8 ps    175.5 ps
=================================================  ==========  ==========

The mean at FF is 164.6 ps. Against the flow's register, ``req_addr[0]``
had about 8.4 ps more hold than ``signoff`` gave it (9.25 ps), so the ECO
never counted it below its 13 ps target; the 11.67 ps that the ECO printed
was another endpoint.

Commit 3b6f17a reads the routed database without an SDC, extracts it, and
runs the project SDC in a session of the fast corner alone
(``flow/eco_reference.tcl``), which chooses ``signoff``'s fast-corner
register; the ECO then reads the flow's SDC with that register put in. Run
on route 08's routed databases in scratch builds (the ECO stage only, not
the rest of the flow):

- Revision B: the chosen registers were ``u_resolver.stage6_addr[7]``
  (``core_clk``) and ``u_config.axil_rdata[18]`` (``cfg_clk``), the ones in
  ``signoff``'s fast-corner SDC. The ECO then read ``req_addr[0]`` at
  9.25 ps, as ``signoff`` does, and swapped eight buffers to RVT:
  ``input1233`` (``req_addr[0]``), six other input buffers and
  ``place8183`` on ``scan_en``. Its worst fast-corner hold after the swaps
  was 9.27 ps, on ``scan_en`` into a victim entry's scan enable, a path
  that the flow's mode times and neither sign-off mode does.
- Revision A: the chosen registers were ``g_bank[4].u_bank.g_entry[58].age[1]``
  and ``u_config.axil_arready``, again ``signoff``'s fast-corner ones. No
  cell was swapped, and the ECO's worst slacks stayed at +17.88 ps setup
  and +10.25 ps hold.

The slow corner is timed against the same fast-corner register, so port
setup paths read a few ps away from ``signoff``'s slow session. In
OpenSTA on revision B's final database with ``signoff``'s SS parasitics,
the tightest setup path from an input had 146.4 ps of slack (into
``u_resolver.cpl_race``) and the tightest into an output 252.4 ps
(``req_id[2]``).

Port skew, read after route 08
------------------------------

OpenSTA at TT, on ``signoff``'s TT parasitics, gave each ``core_clk``
register that an input reaches or that drives an output (266 in the
rebuild of release 1.0 in ``runs/power-01.rst``, 267 in route 08's
revision A) its clock arrival:

======================================  ==============  ==============
Port registers at TT                    release 1.0     route 08 A
======================================  ==============  ==============
mean of all                             210.5 ps        216.2 ps
intake, behind its write gate (68)      185.8 to 227.5  177.7 to 236.4
link receivers (77 and 76), mean        220.3 ps        231.3 ps
resolver (47), mean                     210.1 ps        219.6 ps
earliest register below the mean        24.7 ps         38.5 ps
======================================  ==============  ==============

The port skew is set by the intake's gated registers, which hang on the
intake write gate's own subtree and arrive earliest. In route 08 the
register tree reached the port registers about 6 ps later on average
(the receivers 11 ps later), and the intake's earliest register came
8 ps earlier, since its subtree spread wider. ``signoff`` read 38.9 ps at
TT and 53.8 ps at SS on revision B. The gate's own arrival stayed at
100.8 ps. Nothing was changed for it: the figure is within the 62.5 ps
limit.
