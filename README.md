# Gaultheria-SRC

Gaultheria-SRC is the snoop-response collector of one home-agent quadrant of
an eight-socket server processor with source-broadcast snooping. It takes
one snoop request per cycle from the home agent and hands out a tracker ID,
merges the votes of the seven peer sockets that arrive on four coherence
links, reads the request's address back, checks it against the writebacks
in flight, and returns one completion with the granted state, the owner and
a race flag. It is one flat block, `gaultheria_src`, in ASAP7 at 800 MHz
with eight 64x64 and four 128x64 register-file macros.

![Placed layout of revision A](runs/place.png)

The picture shows placement 04 (211.9 x 117.7 um): the eight record RAMs in
back-to-back pairs across the north, the 19 x 19 um keep-out at 40% of the
width on the centerline, and the four address-table RAMs in the south-east.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | `runs/function-01.rst`, 36d793b |
| completions per 1,000 cycles | at least 571 | 571 | `runs/function-01.rst`, 36d793b |
| final vote to completion | at most 8 cycles | 7 cycles | `runs/function-01.rst`, 36d793b |
| RTL lines and branches covered | at least 90% | 100%, 100% | `runs/function-01.rst`, 36d793b |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `runs/function-01.rst`, 36d793b |
| `core_clk` setup at SS after placement | met at 1.25 ns | +94.8 ps, ideal clocks | `runs/place-04.rst`, RTL of fa9bbef |
| starting utilization | 50% | 48.6% | `runs/place-04.rst`, RTL of fa9bbef |
| outline | 1.8 : 1 | 211.896 x 117.720 um | `runs/synth-01.rst` |
| SLVT share of cells | at most 35% | 11.0% after placement | `runs/place-04.rst` |
| scan chains within 5% | 8 chains | 1,195 to 1,196 flops, 0.1% | `runs/place-04.rst` |
| placed cells | about 50,000 | 61,139 at `VB_DEPTH` 64 | `runs/place-04.rst` |
| hold at SS and FF, routed timing, IR drop, DRC, LVS | met | not run yet | |

The design is not signed off. Revision A has not yet been routed, and
`signoff` has so far judged only the function checks and the early
constraint checks (SIGNOFF PARTIAL). The synthesized netlist is about twice
the size that the plan estimated, and the victim buffer is at the smallest
accepted depth, 48 entries (see `runs/synth-01.rst`).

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
