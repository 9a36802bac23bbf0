# Gaultheria-SRC

Gaultheria-SRC is the snoop-response collector of one home-agent quadrant of
an eight-socket server processor with source-broadcast snooping. It takes
one snoop request per cycle from the home agent and hands out a tracker ID,
merges the votes of the seven peer sockets that arrive on four coherence
links, reads the request's address back, checks it against the writebacks
in flight, and returns one completion with the granted state, the owner and
a race flag. It is one flat block, `gaultheria_src`, in ASAP7 at 800 MHz
with eight 64x64 and four 128x64 register-file macros.

Two outlines are delivered. Revision A is 204.120 x 113.400 um. Revision
B gives up 7% of the width at the east edge (189.810 x 113.400 um) and
keeps revision A's netlist, constraints, chain order and west, north and
south pins.

Release 1.0 is not declared yet. Revision A is signed off (SIGNOFF PASS,
sign-off 04b on route 05's database). Revision B is routed in the same
run and has its hand-off views, but its sign-off failed signal slew on 5
pins; the flow now repairs slew with a margin (route 06), and the one
`make signoff` of both revisions that can declare the release has not yet
run on it; see *Status* below.

![Routed layout of revision A](runs/route.png)

Revision A after detailed routing (route 05, commit b9bf218): the eight
record RAMs in back-to-back pairs across the north, the 19 x 19 um
keep-out at 40% of revision A's width on the centerline, and the four
address-table RAMs in the south-east.

![Routed layout of revision B](runs/route_b.png)

Revision B after detailed routing and its ECO (route 05, commit b9bf218):
the same record RAMs and keep-out, and the second table-RAM pair closed up
9.936 um behind the first.

## Targets and results

Both revisions come from route 05: one `make signoff` in a fresh clone of
commit b9bf218 with an empty build folder, which built both revisions side
by side (`runs/route-05.rst`). Revision A's figures are `signoff`'s, from
sign-offs 04 and 04b (`runs/signoff-04.rst`). Revision B's are the flow's,
from its routed database after the ECO, because the run was stopped
before revision B's sign-off; its floorplan check was run by hand on the
run's placed database.

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | same RTL and netlist | signoff-04b; route-05 |
| completions per 1,000 cycles | at least 571 | 571 | same RTL and netlist | signoff-04b; route-05 |
| final vote to completion | at most 8 cycles | 7 cycles | same RTL and netlist | signoff-04b; route-05 |
| RTL lines and branches covered | at least 90% | 100%, 100% | same RTL and netlist | signoff-04b; route-05 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL and netlist | signoff-04b; route-05 |
| setup, 800 MHz, both modes, SS/TT/FF | met | +28.5 ps (func, SS) | +13.0 ps after the ECO (flow, SS); not judged | signoff-04b; route-05 |
| hold, both modes, SS/TT/FF | met | +10.8 ps (func and shift, FF) | +8.1 ps after the ECO (flow, FF); not judged | signoff-04b; route-05 |
| port register skew, `core_clk` | at most 62.5 ps | 38.7 ps | not judged | signoff-04b; route-05 |
| clock slew | at most 60 ps | 30.6 ps | not judged | signoff-04b; route-05 |
| signal slew | at most 320 ps | 310.7 ps | 340.7 ps on 5 pins, **fails** (partial sign-off) | signoff-04b; route-05 |
| static IR drop | at most 3% per rail | 1.55% VDD, 1.51% VSS | estimate 1.4% VDD, 1.7% VSS (grid-01); not judged | signoff-04b; route-05 |
| DRC, routing, LVS | clean | 0, 0, pass | 0 router markers; not judged | signoff-04b; route-05 |
| outline | A 23,148 um2, B 93% of A (21,527 um2) | 23,147 um2 | 21,524 um2 (189.810 x 113.400 um) | signoff-04b; route-05 |
| starting utilization | 50% (A), about 55% (B) | 50.0% | 53.8% | route-05 floorplan checks |
| final utilization | n/a | 53.5% | 57.6% | route-05 floorplan checks |
| SLVT share of cells | at most 35% | 12.4% | 13.4% at placement | route-05 floorplan checks |
| scan chains within 5% | 8 chains | 1,092 to 1,093 flops, 0.1% | same chains, 0.1% | route-05 floorplan checks |
| hold cells at the clock tree | n/a | 4,365 | 4,026 | route-05 |
| pins of the kept edges | revision B as revision A | n/a | 364 of 364 signal pins with the same layer and shapes on the same edge (144 west, 76 north, 144 south) | route-05 views, `make views-check` |
| placed cells | about 50,000 | 64,407 (`signoff`) | not judged | signoff-04b; route-05 |
| power on the workload, TT | n/a | 99.7 mW | not judged | signoff-04b; route-05 |

## Status

**Revision A is signed off.** Route 05's own verdict for revision A was
SIGNOFF FAIL, with every measured item passing: the clocks check failed
only because `signoff/pending` still listed the clock slew that the run
had fixed (78.9 ps in sign-off 03, 30.6 ps now). Commit 63d84ab removes
those rows, and the same final database, judged again from that commit,
gave SIGNOFF PASS with 27 checks passed (sign-off 04b). The run's
four-state and scan shift simulations stopped because the run's stripped
environment had no `FLOW_HOME`, which the Makefile did not export (fixed in
commit 4cdc72d); both passed when run again on the same final database.
So revision A's PASS is not from one uninterrupted `make signoff`.

Revision A's margins: setup +28.5 ps (SS), hold +10.8 ps (FF), clock
slew 30.6 of 60 ps, port skew 38.7 of 62.5 ps, IR drop 1.55% of 3%, and
signal slew 310.7 of 320 ps, the thinnest.

**Revision B is open.** It was placed, routed (0 router markers after
eleven passes) and given its ECO in route 05, but the run was stopped
before its sign-off, because the session's landing ends every run. Its
routed setup was -26.3 ps at the slow corner before the ECO's Vt swaps and
+13.0 ps after them, and its hold at the fast corner +8.1 ps in the flow's
view, under the +10 ps aim. Its sign-off started inside route 05 and was
stopped by the landing before it ended. Of the checks that had finished,
all passed except electrical, and slack passed all 36 items. Electrical
failed: 5 pins over the 320 ps signal
slew limit at SS, the worst 340.7 ps (`_082053_/A`). Its own floorplan
check on the final database passed, with final utilization 57.6%, SLVT
12.5%, and `core_clk` insertion 217.0 to 343.8 ps (skew 126.8 ps, against
revision A's 101.2 ps).

**Route 06 (trials, no sign-off).** The slew failure has its cause in
the flow: repair aimed at the 320 ps limit itself on global routing's
estimate, and the routed, extracted wires read up to 1.36 times slower, on
scan links from a flop's QN. With a 15% margin, revision B's routed
database still had one such net at 328.3 ps in the flow's extraction. The
flow now repairs to 224 ps (`SLEW_MARGIN` 30, commit feb320b), which
no full run has yet tested. Stronger global-route layer adjustments,
tried to shorten detailed routing, cost time and overflowed revision B,
and were dropped (`runs/route-06.rst`). Revision B's detailed routing on
the trial took 1:50:45, its routed setup was -0.6 ps before the ECO and
+16.6 ps after, and hold at the fast corner +7.9 ps after the ECO in the
flow's view, under the +10 ps aim.

**Hand-off views.** `make views` wrote both revisions' views from route
05's final databases (in a clone of commit 63d84ab on route 05's build
folder). `make views-check` loaded all four Liberty views in OpenSTA (400
pins each) and found the two LEF abstracts' 364 signal pins the same in
layer, shape and edge: 144 west, 76 north and 144 south, none east.
`make views-check-bad` fails on a copy with one pin moved. Revision B's
views come from a database that `signoff` has not yet judged.

**Next.** Since route 05 the flow repairs slew with a margin and routes
on 14 threads, so the current flow no longer builds route 05's databases,
and revision A's SIGNOFF PASS above stands for route 05's database (flow
of commit b9bf218) only. Release 1.0 needs one `make signoff` of both
revisions at one commit. From route 05's stage times and route 06's
revision B routing, that run should take about 5 to 5.5 hours; it has not
run on the current flow.

`signoff/pending` is empty. The netlist is larger than the plan estimated
(see *Gaultheria-SRC specification*, section Size). Paths through the
register files rest on their typical-only timing views, so their figures
are estimates.

## RTL freeze

The RTL is frozen at commit 62896dc. From there on, an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message. At freeze the netlist has 57,851 cells with 8,740 flops, the
routed block 70,299 standard cells and 12 register files, on a die of
204.120 x 113.400 um.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed
  off. `signoff/gaultheria_src.toml` (revision A) and
  `signoff/gaultheria_src_b.toml` (revision B, frozen to revision A's
  final database) configure it, and both include the locked limits in
  `signoff/gaultheria_src.limits.toml`.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys and KLayout.
- Verilator, which `signoff` uses to build the testbench.
- Icarus Verilog, for the four-state and scan shift simulations.
- rumur, for `make model` only (`make model-tools` installs it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks, as CI runs them |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks through `signoff` |
| `make four-state` | Icarus run from both resets, no unknown control output |
| `make place` | the flow through detailed placement (add `REV=b` for revision B, here and below) |
| `make gds` | the flow to GDS, a database saved after each stage, with the post-route ECO between detailed routing and fill |
| `make feed-points` | writes the feed points under the stand-in bump map from the floorplan's M9 straps into the sign-off configuration (`make feed-points-check` compares them) |
| `make signoff` | for both revisions (`SIGNOFF_REVISIONS`, default `a b`): the flow to GDS, the own checks, then the full `signoff` run; the two revisions run side by side as `scripts/signoff_revisions.sh` describes, with revision B's detailed routing after revision A's |
| `make release-table` | prints the targets table of both revisions from `build/signoff/full-a` and `full-b` (`scripts/release_table.py`, `RUN=` names the run); it fails on any figure, item or verdict that a report lacks |
| `make views` | the hand-off views in `build/views/REV/`: GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for the slow and the fast corner, each corner in its own session from an SDC without a driving cell; then `make views-check`, which loads each Liberty view in OpenSTA and compares the two LEF abstracts' signal pins (`scripts/compare_pins.py`) |
| `make pin-list` | writes `doc/pins.csv`, the signal pin list, from revision A's LEF abstract in `build/views/a` |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make scan-shift` | traces every scan chain against the chain file and shifts through it |
| `make model` | the Murphi protocol models (outside CI) |

Each own check has a target that runs it on a deliberately broken input and
passes only when the check fails there: `make four-state-bad`,
`make check-floorplan-bad`, `make feed-points-bad` (one feed point moved),
`make scan-shift-bad` (a flop moved between chains), `make
scan-order-bad` (two flops swapped in a chain) and `make views-check-bad`
(one pin moved in a copy of revision B's LEF).

`make ci` runs the function checks (lock, design, bench, coverage and
mutants) beside the flow through global placement, then the floorplan
check, `signoff --early` on that database, the broken floorplan case, the
feed-point check and its broken case, and the four-state simulation and its
broken case. `.ci/run` in a fresh clone of commit feb320b with an empty
HOME printed "8 passed, 0 failed" in 26 minutes, with a global-routing
trial on 4 threads beside it for part of the time. Synthesis, the
floorplan and global placement bound it; the function checks finish beside them.

The flow's thread counts are pinned in `flow/flow.mk`: 8 for every stage
and 14 for detailed routing, which needs about 26 GB. Results repeat
exactly only at a fixed count. In route 05 (detailed routing then on 12
threads), revision A took 7:05 for synthesis, 3:37 for the floorplan,
18:03 for placement, 10:19 for the clock tree, 12:21 for global routing
and 1:32:43 for detailed routing (26.5 GB peak), then 16:30 for the ECO,
fill, the final report and the GDS, and its `signoff` run 58 minutes at 4
threads (9.1 GB peak). Revision B's detailed routing took 2:21:47 (26.4 GB
peak) and started when revision A's ended, so that the two never overlap
on the 47 GB machine. Revision B's routing ended 4 hours 50 minutes after
the start; with its ECO, final stages and `signoff` run the whole `make
signoff` took about 6 hours. Since then detailed routing runs on 14
threads (it used about 10 cores' worth of 12), revision A's `signoff` run
takes 2 threads beside revision B's detailed routing and revision B's
takes 14, and each revision's own checks run beside its `signoff` run
rather than before it. The time that this saves has not been measured in
a full run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench, the reference model and the register-file models |
| `tests/` | the four-state and scan shift simulations, and the broken inputs in `tests/cases/` |
| `model/` | the Murphi models |
| `constraints/` | the SDC for both modes |
| `flow/` | the flow settings and Tcl hooks |
| `scripts/` | the floorplan check, CI and report scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification, interface, integration notes, design review and model check |
| `runs/` | the records of the runs that decided something |
