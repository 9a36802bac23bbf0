Placement 03: macro arrangement and placement timing
======================================================

This run took the netlist of placement 02 through the floorplan and
placement again with the revised macro arrangement: the outer banks get
one and a half rooms, the middle gap of the record band is 12 um wider,
and every table RAM faces west with a 10.8 um channel in front of its
pins. The link pins moved to 46% of the width, over the middle gap.

Timing was reported by ``make place-timing`` with the slow libraries
alone, placement parasitics, ideal clocks, the 5% derates, the 35 ps setup
uncertainty and the scan flops in place. The flow mode leaves ``scan_en``
and ``test_mode`` free, and the func mode holds both at 0.

=========================  ===========  ===========  ==========  =========
Database                   Mode         Setup slack  WNS / TNS   Hold slack
=========================  ===========  ===========  ==========  =========
after global placement     flow         105.5 ps     0 / 0       8.9 ps
after global placement     func         129.8 ps     0 / 0       8.9 ps
after detailed placement   flow         103.0 ps     0 / 0       9.0 ps
after detailed placement   func         126.2 ps     0 / 0       9.0 ps
=========================  ===========  ===========  ==========  =========

In the flow mode the worst paths start at ``test_mode`` (500 ps input
delay), go through the reset bypass and end at the victim-buffer valid
bits (``u_victim.g_entry[4].live``). In the func mode the worst path is
inside the link receivers::

    Startpoint: g_link[2].u_receiver.stored[0]$_SDFFE_PP0P_
    Endpoint: g_link[3].u_receiver.slots[7][2]$_DFFE_PP_
        16 levels, 1064.9 ps arrival, 126.2 ps slack (MET)

The record read-merge-write paths of the banks come next
(``g_bank[7].u_bank.merge_bypass``, 133.8 ps). No slew or capacitance
limit is broken.

The floorplan check passed every item but one::

    PASS  utilization                  48.7% (cells 8621 um2, macros 2996 um2, core less keep-out 23876 um2), band 47% to 58%
    PASS  scan: chains                 lengths 1197 1197 1197 1197 1197 1197 1197 1197, spread 0.0% (limit 5%);
    g_bank\[0\].u_bank.u_records.u_macro     R0   pins west  room  18.2 um,  47% of 244 cells beside it on that side
    g_bank\[7\].u_bank.u_records.u_macro     MY   pins east  room  35.2 um,  51% of 244 cells beside it on that side

Every table RAM now has 52% to 100% of its cells on its pin side, and the
inner banks 84% to 100%. The outer banks stay near half. Their read data
go to merge logic that the placer pulls toward the steering in the middle,
and their read addresses come straight from the steering, as the pipeline
requires, so only the tie cells of the write masks stay on the outer side.
Three chains hold ``cfg_clk`` flops, so three lockup latches were added.
