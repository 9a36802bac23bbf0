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

![Routed layout of revision A](runs/route.png)

Revision A after detailed routing (route 04, commit 31f074c): the eight record RAMs in
back-to-back pairs across the north, the 19 x 19 um keep-out at 40% of
revision A's width on the centerline, and the four address-table RAMs in
the south-east.

![Placed layout of revision B](runs/place_b.png)

Revision B after placement (route B 01), with the second table-RAM pair
closed up behind the first.

## Targets and results

Revision A's figures come from sign-off 03: the routed database of route
04 (a clean clone of commit 31f074c) after the ECO of commit 5da963a,
judged by `signoff` (run `runs/signoff-03.rst`). Revision B has been
built through global routing (route B 01, commit 7d9e514).

| Target | Specification | Revision A | Revision B | Run, commit |
|---|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | same netlist | signoff-03, 5da963a |
| completions per 1,000 cycles | at least 571 | 571 | same netlist | signoff-03, 5da963a |
| final vote to completion | at most 8 cycles | 7 cycles | same netlist | signoff-03, 5da963a |
| RTL lines and branches covered | at least 90% | 100%, 100% | same RTL | signoff-03, 5da963a |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | same RTL | signoff-03, 5da963a |
| setup, 800 MHz, both modes, SS/TT/FF | met | +28.8 ps (func, SS) | +5.2 ps at global routing | signoff-03; route-b-01, 7d9e514 |
| hold, both modes, SS/TT/FF | met | +10.6 ps (func and shift, FF) | +12.3 ps at global routing | signoff-03; route-b-01, 7d9e514 |
| port register skew, `core_clk` | at most 62.5 ps | 38.1 ps | not routed | signoff-03, 5da963a |
| clock slew | at most 60 ps | 78.9 ps (open) | not routed | signoff-03, 5da963a |
| signal slew | at most 320 ps | met | not routed | signoff-03, 5da963a |
| static IR drop | at most 3% per rail | 1.55% VDD, 1.51% VSS | estimate 1.4% VDD, 1.7% VSS | signoff-03; `runs/grid-01.rst` |
| DRC, routing, LVS | clean | 0, 0, pass | not routed | signoff-03, 5da963a |
| starting utilization | 50% (A), about 55% (B) | 50.0% | 53.8% | signoff-03; route-b-01 |
| final utilization | n/a | 53.5% | n/a | signoff-03 |
| outline | A 23,148 um2, B 93% of A | 204.120 x 113.400 um | 189.810 x 113.400 um | signoff-03; route-b-01 |
| SLVT share of cells | at most 35% | 12.4% | 13.4% at placement | signoff-03; route-b-01 |
| scan chains within 5% | 8 chains | 1,092 to 1,093 flops, 0.1% | same chains | signoff-03; route-b-01 |
| hold cells at the clock tree | n/a | 4,388 (route 03: 6,403) | 4,027 | `runs/cts-02.rst` |
| placed cells | about 50,000 | 68,310 and 12 register files | 67,885 at global routing | route-04; route-b-01 |

Neither revision is signed off. In sign-off 03, 26 checks passed and one
failed: the clock slew reaches 78.9 ps at TT on 16 clock pins of bank 6's
merge registers. A step of the clock tree that upsized slow leaf drivers
let the legalizer move them about 30 um from their registers. The step is
removed in commit e525b25, which has not been rebuilt, and the miss stands
in `signoff/pending`. Sign-off 03 was not one uninterrupted `make
signoff`: the ECO was fixed twice on the routed database of route 04 (see
`runs/route-04.rst` and `runs/signoff-03.rst`). Revision B has not been
routed. The netlist is larger than the plan estimated (see *Gaultheria-SRC
specification*, section Size). Paths through the register files rest on
their typical-only timing views, so their figures are estimates.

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
| `make views` | the hand-off views in `build/views/REV/`: GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for the slow and the fast corner, each corner in its own session from an SDC without a driving cell; then `make views-check`, which loads each Liberty view in OpenSTA and compares the two LEF abstracts' signal pins (`scripts/compare_pins.py`) |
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
broken case. A fresh clone of commit 31f074c with an empty HOME printed "8
passed, 0 failed" in 29 minutes while a sign-off run shared the machine.
Synthesis (7.6 minutes on one thread), the floorplan (4 minutes) and global
placement bound it; the function checks finish beside them.

The flow's thread counts are pinned in `flow/flow.mk`: 8 for every stage
and 12 for detailed routing, which needs about 25 GB. Results repeat
exactly only at a fixed count. Route 04 took 7:54 for synthesis,
3:08 for the floorplan, 18:58 for placement, 11:58 for the clock tree,
15:55 for global routing and 1:42:21 for detailed routing (26.7 GB peak),
then about 20 minutes for the ECO, fill and the final report. Revision B's
detailed routing needs about the same memory, so the two revisions'
detailed routing must not overlap on a 48 GB machine.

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
