Route 07: release 1.0, both revisions in one make signoff
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
7677ef3 with an empty build folder and an empty HOME, on the flow's pinned
thread counts (8 for every stage, 14 for detailed routing, 2 for revision
A's ``signoff`` run and 14 for revision B's). It started at 06:29 and
ended at 11:35, 5 hours 5 minutes (18,327 s) in all, with a
peak of 27.8 GB in each revision's detailed routing (``/usr/bin/time`` of each step in
``build/signoff/make-a.time`` and ``make-b.time``). No step was run by
hand, repeated or resumed.

======================  =========  =========  =========  =========
Stage                   A elapsed  A peak     B elapsed  B peak
======================  =========  =========  =========  =========
synthesis               7:03       0.8 GB     n/a        n/a
floorplan and grid      4:10       1.0 GB     2:40       1.0 GB
global placement        9:38       1.7 GB     8:03       1.7 GB
resizing, legalizing    6:51       1.4 GB     7:46       1.3 GB
clock tree              9:32       1.8 GB     10:09      1.8 GB
global routing          13:22      2.6 GB     32:28      2.6 GB
detailed routing        1:17:01    27.1 GB    1:54:50    27.2 GB
ECO, fill, final, GDS   19:20      3.2 GB     15:06      2.8 GB
own checks, signoff     1:44:20    9.0 GB     31:05      9.0 GB
======================  =========  =========  =========  =========

Revision B is not synthesized: it starts from revision A's netlist.

The stage times are the flow's own, from each stage's log; detailed
routing is the router's own time, without loading and writing. Revision
B's global routing ran beside revision A's detailed routing on 14 threads,
and its detailed routing, from 08:49 to about 10:48, beside revision A's
``signoff`` run and own checks, so both are longer than alone. The steps
of ``scripts/signoff_revisions.sh``: revision A through global placement
1,435 s; revision A's clock tree and routing 6,891 s; its ECO, fill, final
report and GDS 1,160 s; its own checks and ``signoff`` run 6,260 s.
Revision B's placement, clock tree and global routing 3,836 s; its
detailed routing to GDS 8,130 s from the end of revision A's detailed
routing; its own checks and ``signoff`` run 1,865 s.

Revision A
----------

The clock tree step split 48, 35 and 9 long leaves in its three passes and
moved the driver of 5 leaves to their registers; hold repair found 4,519
endpoints and inserted 4,494 delay cells. The tree then read setup +6.5 ps
and hold +14.1 ps with placement parasitics. Global routing repaired 20
slew violations against the 224 ps that ``SLEW_MARGIN`` 30 sets (35
buffers on 19 nets), added 118 hold cells, and ended at setup +8.3 ps and
hold +15.0 ps, with no overflow::

    M2  50.70%   M3  38.72%   M4  36.48%   M5  8.30%   M6  18.23%   M7  0.43%

Detailed routing needed seven passes, in 1:17:01 against route 05's
1:32:43 on 12 threads::

    19906  2823  1983  70  6  6  0

The ECO found 27 hold endpoints under its 13 ps target, no setup endpoint
and no net over the slew limit::

    eco: routed         slow  setup   20.14 ps  hold   28.37 ps
    eco: routed         fast  setup  317.66 ps  hold    7.76 ps
    eco: hold vt: 27 endpoints worked, 21 cells changed
    eco: Vt swaps       fast  setup  317.67 ps  hold    8.70 ps
    eco: 1 path groups below 10.0 ps after the swaps, sizing and buffering off

Own checks on the final database: floorplan check passed (``core_clk``
insertion 211.7 to 321.6 ps, skew 110.0 ps; ``cfg_clk`` 257.6 to 296.7 ps),
four-state simulation passed (no control output unknown after reset in 81
cycles), every scan chain traced to the chain file and shifted its full
length. ``signoff``::

    SIGNOFF PASS gaultheria_src: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Revision A's margins from that run: setup +20.1 ps (func, SS, ``u_victim``
index register to an entry's clock-gate enable), hold +8.7 ps (func and
shift, FF, a scan path from bank 4's ``merge_present[2]`` to bank 5's
``merge_levels[31]`` SI), signal slew 256.4 ps of 320 ps (route 05:
310.7 ps), clock slew 35.2 of 60 ps, port skew 39.8 of 62.5 ps, IR drop
1.68%, 64,577 placed cells.

Revision B
----------

The clock tree step split 40, 31 and 10 leaves and moved 4 drivers; hold
repair found 3,969 endpoints and inserted 3,973 delay cells, and the tree
read setup +8.8 ps and hold +14.8 ps. Global routing repaired 121 slew
violations (251 buffers on 115 nets, 8 cells resized), 23 setup endpoints
(3 buffers, 8 cells resized) and 226 hold endpoints (236 cells), and ended
at setup +8.4 ps and hold +14.3 ps, with no overflow::

    M2  58.68%   M3  46.61%   M4  44.84%   M5  14.24%   M6  24.46%   M7  0.96%

Detailed routing started when revision A's ended and needed nine passes,
in 1:54:50::

    22229  3200  2336  47  10  10  2  2  0

The routed database had no net over the slew limit in the ECO's
extraction (route 05: 35 drivers). The ECO's hold swaps took fast-corner
hold from +10.29 ps to +7.71 ps (see *The ECO and the clock network*
below)::

    eco: routed         slow  setup   32.50 ps  hold   30.73 ps
    eco: routed         fast  setup  324.15 ps  hold   10.29 ps
    eco: hold vt: 10 endpoints worked, 10 cells changed
    eco: Vt swaps       slow  setup   22.02 ps  hold   31.36 ps
    eco: Vt swaps       fast  setup  324.10 ps  hold    7.71 ps
    eco: 1 path groups below 10.0 ps after the swaps, sizing and buffering off

Own checks: the floorplan check passed on the placed and the final
database (starting utilization 53.8%, final 57.7%, SLVT 12.4% final,
``core_clk`` insertion 216.0 to 335.5 ps, skew 119.5 ps; ``cfg_clk`` 258.8
to 306.3 ps), the feed points matched the configuration, the four-state
simulation passed and every scan chain traced and shifted its full
length. ``signoff``, with revision A's final database of this run as its
``[frozen]`` start::

    PASS  frozen       3 of 3 items passed, 490 s
    SIGNOFF PASS gaultheria_src_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Revision B's margins from that run: setup +22.0 ps (func, SS, into link
0's receiver slots), hold +7.7 ps (func, FF, a scan path from
``u_control.active_mask[2]`` to bank 5's ``in_flight[6]`` SI), signal slew
306.4 ps of 320 ps (``_085218_/D``, func, SS), clock slew 32.6 of 60 ps,
port skew 42.8 of 62.5 ps, IR drop 1.56% VDD and 1.57% VSS, 64,401 placed
cells.

The ECO and the clock network
-----------------------------

Revision B's ECO made its fast-corner hold worse: +10.29 ps on the routed
database, +7.71 ps after its hold swaps, and setup at the slow corner
fell from +32.50 ps to +22.02 ps. Seven of its ten swaps were clock leaf
buffers (``clkbuf_leaf_*``, BUFx12 to the R flavour). ``path_drivers`` in
``flow/eco.tcl`` walks every pin of the path, the launch clock's buffers
included, and ``try_swap`` judges a swap only at the endpoint it works and
at the swapped cell's own output. A leaf buffer clocks the launch of some
paths and the capture of others, so a swap that delays the launch of the
endpoint being worked delays the capture of its neighbours and took their
hold below the endpoint's. Revision A's ECO swapped seven leaf buffers and
one clock delay buffer too, and still gained (7.76 to 8.70 ps).

Trial (not part of the release): the same ECO, with the drivers of
clock nets (odb signal type CLOCK) left out of ``path_drivers``, on a copy
of each revision's routed database from this run, on one thread:

======================  ==================  ==================
Fast-corner hold        Revision A          Revision B
======================  ==================  ==================
routed                  +7.76 ps            +10.29 ps
ECO as released         +8.70 ps, 21 cells  +7.71 ps, 10 cells
ECO without clock nets  +9.71 ps, 12 cells  +10.48 ps, 3 cells
======================  ==================  ==================

The trial left slow-corner setup at the routed database's figure in both
revisions (+20.14 ps for A, +32.50 ps for B). The trial's figures are the
ECO session's own; the trial databases went through neither fill nor
``signoff``.
The change is not in release 1.0, whose flow is commit 7677ef3's; it is
the first fix for the +10 ps hold aim.

Hand-off views
--------------

``make REV=a views-revision`` (5:49, 1.4 GB) and ``make REV=b
views-revision`` (7:32, 1.4 GB) wrote both revisions' views from this
run's final databases in the run's clone, revision A's after its
``signoff`` run and revision B's beside its own, without any stage run
again; then ``make
views-check``::

    PASS  build/views/a/gaultheria_src.fast.lib: gaultheria_src_fast/gaultheria_src, 400 pins
    PASS  build/views/a/gaultheria_src.slow.lib: gaultheria_src_slow/gaultheria_src, 400 pins
    PASS  build/views/b/gaultheria_src.fast.lib: gaultheria_src_fast/gaultheria_src, 400 pins
    PASS  build/views/b/gaultheria_src.slow.lib: gaultheria_src_slow/gaultheria_src, 400 pins
    revision A 204.120 x 113.400 um, revision B 189.810 x 113.400 um
    west    144 signal pins,  144 with the same layer and shapes in both
    north    76 signal pins,   76 with the same layer and shapes in both
    south   144 signal pins,  144 with the same layer and shapes in both
    supply pins: A VDD (19 shapes), VSS (19 shapes); B VDD (17 shapes), VSS (18 shapes)
    pin comparison: every signal pin has the same layer and shapes on the same edge

``make views-check-bad`` on the same views failed the copy with one pin
moved, as it must::

    FAIL  axil_araddr[0]: shapes differ, A [('M5', 121.2, 0.0, 121.224, 0.192)], B [('M5', 121.416, 0.0, 121.44, 0.192)]
    views-check-bad: the comparison failed the moved pin as expected

``make pin-list`` wrote ``doc/pins.csv`` (364 signal pins) from revision
A's LEF abstract; it is the same as the file from route 05's views.
``signoff``'s own ``[frozen]`` check compared revision B's pins and pin
order with revision A's final database of this run and passed.

The layout pictures ``runs/route.png`` and ``runs/route_b.png`` are
``make route-picture`` (``REV=a`` and ``REV=b``) on this run's final
databases.

Release bars
------------

After the run, ``signoff run CONFIG --release -j 7`` judged each
revision again in the run's clone, on the same final databases, with its
own ``--out`` (``build/signoff/release-a`` and ``release-b``); the two
ran side by side in 36:37 and 36:59 (9.1 and 9.8 GB). Here ``record``
compares the figures with ``runs/signoff.csv`` as the run wrote it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gaultheria_src: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gaultheria_src_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Targets table of release 1.0
----------------------------

The README's targets table of release 1.0 as it stood while release 1.0
was current (``make release-table RUN="route 07"`` and the own checks of
the same run), kept here once release 1.1 replaced it::


    Every figure comes from route 07: `make signoff SIGNOFF_ARGS=--record` in
    a fresh clone of commit 7677ef3, 06:29 to 11:35 (5 hours 5 minutes, peak
    27.8 GB). The `signoff` rows are `make release-table RUN="route 07"` on
    that run's two reports; the rows marked *own check* are the project's
    floorplan and scan checks in the same run.

    | Target | Specification | Revision A | Revision B |
    |---|---|---|---|
    | allocations per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
    | completions per 1,000 cycles | at least 571 | 571 | 571 |
    | final vote to completion | at most 8 cycles | 7 cycles | 7 cycles |
    | RTL lines and branches covered | at least 90% | 100%, 100% | 100%, 100% |
    | mutants caught, all and control | 26 of 30 and 14 of 20 | 100% and 100% | 100% and 100% |
    | setup, 800 MHz, both modes, SS/TT/FF | met | +20.1 ps (func/SS) | +22.0 ps (func/SS) |
    | hold, both modes, SS/TT/FF | met | +8.7 ps (func/FF) | +7.7 ps (func/FF) |
    | port register skew, `core_clk` | at most 62.5 ps | 39.8 ps | 42.8 ps |
    | clock slew | at most 60 ps | 35.2 ps | 32.6 ps |
    | signal slew | at most 320 ps | 256.4 ps (func/FF), 0 pins over | 306.4 ps (func/SS), 0 pins over |
    | static IR drop | at most 3% per rail | 1.68% VDD, 1.51% VSS | 1.56% VDD, 1.57% VSS |
    | DRC, routing, LVS | clean | 0, 0, pass | 0, 0, pass |
    | outline | A 23,148 um2, B 93% of A (21,527 um2) | 23,147 um2 | 21,524 um2 (189.810 x 113.400 um) |
    | placed cells | about 50,000 | 64,577 | 64,401 |
    | power on the workload, TT | n/a | 99.7 mW | 100.1 mW |
    | verdict | SIGNOFF PASS | PASS | PASS |
    | starting utilization (own check) | 50% (A), about 55% (B) | 50.0% | 53.8% |
    | final utilization (own check) | n/a | 53.6% | 57.7% |
    | SLVT share of cells (own check) | at most 35% | 12.4% | 12.4% |
    | scan chains within 5% (own check) | 8 chains | 1,092 to 1,093 flops, 0.1% | same chains, 0.1% |
    | `core_clk` insertion and skew (own check) | n/a | 211.7 to 321.6 ps, 110.0 ps | 216.0 to 335.5 ps, 119.5 ps |
    | pins of the kept edges | revision B as revision A | n/a | 364 of 364 signal pins with the same layer and shapes on the same edge (144 west, 76 north, 144 south); `signoff` `frozen` pins and pin order pass |
