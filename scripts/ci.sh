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

step function signoff run "$config" --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function
step four-state make four-state
step four-state-bad make four-state-bad
step place make place-gp
step early make early-gp
step floorplan-bad make check-floorplan-bad

# show the verdicts
for report in build/signoff/ci-function build/signoff/early; do
  if [ -f "$report/report.json" ]; then
    python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' "$report/report.json"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
