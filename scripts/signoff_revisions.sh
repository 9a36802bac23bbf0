#!/usr/bin/env bash
# Build and judge the revisions named on the command line, as `make signoff`
# does. One revision is built and judged in turn. With revisions a and b,
# the two share the machine:
#   1. revision A through global placement, which gives revision B its
#      netlist and chain order;
#   2. revision A's clock tree, routing and sign-off, beside revision B's
#      placement, clock tree and global routing;
#   3. revision B's detailed routing starts only once revision A's has
#      ended, since each takes about 25 GB, and revision B's sign-off waits
#      for revision A's final database, which is its [frozen] start;
#   4. the release 1.2 ECO: the patched copy is synthesized and compared
#      with revision A's netlist beside revision A's routing, and each
#      revision's ECO follows its own sign-off. The ECO's routing takes
#      about as much memory as the flow's, so revision A's waits for
#      revision B's detailed routing, and revision B's for revision A's.
# Each branch writes its own log in build/signoff/, and the last lines of a
# failed step are printed. The exit status is non-zero if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff
marks=build/signoff/marks
mkdir -p "$logs"
rm -rf "$marks"
mkdir -p "$marks"

# run one make step of a branch, and mark it done or failed
step() {
  local branch=$1 name=$2
  shift 2
  local start=$SECONDS
  echo "signoff: [$branch] make $* (log $logs/make-$branch.log)"
  if /usr/bin/time -f "peak %M kB, %e s" -a -o "$logs/make-$branch.time" \
      make --no-print-directory "$@" >>"$logs/make-$branch.log" 2>&1; then
    echo "signoff: [$branch] $name done in $((SECONDS - start)) s"
    touch "$marks/$name.done"
  else
    echo "signoff: [$branch] $name FAILED in $((SECONDS - start)) s, last lines of $logs/make-$branch.log:"
    tail -n 30 "$logs/make-$branch.log"
    touch "$marks/$name.failed"
    return 1
  fi
}

# wait until the other branch has passed a point, whether its steps passed
# or failed
await() {
  while [ ! -e "$marks/$1.ended" ]; do
    sleep 30
  done
}

revisions=" $* "
if [ "$revisions" != " a b " ]; then
  status=0
  for revision in "$@"; do
    rm -f "$logs/make-$revision.log" "$logs/make-$revision.time"
    step "$revision" "signoff-$revision" REV="$revision" signoff-revision || status=1
  done
  exit $status
fi

rm -f "$logs"/make-[abe].log "$logs"/make-[abe].time
step a place-a REV=a place-gp-db || exit 1

(
  status=0
  step a route-a REV=a drt || status=1
  touch "$marks/route-a.ended"
  if [ $status -eq 0 ]; then
    step a final-a REV=a gds || status=1
  fi
  touch "$marks/final-a.ended"
  # Revision A is judged while revision B routes on 14 threads, so it gets
  # the one core left and one more.
  step a signoff-a REV=a THREADS=2 signoff-revision || status=1
  await cones
  await final-b
  step a eco-route-a REV=a eco-route || status=1
  touch "$marks/eco-route-a.ended"
  step a eco-a REV=a eco-gds || status=1
  step a eco-signoff-a REV=a THREADS=7 eco-signoff-revision || status=1
  exit $status
) &
branch_a=$!

(
  status=0
  step e cones eco-cones || status=1
  touch "$marks/cones.ended"
  exit $status
) &
branch_e=$!

(
  status=0
  step b grt-b REV=b grt || status=1
  touch "$marks/grt-b.ended"
  await route-a
  if [ $status -eq 0 ]; then
    step b final-b REV=b gds || status=1
  fi
  touch "$marks/final-b.ended"
  await final-a
  step b signoff-b REV=b THREADS=14 signoff-revision || status=1
  await cones
  step b eco-place-b REV=b eco-place || status=1
  await eco-route-a
  step b eco-b REV=b eco-gds || status=1
  step b eco-signoff-b REV=b THREADS=7 eco-signoff-revision || status=1
  exit $status
) &
branch_b=$!

status=0
wait $branch_e || status=1
wait $branch_a || status=1
wait $branch_b || status=1
echo "signoff: peak memory and time of each branch's steps:"
cat "$logs/make-e.time" "$logs/make-a.time" "$logs/make-b.time"
exit $status
