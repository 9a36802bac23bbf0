#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database
# Usage: run.sh DATABASE CHAIN_FILE OUTDIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
database=$(realpath "$1")
chains=$(realpath "$2")
out=$3
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# trace the chains in the database against the chain file
echo "scan-shift: tracing the chains of $database"
SCAN_DATABASE=$database SCAN_CHAINS=$chains openroad -no_init -exit "$here/trace_chains.tcl" > "$out/trace.log" 2>&1 || true
grep '^scan-trace' "$out/trace.log" || true
if ! grep -q "scan-trace: PASS" "$out/trace.log"; then
  echo "scan-shift: FAIL, the netlist's chains differ from the chain file"
  exit 1
fi

# write the netlist
echo "scan-shift: writing the netlist of $database"
printf 'read_db %s\nwrite_verilog %s/netlist.v\nexit\n' "$database" "$(realpath "$out")" > "$out/write.tcl"
openroad -no_init -exit "$out/write.tcl" > "$out/write.log" 2>&1

# Map every threshold flavour to the regular cells, whose models are the
# only ones the platform ships, and drop the cells with no logic.
sed -E -e 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' \
  -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$out/netlist.v" > "$out/netlist_r.v"

# take each chain's length from the chain file, flops only
lengths=$(awk '!/^#/ && $2 != "-" { count[$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' "$chains")
echo "scan-shift: chain lengths $lengths"

echo "scan-shift: compiling"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/netlist_r.v" "$cells"/asap7sc7p5t_*.v "$root"/tb/macros/regfile_model.sv "$root"/tb/macros/fakeregfile_64x64.sv \
  "$root"/tb/macros/fakeregfile_128x64.sv "$here/scan_shift_tb.sv" > "$out/compile.log" 2>&1 || {
  tail -20 "$out/compile.log"
  echo "scan-shift: FAIL, the bench does not compile"
  exit 1
}
echo "scan-shift: running"
vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/run.log"
grep -q "scan-shift: PASS" "$out/run.log"
