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

**Release 1.1 is declared on commit 3b6f17a.** One `make signoff` in a
fresh clone of that commit, with an empty build folder and an empty HOME,
built both revisions in 1 hour 51 minutes and gave SIGNOFF PASS for each
(route 09, `runs/route-09.rst`), with the project's own checks passing
beside it. Release 1.1 gates the register files' clocks, which takes
power on the workload from 99.7 mW to 65.2 mW (revision A) and from
100.1 mW to 65.5 mW (revision B). Release 1.0 stays declared on commit
7677ef3 and buildable from it: a clone of 7677ef3 rebuilt revision A and
gave its power, 99.738 mW, to the third decimal (`runs/power-01.rst`).

| Release | Commit | Run | What it holds |
|---|---|---|---|
| 1.0 | 7677ef3 | route 07 (`runs/route-07.rst`, with its targets table) | both revisions signed off; register files on the ungated clock |
| 1.1 | 3b6f17a | route 09 (`runs/route-09.rst`) | register-file clock gating hung on the register tree, the ECO kept off the clock network and timing port budgets as sign-off's fast corner does, a hold repair margin of 18 ps, and a `power_mw` goal of at most 80 mW in both configurations |

![Routed layout of revision A](runs/route.png)

Revision A after detailed routing (route 09, commit 3b6f17a): the eight
record RAMs in back-to-back pairs across the north, the 19 x 19 um
keep-out at 40% of revision A's width on the centerline, and the four
address-table RAMs in the south-east.

![Routed layout of revision B](runs/route_b.png)

Revision B after detailed routing (route 09, commit 3b6f17a): the same
record RAMs and keep-out, and the second table-RAM pair closed up 9.936 um
behind the first.

## Targets and results of release 1.1

Every figure comes from route 09: `make signoff SIGNOFF_ARGS=--record` in
a fresh clone of commit 3b6f17a, 01:09 to 03:00 (1 hour 51 minutes, peak
27.5 GB in one step). The `signoff` rows are `make release-table
RUN="route 09"` on that run's two reports; the rows marked *own check* are
the project's floorplan and scan checks in the same run, and the aims are
those that the release set itself beside the specification's limits.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | 1,000 |
| completions per 1,000 cycles | at least 571 | 571 | 571 |
| final vote to completion | at most 8 cycles | 7 cycles | 7 cycles |
| RTL lines and branches covered | at least 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 100% and 100% | 100% and 100% |
| setup, 800 MHz, both modes, SS/TT/FF (aim +10 ps) | met | +17.9 ps (func/SS) | +26.9 ps (func/SS) |
| hold, both modes, SS/TT/FF (aim +10 ps) | met | +10.2 ps (func/FF) | +11.7 ps (func/FF) |
| port register skew, `core_clk` | at most 62.5 ps | 54.7 ps | 53.8 ps |
| clock slew | at most 60 ps | 32.5 ps | 32.4 ps |
| signal slew (B aim 288 ps) | at most 320 ps | 240.5 ps (func/SS), 0 pins over | 238.8 ps (func/SS), 0 pins over |
| static IR drop | at most 3% per rail | 0.83% VDD, 1.07% VSS | 0.98% VDD, 1.00% VSS |
| DRC, routing, LVS | clean | 0, 0, pass | 0, 0, pass |
| outline | A 23,148 um2, B 93% of A (21,527 um2) | 23,147 um2 | 21,524 um2 (189.810 x 113.400 um) |
| placed cells | about 50,000 | 66,286 | 65,826 |
| power on the workload, TT (goal at most 80 mW, aim 72) | n/a | 65.2 mW (release 1.0: 99.7) | 65.5 mW (release 1.0: 100.1) |
| verdict | SIGNOFF PASS | PASS | PASS |
| starting utilization (own check) | 50% (A), about 55% (B) | 49.9% | 53.8% |
| final utilization (own check) | n/a | 54.4% | 58.4% |
| SLVT share of cells (own check) | at most 35% | 10.8% | 10.9% |
| scan chains within 5% (own check) | 8 chains | 1,092 to 1,093 flops, 0.1% | same chains, 0.1% |
| `core_clk` insertion and skew (own check) | n/a | 206.4 to 324.1 ps, 117.7 ps | 201.1 to 326.3 ps, 125.2 ps |
| pins of the kept edges | revision B as revision A | n/a | 364 of 364 signal pins with the same layer and shapes on the same edge (144 west, 76 north, 144 south); `signoff` `frozen` pins and pin order pass |

## Status

**Release 1.1: closed.** Both revisions meet every target of the
specification in the one release run, and `signoff` passed every check
that applies: 28 for each revision, with revision B's `frozen` check
comparing its netlist, pins and pin order with revision A's final
database of the same run (0 changes). Power on the workload is 65.2 mW
(A) and 65.5 mW (B) against the 80 mW goal and the 72 mW aim. Setup and
hold are at least +10 ps at every corner and in both modes (the tightest
is revision A's hold, +10.2 ps), and revision B's signal slew is 238.8 ps
against the 288 ps aim. The own checks passed on both revisions: the
floorplan check on the placed and the final database, the feed points
against the configuration, the four-state simulation from both resets,
and the scan trace and shift of every chain. `make views` in the run's
clone wrote both revisions' hand-off views from the run's final
databases, and `make views-check` loaded all four Liberty views in
OpenSTA (400 pins each) and found the two LEF abstracts' 364 signal pins
the same in layer, shape and edge; `make views-check-bad` failed on a
copy with one pin moved. `signoff run --release` on the same databases
afterwards also gave SIGNOFF PASS for both, with `record` comparing the
figures against `runs/signoff.csv` (19 of 19). `signoff lock`
in the working checkout printed LOCK PASS; the release run's clone had no
lock to compare with, so its `lock` check was not applicable.

The locked testbench passes unchanged on the gated RTL (16 of 16 runs),
with 100% of lines and branches covered and every mutant caught, so no
survivor is listed; the two planted gate faults (`tests/faults/`) fail the
bench as they must. The record loop's paths before and after the gating,
the gates' enables and slacks, and the ECO's before and after are in
`runs/cts-04.rst` and `runs/route-08.rst`; power by group before and after
is in `runs/power-01.rst` and `runs/route-09.rst`.

**Open, and what limits it.**
- Revision A's hold, +10.2 ps, meets the +10 ps aim by 0.25 ps. Three
  endpoints stay under the ECO's 13 ps target, where Vt swaps find no
  cell to change; sizing and buffering in the ECO stay off
  (`ECO_RESIZE`), since their re-route of touched nets is not proved.
- Port skew is 54.7 ps (A) and 53.8 ps (B) against 62.5 ps (release 1.0:
  39.8 and 42.8 ps). The intake's registers behind its write gate arrive
  earliest, and the register tree reaches the other port registers about
  6 ps later than in release 1.0 (`runs/route-08.rst`, *Port skew*).
  Nothing was changed for it.
- The ECO times the slow corner's port budgets against the fast corner's
  reference register, so port setup reads a few ps away from `signoff`'s
  slow session; the tightest port setup path has 146 ps of slack.
- The clock tree inserts about 1,800 more hold cells than in release 1.0
  (6,334 against 4,494 in revision A), at 0.11 mW in all.
- The flops' clock pins (6.9 mW) and the clock tree (6.5 mW) are the
  next power after the register files: 4,529 of revision A's 5,627 flops
  on the ungated tree have an enable built as a hold multiplexer
  (`runs/route-09.rst`). Their enables' activity was not measured, and no
  further gating was tried once the 72 mW aim was met.
- Size: 66,286 placed cells against the plan's about 50,000 (see
  *Gaultheria-SRC specification*, section Size).
- Paths through the register files rest on their typical-only timing
  views, so their figures are estimates; `signoff` says so in its notes.
  The register files' power is what their Liberty views and the
  specification's added figure give, also an estimate.
- Completions per 1,000 cycles sit at the target, 571, with no margin.
- The Liberty views are written from an SDC without input driving cells,
  so the chip's own drivers add their delay at the top
  (`doc/integration.rst`). The fast corner's view session read hold
  +10.25 ps for revision A, as `signoff` did, and +7.30 ps for revision B,
  4.4 ps under `signoff`'s +11.67 ps: its two worst paths are inputs
  (`req_valid` into the intake's `request_taken`, `req_addr[0]` into
  `table_addr[0]`) whose ports switch with no slew there, against the
  session's own reference register, clocked at 145.4 ps.
- Detailed routing takes about 27 GB per revision on 14 threads, and
  about 23 GB on 6 or 8, so the two revisions never route at once on the
  47 GB machine (route 08 tried and ran out of memory). The router's
  memory grows during its passes; allocator retention is suspected and not
  proved.
- In `test_mode` the resets bypass their synchronizers, and a ready output
  falls only with the first reset edge, so a tester must change a reset
  port only while no transfer is offered to that domain
  (`doc/interface.rst`).

**Release 1.2: open, not declared.** Release 1.2 adds the `RACES`
counter (*Gaultheria-SRC interface*, *Registers*) to release 1.1's routed
databases by ECO: the patches in `eco/`, the cone comparison
(`scripts/eco_cones.py`) and the scripted ECO stages in `flow/eco.mk`,
with their own sign-off configurations `signoff/gaultheria_src_eco.toml`
and `signoff/gaultheria_src_b_eco.toml`. Its second release run, eco 03
(`runs/eco-03.rst`: `make signoff SIGNOFF_ARGS=--record` in a fresh clone
of commit d5ace13 with an empty build folder and an empty HOME, 6 hours 5
minutes), rebuilt release 1.1 with route 09's figures (SIGNOFF PASS for
both revisions, `runs/signoff.csv` unchanged) and gave SIGNOFF PASS for
revision A's ECO and SIGNOFF FAIL for revision B's. The targets table of
the two ECO configurations, printed by `scripts/release_table.py --eco`
(what `make eco-release-table RUN="eco 03"` runs) on that run's two ECO
reports:

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| allocations per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | eco 03 |
| completions per 1,000 cycles | at least 571 | 571 | 571 | eco 03 |
| final vote to completion | at most 8 cycles | 7 cycles | 7 cycles | eco 03 |
| RTL lines and branches covered | at least 90% | 100%, 100% | 100%, 100% | eco 03 |
| mutants caught, all and control | 26 of 30 and 14 of 20 | 100% and 100% | 100% and 100% | eco 03 |
| setup, 800 MHz, both modes, SS/TT/FF | met | +17.7 ps (func/SS) | +21.0 ps (func/SS) | eco 03 |
| hold, both modes, SS/TT/FF | met | +10.2 ps (func/FF) | +11.7 ps (func/FF) | eco 03 |
| port register skew, `core_clk` | at most 62.5 ps | 54.8 ps | 53.8 ps | eco 03 |
| clock slew | at most 60 ps | 32.5 ps | 49.0 ps | eco 03 |
| signal slew | at most 320 ps | 240.5 ps (func/SS), 0 pins over | 338.9 ps (func/SS), 24 pins over | eco 03 |
| static IR drop | at most 3% per rail | 0.83% VDD, 1.07% VSS | 0.98% VDD, 1.15% VSS | eco 03 |
| DRC, routing, LVS | clean | 0, 0, pass | 1, 58, fail | eco 03 |
| outline | A 23,148 um2, B 93% of A (21,527 um2) | 23,147 um2 | 21,524 um2 | eco 03 |
| placed cells | about 50,000 | 66,535 | 66,065 | eco 03 |
| power on the workload, TT | n/a | 65.2 mW | 65.6 mW | eco 03 |
| cells moved (ECO) | 0 | 0 | 0 | eco 03 |
| cells added (ECO) | at most 500 | 486 | 478 | eco 03 |
| cells removed (ECO) | recorded | 237 | 239 | eco 03 |
| nets routed again (ECO) | recorded | 2,166 | 2,317 | eco 03 |
| verdict | SIGNOFF PASS | PASS | FAIL | eco 03 |

**Closed in eco 03.**
- Revision A's ECO: every check of its configuration passed, with 0 kept
  cells moved, 486 cells added (at most 500), 237 removed and 2,166 nets
  routed again. Holding every kept net's wires while the router runs
  (`flow/eco_hold.tcl`) kept hold at +10.25 ps, the base database's
  figure, where eco 02 lost it to moved clock wires (+9.96 ps).
- The port-buffer fault of eco 02 (new decode gates on three ports behind
  hold buffers): `electrical` `port_buffers` passed on both ECO databases.
- The own checks passed on both ECO databases: the except list, the held
  nets' check and its swapped case, the floorplan check, the scan trace
  and shift of every chain with the new flops and its broken case, and
  the four-state simulation of the patched RTL.
- The hand-off views of both ECO databases load in OpenSTA (400 pins
  each), and no signal pin moved between the ECO revisions or against
  release 1.1's views.

**Open.**
- Revision B's ECO failed `routing` (58 markers, 33 of them shorts),
  `lvs` (10 shorted net groups), `drc` (one M2 corner spacing) and
  `electrical` (signal slew up to 338.9 ps on 24 loads of one net routed
  again, over 320 ps, in all six slew items). Its routing's first attempt left 8 violations among four
  new nets, so a second attempt ran all 25 router passes; from pass 17 on
  the router routed changed nets across held wires without naming them in
  its report (design review E10). Each failing item has its own row in
  `signoff/pending` (`runs/eco-04.rst`), with what was tried. One attempt to pass 6, tried on the run's placed
  ECO database afterwards outside `make` (`runs/eco-03.rst`, *Trial after
  the run*), passed `routing`, `lvs` and `drc`; it is not yet in the flow
  or through a release run. The slew miss stayed the same there: it comes
  from the new wires of a net routed again beside the change, and is
  open.
- Mutants of the new code: `signoff`'s draws over the changed modules
  (`make eco-mutants`, 40 seeds) leave `race_count[26]` and
  `race_count[28]` stuck at 0 surviving, which need 2^26 and 2^28 race
  completions. The proofs of `make eco-counter` catch both kinds, but
  `signoff` does not read them. A decode mutant that survived is caught
  by the bench test of commit bc1dba9, which the release run did not
  include. The draws also list 172 distinct survivors in release 1.1's
  code of those modules (`runs/eco-03-mutants.txt`), not answered.
- The ECO's slew repair buffers old loads too, and its estimate does not
  time endpoints behind them (design review E11).
- `make eco-views` rebuilt base stages through the base GDS rule; fixed in
  commit f1723d9 and checked with `make -n` only.
- The run took 6 hours 5 minutes against the 4 hours aimed at: revision
  B's second routing attempt alone took 2 hours 19 minutes.
- Whether the timing ECO's sizing and buffering (`ECO_RESIZE`) could use
  the same steps: the held wires kept every untouched net in place on
  revision A, so its touched nets could be routed this way instead of by
  a full detailed route. It would need the attempt ending of E10 first,
  and it was not tried.

Release 1.1 stays the declared release.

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
- Z3 (`z3` on the path), for the ECO's cone comparison (`make eco-cones`).
- rumur, for `make model` only (`make model-tools` installs it).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the landing checks, as CI runs them |
| `make bench` | the testbench on the RTL through `signoff` |
| `make mutants`, `make coverage` | the mutant and coverage checks through `signoff` |
| `make four-state` | Icarus run from both resets, `cfg_clk` rising on every second `core_clk` rise, no unknown control output |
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
| `make regfile-activity` | counts each register file's enabled clock edges on the workload, checks them against the edges at its clock pins, and prices them with the macros' Liberty energy |
| `make loop-timing` | the record loop's paths and the register files' clock gates at the slow corner, after the clock tree (`LOOP_STAGE=4_cts`), global routing (`5_1_grt`) or on the final database with its SPEF (`6_final`) |
| `make power-groups` | power by group and the top instances of each from a signoff report (`REPORT=`, default `build/signoff/full-a`) |
| `make stage-times` | each flow stage's elapsed time, cores and peak memory, both revisions |
| `make model` | the Murphi protocol models (outside CI) |
| `make eco-source`, `make eco-synth` | the release 1.2 patches (`eco/`) applied to a copy of the RTL and testbench in `build/eco/src`, and that copy synthesized with the flow's settings |
| `make eco-cones` | the cone comparison of the patched netlist against release 1.1's (`scripts/eco_cones.py`), which writes the ECO's patch script `build/eco/eco_patch.tcl` and its summary `build/eco/eco_cones.txt` |
| `make eco-place`, `eco-route`, `eco-final`, `eco-gds` | the ECO on a revision's final database (`REV=`): the patch, placement of the new cells, scan stitching, clock leaves and repair (`flow/eco_function.tcl`), routing of the changed nets with every other net's wires held (`flow/eco_route.tcl`, `flow/eco_hold.tcl`), fill and the final report, and the GDS, in the flow variant `eco_a` or `eco_b` |
| `make eco-signoff-revision` | the ECO's own checks beside the `signoff` run of the revision's ECO configuration (`signoff/gaultheria_src_eco.toml`, `signoff/gaultheria_src_b_eco.toml`); `make signoff` runs it for both revisions after their base sign-off |
| `make eco-except`, `make eco-except-check` | write or compare the `[frozen]` exceptions of the revision's ECO configuration from the ECO run's list |
| `make eco-views` | the hand-off views of both ECO databases in `build/views/eco_a` and `eco_b`, their checks, and the pin comparison against release 1.1's views (after `make views`) |
| `make eco-hold-check` | the held nets of the ECO's routing on the placed ECO database: held and released unchanged must pass, and with two held nets' wires swapped the release must fail (`scripts/eco_hold_check.tcl`); one of the ECO's own checks |
| `make eco-counter` | proofs in Yosys's SAT solver, from any start state, that the `RACES` counter adds each race completion in all 32 bits and that a read of `RACES` returns it (`tests/eco_counter/`); they reach the counter's upper bits, which no bench run counts up to |
| `make eco-mutants` | review draws of `signoff`'s mutants check on the patched copy with the unchanged modules kept whole (`signoff/gaultheria_src_eco_mutants.toml`, seeds `ECO_MUTANT_SEEDS`, default 1 to 40), and the list of the drawn mutants that lie in the new code (`scripts/eco_mutants.py`), which fails on a survivor there |
| `make eco-route-probe` | a probe of the ECO's routing on the placed ECO database that lists the kept nets whose wires the detailed router changes (`flow/eco_route_probe.tcl`; `PROBE_PIN_ACCESS`, `PROBE_CLEAR_NDR`, `PROBE_PASSES`) |
| `make eco-timing` | timing on extracted wires before and after the ECO, overall and at the changed endpoints |
| `make eco-cells` | the cells that the ECO added, removed, moved or resized, by kind, against the revision's release 1.1 final DEF, fill aside (`scripts/eco_cells.py`) |
| `make eco-picture` | the ECO database drawn with the ECO's cells marked (`runs/eco_REV.png`) |
| `make eco-release-table` | the ECO's targets table of both revisions from `build/signoff/eco-a` and `eco-b` (`RUN=` names the run) |

Each own check has a target that runs it on a deliberately broken input and
passes only when the check fails there: `make four-state-bad`,
`make check-floorplan-bad`, `make feed-points-bad` (one feed point moved),
`make scan-shift-bad` (a flop moved between chains), `make
scan-order-bad` (two flops swapped in a chain), `make views-check-bad`
(one pin moved in a copy of revision B's LEF), `make
regfile-activity-bad` (a wrong bench path), `make eco-scan-shift-bad`
(the ECO's chain file with a new flop left out), `make eco-counter-bad`
(bit 26 of the `RACES` counter stuck at 0 in the counter and in the read,
`tests/cases/races_bit26_stuck.patch`) and `make eco-mutants-bad` (a caught
mutant of the new code turned into a survivor in a copy of a draw's
table). `signoff`'s `faults` check
plants two register-file read gates that open on the write enable
(`tests/faults/`) and expects the bench to fail on each.

`make ci` runs the function checks (lock, design, bench, coverage,
mutants and faults) beside the flow through global placement, then the
floorplan check, `signoff --early` on that database, the broken floorplan
case, the feed-point check and its broken case, the four-state simulation
and its broken case, the register-file activity count and its broken
case, and the `RACES` proofs and their broken case. `.ci/run` in a fresh clone of commit bc1dba9 with an empty HOME
printed "12 passed, 0 failed" in 10.9 minutes, beside revision B's ECO
routing of the release 1.2 run on 14 threads (9.6 minutes for commit
0e7ada1 on an otherwise idle machine). Synthesis, the floorplan and global placement bound it; the
function checks finish beside them.

The flow's thread counts are pinned in `flow/flow.mk`: 8 for every stage
and 14 for detailed routing and the ECO, which peak at 27.5 GB. `make
signoff` gives revision A's `signoff` run 2 threads, beside revision B's
detailed routing, and revision B's 14. Results repeat exactly only at
fixed counts. In route 09 the whole `make signoff` took 1 hour 51
minutes, against the 4 hours aimed at. Revision A took 3:25 for
synthesis, 1:23 for the floorplan, 6:54 for placement, 4:53 for the clock
tree, 5:37 for global routing and 33:09 for detailed routing (26.1 GB in
the router), then 7:13 for the ECO, fill, the final report and the GDS,
and 39:51 for its own checks and `signoff` run on 2 threads (9.0 GB).
Revision B's detailed routing took 36:30 and started when revision A's
ended, so that the two never overlap on the 47 GB machine; its own checks
and `signoff` run took 9:50 on 14 threads. Each step's time and peak
memory is in `runs/route-09.rst`; route 07 took 5 hours 5 minutes for the
same steps (`runs/route-07.rst`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench, the reference model and the register-file models |
| `tests/` | the four-state, scan shift and register-file activity simulations, the `RACES` proofs, the broken inputs in `tests/cases/` and the planted faults in `tests/faults/` |
| `model/` | the Murphi models |
| `constraints/` | the SDC for both modes |
| `flow/` | the flow settings and Tcl hooks |
| `scripts/` | the floorplan check, CI and report scripts |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | the specification, interface, integration notes, design review and model check |
| `runs/` | the records of the runs that decided something |
