#!/usr/bin/env python3
"""Print the README's targets table from the two revisions' signoff reports.

Usage: release_table.py REPORT_A REPORT_B RUN [--eco]

REPORT_A and REPORT_B are the report.json files that `signoff run` wrote
for revisions A and B (build/signoff/full-a and full-b), and RUN names the
run for the last column; --eco adds the ECO's own targets. Each figure is read from the report as it stands;
a figure or check that a report lacks prints as "missing", and the script
then exits with status 1, so that no cell of the table is filled by hand.
"""

import json
import re
import sys

missing = []


def load(path):
    with open(path) as handle:
        return json.load(handle)


def figure(report, name, label):
    value = report.get("figures", {}).get(name)
    if value is None:
        missing.append(f"{label}: figure {name}")
        return None
    return value


def item_text(report, check, prefix, label):
    """Return the text of the first item of a check whose name starts so."""
    for item in report.get("checks", {}).get(check, {}).get("items", []):
        if item.get("name", "").startswith(prefix):
            return item.get("text", "")
    missing.append(f"{label}: item {check}/{prefix}")
    return None


def worst_slew(report, label):
    """Worst signal slew in ps over the slew items of the electrical check."""
    worst = None
    found = False
    for item in report.get("checks", {}).get("electrical", {}).get("items", []):
        if not item.get("name", "").startswith("slew/"):
            continue
        found = True
        match = re.search(r"(\d+) pins over; worst (\S+) ([0-9.]+) ns", item.get("text", ""))
        if not match:
            missing.append(f"{label}: unparsed slew item {item.get('name')}")
            continue
        value = float(match.group(3)) * 1000
        if worst is None or value > worst[0]:
            worst = (value, int(match.group(1)), match.group(2), item["name"])
    if not found:
        missing.append(f"{label}: no slew items in electrical")
    return worst


def status(report, check):
    return report.get("checks", {}).get(check, {}).get("status", "missing")


def ps(value):
    return "missing" if value is None else f"{value * 1000:+.1f} ps"


def cell(report, label):
    """The table's cells for one revision, keyed by row."""
    cells = {}
    f = lambda name: figure(report, name, label)
    count = lambda value: None if value is None else f"{value:,.0f}"
    cells["alloc"] = count(f("bench_alloc_per_kcycle"))
    cells["cpl"] = count(f("bench_cpl_per_kcycle"))
    cells["vote"] = None if f("bench_vote_to_cpl_cycles") is None else f"{f('bench_vote_to_cpl_cycles'):.0f} cycles"
    lines, branches = f("lines_percent"), f("branches_percent")
    cells["coverage"] = None if lines is None or branches is None else f"{lines:.0f}%, {branches:.0f}%"
    mutants, control = f("mutants_percent"), f("control_mutants_percent")
    cells["mutants"] = None if mutants is None or control is None else f"{mutants:.0f}% and {control:.0f}%"
    setups = {key: value for key, value in report.get("figures", {}).items()
              if re.fullmatch(r"setup_slack_(func|shift)_(SS|TT|FF)_ns", key)}
    holds = {key: value for key, value in report.get("figures", {}).items()
             if re.fullmatch(r"hold_slack_(func|shift)_(SS|TT|FF)_ns", key)}
    if len(setups) != 6 or len(holds) != 6:
        missing.append(f"{label}: {len(setups)} setup and {len(holds)} hold slack figures, expected 6 each")
    if setups:
        key = min(setups, key=setups.get)
        cells["setup"] = f"{ps(setups[key])} ({'/'.join(key.split('_')[2:4])})"
    if holds:
        key = min(holds, key=holds.get)
        cells["hold"] = f"{ps(holds[key])} ({'/'.join(key.split('_')[2:4])})"
    skew = f("port_skew_ns")
    cells["port_skew"] = None if skew is None else f"{skew * 1000:.1f} ps"
    slew = f("clock_slew_ps")
    cells["clock_slew"] = None if slew is None else f"{slew:.1f} ps"
    worst = worst_slew(report, label)
    if worst:
        cells["signal_slew"] = f"{worst[0]:.1f} ps ({worst[3].split('/', 1)[1]}), {worst[1]} pins over"
    ir = f("ir_drop_pct")
    vss = item_text(report, "ir", "drop/VSS", label)
    vdd = item_text(report, "ir", "drop/VDD", label)
    if vdd and vss:
        value = lambda text: re.match(r"([0-9.]+) %", text)
        if value(vdd) and value(vss):
            cells["ir"] = f"{float(value(vdd).group(1)):.2f}% VDD, {float(value(vss).group(1)):.2f}% VSS"
        else:
            missing.append(f"{label}: unparsed IR items")
    drc, router = f("drc_violations"), f("router_violations")
    cells["clean"] = None if drc is None or router is None else \
        f"{drc}, {router}, {status(report, 'lvs')}"
    area = f("die_area_um2")
    cells["outline"] = None if area is None else f"{area:,.0f} um2"
    placed = f("placed_cells")
    cells["placed"] = None if placed is None else f"{placed:,}"
    power = f("power_mw")
    cells["power"] = None if power is None else f"{power:.1f} mW"
    if ECO:
        for name in ("cells_moved", "cells_added", "cells_removed", "nets_rerouted"):
            value = f(name)
            cells[name] = None if value is None else f"{value:,}"
    return cells


ROWS = [
    ("allocations per 1,000 cycles", "at least 1,000", "alloc"),
    ("completions per 1,000 cycles", "at least 571", "cpl"),
    ("final vote to completion", "at most 8 cycles", "vote"),
    ("RTL lines and branches covered", "at least 90%", "coverage"),
    ("mutants caught, all and control", "26 of 30 and 14 of 20", "mutants"),
    ("setup, 800 MHz, both modes, SS/TT/FF", "met", "setup"),
    ("hold, both modes, SS/TT/FF", "met", "hold"),
    ("port register skew, `core_clk`", "at most 62.5 ps", "port_skew"),
    ("clock slew", "at most 60 ps", "clock_slew"),
    ("signal slew", "at most 320 ps", "signal_slew"),
    ("static IR drop", "at most 3% per rail", "ir"),
    ("DRC, routing, LVS", "clean", "clean"),
    ("outline", "A 23,148 um2, B 93% of A (21,527 um2)", "outline"),
    ("placed cells", "about 50,000", "placed"),
    ("power on the workload, TT", "n/a", "power"),
]


# An ECO's reports add its own targets, from the frozen check.
ECO_ROWS = [
    ("cells moved (ECO)", "0", "cells_moved"),
    ("cells added (ECO)", "at most 500", "cells_added"),
    ("cells removed (ECO)", "recorded", "cells_removed"),
    ("nets routed again (ECO)", "recorded", "nets_rerouted"),
]
ECO = "--eco" in sys.argv
if ECO:
    sys.argv.remove("--eco")
    ROWS.extend(ECO_ROWS)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_a, report_b = load(sys.argv[1]), load(sys.argv[2])
    run = sys.argv[3]
    a, b = cell(report_a, "A"), cell(report_b, "B")
    print("| Target | Specification | Revision A | Revision B | Run |")
    print("|---|---|---|---|---|")
    for name, spec, key in ROWS:
        text = lambda cells: "missing" if cells.get(key) is None else str(cells[key])
        print(f"| {name} | {spec} | {text(a)} | {text(b)} | {run} |")
    print(f"| verdict | SIGNOFF PASS | {report_a.get('verdict', 'missing')} | {report_b.get('verdict', 'missing')} | {run} |")
    for label, report in (("A", report_a), ("B", report_b)):
        if "verdict" not in report:
            missing.append(f"{label}: verdict")
    if missing:
        print("release_table: missing or unparsed:", file=sys.stderr)
        for entry in missing:
            print(f"  {entry}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
