Route 02: trial route of the new outline, stopped in detailed routing
=====================================================================

This run took the placed database of placement 05 (commit 36d793b's RTL,
outline 204.120 x 113.400 um) through the clock tree, global routing and
the first three passes of detailed routing, with the flow of commit
827971a on eight threads. It was stopped on purpose in the third repair
pass, because the release route (route 03) needed the memory and its
detailed routing converged too slowly to wait for.

=========================  ===============  ===============
Figure                     Clock tree       Global route
=========================  ===============  ===============
setup WNS, slow            +5.1 ps          +5.5 ps
setup TNS                  0                0
hold WNS                   +10.8 ps         +14.9 ps
hold buffers               6,288            6,653
standard cells             63,875           70,552
cell area                  8,325 um2        8,814 um2
overflow                   n/a              0
minutes                    12.3             15.3
=========================  ===============  ===============

Slacks are after each stage's repair, in the flow mode. Global routing
found -77.8 ps before its repair (bank 2's ``merge_claim``), and 8 resizes
and 10 buffers recovered it. Global routing used the platform's adjustment of 0.25 on every layer. It
loaded the lower layers and left the upper ones nearly empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              498819        225297           45.17%             0 /  0 /  0
    M3              677879        230222           33.96%             0 /  0 /  0
    M4              527386        158474           30.05%             0 /  0 /  0
    M5              530779         28034            5.28%             0 /  0 /  0
    M6              370571         51946           14.02%             0 /  0 /  0
    M7              371168           759            0.20%             0 /  0 /  0

The table RAMs' pins now lie on the M4 grid, and detailed routing met no
``DRT-0255``, which stopped route 01. It opened with 24,790 violations,
80% of them on M2, and each repair pass took over half an hour::

    [INFO DRT-0199]   Number of violations = 24790.      (first pass, 34 min)
    [INFO DRT-0199]   Number of violations = 3508.       (pass 1, 50 min)
    [INFO DRT-0199]   Number of violations = 2710.       (pass 2, 37 min)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4
    eolKeepOut           0   1125      0    135      0     89      0
    Metal Spacing       35     52      0    379      0     18      0
    EOL                  0    256      0     40      0     22      0
    Short                0    109      1     69      0     17      0

The violations crowd around cell pins on M2, where global routing had
already placed 45% of its demand. The fix, in ``flow/global_route.tcl``,
sets the global-route adjustments to 0.50 on M2, 0.35 on M3, 0.25 on M4
and 0.15 on M5 to M7 ahead of global routing only, so that pin access
keeps more of M2 and the long routes climb to the idle upper layers.
Placement keeps the stock figures. Route 03 has the effect.

Nothing after detailed routing ran in this trial, so it gave no GDS, no
final report and no sign-off figures.
