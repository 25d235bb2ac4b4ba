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

# Respin: the base bench and the respin's runs on the patched sources
step eco_function bash -c 'make --no-print-directory eco-src && signoff run signoff/harq_eco.toml --only lock,design,bench -j 8 --out build/ci/eco_function'

# Respin's early checks on its synthesized netlist, beside the base layout
echo "== eco_early: started beside the layout steps"
(
  make --no-print-directory eco-synth > build/ci/eco_synth.log 2>&1 &&
    signoff run signoff/harq_eco.toml --early build/eco/synth/cromarty_harq.v -j 4 --out build/ci/eco_early > build/ci/eco_early.log 2>&1
  echo $? > build/ci/eco_early.status
) &
eco_early_job=$!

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

# Respin's early checks, when they end
wait $eco_early_job
step eco_early bash -c 'tail -3 build/ci/eco_synth.log; tail -25 build/ci/eco_early.log; exit $(cat build/ci/eco_early.status 2>/dev/null || echo 1)'

echo "open and listed in signoff/pending: $listed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
