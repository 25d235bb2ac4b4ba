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

# Run one step and count it; a failing project check that signoff/pending
# lists with its figure is open, and a passing one must leave the list
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    if is_listed "$name"; then
      failed=$((failed + 1))
      echo "== $name: FAIL, it passes but signoff/pending still lists it"
    else
      passed=$((passed + 1))
      echo "== $name: PASS in $((SECONDS - start)) s"
    fi
  elif is_listed "$name"; then
    listed=$((listed + 1))
    echo "== $name: OPEN in $((SECONDS - start)) s, listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//')"
  else
    failed=$((failed + 1))
    echo "== $name: FAIL in $((SECONDS - start)) s"
  fi
}

mkdir -p build/ci

# Specification's limits, design description, bench and mutants
step lock signoff lock
step function signoff run signoff/harq.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/function

# Synthesis and the layout through placement, with its own gate
step place make place
step gate make gate

# Placed netlist against the RTL
step equivalence make equiv

# Constraints and taps on the placed design
step early signoff run signoff/harq.toml --early $results/3_place.def -j 8 --out build/ci/early

# Floorplan and scan targets
step floorplan python3 scripts/check_floorplan.py $results/3_place.def

# Bump feed points of the IR analysis against the grid's M9 straps
step bump_sources python3 scripts/bump_sources.py $results/3_place.def --check signoff/harq.toml

echo "open and listed in signoff/pending: $listed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
