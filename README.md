# Gaultheria-SRC

Gaultheria-SRC is the snoop-response collector of one home-agent quadrant of
an eight-socket server processor with source-broadcast snooping. It takes
one snoop request per cycle from the home agent and hands out a tracker ID,
merges the votes of the seven peer sockets that arrive on four coherence
links, reads the request's address back, checks it against the writebacks
in flight, and returns one completion with the granted state, the owner and
a race flag. It is one flat block, `gaultheria_src`, in ASAP7 at 800 MHz
with eight 64x64 and four 128x64 register-file macros.

![Routed layout of revision A](runs/route.png)

The picture shows route 03 (204.1 x 113.4 um) with its signal wires: the
eight record RAMs in back-to-back pairs across the north, the 19 x 19 um
keep-out at 40% of the width on the centerline, and the four address-table
RAMs in the south-east.

## Targets and results

Figures come from the sign-off run signoff-01 on the routed database of
route 03 (commit e4e0d1a), unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | `runs/signoff-01.rst`, e4e0d1a |
| completions per 1,000 cycles | at least 571 | 571 | `runs/signoff-01.rst`, e4e0d1a |
| final vote to completion | at most 8 cycles | 7 cycles | `runs/signoff-01.rst`, e4e0d1a |
| RTL lines and branches covered | at least 90% | 100%, 100% | `runs/signoff-01.rst`, e4e0d1a |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `runs/signoff-01.rst`, e4e0d1a |
| setup, 800 MHz, both modes, SS/TT/FF | met | +2.5 ps (func, SS) | `runs/signoff-01.rst`, e4e0d1a |
| hold, both modes, SS/TT/FF | met | +5.9 ps (func, FF) | `runs/signoff-01.rst`, e4e0d1a |
| port register skew, `core_clk` | at most 62.5 ps | 38.7 ps | `runs/signoff-01.rst`, e4e0d1a |
| clock slew | at most 60 ps | 58.1 ps | `runs/signoff-01.rst`, e4e0d1a |
| static IR drop | at most 3% per rail | 3.30% VDD, 3.28% VSS (open) | `runs/signoff-01.rst`, e4e0d1a |
| DRC, routing, LVS | clean | 0, 0, pass | `runs/signoff-01.rst`, e4e0d1a |
| starting utilization | 50% | 50.0% | `runs/route-03.rst`, 9b74a28 |
| final utilization | n/a | 52.7% | `runs/signoff-01.rst`, e4e0d1a |
| outline | 1.8 : 1 | 204.120 x 113.400 um | `runs/route-03.rst` |
| keep-out | 15 x 15 um with 2 um halo at 40% of the width | placed, M1 to M7 blocked | `runs/signoff-01.rst` |
| SLVT share of cells | at most 35% | 12.0% | `runs/signoff-01.rst`, e4e0d1a |
| scan chains within 5% | 8 chains | 1,092 to 1,093 flops, 0.1% | `runs/signoff-01.rst`, e4e0d1a |
| placed cells | about 50,000 | 70,299 and 12 register files | `runs/route-03.rst`, 9b74a28 |

The design is not signed off. In signoff-01, 25 checks passed and three
failed. Two of them, structure and crossings, failed on the configuration
and pass since commit ffdde1c on the same database. The static IR drop
misses the 3% limit by 0.3 points at the record RAMs and stands in
`signoff/pending`: the analysis adds the specification's 2.0 and 3.0 mW
per register file to the 4.45 mW that each register file's own Liberty
view carries, so it counts 81.4 mW of macro power where the specification
assumes 28 mW. Setup and hold are met with under 6 ps of margin. The
netlist is larger than the plan estimated, and the victim buffer is at
the smallest accepted depth, 48 entries (see *Gaultheria-SRC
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
  off. `signoff/gaultheria_src.toml` configures it and includes the locked
  limits in `signoff/gaultheria_src.limits.toml`.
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
| `make place` | the flow through detailed placement |
| `make gds` | the flow to GDS, a database saved after each stage |
| `make signoff` | the flow to GDS, the own checks on the final database, then the full `signoff` run |
| `make views` | the hand-off views in `build/views/`: GDS, LEF abstract, netlist, SDC, and SPEF and Liberty for the slow and the fast corner, each corner in its own session from an SDC without a driving cell |
| `make check-floorplan` | the floorplan and scan targets on the placed database |
| `make early` | `signoff --early` on the placed database |
| `make scan-shift` | traces every scan chain against the chain file and shifts through it |
| `make model` | the Murphi protocol models (outside CI) |

Each own check has a target that runs it on a deliberately broken input and
passes only when the check fails there: `make four-state-bad`,
`make check-floorplan-bad`, `make scan-shift-bad` (a flop moved between
chains) and `make scan-order-bad` (two flops swapped in a chain).

`make ci` runs the function checks (lock, design, bench, coverage and
mutants), the four-state simulation, the flow through global placement with
the floorplan check, `signoff --early` on that database, and the broken
floorplan case. It takes about 35 minutes on 15 cores.

`make signoff` from an empty build folder took three and a half hours in
signoff-01, close to half of it in detailed routing, which needs about 25 GB. The
flow runs on `FLOW_THREADS` threads (8 unless given). Route 03 used 6
threads up to global routing and 12 for detailed routing.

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
