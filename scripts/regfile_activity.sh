#!/usr/bin/env bash
# Register file clock activity
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 OUTDIR [DUT_PATH]" >&2
  exit 2
fi
out=$1
dut=${2:-gaultheria_src_tb.dut}
mkdir -p "$out"
cd "$root"

# read the sources and the workload run from design.json
read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
read -r -a bench_files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"] or "1ns/1ps")')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
workload=$(python3 -c '
import json
runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload" in run.split()]
print(runs[0] if runs else "")')
if [ -z "$workload" ]; then
  echo "regfile-activity: FAIL, design.json has no +test=workload run"
  exit 1
fi

# build the bench with the monitor beside it
echo "regfile-activity: building $bench_top with the monitor on $dut"
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -j "${THREADS:-4}" --prefix Vregfile_activity --Mdir "$out/obj" -o regfile_activity \
  +define+REGFILE_DUT="$dut" \
  tests/regfile_activity/clock_gate_cell.sv "${files[@]}" \
  tb/macros/regfile_model.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv \
  "${bench_files[@]}" tests/regfile_activity/regfile_activity.sv >"$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -n 10
  echo "regfile-activity: FAIL, the bench does not build, see $out/build.log"
  exit 1
fi

# run the workload at the stated period
echo "regfile-activity: running $workload +period_ns=$period"
# shellcheck disable=SC2086
if ! "$out/obj/regfile_activity" $workload +period_ns="$period" >"$out/run.log" 2>&1; then
  tail -n 20 "$out/run.log"
  echo "regfile-activity: FAIL, the workload run crashed"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$out/run.log" || grep -q '^BENCH FAIL' "$out/run.log"; then
  grep -E '^(ERROR|BENCH)' "$out/run.log" | head -n 20
  echo "regfile-activity: FAIL, the workload run did not pass"
  exit 1
fi
grep '^FIGURE' "$out/run.log"

# tabulate the counts and the clock pin power
echo "regfile-activity: counting"
python3 - "$out/run.log" "$FLOW_HOME/platforms/asap7/lib/NLDM" "$period" <<'EOF'
import re
import sys

log, lib_dir, period_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
macros = [f"g_bank[{bank}].u_bank.u_records" for bank in range(8)]
macros += [f"u_table.g_macro[{macro}].u_ram" for macro in range(4)]
cells = {name: "fakeregfile_64x64" if "u_records" in name else "fakeregfile_128x64" for name in macros}

# collect the monitor's lines
counts = {}
for line in open(log):
    fields = line.split()
    if len(fields) == 10 and fields[0] == "REGFILE":
        counts[fields[1]] = [int(value) for value in fields[2:]]
missing = [name for name in macros if name not in counts]
if missing:
    print("regfile-activity: FAIL, no count for " + ", ".join(missing))
    sys.exit(1)

# Take the energy of one rising and one falling edge on each clock pin,
# interpolated at a 60 ps clock slew. The Liberty energy unit is the
# capacitance unit times the voltage unit squared.
def edge_energy_pj(cell):
    text = open(f"{lib_dir}/{cell}.lib").read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if re.search(r'voltage_unit\s*:\s*"1V"', text) is None or unit is None:
        sys.exit(f"regfile-activity: FAIL, {cell}.lib has units that this script does not read")
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    slew_ns = 0.060 / {"1ns": 1.0, "1ps": 1e-3}[re.search(r'time_unit\s*:\s*"(\w+)"', text).group(1)]
    energy = {}
    for pin in ("rclk", "wclk"):
        body = re.search(r"pin\s*\(\s*" + pin + r"\s*\)\s*\{(.*?)\n\s*(pin|bus)\s*\(", text, re.S).group(1)
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*values\s*\(\"([^\"]*)\"\)", body)
            if table is None:
                sys.exit(f"regfile-activity: FAIL, {cell}.lib gives no {edge} on {pin}")
            index = [float(value) for value in table.group(1).split(",")]
            values = [float(value) for value in table.group(2).split(",")]
            slew = min(max(slew_ns, index[0]), index[-1])
            for low in range(len(index) - 1):
                if index[low] <= slew <= index[low + 1]:
                    share = (slew - index[low]) / (index[low + 1] - index[low])
                    total += values[low] + share * (values[low + 1] - values[low])
                    break
        energy[pin] = total * scale
    return energy

energies = {cell: edge_energy_pj(cell) for cell in set(cells.values())}
for cell, energy in sorted(energies.items()):
    print(f"{cell}: {energy['rclk']:.3f} pJ per rclk cycle, {energy['wclk']:.3f} pJ per wclk cycle (rise and fall, TT)")

# check the gated edges against the sampled enables
failed = False
for name in macros:
    cycles, read, read_reset, write, write_reset, scan, read_edges, write_edges = counts[name]
    if cycles == 0:
        print(f"regfile-activity: FAIL, {name} saw no core_clk edge")
        failed = True
    if scan == 0 and (read_edges != read_reset or write_edges != write_reset):
        print(f"regfile-activity: FAIL, {name} pin edges {read_edges}/{write_edges} differ from the enables "
              f"{read_reset}/{write_reset}")
        failed = True
if failed:
    sys.exit(1)

# print the table
frequency_ghz = 1.0 / period_ns
header = ("macro", "cycles", "read", "rd+rst", "write", "wr+rst", "rd+rst %", "wr+rst %", "ungated mW", "gated mW")
print(f"{header[0]:<30} {header[1]:>7} {header[2]:>6} {header[3]:>6} {header[4]:>6} {header[5]:>6} "
      f"{header[6]:>8} {header[7]:>8} {header[8]:>10} {header[9]:>9}")
total_ungated = total_gated = total_gated_without_reset = 0.0
for name in macros:
    cycles, read, read_reset, write, write_reset, scan, read_edges, write_edges = counts[name]
    energy = energies[cells[name]]
    ungated = (energy["rclk"] + energy["wclk"]) * frequency_ghz
    gated = (energy["rclk"] * read_reset + energy["wclk"] * write_reset) / cycles * frequency_ghz
    total_ungated += ungated
    total_gated += gated
    total_gated_without_reset += (energy["rclk"] * read + energy["wclk"] * write) / cycles * frequency_ghz
    print(f"{name:<30} {cycles:>7} {read:>6} {read_reset:>6} {write:>6} {write_reset:>6} "
          f"{100 * read_reset / cycles:>8.2f} {100 * write_reset / cycles:>8.2f} {ungated:>10.3f} {gated:>9.3f}")
print(f"clock pins at {period_ns} ns: {total_ungated:.2f} mW ungated, {total_gated:.2f} mW gated "
      f"({total_gated_without_reset:.2f} mW without the reset cycles), {total_ungated - total_gated:.2f} mW saved")
print("regfile-activity: PASS")
EOF
