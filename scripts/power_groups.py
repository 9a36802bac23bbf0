#!/usr/bin/env python3
# Power by group from a signoff report
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: power_groups.py SIGNOFF_OUT_DIR LIMITS_TOML")
report_dir, limits_path = Path(sys.argv[1]), sys.argv[2]

# read the figures and the instances
try:
    figures = json.load(open(report_dir / "report.json"))["figures"]
    rows = list(csv.DictReader(open(report_dir / "power" / "instances.tsv"), delimiter="\t"))
    added = tomllib.load(open(limits_path, "rb"))["power"]["macro_mw"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"power-groups: FAIL, can't read the report ({error})")
names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [name for name in names if name not in figures]
if missing or not rows:
    sys.exit(f"power-groups: FAIL, the report lacks {', '.join(missing) or 'instances'}")

# sort each instance into its group
clock_tree = re.compile(r"^(clkbuf_|clkload|clock_split_|regfile_clkbuf_|delaybuf_|cfg_clk_delay_)")
def group(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files, Liberty"
    if cell.startswith("ICG"):
        return "clock gates"
    if clock_tree.match(name):
        return "clock tree buffers"
    if re.match(r"^(DFF|SDF|DLL|DHL)", cell):
        return "flops and lockup latches"
    if name.startswith("hold"):
        return "hold delay cells"
    return "other logic"

order = ["register files, Liberty", "clock gates", "clock tree buffers", "flops and lockup latches",
         "hold delay cells", "other logic"]
totals = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in order}
members = {key: [] for key in order}
for row in rows:
    key = group(row["instance"], row["cell"])
    values = [float(row[column]) * 1e3 for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
    totals[key][0] += 1
    for index, value in enumerate(values):
        totals[key][index + 1] += value
    members[key].append((values[3], row["instance"], row["cell"], values))

# print the figures and the groups
print("figures: " + ", ".join(f"{name} {figures[name]:.2f}" for name in names))
print(f"{'group':<28} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
instance_sum = 0.0
for key in order:
    count, internal, switching, leakage, total = totals[key]
    instance_sum += total
    print(f"{key:<28} {count:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}")
macros = {row["cell"] for row in rows if row["cell"].startswith("fakeregfile")}
extra = sum(added.get(cell, 0.0) * sum(1 for row in rows if row["cell"] == cell) for cell in macros)
print(f"{'register files, the limits':<28} {sum(1 for row in rows if row['cell'] in macros):>7} {'':>9} {'':>9} {'':>9} {extra:>9.3f}")
cell_leakage = sum(totals[key][3] for key in order if key != "register files, Liberty")
print(f"standard-cell leakage {cell_leakage:.3f} mW; instances {instance_sum:.3f} mW and the limits' "
      f"{extra:.3f} mW make {instance_sum + extra:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
if abs(instance_sum + extra - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    sys.exit("power-groups: FAIL, the groups do not add up to power_mw")

# list the top instances of each group
for key in order:
    print(f"top of {key}:")
    for total, name, cell, values in sorted(members[key], reverse=True)[:5]:
        print(f"  {name:<52} {cell:<22} {values[0]:8.3f} int {values[1]:7.3f} sw {values[2]:7.3f} leak {total:8.3f} mW")
