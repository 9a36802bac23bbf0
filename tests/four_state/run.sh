#!/usr/bin/env bash
# Four-state reset simulation in Icarus
# Usage: run.sh OUTDIR [RTL_ROOT]. RTL_ROOT defaults to the checkout.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
rtl_root=${2:-$root}
mkdir -p "$out"

# list the RTL from design.json
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' "$root/design.json" "$rtl_root")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "four-state: compiling"
iverilog -g2012 -gno-assertions -o "$out/four_state.vvp" -s four_state_tb \
  $files "$root"/tb/macros/regfile_model.sv "$root"/tb/macros/fakeregfile_64x64.sv \
  "$root"/tb/macros/fakeregfile_128x64.sv "$cells" "$here/four_state_tb.sv" >"$out/compile.log" 2>&1 || {
  cat "$out/compile.log"
  echo "four-state: FAIL, the bench does not compile"
  exit 1
}
echo "four-state: running"
vvp -n "$out/four_state.vvp" | tee "$out/run.log"
grep -q "four-state: PASS" "$out/run.log"
