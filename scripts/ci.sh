#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-$(nproc)}
config=signoff/gaultheria_src.toml
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

# run one step and judge it by its exit code
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "== $name: passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "== $name: FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
    failed=$((failed + 1))
  fi
}

# The function checks run beside the flow, which is pinned at 8 threads and
# spends most of its time in global placement. The background step's counts
# come back through a file, since it runs in a subshell.
rm -f "$logs/function.counts"
function_threads=$((threads > 8 ? threads - 8 : 1))
(
  passed=0
  failed=0
  step function signoff run "$config" --only lock,design,bench,coverage,mutants,faults -j "$function_threads" \
    --out build/signoff/ci-function
  echo "$passed $failed" >"$logs/function.counts"
) &
function_job=$!

step place make place-gp
step early make early-gp
step floorplan-bad make check-floorplan-bad
step feed-points make feed-points-check
step feed-points-bad make feed-points-bad
step four-state make four-state
step four-state-bad make four-state-bad
step regfile-activity make regfile-activity
step regfile-activity-bad make regfile-activity-bad
step eco-counter make eco-counter
step eco-counter-bad make eco-counter-bad

# collect the function checks
wait "$function_job"
if read -r function_passed function_failed <"$logs/function.counts"; then
  passed=$((passed + function_passed))
  failed=$((failed + function_failed))
else
  echo "== function: no result"
  failed=$((failed + 1))
fi

# show the verdicts
for report in build/signoff/ci-function build/signoff/early-a; do
  if [ -f "$report/report.json" ]; then
    python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' "$report/report.json"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
