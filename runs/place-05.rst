Placement 05: outline from the netlist at a victim-buffer depth of 48
=====================================================================

Setting ``VB_DEPTH`` to 48 (commit bd08989) took the netlist from 60,785 to
57,924 cells and 8,733 flops. On the outline of synthesis 01 the
floorplan check then failed in a clean CI run of commit 36d793b and later::

    FAIL  utilization                  46.1% (cells 8022 um2, macros 2996 um2, core less keep-out 23876 um2), band 47% to 58%

The outline was derived again in the same way as in synthesis 01. About
8,020 um2 of cells after global placement and 2,996 um2 of macros at 50%
need 22,040 um2 of core besides the keep-out. With the 1.08 um margin and
1.8 : 1, rounded up to whole rows and sites, the die is 204.120 x 113.400
um (core 3,740 sites by 412 rows). The keep-out centre moves with the width
to x = 81.648 um.

The run went through a fresh clone with this outline, as CI runs it
(``make place-gp``, ``make early-gp``, ``make check-floorplan-bad``), then
on through detailed placement and ``make place-timing`` on six threads::

    PASS  utilization                  49.8% (cells 8011 um2, macros 2996 um2, core less keep-out 22105 um2), band 47% to 58%
    PASS  macros: floorplan            records back to back above the keep-out, tables south-east of it facing west, ...
    PASS  threshold mix                SLVT 10.6%, LVT 13740, RVT 38340, SLVT 6187 cells, limit 35%
    PASS  scan: chains                 lengths 1091 1092 1091 1092 1092 1091 1092 1092, spread 0.1% (limit 5%);
    Floorplan check: every item passed.

The early sign-off run passed lock, placement, sdc, constrained and
exceptions (SIGNOFF PARTIAL), and the broken floorplan case failed the
check as expected.

.. image:: place.png

============================  ===================  ===================
Figure                        Placement 04         This run
============================  ===================  ===================
RTL                           commit fa9bbef       commit 36d793b
``VB_DEPTH``                  64                   48
die                           211.896 x 117.720    204.120 x 113.400
synthesized cells             60,785               57,924
flops                         9,566                8,733
utilization, check            48.6%                49.8%
SLVT share                    11.0%                10.6%
setup slack, GP, func         +99.5 ps             +106.0 ps
setup slack, DP, func         +94.8 ps             +103.4 ps
setup slack, DP, flow         +32.3 ps             +91.7 ps
hold slack, ideal clocks      +9.0 ps              +8.9 ps
============================  ===================  ===================

Slacks are at the slow corner alone with placement parasitics and ideal
clocks, derates, uncertainty and scan flops in. The worst functional path
still ends in a link receiver's FIFO slot
(``g_link[3].u_receiver.slots[4][2]``, +103.4 ps), and in the flow mode
the worst path starts at ``test_mode`` and ends at a bank's ``busy``
register (+91.7 ps). Clock trees, routing and fast-corner hold were not run
on this outline. The clock tree and routing run of the same RTL (run
records ``cts-01`` and after) used the outline of synthesis 01.
