Function 03: four-state clocks on the supported phase
=====================================================

``make four-state``, ``make four-state-bad`` and ``make eco-four-state``
ran on commit 7ee5199, in Icarus Verilog, each in a few seconds.

The four-state bench used to toggle ``core_clk`` every 0.625 ns and
``cfg_clk`` every 1.25 ns, both from 0 at time 0. ``core_clk`` then rose at
0.625, 1.875 and 3.125 ns and ``cfg_clk`` at 1.25 and 3.75 ns, on
``core_clk``'s falling edges. That is half a ``core_clk`` period off the
phase that the integration notes require (*Gaultheria-SRC integration
notes*, *Clocks*), so the old pass said nothing about the AXI4-Lite slave,
the configuration registers or the paths between the domains as they are
used.

The bench now toggles ``cfg_clk`` in the same step as each ``core_clk``
rise, as the sign-off testbench does, and counts every ``cfg_clk`` rise
that does not fall on a ``core_clk`` rise::

    four-state: PASS, no control output unknown after reset in 83 cycles

With the old two clock lines put back into the new bench, the count fails
it::

    four-state: FAIL, 47 cfg_clk rises off a core_clk rise

================================  ===============  ===============
Check                             Old clocks       This run
================================  ===============  ===============
``make four-state``               pass, 81 cycles  pass, 83 cycles
``make four-state-bad``           fails, as due    fails, as due
``make eco-four-state``           pass             pass
``cfg_clk`` rises off the phase   not counted      0
================================  ===============  ===============

The old clocks' row comes from the bench of commit e4142e1, run on the
same RTL after this run. The count of rises off the phase was seen to fail
only on the old clock lines, by hand, and has no make target of its own.
