Route 01: first route of revision A, stopped in detailed routing
================================================================

This is the first run of ``make signoff`` through the clock tree and
routing, on eight threads, on the outline of synthesis 01 (211.896 x
117.720 um). The netlist is that of the RTL after the last
edit of ``rtl/vote_bank.sv``: 57,924 cells with 8,733 flops, all swapped
to ``SDFHx1``. The clock tree follows clock tree 01.

=========================  ==========
Stage                      Minutes
=========================  ==========
synthesis                  6.3
floorplan and power grid   3.6
global placement           9.4
repair, detailed place     6.9
clock tree and repair      9.6
global route and repair    14.2
=========================  ==========

Global routing on M2 to M7 finished without overflow in 22 s, so no
congestion map was needed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              546894        228067           41.70%             0 /  0 /  0
    M3              744233        233085           31.32%             0 /  0 /  0
    M4              573844        161677           28.17%             0 /  0 /  0
    Total          3243199        695830           21.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 521146 um

With global-route parasitics the clock-gate enables lost another 33 ps
(setup -28.0 ps before repair), and nine threshold swaps and upsizes
brought setup back to +5.3 ps. Hold repair added 298 buffers. The antenna
check found no violation, which is as well, because the platform has no
diode cell (``GRT-0246``). The detailed routing gate
(``scripts/route_gate.py``) then read::

    route gate: setup 6.4 ps, hold 14.9 ps after global routing
    route gate: detailed routing may start

======================  ===============  ===============  ===============
Figure                  Placement        Clock tree       Global route
======================  ===============  ===============  ===============
setup WNS, slow         +84.8 ps         +4.7 ps          +6.4 ps
setup TNS               0                0                0
hold WNS, fast          -2.6 ps (ideal)  +13.0 ps         +14.9 ps
hold buffers            0                6,403            6,701
standard cells          62,529           70,591           70,895
cell area               8,028 um2        8,810 um2        8,833 um2
overflow                n/a              n/a              0
======================  ===============  ===============  ===============

Slacks are in the flow mode with both corners loaded. At the clock tree
the slow corner's hold slack is +27.9 ps and the fast corner's setup slack
+301 ps. The worst hold slack at global route is the worse of the two
corners, since the global-route parasitics live only in that session.

Detailed routing
----------------

Detailed routing stopped after 28.7 minutes, at 70% of its first pass
with 10,043 violations, on eight nets it could not route::

    [WARNING DRT-0418] Term u_table.g_macro\[0\].u_ram.u_macro/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_table.g_macro\[1\].u_ram.read_data\[45\] in worker of routeBox ( 123690 7980 ) ( 127680 11970 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net400 in worker of routeBox ( 123690 23940 ) ( 127680 27930 ).
    Error: detail_route.tcl, 54 DRT-0255

Every one of the 315 pins of each table RAM missed the routing grid, and
the failing boxes lie on the pin edges of tables 1 and 2. The table RAMs
stood at y = 5.40 um, and the record RAMs, whose pins route, at 84.24 um.
M4 pins meet the M4 tracks (0.048 um) and the rows (0.27 um) together
only every 2.16 um, and 84.24 um is such a multiple while 5.40 um is half
a step off. ``flow/macros.tcl`` now lifts the tables by 5.40 um instead of
4.32 um, to y = 6.48 um. Route 02 repeats the flow with that change and
the outline of placement 05 (204.120 x 113.400 um).

Not reached in this run: detailed routing, fill, the GDS, DRC, antennas
after detailed routing, sign-off with extracted parasitics and the hand-off
views. The starting utilization on the
database after global placement is 46.1%, below the floorplan check's band
of 47% to 58%.
