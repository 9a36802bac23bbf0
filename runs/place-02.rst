Placement 02: revised RTL, supply and chain fixes
===================================================

This was the first run through ``make place`` from a clean build folder,
on the RTL as revised after synthesis 01. It took 28 minutes on six
threads: 5.5 for Yosys, 2.5 for the floorplan and power grid, 8.7 for
global placement with scan stitching, and 7.5 for repair and detailed
placement.

==========================  ================  ================
Figure                      Synthesis 01      This run
==========================  ================  ================
standard cells (synthesis)  64,238            61,157
flops                       9,644             9,576
cell area with scan flops   8,902 um2         8,461 um2
SLVT share after synthesis  20.5%             17.0%
==========================  ================  ================

The outline stayed as synthesis 01 set it. The floorplan check on the
placed database read::

    PASS  keep-out: empty              0 cells or rows inside
    PASS  keep-out: supply straps      0 M1 to M7 supply shapes inside
    PASS  utilization                  48.7% (cells 8624 um2, macros 2996 um2, core less keep-out 23876 um2), band 47% to 58%
    PASS  supply pins                  131258 supply pins, 0 not on a supply net
    PASS  grid: VDD                    every supply pin reaches the block pins
    PASS  threshold mix                SLVT 11.7%, LVT 15166, RVT 39078, SLVT 7191 cells, limit 35%
    PASS  scan: chains                 lengths 1197 1197 1197 1197 1197 1197 1197 1197, spread 0.0% (limit 5%);
    PASS  timing: check_setup

The supply connection and the grouping of each chain by clock worked. The
chains now need two lockup latches in all, where before they needed 102.
With the input delay of zero on the reset ports, ``check_setup`` is clean.

One item still failed, on the side of the pins::

    g_bank\[0\].u_bank.u_records.u_macro     R0   pins west   48% of 249 cells on that side
    g_bank\[7\].u_bank.u_records.u_macro     MY   pins east   55% of 276 cells on that side
    u_table.g_macro\[2\].u_ram.u_macro       MY   pins east   36% of 202 cells on that side

The outer banks' logic is drawn toward the steering in the middle, and the
core edge leaves it little room on the pin side. The face-to-face table
pairs split a logic cluster that really serves all four macros, since the
read data of every table RAM go to the registers beside the victim buffer
in the west and the writes come from the intake. The next run gives the
outer banks one and a half rooms, turns every table RAM to face west with
a 10.8 um channel in front of its pins, and counts only the cells beside a
macro, not those above or below it. Timing was not reported for this run.
