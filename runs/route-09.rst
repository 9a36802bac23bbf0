Route 09: release 1.1, both revisions in one make signoff
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
3b6f17a with an empty build folder, an empty HOME and only PATH in the
environment, on the flow's pinned thread counts (8 for every stage, 14 for
detailed routing and the ECO, 2 for revision A's ``signoff`` run and 14 for
revision B's). It started at 01:09:14 and ended at 02:59:57, 1 hour 50
minutes 43 seconds (6,643 s) in all, and exited with status 0. No step
was run by hand, repeated or resumed. An earlier start of the same command
on commit 808081e was stopped after 19 minutes, during revision A's clock
tree, to take in the ECO change of commit 3b6f17a; nothing of it was kept.

Peak memory was 27.5 GB in revision B's detailed routing step
(``/usr/bin/time`` of each step in ``build/signoff/make-a.time`` and
``make-b.time``); the machine's used memory, sampled each minute with
``free``, peaked at 38.8 GB at 02:25, with revision A's router beside
revision B's clock tree and global routing.

Steps and stages
----------------

The steps of ``scripts/signoff_revisions.sh``, elapsed and peak memory:

===============================================  ==========  =======
Step                                             Elapsed     Peak
===============================================  ==========  =======
A: synthesis, floorplan, global placement        603 s       1.6 GB
A: legalizing, clock tree, global and detailed   2,844 s     27.3 GB
routing
A: ECO, fill, final report, GDS                  433 s       3.3 GB
A: own checks and ``signoff`` (2 threads)        2,391 s     9.0 GB
B: floorplan to global routing, beside A         1,348 s     2.7 GB
B: detailed routing to GDS, after A's routing    2,601 s     27.5 GB
B: own checks and ``signoff`` (14 threads)       590 s       10.6 GB
===============================================  ==========  =======

``make stage-times`` on the run's logs (elapsed, cores busy, peak)::

    stage                 revision A                revision B
    1_2_yosys             0:03:25  1.1   0.7 GB     (revision A's)
    2_1 to 2_4 floorplan  0:01:23                   0:01:25
    3_3_place_gp          0:03:22  2.1   1.5 GB     0:03:21  2.2   1.6 GB
    3_4_place_resized     0:01:38  1.4   1.1 GB     0:01:30  1.4   1.2 GB
    3_5_place_dp          0:01:34  1.2   1.2 GB     0:01:46  1.2   1.2 GB
    4_1_cts               0:04:53  2.2   1.7 GB     0:04:46  2.1   1.7 GB
    5_1_grt               0:05:37  4.4   2.5 GB     0:08:13  3.5   2.5 GB
    5_2_route             0:33:09 11.8  26.1 GB     0:36:30 11.6  26.2 GB
    6_report              0:03:28  1.4   2.7 GB     0:03:09  1.6   2.7 GB
    sum of stages         0:59:36                   1:01:26

The 4-hour aim is met with the two revisions routing one after the other,
as route 07 did. Route 07 took 5 hours 5 minutes for the same sequence;
its detailed routing took 1:17:01 (A) and 1:54:50 (B) against 33:09 and
36:30 here, and its clock tree and global routing about twice as long.
The stages' own logs give these times; why the same steps ran faster on
this machine (cell count and gates changed as well) was not read.

Revision A
----------

The clock tree's hold repair found 6,276 endpoints and inserted 6,334
delay cells (release 1.0: 4,494). The tree read setup +21.2 ps and hold
+17.9 ps; global routing added 90 hold cells and ended at setup +8.8 ps
and hold +18.0 ps with no overflow on any layer. Detailed routing needed
seven passes::

    19951  2678  1972  46  2  2  0

The ECO chose ``signoff``'s fast-corner reference registers and found no
cell to swap::

    eco: port budgets of core_clk refer to g_bank[4].u_bank.g_entry[58].age[1]$_SDFFE_PP0P_/CLK (fast mean 164.4 ps)
    eco: routed         slow  setup   17.88 ps  hold   35.87 ps
    eco: routed         fast  setup  311.57 ps  hold   10.25 ps
    eco: hold vt: 3 endpoints worked, 0 cells changed
    eco: 0 path groups below 10.0 ps after the swaps, sizing and buffering off

Own checks: the floorplan check passed on the placed database (starting
utilization 49.9%, SLVT 12.0%) and on the final one (final utilization
54.4%, SLVT 10.8%, scan chains 1,092 and 1,093 flops, ``core_clk``
insertion 206.4 to 324.1 ps, skew 117.7 ps; ``cfg_clk`` 261.7 to 300.8 ps),
the feed points matched the configuration, the four-state simulation
passed (no control output unknown after reset in 81 cycles), and every
scan chain traced to the chain file and shifted its full length.
``signoff``::

    SIGNOFF PASS gaultheria_src: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Revision A's margins: setup +17.9 ps (func, SS, into bank 0's
``merge_claim[2]``), hold +10.2 ps (func and shift, FF, link 1's
``slots[3][15]`` into bank 1's ``g_entry[44].age[0]`` SI), signal slew
240.5 ps (bank 2's record read gate ENA, SS), clock slew 32.5 ps, port
skew 54.7 ps, IR drop 0.83% VDD and 1.07% VSS, power 65.209 mW, 66,286
placed cells. These equal route 08's second pass over revision A, whose
flow differed only in the ECO's reference registers, which chose no swap
on revision A either way.

Revision B
----------

The clock tree's hold repair found 5,782 endpoints and inserted 5,747
delay cells; the tree read setup +7.3 ps and hold +17.5 ps, and global
routing (166 hold cells) ended at setup +16.1 ps and hold +18.0 ps with no
overflow. Detailed routing started when revision A's ended and needed
seven passes::

    21126  3093  2333  54  5  5  0

The ECO chose ``u_resolver.stage6_addr[7]`` for ``core_clk``, the register
of ``signoff``'s fast-corner SDC, and read the input port paths as
``signoff`` does (see *Port budgets in the ECO* in ``runs/route-08.rst``)::

    eco: port budgets of core_clk refer to u_resolver.stage6_addr[7]$_DFF_P_/CLK (fast mean 164.6 ps)
    eco: routed         slow  setup   26.93 ps  hold   34.36 ps
    eco: routed         fast  setup  317.10 ps  hold    4.48 ps
    eco: hold vt: 19 endpoints worked, 8 cells changed
    eco: Vt swaps       fast  setup  317.10 ps  hold    9.27 ps
    eco: 1 path groups below 10.0 ps after the swaps, sizing and buffering off

The 4.48 and 9.27 ps are ``scan_en`` into a victim entry's scan enable, a
path that the flow's mode times and neither sign-off mode does. The eight
swaps, all to RVT: ``input1233`` (``req_addr[0]``), ``input1255``,
``input1301``, ``input1308``, ``input1314``, ``input1334``, ``input1358``
and ``place8183`` on ``scan_en``.

Own checks: the floorplan check passed on the placed database (starting
utilization 53.8%, SLVT 12.0%) and on the final one (final utilization
58.4%, SLVT 10.9%, ``core_clk`` insertion 201.1 to 326.3 ps, skew
125.2 ps; ``cfg_clk`` 264.6 to 310.4 ps), the feed points matched, the
four-state simulation passed and every scan chain traced and shifted its
full length. ``signoff``, with revision A's final database of this run as
its ``[frozen]`` start (logic, pins and pin order: 0 changes)::

    SIGNOFF PASS gaultheria_src_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Revision B's margins: setup +26.9 ps (func, SS, bank 0's ``done_used[0]``
into table RAM 2's read gate ENA), hold +11.7 ps (func and shift, FF, a
victim scan path; ``req_addr[0]`` into ``u_intake.table_addr[0]`` now
+11.8 ps, against +9.25 ps in route 08), signal slew 238.8 ps (bank 4's
``done_head[21]`` SI, SS), clock slew 32.4 ps, port skew 53.8 ps, IR drop
0.98% VDD and 1.00% VSS, power 65.522 mW, 65,826 placed cells.

Power by group
--------------

``make power-groups`` on the two reports (mW at TT on the workload),
beside the rebuild of release 1.0 in ``runs/power-01.rst``:

==============================  ===========  ==========  ==========
Group                           Release 1.0  Route 09 A  Route 09 B
==============================  ===========  ==========  ==========
register files, Liberty         53.408       19.592      19.593
register files, the limits      28.000       28.000      28.000
clock gates                     0.042        0.152       0.152
clock tree buffers              6.779        6.459       6.655
flops and lockup latches        6.965        6.940       6.969
hold delay cells                0.113        0.112       0.112
other logic                     4.431        3.955       4.040
``power_mw``                    99.738       65.209      65.522
==============================  ===========  ==========  ==========

The register files fell by 33.8 mW, the plan's figure from the workload's
counts (33.78 mW, ``runs/power-01.rst``). Clock gates now number 89 (65
in release 1.0); their 24 new cells draw 0.11 mW.

The record loop and the gates
----------------------------

``make loop-timing LOOP_STAGE=6_final`` in the run's clone, on each final
database with its SPEF, slow corner, worst setup of each kind::

    kind                          revision A   revision B
    record RAM read row           +111.8 ps    +144.8 ps
    record RAM read enable        +129.7 ps    +219.4 ps
    record RAM read gate enable   +222.7 ps    +242.0 ps
    record RAM read data          +212.7 ps    +244.5 ps
    record RAM write data         +255.8 ps    +286.1 ps
    record RAM write gate enable  +566.6 ps    +555.8 ps
    write in flight               +310.3 ps    +329.1 ps
    table RAM read gate enable    +34.9 ps     +26.9 ps
    table RAM write gate enable   +593.2 ps    +614.0 ps
    table RAM read data           +795.4 ps    +780.4 ps

Revision A's figures equal route 08's second pass. In the banks that the
tool reports (0 and 4), the record RAMs are clocked 25 to 29 ps ahead of
their merge registers (revision A's bank 0: RAM 263.7 ps, merge entries
292.4 to 295.4 ps; revision B's bank 0: 258.6 against 283.8 ps). The tightest gate enable is table RAM 2's read gate,
which is also revision B's worst setup path at sign-off.

Views and release bars
----------------------

After the run, ``make views`` in the run's clone wrote both revisions'
hand-off views from the final databases, each corner in a session of its
own. ``make views-check`` loaded all four Liberty views in OpenSTA (400
pins each) and compared the two LEF abstracts: 144 west, 76 north and 144
south signal pins with the same layer and shapes in both. ``make
views-check-bad`` failed on its copy with one pin moved, as it must. The
fast-corner view sessions read hold +10.25 ps (A) and +7.30 ps (B); the
latter's two worst paths are inputs timed with no driving cell
(``req_valid`` into ``u_intake.request_taken``, ``req_addr[0]`` into
``table_addr[0]``), read again in OpenSTA with the view's SPEF and SDC.

``signoff run CONFIG --release -j 7`` then judged each revision again in
the clone, on the same final databases, with its own ``--out``
(``build/signoff/release-a`` and ``release-b``); the two ran side by side
from 03:09 to 03:24 and 03:22. ``record`` compares the figures with
``runs/signoff.csv`` as the run wrote it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaultheria_src: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS gaultheria_src_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

What route 09 leaves open
-------------------------

- Revision A's hold is +10.2 ps against the +10 ps aim, met by 0.25 ps;
  three endpoints stay under the ECO's 13 ps target, where Vt swaps find
  no cell to change and sizing and buffering stay off.
- Port skew is 54.7 ps (A) and 53.8 ps (B) against 62.5 ps, with the cause
  read in ``runs/route-08.rst``; nothing was changed for it.
- The clock tree inserts about 1,800 more hold cells than in release 1.0
  (A: 6,334 against 4,494), at 0.11 mW in all.
- The next power after the register files is the flops' clock pins
  (6.94 mW) and the clock tree (6.46 mW, revision A). Of revision A's
  8,740 scan flops, 3,113 sit behind a clock gate (the 48 victim entries,
  the banks' merge and in-flight gates, the intake's write gate) and 5,627
  on the free tree; 4,529 of those have an enable that synthesis built as
  a hold multiplexer (``$_DFFE_`` and ``$_SDFFE_`` in their names), read
  by walking each flop's clock net up to a gate or the port on the final
  database. Gating them needs their enables' activity on the workload,
  which was not measured; release 1.1 met its 72 mW aim without them.
