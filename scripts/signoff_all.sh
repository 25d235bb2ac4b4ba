#!/usr/bin/env bash
# Cromarty-HARQ sign-off of every level from the committed files
#
# Usage: scripts/signoff_all.sh [--keep]
#   --keep  keeps build/flow, so that only stages whose inputs changed are built
set -u
cd "$(dirname "$0")/.."

keep=0
[ "${1:-}" = "--keep" ] && keep=1

passed=0
failed=0
listed=0
summary=()
start_all=$SECONDS

# Check whether a project check is a listed miss in signoff/pending
is_listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one step; a failing project check that signoff/pending lists is open
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  local verdict
  "$@"
  local status=$?
  if [ $status -eq 10 ]; then
    verdict="OPEN (the command's pending rows)"
    listed=$((listed + 1))
  elif [ $status -eq 0 ]; then
    if is_listed "$name"; then
      verdict="FAIL (passes, but signoff/pending still lists it)"
      failed=$((failed + 1))
    else
      verdict="PASS"
      passed=$((passed + 1))
    fi
  elif is_listed "$name"; then
    verdict="OPEN (listed in signoff/pending)"
    listed=$((listed + 1))
  else
    verdict="FAIL"
    failed=$((failed + 1))
  fi
  local minutes=$(( (SECONDS - start + 30) / 60 ))
  echo "== $name: $verdict in $minutes min"
  summary+=("$(printf '%-16s %-48s %4d min' "$name" "$verdict" "$minutes")")
}

# Run the sign-off command on a level, keep its verdict line and its peak memory.
# One level at a time at 4 jobs, since the command alone took 19 GB in run signoff3.
level() {
  local name=$1
  scripts/peak_memory.sh build/signoff/$name.memory \
    signoff run signoff/$name.toml --record -j 4 --out build/signoff/$name > build/signoff/$name.log 2>&1
  tail -40 build/signoff/$name.log
  tail -1 build/signoff/$name.memory
  grep -q "^SIGNOFF PASS" build/signoff/$name.log && return 0
  grep -q "^SIGNOFF OPEN" build/signoff/$name.log && return 10
  return 1
}

mkdir -p build/signoff
if [ $keep -eq 0 ]; then
  echo "removing build/flow, build/eco, build/checks and build/handoff"
  rm -rf build/flow build/eco build/checks build/handoff
fi

# Base revision to GDS, then the respin on its routed database
step lock signoff lock
step base make final
step respin make eco eco-src eco-synth

# The project's own checks run beside the first sign-off run, one at a time,
# since together they need far less memory than the command
own_checks() {
  local name
  for name in checks eco-checks handoff; do
    local start=$SECONDS
    make --no-print-directory $name > build/signoff/own_$name.log 2>&1
    echo "$? $(( (SECONDS - start + 30) / 60 ))" > build/signoff/own_$name.status
  done
}
rm -f build/signoff/own_*.status
own_checks &
own_job=$!

# Sign-off command on both levels, one at a time for memory
step harq level harq
wait $own_job
step harq_eco level harq_eco

# Report the own checks
own() {
  local name=$1
  tail -25 build/signoff/own_$name.log
  echo "(ran beside the sign-off of harq in $(cut -d' ' -f2 build/signoff/own_$name.status 2>/dev/null) min)"
  return $(cut -d' ' -f1 build/signoff/own_$name.status 2>/dev/null || echo 1)
}
step checks own checks
step eco_checks own eco-checks
step handoff own handoff

echo
echo "Sign-off of every level, $(( (SECONDS - start_all + 30) / 60 )) min in all"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $listed open and listed, $failed failed"
[ $failed -eq 0 ]
