#!/usr/bin/env bash
# Build the testbench once in Verilator and run every test
#
# Usage: scripts/run_bench.sh [--filelist FILE] [--out DIR] [--test NAME]... [--seed N]... [--period NS]
set -u
cd "$(dirname "$0")/.."

filelist=tb/harq_tb.f
build=build/bench
period=0.9042
tests=()
seeds=()
while [ $# -gt 0 ]; do
  case "$1" in
    --filelist) filelist=$2; shift 2 ;;
    --out) build=$2; shift 2 ;;
    --test) tests+=("$2"); shift 2 ;;
    --period) period=$2; shift 2 ;;
    --seed) seeds+=("$2"); shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload peak latency reset_core reset_fab repetition short interleave errors backpressure k0 xcheck)
fi

mkdir -p "$build/logs"

# Build one binary for all runs, unless it is newer than every source
stale=1
if [ -x "$build/obj/harq_tb" ] && [ -z "$(find "$filelist" $(cat "$filelist") -newer "$build/obj/harq_tb" 2>/dev/null)" ]; then
  stale=0
fi
if [ $stale -eq 1 ]; then
  echo "building harq_tb from $filelist"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module harq_tb -f "$filelist" -Mdir "$build/obj" -o harq_tb > "$build/logs/build.log" 2>&1; then
    tail -30 "$build/logs/build.log"
    echo "0 passed, ${#tests[@]} failed"
    exit 1
  fi
else
  echo "harq_tb in $build/obj is newer than its sources, not rebuilt"
fi

# Run each test from the project root, at the default seed or at each seed given
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(default)
fi
passed=0
failed=0
for seed in "${seeds[@]}"; do
  seed_args=()
  suffix=""
  if [ "$seed" != default ]; then
    seed_args=("+verilator+seed+$seed")
    suffix=".seed$seed"
    echo "seed $seed"
  fi
  for test in "${tests[@]}"; do
    log="$build/logs/$test$suffix.log"
    start=$(date +%s.%N)
    "$build/obj/harq_tb" "${seed_args[@]}" +test="$test" +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Skip the simulator's own closing lines, which start with "- "
    last=$(grep -v '^- ' "$log" | tail -1)
    figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      passed=$((passed + 1))
      printf '%-17s PASS %6.1f s  %s\n' "$test" "$seconds" "$figures"
    else
      failed=$((failed + 1))
      printf '%-17s FAIL %6.1f s  %s\n' "$test" "$seconds" "$figures"
      grep -m 5 'ERROR' "$log" | sed 's/^/    /'
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
