Placement 01: first floorplan and placement
=============================================

The netlist of synthesis 01 went through the floorplan, the power grid,
global placement with scan stitching, repair and detailed placement, one
ORFS step at a time. Global placement took 10 minutes, repair and detailed
placement 8. The floorplan check then failed three items.

Supply pins
-----------

The check read::

    FAIL  supply pins                  136292 supply pins, 7596 not on a supply net place9383/VDD ...

The buffers that timing-driven global placement and repair add after the
power grid had no supply connection, because ORFS runs ``global_connect``
only in its final report. ``check_power_grid`` passed all the same, since
it looks only at connected instances. The scan hook now ends with
``global_connect``, and a hook after detailed placement
(``flow/connect_supply.tcl``) runs it again.

Lockup latches
--------------

The chains were cut from one serpentine order of all flops, so they
switched between ``cfg_clk`` and ``core_clk`` wherever the configuration
flops mixed with core flops::

    Stitched 8 chains of 1205 1206 1205 1206 1205 1206 1205 1206 flops with 102 lockup latches.

Each chain now keeps its own flops but takes the ``core_clk`` ones first and
the ``cfg_clk`` ones after them, so that it changes clock at most once.

Macro pin edges
---------------

The check counts the cells on a macro's signal nets on each side of the
macro's middle. Bank 4 had 58% on its pin side and table RAM 3 only 36%.
Bank 4's logic shared the middle gap of the record band with the link
FIFOs and the steering, so it spread under its own macro. The table RAMs
stood back to back, but their write bus is shared by all four macros and
their read data go to one multiplexer, so the cells sat between the pairs.

The middle gap of the record band is now 12 um wider, and the link pins
are centred over it at 46% of the width (the middle of the 92% that holds
macros). The table RAMs now face each other in each pair across a 10.8 um
channel, which holds the write bus, the read multiplexer and the hold
buffers.

Timing
------

After global placement, with the slow corner alone, placement parasitics,
5% derates, the 35 ps setup uncertainty and the scan flops in place::

    wns max 0.00
    tns max 0.00
    worst slack max 22.40
    worst slack min 8.91

The worst path ran from ``g_link[2].u_receiver.stored[2]`` at the link
FIFOs to ``g_bank[7].u_bank.merge_first`` in the east bank, across most of
the die width. The SDC of this run did not yet give the reset ports an
input delay, and ``check_setup`` reported the two synchronizers' first
stages as unconstrained endpoints. Timing after detailed placement was not
recorded for this run.

====================  ==========  ==========
Item                  Before      After fix
====================  ==========  ==========
unconnected supplies  7,596       see place-02
lockup latches        102         see place-02
worst pin-side share  36%         see place-02
====================  ==========  ==========
