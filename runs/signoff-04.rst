Sign-off 04: revision A of route 05
===================================

Revision A's sign-off ran inside route 05's ``make signoff`` (commit
b9bf218), with 4 threads, beside revision B's detailed routing. The own
checks ran first:

- the floorplan check at global placement (starting utilization 50.0%)
  and on the final database (final utilization 53.5%, SLVT 12.4%,
  ``core_clk`` insertion 214.4 to 315.6 ps, skew 101.2 ps, ``cfg_clk``
  260.0 to 299.4 ps, skew 39.4 ps, chains 1,092 to 1,093 flops): passed;
- the feed points against the floorplan: passed;
- the four-state simulation and the scan shift on the final database:
  **failed to start**. The run's environment held only ``PATH`` and an
  empty ``HOME``, and both scripts read the platform's cell models from
  ``FLOW_HOME``, which the Makefile did not export. Commit 4cdc72d exports
  it. Both were run again in the clone at commit b9bf218, on the same
  final database, with ``FLOW_HOME`` set as the machine sets it: the
  four-state simulation passed ("no control output unknown after reset
  in 81 cycles"), and the scan shift passed ("every chain shifts its full
  length") after tracing all eight chains of the final netlist.

The ``signoff`` run took 58 minutes at 4 threads::

    SIGNOFF FAIL gaultheria_src (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  clocks       16 of 18 items passed, 1444 s
            fail pending/slew/func/TT: nothing fails under the pending row gaultheria_src:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row gaultheria_src:clocks:slew/shift/TT: remove the row

Every measured item passed. The clock slew at TT fell from 78.9 to 30.6
ps, and the check failed only because ``signoff/pending`` still listed
the miss that this run fixed. Commit 63d84ab removes the two rows and
changes nothing that the flow or ``signoff`` reads besides that file. The
same final database was judged again from a clone of commit 63d84ab whose
``build`` folder is route 05's (``signoff run signoff/gaultheria_src.toml
-j 4 --record``, sign-off 04b below).

=====================================  ==============  ================  ================
Figure                                 Limit           Signoff-03        Signoff-04
=====================================  ==============  ================  ================
setup slack, func, SS / TT / FF        0               +28.8 ps (SS)     +28.5 / +329.8 / +408.5 ps
hold slack, func, FF / TT / SS         0               +10.6 ps (FF)     +10.8 / +19.3 / +30.8 ps
setup and hold, shift                  0               met               +4,734 ps, +10.8 ps
static IR drop, VDD / VSS              3%              1.55% / 1.51%     1.55% / 1.51%
port register skew, ``core_clk``, SS   62.5 ps         38.1 ps           38.7 ps
clock slew, TT                         60 ps           78.9 ps           30.6 ps
signal slew, SS                        320 ps          304.7 ps          310.7 ps
power on the workload, TT              n/a             99.6 mW           99.7 mW
routing markers, DRC markers           0               0, 0              0, 0
placed cells (``signoff``)             n/a             64,364            64,407
=====================================  ==============  ================  ================

The worst clock pin is now bank 2's merge register ``merge_levels[24]``
at 30.6 ps, the pin that the clock tree trial had put first at 33.5 ps at
the slow corner (``runs/cts-03.rst``). Setup's worst path ends at link
0's receiver slots, and hold's at ``u_victim.op_addr[24]`` from the
``wb_addr[24]`` port at the fast corner. The signal slew has 9 ps left,
on ``place7834/A`` at SS.

Sign-off 04b
------------

The same final database, judged from a clone of commit 63d84ab whose
``build`` folder is route 05's, with the same command at 4 threads (59
minutes, 9.1 GB peak)::

    SIGNOFF PASS gaultheria_src: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals sign-off 04's. ``runs/signoff.csv`` is the record
that this run wrote. The lock check reads "not applicable" in a clone,
which has no locked limits beside it; ``signoff lock`` in the working tree
passes ("LOCK PASS").

Revision A is therefore signed off on route 05's database, but not by one
uninterrupted ``make signoff``: the run's own verdict was FAIL on the two
stale pending rows, and its two own simulations stopped on the unset
``FLOW_HOME`` and passed when run again on the same database.

