#!/usr/bin/env python3
# Detailed routing gate
import json
import sys

metrics_path, floor = sys.argv[1], float(sys.argv[2])

# read the global route figures
try:
    with open(metrics_path) as handle:
        metrics = json.load(handle)
    setup = metrics["globalroute__timing__setup__ws"]
    hold = metrics["globalroute__timing__hold__ws"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"route gate: can't read the global route figures ({error})")

# judge them
print(f"route gate: setup {setup:.1f} ps, hold {hold:.1f} ps after global routing")
if setup < -floor:
    sys.exit(f"route gate: setup misses by more than {floor:g} ps, so detailed routing is not started")
print("route gate: detailed routing may start")
