Clock tree 01: register files on the register tree
==================================================

The first trees were built on the database of placement 04 with
``flow/pre_cts.tcl`` and the first half of ``flow/post_cts.tcl`` in a
scratch session, and timed at the slow corner with placement parasitics,
clock wires at M5's resistance (``set_wire_rc -clock -layer M5``) and the
flow mode of the SDC. Each trial took under two minutes, so the tree was
settled there before the full run.

The register files' clock pins were taken off ``core_clk`` before the
tree was built, so that the tree builder put them on no tree of its own.
Hung straight on the nearest register leaf, they came out 30 to 50 ps
after the registers::

    Clock core_clk
     234.27         network latency u_victim.g_entry[13].addr[11]$_DFF_P_/CLK
             350.79 network latency g_bank[4].u_bank.u_records.u_macro/rclk

Each register file pin loads 25 fF, so the two pins of a macro slowed the
leaf and its own registers too (up to 346 ps). A BUFx8 of its own, fed
from the net above the leaf, left the macros at 330 to 355 ps. The fix is
a BUFx12 for each macro, fed two levels above the nearest leaf and placed
in front of the clock pins. The 65 clock gates were also raised from
ICGx1 to ICGx4, which took 20 ps off the worst enable path.

=================================  ============  ============  ============
Figure (trial, placement 04)       Leaf          BUFx8, 1 up   BUFx12, 2 up
=================================  ============  ============  ============
register clock, 10% / 50% / 90%    n/a           293/304/312   271/305/315
register file clock pins           331 to 355    330 to 355    281 to 298
setup slack before repair          -75.9 ps      -73.3 ps      -54.1 ps
hold slack before repair           -162.1 ps     -162.1 ps     -165.4 ps
=================================  ============  ============  ============

Times are in ps at the slow corner.

Run on the current netlist
--------------------------

The full run (``make signoff``, log in ``build/flow/runlogs/route-b.log``)
built the tree in 42 s and finished the stage in 9.6 minutes on eight
threads. ``core_clk`` has 5,533 register sinks in 503 clusters, and the 65
gates head 48 registers each. The 24 register file pins hang on 12 buffers.
Timing repair with both corners then ran as follows::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
        final |  0 |  3 |  0 |  0 |  0 | +0.0% |  5.010 | ...  u_merge_gate.u_cell/ENA
    [INFO RSZ-0032] Inserted 6403 hold buffers.
    worst slack max 4.74
    worst slack min 13.02

==============================  =================  =================
Figure                          Before repair      After repair
==============================  =================  =================
setup slack (worst corner)      -72.6 ps           +4.7 ps
setup TNS                       -144.4 ps          0
hold slack (worst corner)       -131.9 ps          +13.0 ps
hold endpoints violated         4,611              0
standard-cell area              8,341 um2          +4.1%
==============================  =================  =================

With placement parasitics at the slow corner the registers of
``core_clk`` are clocked at 224 to 335 ps (10%, 50% and 90% at 284, 303
and 315 ps), the register files at 279 to 305 ps, and the registers of
``cfg_clk`` at 85 to 102 ps. The largest clock-pin slew is 54.5 ps at the
slow corner, so the typical corner's stays under 60 ps.

The four setup misses were the enable paths of clock gates. A gate's
clock pin sits about 150 ps ahead of its registers (143 ps against 335 ps
at the latest register), and three threshold swaps closed them. The 6,403
hold buffers sit mostly on scan-in pins, where neighbours in a chain hang
on different leaves. The hold margin is 15 ps above the 10 ps uncertainty.

Not checked at this stage: the typical corner's clock slew itself and the
skew of the port registers, which sign-off judges on the routed database.
