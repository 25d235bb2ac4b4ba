#!/usr/bin/env bash
# Run the testbench in Poppy, four-state, one run per test
#
# Usage: tools/run_sim.sh [TEST]...
set -u
cd "$(dirname "$0")/.."

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload peak latency reset_core reset_fab repetition short interleave errors backpressure k0 xcheck)
fi
mkdir -p build/bench/poppy

passed=0
failed=0
for test in "${tests[@]}"; do
  log=build/bench/poppy/$test.log
  echo "poppy: $test"
  poppy sim -f tb/harq_tb.f --top harq_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
    --cache build/bench/poppy/cache +test="$test" +period_ns=0.9042 > "$log" 2>&1
  status=$?
  # The simulator's own warnings (poppy: ...) may follow the bench's verdict
  verdict=$(grep -v -e '^- ' -e '^poppy: ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "  PASS $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "  FAIL"
    grep -m 5 'ERROR' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
