#!/usr/bin/env bash
# Trace the unit pool and fill with and without a mutant
#
# Usage: scripts/mutant_trace.sh MUTANT
# Exits 0 when the traces of the wrapper's outputs differ, 1 when they are equal or a step fails.
set -u
cd "$(dirname "$0")/.."

mutant=$1
work=build/proof/$mutant
python3 scripts/mutant_proof.py "$mutant" --sources-only || exit 1
mkdir -p "$work/trace"

# Declare the wrapper's outputs for the bench
grep "output logic" "$work/wrapper.sv" | sed 's/^ *output logic/  wire/; s/,$//; s/$/;/' > "$work/trace/outputs.svh"

# Build one simulation on the RTL and one on the mutated copy
source_file=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import mutant_proof as m; print(m.MUTANTS[sys.argv[1]][1])" "$mutant")
for side in design mutant; do
  files=()
  for file in harq_pkg.sv harq_clock_gate.sv harq_divider.sv harq_regfile_32x46.sv harq_ctx.sv harq_pool.sv harq_fill.sv; do
    if [ $side = mutant ] && [ "$file" = "$source_file" ]; then
      files+=("$work/mutant/$file")
    else
      files+=("rtl/$file")
    fi
  done
  echo "building the $side trace"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module pool_fill_trace_tb -I"$work/trace" -Mdir "$work/trace/obj_$side" -o sim \
       tb/models/ICGx2_ASAP7_75t_L.v models/fakeregfile_32x46.v "${files[@]}" "$work/wrapper.sv" \
       scripts/proof/pool_fill_trace_tb.sv > "$work/trace/build_$side.log" 2>&1; then
    grep -m 5 Error "$work/trace/build_$side.log"
    exit 1
  fi
  "$work/trace/obj_$side/sim" | grep '^\[' > "$work/trace/$side.txt"
done

# Compare the traces
if diff "$work/trace/design.txt" "$work/trace/mutant.txt" > "$work/trace/diff.txt"; then
  echo "traces equal ($(wc -l < "$work/trace/design.txt") lines)"
  exit 1
fi
echo "traces differ:"
head -12 "$work/trace/diff.txt"
exit 0
