Route 03: revision A routed to GDS
==================================

This is the release route of revision A: the RTL of commit 62896dc, the
flow of commit 9b74a28, built by ``make gds`` in a fresh clone with an
empty build folder. Synthesis to global routing ran on six threads
(``FLOW_THREADS=6``) and detailed routing on twelve. ``make signoff`` and
``make views`` then ran on the result (run signoff-01).

=========================  ==========  ==========
Stage                      Minutes     Peak memory
=========================  ==========  ==========
synthesis                  7.4         0.8 GB
floorplan and power grid   3.9         1.0 GB
global placement           18.0        1.7 GB
repair, detailed place     10.2        1.3 GB
clock tree and repair      15.0        1.8 GB
global route and repair    23.0        2.5 GB
detailed route             88.7        25.4 GB
fill, final report, GDS    8.5         2.7 GB
=========================  ==========  ==========

The netlist has 57,851 cells with 8,740 flops, 8,742 sequential cells
with the two lockup latches. Placement reached 50.0% starting utilization
and setup +99.5 ps with ideal clocks. The clock tree added 1,628 clock
buffers and inverters and 6,272 hold buffers, global routing 270 more hold
buffers and 14 setup buffers.

Global routing ran with the adjustments of ``flow/global_route.tcl`` (0.50
on M2, 0.35 on M3, 0.25 on M4, 0.15 above). Against route 02, M2's demand
fell by a quarter and the upper layers took it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              330664        167382           50.62%             0 /  0 /  0
    M3              564789        218208           38.64%             0 /  0 /  0
    M4              527386        190302           36.08%             0 /  0 /  0
    M5              594854         43340            7.29%             0 /  0 /  0
    M6              422495         76191           18.03%             0 /  0 /  0
    M7              425443           615            0.14%             0 /  0 /  0

Detailed routing converged in five passes::

    [INFO DRT-0199]   Number of violations = 19197.     (first pass, 23 min)
    [INFO DRT-0199]   Number of violations = 2866.      (pass 1, 30 min)
    [INFO DRT-0199]   Number of violations = 2069.      (pass 2, 18 min)
    [INFO DRT-0199]   Number of violations = 39.        (pass 3, 9 min)
    [INFO DRT-0199]   Number of violations = 0.         (pass 4, 1 min)

========================  =============  =============  =============  ==========
Figure                    Route 02       Route 03,      Route 03,      Sign-off
                          global route   global route   final report   (signoff-01)
========================  =============  =============  =============  ==========
setup WNS, SS             +5.5 ps        +6.7 ps        +2.5 ps        +2.5 ps
hold WNS                  +14.9 ps       +15.0 ps       +2.7 ps        +5.9 ps (FF)
TNS                       0              0              0              0
overflow or DRC           0              0              0              0
standard cells            70,552         70,299         70,299         n/a
cell area                 8,814 um2      8,840 um2      8,840 um2      8,725 um2
utilization               52.6%          52.7%          52.7%          52.7%
========================  =============  =============  =============  ==========

The flow's final report reads the parasitics once for both corners, which
puts its hold slack 3.2 ps below sign-off's. Sign-off's cell area counts
the cells only, without taps. Starting utilization is the floorplan
check's figure after global placement, and the final one is sign-off's.

Hold margin went from 15 ps at global route to 5.9 ps after detailed
routing, so the margin for flat timing at the top that the repair was
meant to keep is now gone. Setup, at +2.5 ps, has no margin either.
