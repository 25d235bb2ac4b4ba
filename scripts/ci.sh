#!/usr/bin/env bash
# Cromarty-HARQ landing checks
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/harq/base
passed=0
failed=0

listed=0

# Check whether a project check is a listed miss in signoff/pending
is_listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Count a finished step; a failing project check that signoff/pending
# lists with its figure is open, and a passing one must leave the list
verdict() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    if is_listed "$name"; then
      failed=$((failed + 1))
      echo "== $name: FAIL, it passes but signoff/pending still lists it"
    else
      passed=$((passed + 1))
      echo "== $name: PASS in $seconds s"
    fi
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "== $name: OPEN in $seconds s, listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL in $seconds s, end of build/ci/$name.log:"
    tail -20 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

mkdir -p build/ci
status_dir=build/ci/status
rm -rf "$status_dir"
mkdir -p "$status_dir"

# Run one step into build/ci/NAME.log and leave its exit status and time
# in the status folder, which the loop at the end reads
run() {
  local name=$1
  shift
  echo "== $name: started: $*"
  local start=$SECONDS status=0
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$status_dir/$name.part"
  mv "$status_dir/$name.part" "$status_dir/$name"
}

# Run a step of the placed design only when placement passed; otherwise the
# step fails unrun, because an older DEF in build/ could pass it
after_place() {
  local name=$1
  if [ "$(cut -d' ' -f1 "$status_dir/place" 2>/dev/null)" = 0 ]; then
    run "$@"
  else
    echo "not run: place failed" > "build/ci/$name.log"
    echo "1 0" > "$status_dir/$name"
  fi
}

# Each lane below runs in its own process group, so that an interrupt can
# stop the tools it started
set -m
lanes=()
trap 'for lane in "${lanes[@]}"; do kill -- -$lane 2> /dev/null; done; exit 130' INT TERM
started=$SECONDS

# The lanes share the machine's 15 cores. While synthesis and placement take
# 4, the base's function checks take 7 and the respin 4. The early checks
# take 6 as soon as placement ends, one for each mode and corner, beside the
# gate and equivalence with 4 for a few minutes. Waiting for the function
# checks to free their cores put the early checks on the longest path.

# Specification's limits, design description, bench and mutants
(
  run lock signoff lock
  run function signoff run signoff/harq.toml --only lock,design,bench,mutants,coverage -j 7 --out build/ci/function
) &
function_lane=$!
lanes+=($function_lane)

# Respin: the base bench and the respin's runs on the patched sources, then
# its early checks on its synthesized netlist. Both make build/eco/src, so
# they run one after the other.
(
  run eco_function bash -c 'make --no-print-directory eco-src && signoff run signoff/harq_eco.toml --only lock,design,bench -j 4 --out build/ci/eco_function'
  run eco_early bash -c 'make --no-print-directory eco-synth && signoff run signoff/harq_eco.toml --early build/eco/synth/cromarty_harq.v -j 3 --out build/ci/eco_early'
) &
lanes+=($!)

# Synthesis and the layout through placement, then the checks on it
(
  run place make place

  # Constraints and taps on the placed design
  after_place early signoff run signoff/harq.toml --early $results/3_place.def -j 6 --out build/ci/early &

  # Placement gate and placed netlist against the RTL
  after_place gate make gate
  after_place equivalence env HARQ_EQUIV_THREADS=4 make equiv

  # Floorplan and scan targets
  after_place floorplan python3 scripts/check_floorplan.py $results/3_place.def

  # Bump feed points of the IR analysis against the grid's M9 straps
  after_place bump_sources python3 scripts/bump_sources.py $results/3_place.def --check signoff/harq.toml
  wait
) &
lanes+=($!)

# Print each verdict as its step ends
steps=(lock function eco_function place gate equivalence early floorplan bump_sources eco_early)
declare -A judged=()
count=0
while [ $count -lt ${#steps[@]} ]; do
  running=$(jobs -rp)
  for name in "${steps[@]}"; do
    if [ -z "${judged[$name]:-}" ] && [ -f "$status_dir/$name" ]; then
      read -r status seconds < "$status_dir/$name"
      verdict "$name" "$status" "$seconds"
      judged[$name]=1
      count=$((count + 1))
    fi
  done

  # A lane that ended without a step's status leaves that step failed
  if [ -z "$running" ]; then
    for name in "${steps[@]}"; do
      if [ -z "${judged[$name]:-}" ]; then
        failed=$((failed + 1))
        echo "== $name: FAIL, it left no status"
        judged[$name]=1
        count=$((count + 1))
      fi
    done
  fi
  sleep 2
done
wait

echo "all steps ended in $((SECONDS - started)) s"
echo "open and listed in signoff/pending: $listed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $((passed + failed + listed)) -eq ${#steps[@]} ]
