#!/usr/bin/env bash
# Proofs of release 1.2's RACES counter and read on the patched RTL, in
# Yosys's SAT solver, from any start state.
# Usage: run.sh OUTDIR [RTL_DIR]. RTL_DIR defaults to build/eco/src/rtl,
# the patched copy that make eco-source writes.
#   race_count_check: one edge of core_control's counter (2 steps, the
#     property proved on the second), complete since it reads one edge;
#   races_read_check: a read through config_regs (3 steps, proved on the
#     third), complete since it reads two edges.
# Prints PASS only when both proofs succeed; a failed or unfinished proof,
# or one that can't run, fails.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$1
rtl=${2:-$root/build/eco/src/rtl}
mkdir -p "$out"
status=0
prove() {
  local top=$1 module=$2 steps=$3
  local log="$out/$top.log"
  yosys -q -l "$log" -p "read_slang $rtl/gaultheria_pkg.sv $rtl/$module.sv $here/$top.sv --top $top; \
    hierarchy -top $top; proc; flatten; memory; opt_clean; dffunmap; \
    sat -seq $steps -prove-skip $((steps - 1)) -prove holds 1 -show-inputs -verify" >/dev/null 2>&1
  local rc=$?
  if [ $rc -eq 0 ] && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
    echo "eco-counter: $top proved ($steps steps from any state)"
  else
    echo "eco-counter: $top NOT proved (exit $rc), see $log"
    grep -m 3 "model found\|^ERROR" "$log"
    status=1
  fi
}
prove race_count_check core_control 2
prove races_read_check config_regs 3
if [ $status -eq 0 ]; then echo PASS; else echo FAIL; fi
exit $status
