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

The picture shows placement 05 (204.1 x 113.4 um): the eight record RAMs in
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
| `core_clk` setup at SS after placement | met at 1.25 ns | +103.4 ps, ideal clocks | `runs/place-05.rst`, 36d793b |
| `core_clk` setup at SS after global route | met at 1.25 ns | +6.4 ps, previous outline | `runs/route-01.rst`, 28c97af |
| hold at SS and FF after global route | met | +14.9 ps, previous outline | `runs/route-01.rst`, 28c97af |
| starting utilization | 50% | 49.8% | `runs/place-05.rst`, 36d793b |
| outline | 1.8 : 1 | 204.120 x 113.400 um | `runs/place-05.rst` |
| keep-out | 15 x 15 um with 2 um halo at 40% of the width | placed, M1 to M7 blocked | `runs/place-05.rst` |
| SLVT share of cells | at most 35% | 10.6% after placement | `runs/place-05.rst` |
| scan chains within 5% | 8 chains | 1,091 to 1,092 flops, 0.1% | `runs/place-05.rst`, `runs/scan-01.rst` |
| placed cells | about 50,000 | 58,304 after placement, 70,895 after hold repair | `runs/place-05.rst`, `runs/route-01.rst` |
| routed timing, IR drop, DRC, LVS | met | not run yet | |

The design is not signed off. Revision A has not yet been routed to the
end: the first route stopped in detailed routing on register-file pins off
the routing grid (fixed since, not yet rerun), and `signoff` has so far
judged only the function checks and the early constraint checks, with
SIGNOFF PARTIAL. RTL freeze is not declared. The netlist is about twice the
size that the plan estimated, and the victim buffer is at the smallest
accepted depth, 48 entries (see *Gaultheria-SRC specification*, section
Size). Figures rest on the typical-only timing views of the register files,
derated by 10%, so they are estimates.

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
| `make gds`, `make signoff`, `make views` | the flow to GDS, the full sign-off run, the hand-off views (not yet run to the end) |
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
