Runs
====

Each run that decided something has its own record. Slacks are at the
slow corner for setup and the worst corner for hold, in the flow mode,
with the parasitics of the stage reached. Area is the standard-cell area
with taps and without the 2,996 um2 of register files.

===========  =================  =========  =======  =========  ========  ======  =========  ======================
Run          Stage reached      WNS        TNS      Hold WNS   Overflow  DRC     Area       Commit and run
===========  =================  =========  =======  =========  ========  ======  =========  ======================
synth-01     synthesis          n/a        n/a      n/a        n/a       n/a     8,199 um2  1d31561, synth-01.rst
place-01     placement          +22.4 ps   0        +8.9 ps    n/a       n/a     n/a        1d31561, place-01.rst
place-02     placement          n/a        n/a      n/a        n/a       n/a     8,624 um2  1d31561, place-02.rst
place-03     placement          +103.0 ps  0        +9.0 ps    n/a       n/a     8,621 um2  1d31561, place-03.rst
place-04     placement          +32.3 ps   0        +9.0 ps    n/a       n/a     8,604 um2  1d31561, place-04.rst
place-05     placement          +91.7 ps   0        +8.9 ps    n/a       n/a     8,011 um2  36d793b, place-05.rst
cts-01       clock tree, trial  -54.1 ps   n/a      -165.4 ps  n/a       n/a     n/a        28c97af, cts-01.rst
route-01     clock tree         +4.7 ps    0        +13.0 ps   n/a       n/a     8,810 um2  28c97af, route-01.rst
route-01     global route       +6.4 ps    0        +14.9 ps   0         n/a     8,833 um2  28c97af, route-01.rst
route-01     detailed route     n/a        n/a      n/a        0         n/a     8,833 um2  28c97af, route-01.rst
function-02  bench on RTL       n/a        n/a      n/a        n/a       n/a     n/a        68ed4a2, function-02.rst
route-02     clock tree         +5.1 ps    0        +10.8 ps   n/a       n/a     8,325 um2  827971a, route-02.rst
route-02     global route       +5.5 ps    0        +14.9 ps   0         n/a     8,814 um2  827971a, route-02.rst
route-02     detailed route     n/a        n/a      n/a        0         2,710   8,814 um2  827971a, route-02.rst
route-03     placement          +99.5 ps   0        -2.5 ps    n/a       n/a     8,052 um2  9b74a28, route-03.rst
route-03     global route       +6.7 ps    0        +15.0 ps   0         n/a     8,840 um2  9b74a28, route-03.rst
route-03     GDS                +2.5 ps    0        +2.7 ps    0         0       8,840 um2  9b74a28, route-03.rst
signoff-01   sign-off           +2.5 ps    0        +5.9 ps    0         0       8,725 um2  e4e0d1a, signoff-01.rst
cts-02       clock tree         +36.1 ps   0        +14.7 ps   n/a       n/a     n/a        900fb28, cts-02.rst
cts-02       global route       +16.5 ps   0        +13.6 ps   0         n/a     8,820 um2  900fb28, route-b-01.rst
route-b-01   clock tree         +14.7 ps   0        +14.0 ps   n/a       n/a     n/a        7d9e514, route-b-01.rst
route-b-01   global route       +5.2 ps    0        +12.3 ps   0         n/a     8,797 um2  7d9e514, route-b-01.rst
route-04     global route       +16.5 ps   0        +13.6 ps   0         n/a     8,820 um2  31f074c, route-04.rst
route-04     detailed route     +28.8 ps   0        +10.0 ps   0         0       8,820 um2  31f074c, route-04.rst
route-04     ECO, GDS           +28.8 ps   0        +12.1 ps   0         0       8,820 um2  a026a30, route-04.rst
signoff-02   sign-off           +28.8 ps   0        +10.6 ps   0         17,359  8,705 um2  a026a30, signoff-02.rst
signoff-03   sign-off           +28.8 ps   0        +10.6 ps   0         0       8,705 um2  5da963a, signoff-03.rst
cts-03       clock tree, trial  +42.1 ps   0        +14.1 ps   n/a       n/a     n/a        b9bf218, cts-03.rst
route-05 A   clock tree         +42.1 ps   0        +14.1 ps   n/a       n/a     n/a        b9bf218, route-05.rst
route-05 A   global route       +13.8 ps   0        +15.0 ps   0         n/a     n/a        b9bf218, route-05.rst
route-05 A   ECO, GDS           +21.5 ps   0        +11.1 ps   0         0       n/a        b9bf218, route-05.rst
signoff-04   sign-off           +28.5 ps   0        +10.8 ps   0         0       8,720 um2  b9bf218, signoff-04.rst
signoff-04b  sign-off           +28.5 ps   0        +10.8 ps   0         0       8,720 um2  63d84ab, signoff-04.rst
route-05 B   clock tree         +15.2 ps   0        +13.7 ps   n/a       n/a     n/a        b9bf218, route-05.rst
route-05 B   global route       +7.9 ps    0        +14.5 ps   0         n/a     n/a        b9bf218, route-05.rst
route-05 B   detailed route     -26.3 ps   n/a      +9.1 ps    0         0       n/a        b9bf218, route-05.rst
route-05 B   ECO                +13.0 ps   0        +8.1 ps    0         n/a     n/a        b9bf218, route-05.rst
route-06 A   global, M2 0.65    +7.2 ps    0        +14.3 ps   0         n/a     n/a        d0dd7f5, route-06.rst
route-06 B   global, M2 0.55    +6.1 ps    0        +9.1 ps    0         n/a     n/a        d0dd7f5, route-06.rst
route-06 B   global, slew 15%   +7.9 ps    0        +14.5 ps   0         n/a     n/a        d0dd7f5, route-06.rst
route-06 B   detailed route     -0.6 ps    n/a      +9.1 ps    0         0       n/a        d0dd7f5, route-06.rst
route-06 B   ECO                +16.6 ps   0        +7.9 ps    0         n/a     n/a        d0dd7f5, route-06.rst
route-06 B   global, slew 30%   +7.9 ps    0        +14.7 ps   0         n/a     n/a        feb320b, route-06.rst
route-06 A   global, slew 30%   +13.8 ps   0        +15.0 ps   0         n/a     n/a        feb320b, route-06.rst
route-07 A   clock tree         +6.5 ps    0        +14.1 ps   n/a       n/a     n/a        7677ef3, route-07.rst
route-07 A   global route       +8.3 ps    0        +15.0 ps   0         n/a     n/a        7677ef3, route-07.rst
route-07 A   detailed route     +20.1 ps   0        +7.8 ps    0         0       n/a        7677ef3, route-07.rst
route-07 A   ECO, GDS           +20.1 ps   0        +8.7 ps    0         0       n/a        7677ef3, route-07.rst
route-07 A   sign-off           +20.1 ps   0        +8.7 ps    0         0       8,740 um2  7677ef3, route-07.rst
route-07 B   clock tree         +8.8 ps    0        +14.8 ps   n/a       n/a     n/a        7677ef3, route-07.rst
route-07 B   global route       +8.4 ps    0        +14.3 ps   0         n/a     n/a        7677ef3, route-07.rst
route-07 B   detailed route     +32.5 ps   0        +10.3 ps   0         0       n/a        7677ef3, route-07.rst
route-07 B   ECO, GDS           +22.0 ps   0        +7.7 ps    0         0       n/a        7677ef3, route-07.rst
route-07 B   sign-off           +22.0 ps   0        +7.7 ps    0         0       8,735 um2  7677ef3, route-07.rst
route-07 A   ECO trial          +20.1 ps   0        +9.7 ps    0         n/a     n/a        7677ef3, route-07.rst
route-07 B   ECO trial          +32.5 ps   0        +10.5 ps   0         n/a     n/a        7677ef3, route-07.rst
power-01     sign-off, 1.0      n/a        n/a      n/a        n/a       n/a     n/a        7677ef3, power-01.rst
cts-04 A     clock tree         +17.6 ps   0        +17.1 ps   n/a       n/a     n/a        9b7fdd7, cts-04.rst
cts-04 B     clock tree         +28.9 ps   0        +15.6 ps   n/a       n/a     n/a        9b7fdd7, cts-04.rst
route-08 A   global route       +5.4 ps    0        +17.9 ps   0         n/a     n/a        9b7fdd7, route-08.rst
route-08 A   detailed route     +7.4 ps    0        -0.6 ps    0         0       n/a        9b7fdd7, route-08.rst
route-08 A   ECO                +15.0 ps   0        +7.5 ps    0         n/a     n/a        3bd011a, route-08.rst
route-08 B   global route       +7.2 ps    0        +18.0 ps   0         n/a     n/a        9b7fdd7, route-08.rst
route-08 A2  detailed route     +17.9 ps   0        +10.3 ps   0         0       n/a        95ec72b, route-08.rst
route-08 A2  sign-off, part     +17.9 ps   0        +10.2 ps   0         0       8,915 um2  95ec72b, route-08.rst
route-08 B2  global route       +16.1 ps   0        +18.0 ps   0         n/a     n/a        95ec72b, route-08.rst
route-08 B2  ECO                +26.1 ps   0        +11.7 ps   0         0       n/a        95ec72b, route-08.rst
route-08 B2  sign-off, part     +26.9 ps   0        +9.2 ps    0         n/a     n/a        95ec72b, route-08.rst
route-09 A   clock tree         +21.2 ps   0        +17.9 ps   n/a       n/a     n/a        3b6f17a, route-09.rst
route-09 A   global route       +8.8 ps    0        +18.0 ps   0         n/a     n/a        3b6f17a, route-09.rst
route-09 A   detailed route     +17.9 ps   0        +10.3 ps   0         0       n/a        3b6f17a, route-09.rst
route-09 A   ECO, GDS           +17.9 ps   0        +10.3 ps   0         0       n/a        3b6f17a, route-09.rst
route-09 A   sign-off           +17.9 ps   0        +10.2 ps   0         0       8,915 um2  3b6f17a, route-09.rst
route-09 B   clock tree         +7.3 ps    0        +17.5 ps   n/a       n/a     n/a        3b6f17a, route-09.rst
route-09 B   global route       +16.1 ps   0        +18.0 ps   0         n/a     n/a        3b6f17a, route-09.rst
route-09 B   detailed route     +26.9 ps   0        +4.5 ps    0         0       n/a        3b6f17a, route-09.rst
route-09 B   ECO, GDS           +26.9 ps   0        +9.3 ps    0         0       n/a        3b6f17a, route-09.rst
route-09 B   sign-off           +26.9 ps   0        +11.7 ps   0         0       8,876 um2  3b6f17a, route-09.rst
eco-01 A     ECO placement      n/a        n/a      n/a        n/a       n/a     n/a        722136c, eco-01.rst
eco-02 A     sign-off, base     +17.9 ps   0        +10.2 ps   0         0       8,915 um2  9161a73, eco-02.rst
eco-02 B     sign-off, base     +26.9 ps   0        +11.7 ps   0         0       8,876 um2  9161a73, eco-02.rst
eco-02 A     ECO, detailed      n/a        n/a      n/a        n/a       0       n/a        9161a73, eco-02.rst
eco-02 A     ECO, sign-off      +15.7 ps   0        +9.96 ps   0         0       8,948 um2  9161a73, eco-02.rst
eco-02 B     ECO, stopped       n/a        n/a      n/a        n/a       416     n/a        9161a73, eco-02.rst
eco-03 A     sign-off, base     +17.9 ps   0        +10.2 ps   0         0       8,915 um2  d5ace13, eco-03.rst
eco-03 B     sign-off, base     +26.9 ps   0        +11.7 ps   0         0       8,876 um2  d5ace13, eco-03.rst
eco-03 A     ECO, sign-off      +17.7 ps   0        +10.2 ps   0         0       8,948 um2  d5ace13, eco-03.rst
eco-03 B     ECO, sign-off      +21.0 ps   0        +11.7 ps   0         58      8,908 um2  d5ace13, eco-03.rst
eco-04 B     ECO, pass 6        n/a        n/a      n/a        n/a       416     n/a        e4142e1, eco-04.rst
function-03  four-state on RTL   n/a        n/a      n/a        n/a       n/a     n/a        7ee5199, function-03.rst
===========  =================  =========  =======  =========  ========  ======  =========  ======================

Eco-01 is the trial of the release 1.2 ECO, whose routing was lost with
its machine. Eco-02 is the first release 1.2 run: its base rows are
``signoff``'s figures of release 1.1 rebuilt, and its ECO sign-off row
failed ``electrical`` (three ports without a buffer) with hold at
+9.96 ps; revision B's ECO was stopped in its first routing attempt with
416 violations open.

The placement runs time ideal clocks, and route-03's placement row too.
Route-03's GDS row gives the flow's final report, and signoff-01 gives
``signoff``'s own timing of the same database at every corner, with
``signoff``'s DRC count (the flow's detailed router also ended with 0)
and its cell area, which leaves the taps out.

Route 05 is one ``make signoff`` that built both revisions from a clean
clone; its revision B rows are the ECO's own readings, and the run was
stopped before revision B's fill, final report and sign-off. Sign-off
04b judged route 05's revision A database again after the pending rows
were removed.

Route 06 holds trials from route 05's clock-tree databases: global-route
layer adjustments (the "M2" rows name the M2 figure) and the
slew margin (15% and 30%). Its detailed-route and ECO rows of revision B
are the flow's own readings with the 15% margin and route 05's layers.

Route 07 is the release run: one ``make signoff`` of both revisions from
a clean clone of commit 7677ef3, which gave SIGNOFF PASS for both. Its
detailed-route and ECO rows are the flow's own readings (the ECO
session's extraction), and its sign-off rows ``signoff``'s. The two "ECO
trial" rows are the ECO with clock-network cells left out of its hold
swaps, run on copies of route 07's routed databases; that change is not
in the release.

Route 09 is the release run of release 1.1: one ``make signoff`` of both
revisions from a clean clone of commit 3b6f17a, which gave SIGNOFF PASS for
both in 1 hour 51 minutes. As in route 07, its detailed-route and ECO rows
are the ECO session's own readings in the flow's mode, where ``scan_en``
is free: revision B's +4.5 and +9.3 ps of hold are ``scan_en`` into a
scan enable, a path that neither sign-off mode times.

Cts-02 and route-b-01 are the exploratory builds of revisions A and B on
one machine, stopped after global routing. Grid-01 is a static drop
estimate in a scratch session and has no row.

Route-01's detailed routing stopped
on eight unroutable nets (``DRT-0255``) at the table RAMs' pins, with
10,043 violations open in its first pass. The clock tree trial of cts-01 is
before timing repair, on the database of place-04. Runs from cts-01 on use
the flow scripts as they stand on top of commit 28c97af.

RTL freeze
----------

The RTL is frozen at commit 62896dc, the RTL of route 03 and signoff-01.
Its netlist has 57,851 cells with 8,740 flops, and the routed block has
70,299 standard cells and 12 register files on a die of 204.120 x 113.400
um. A later RTL change needs a reason from a report, a review or a failing
test, given in its commit message.
