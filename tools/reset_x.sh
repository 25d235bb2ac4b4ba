#!/usr/bin/env bash
# Four-state reset simulation of the RTL
#
# Usage: tools/reset_x.sh [FILELIST] [OUTPUT_DIR]
#
# The design's files are those of FILELIST (tb/harq_tb.f) less the bench's own.
# Seen to fail with a list in which rtl/harq_drain.sv was replaced by a copy
# whose reset no longer clears ldpc_pending: "ERROR ldpc_tvalid is x at
# 30.736 ns", just after the core reset was released, RESET X FAIL, exit 1.
set -u
cd "$(dirname "$0")/.."

filelist=${1:-tb/harq_tb.f}
out=${2:-build/checks/reset_x}

fail() {
  echo "FAIL  $*"
  echo "RESET X FAIL"
  exit 1
}

[ -s "$filelist" ] || fail "no file list '$filelist'"
command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out"

# Take the design from the bench's list
grep -v -E "(^|/)tb/harq_tb(_pkg)?\.sv$" "$filelist" | grep -v '^\s*$' > "$out/files.f"
while read -r file; do
  [ -s "$file" ] || fail "missing $file"
done < "$out/files.f"
echo tb/reset_x_tb.sv >> "$out/files.f"
echo "files: $(wc -l < "$out/files.f") from $filelist"

# Run from X: memories and flops without reset start unknown
echo "poppy: reset_x_tb, four-state"
poppy sim -f "$out/files.f" --top reset_x_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache "$out/cache" +period_ns=0.9042 > "$out/sim.log" 2>&1
status=$?
grep -E "^(phase|checked|ERROR)" "$out/sim.log" | head -40
verdict=$(grep -E '^RESET X (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "RESET X PASS" ]; then
  [ -z "$verdict" ] && tail -10 "$out/sim.log"
  echo "RESET X FAIL"
  exit 1
fi
echo "RESET X PASS"
