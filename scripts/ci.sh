#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-12}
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

# run a step that must fail, to show that an own check bites
step_fails() {
  local name=$1
  shift
  echo "== $name (must fail): $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "== $name: FAILED, the check passed a bad input"
    failed=$((failed + 1))
  else
    echo "== $name: passed, the check rejected the bad input"
    passed=$((passed + 1))
  fi
}

step function signoff run "$config" --only lock,design,bench,mutants -j "$threads" --out build/signoff/ci-function
step four-state make four-state
step_fails four-state-bad make four-state-bad
step place make place-gp THREADS=8
step early make early
step floorplan make check-floorplan
step_fails floorplan-bad make check-floorplan-bad

# show the verdicts
for report in build/signoff/ci-function build/signoff/early; do
  if [ -f "$report/report.json" ]; then
    python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' "$report/report.json"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
