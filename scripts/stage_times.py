#!/usr/bin/env python3
# Stage times and peak memory
import re
import sys
from pathlib import Path

# read each stage log's last time line
pattern = re.compile(r"Elapsed time: ([\d:.]+)\[h:\]min:sec\. CPU time: user ([\d.]+) sys ([\d.]+) \((\d+)%\)\. Peak memory: (\d+)KB")
failed = False
for folder in sys.argv[1:]:
    logs = sorted(Path(folder).glob("*.log"))
    if not logs:
        print(f"stage-times: FAIL, no stage logs in {folder}")
        failed = True
        continue
    print(f"== {folder}")
    print(f"{'stage':<28} {'elapsed':>10} {'cores':>6} {'peak GB':>8}")
    total = 0.0
    for log in logs:
        matches = pattern.findall(log.read_text(errors="replace"))
        if not matches:
            continue
        elapsed, user, system, percent, peak = matches[-1]
        seconds = 0.0
        for part in elapsed.split(":"):
            seconds = seconds * 60 + float(part)
        total += seconds
        minutes, rest = divmod(round(seconds), 60)
        hours, minutes = divmod(minutes, 60)
        print(f"{log.stem:<28} {hours:>3}:{minutes:02}:{rest:02} {int(percent) / 100:>6.1f} {int(peak) / 1048576:>8.1f}")
    minutes, rest = divmod(round(total), 60)
    hours, minutes = divmod(minutes, 60)
    print(f"{'sum of stages':<28} {hours:>3}:{minutes:02}:{rest:02}")
sys.exit(1 if failed else 0)
