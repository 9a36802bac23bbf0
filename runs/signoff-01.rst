Sign-off 01: the first full sign-off run of revision A
======================================================

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran on the database of
route 03, in the fresh clone that built it, at commit e4e0d1a (the same
RTL, flow and constraints as route 03). It ran the project's own checks
and then ``signoff run signoff/gaultheria_src.toml``, which took 26
minutes, and wrote ``runs/signoff.csv``.

Own checks
----------

======================================  ======  ====================================================
Check                                   Result  Figure
======================================  ======  ====================================================
floorplan check, global placement       pass    starting utilization 50.0%, band 47% to 58%
floorplan check, final database         pass    every item, below
four-state simulation (Icarus)          pass    no control output unknown 81 cycles after reset
scan shift through the final netlist    pass    8 chains of 1,092 and 1,093 flops, each shifted whole
threshold mix                           pass    SLVT 12.0% of cells (limit 35%)
scan chain balance                      pass    spread 0.1% (limit 5%)
``core_clk`` tree                       pass    insertion 211.4 to 307.8 ps, skew 96.4 ps (SS)
``cfg_clk`` tree                        pass    insertion 67.8 to 84.1 ps, skew 16.3 ps (SS)
keep-out, pin sides, macros             pass    keep-out empty and blocked on M1 to M7, pins on their edges
======================================  ======  ====================================================

The design is flat, so ``signoff``'s own timing is the flat timing of the
block.

``signoff``
-----------

::

    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 76 s
    FAIL  structure    5 of 7 items passed, 86 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_rresp[0]
            fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], ...
    FAIL  crossings    3 of 4 items passed, 163 s
            fail other/core_rst_n: cfg_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    PASS  slack        36 of 36 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 830 s
    FAIL  ir           0 of 2 items passed, 938 s
            fail drop/VDD: 3.3033 % (at most 3), 23.1 mV at g_bank[2].u_bank.u_records.u_macro (63.202, 93.84)
            fail drop/VSS: 3.279 % (at most 3), 23 mV at g_bank[0].u_bank.u_records.u_macro (22.27, 93.84)
    PASS  clocks       16 of 16 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  rtl          6 of 6 items passed, 1567 s
    SIGNOFF FAIL gaultheria_src (not signed off): 25 passed; failed: structure, crossings, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Twenty-five checks passed, among them bench, coverage, mutants, gate-level
simulation, equivalence, routing, DRC, LVS, power, slack, clocks,
electrical and the constraint checks. Antenna is not applicable, because
the kit has no antenna rules, and record was written, not compared. The
DRC deck ran on 51 of the die's 252 windows, which ``signoff`` draws at
random. The kit has no LVS deck, so LVS traced the GDS's metal and vias to
the cells' pins and extracted no device. Both register files are black
boxes with no layout.

=====================================  ==============  ===============  =======================================
Figure                                 Limit           Result           Where
=====================================  ==============  ===============  =======================================
setup slack, func, SS                  0               +2.5 ps          victim-buffer index to an entry's clock gate
hold slack, func, FF                   0               +5.9 ps          intake to a table RAM's write data
hold slack, func, SS                   0               +32.0 ps         bank 0 done queue to a bank 1 scan input
port register skew, ``core_clk``, SS   62.5 ps         38.7 ps          265 port registers
clock slew, TT                         60 ps           58.1 ps          bank 4 merge register
signal slew, SS                        320 ps          281.7 ps
static IR drop, VDD                    3%              3.30%            record RAM of bank 2
static IR drop, VSS                    3%              3.28%            record RAM of bank 0
power on the workload, TT              n/a             99.7 mW          81.4 mW of it in the register files
DRC markers judged                     0               0                33,924 in 19 rules that stock blocks break
routing violations                     0               0
=====================================  ==============  ===============  =======================================

Structure and crossings failed on the configuration, not on the design.
Bit 0 of both AXI4-Lite responses is constant, because the slave answers
only ``OKAY`` (0) and ``SLVERR`` (2), and 22 AXI4-Lite inputs are read by
no register (address bits 1 and 0, write data and strobes above bit 15).
Both are now listed under ``[[allow]]`` with their reasons. The
shift-mode reset crossing matched nothing, because ``signoff`` no longer
searches the shift mode, and was removed. ``signoff run --only
structure,crossings`` on the same database at commit ffdde1c then
passed::

    PASS  structure    7 of 7 items passed, 56 s
    PASS  crossings    3 of 3 items passed, 96 s

The IR drop stays open, in ``signoff/pending``. The analysis counts 81.4
mW in the twelve register files. Each macro's Liberty view carries about
4.45 mW of its own at TT, and the locked limits add the specification's
2.0 or 3.0 mW to it, where the specification assumes 28 mW for all
twelve. The worst drop is at the record RAMs' supply pins in the north
band, under the macro grid's M5 straps. Either the register files'
power must be counted as the specification states, or the grid over the
record RAMs must be strengthened. Neither was tried in this run.

The flow's timing and this run agree within 3.2 ps. Both setup (+2.5 ps)
and hold (+5.9 ps at FF) are met with almost no margin, and paths through
the register files rest on their typical-only timing views, so they are
estimates.
