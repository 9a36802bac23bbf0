Placement 04: current RTL, every floorplan item met
=====================================================

This run rebuilt the revised RTL from synthesis through detailed placement
with ``make early``, which follows the stage hashes, and took 33 minutes
on six threads (6.7 for synthesis, 3.4 for the floorplan and power grid,
9.7 for global placement with stitching, 7.8 for repair and detailed
placement, 2.5 for the early sign-off run). The floorplan check also
requires every record RAM to stand back to back with another and every
table RAM to face west, since the share of cells on a pin side alone did
not catch a mirrored table RAM.

.. image:: place.png

The picture shows the placed die (211.9 x 117.7 um) with the record band
in the north, the keep-out at 40% of the width on the centreline, and the
four table RAMs in the south-east, each facing west across its channel.

=============================  ============  ============
Figure                         Placement 03  Placement 04
=============================  ============  ============
synthesized cells              61,157        60,785
scan flops                     9,576         9,566
placed cells, taps aside       61,446        61,139
cell area, placed              8,621 um2     8,604 um2
utilization                    48.7%         48.6%
SLVT share, placed             11.7%         11.0%
lockup latches                 3             2
setup slack, GP, func          129.8 ps      99.5 ps
setup slack, DP, func          126.2 ps      94.8 ps
setup slack, DP, flow          103.0 ps      32.3 ps
hold slack, DP, ideal clocks   9.0 ps        9.0 ps
WNS / TNS, GP and DP           0 / 0         0 / 0
=============================  ============  ============

Slacks are at the slow corner alone with placement parasitics and ideal
clocks, 5% derates, 35 ps setup uncertainty and the scan flops in. The
worst functional path now runs inside the link receivers::

    Startpoint: _110741_ (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: g_link[3].u_receiver.slots[0][0]$_DFFE_PP_
        17 levels, 1083.1 ps arrival, 94.8 ps slack (MET)

The start flop lost its RTL name in synthesis. In the flow mode, the worst
paths start at ``test_mode`` (500 ps input delay) and end at
``u_intake.req_id[4]``, through the reset bypass.

The floorplan check passed every item on the placed database, and on the
database after global placement with the two grid items skipped (cells
are not on their rails before legalization)::

    PASS  utilization                  48.6% (cells 8604 um2, macros 2996 um2, core less keep-out 23876 um2), band 47% to 58%
    PASS  macros: floorplan            records back to back above the keep-out, tables south-east of it facing west, ...
    PASS  supply pins                  130666 supply pins, 0 not on a supply net
    PASS  threshold mix                SLVT 11.0%, LVT 15087, RVT 39347, SLVT 6705 cells, limit 35%
    PASS  scan: chains                 lengths 1195 1196 1196 1196 1195 1196 1196 1196, spread 0.1% (limit 5%);
    PASS  timing: check_setup
    Floorplan check: every item passed.

The outer banks still keep only 46% (bank 0) and 92% (bank 7) of their
cells on the pin side. The broken copy made by
``tests/cases/broken_floorplan.tcl`` failed 11 items, among them all nine
that the case expects.

``signoff run signoff/gaultheria_src.toml --early`` on this database gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 15 s
    PASS  exceptions   3 of 3 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 139 s
    PASS  sdc          21 of 21 items passed, 139 s
    SIGNOFF PARTIAL gaultheria_src (not signed off)

Not checked in this run: clock tree, routing, fast-corner hold, IR drop and
the scan shift simulation.
