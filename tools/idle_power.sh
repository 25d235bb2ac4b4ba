#!/usr/bin/env bash
# Idle power against workload power, from a netlist simulation
#
# Usage: tools/idle_power.sh NETLIST DEF [FILELIST] [OUTPUT_DIR]
#
# NETLIST and DEF are one stage of the layout. HARQ_POWER_SPEF names its
# extracted parasitics, else they are estimated from the placement. The bench
# is taken from FILELIST (tb/harq_tb.f).
#
# Seen to fail on a copy of the placed netlist whose 53 clock gates had SE
# tied high: the gated registers no longer hold, the bench stops at its
# watchdog, "FAIL  the workload did not finish", IDLE POWER FAIL, exit 1.
set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
def=${2:-}
filelist=${3:-tb/harq_tb.f}
out=${4:-build/checks/idle_power}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
limit=0.15
period_ps=904
settle_cycles=32
seed=1

fail() {
  echo "FAIL  $*"
  echo "IDLE POWER FAIL"
  exit 1
}

for file in "$netlist" "$def" "$filelist" models/fakeregfile_128x64.v models/fakeregfile_32x46.v flow/idle_power.tcl; do
  [ -n "$file" ] && [ -s "$file" ] || fail "missing input '$file'"
done
for tool in poppy openroad python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"

# Make LVT and SLVT copies of the kit's RVT cell models
echo "cells: LVT and SLVT models from $cells"
for vt in L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells"/empty.v; do
    [ -s "$file" ] || fail "missing $file"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
  done > "$out/cells_$vt.v"
done

# Print the times that bound the windows; the bench itself stays untouched
cat > "$out/window_monitor.sv" <<'EOF'
// Activity window marks
`timescale 1ps / 1ps

module window_monitor (
  input logic       core_clk,
  input logic       fab_clk,
  input logic       ldpc_tvalid,
  input logic       ldpc_tready,
  input logic       ldpc_tlast,
  input logic       ahb_hsel,
  input logic [1:0] ahb_htrans,
  input logic       ahb_hready
);

  always @(posedge core_clk)
    if (ldpc_tvalid === 1'b1 && ldpc_tready === 1'b1 && ldpc_tlast === 1'b1)
      $display("window: drain %0d", $time);

  always @(posedge fab_clk)
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1)
      $display("window: ahb %0d", $time);

endmodule

bind harq_tb window_monitor window_monitor (.*);
EOF

# Netlist with the kit's cells and the macro models, and the bench
{
  echo "$out/cells_L.v"
  echo "$out/cells_SL.v"
  echo models/fakeregfile_128x64.v
  echo models/fakeregfile_32x46.v
  echo "$netlist"
  grep -E "(^|/)tb/harq_tb(_pkg)?\.sv$" "$filelist"
  echo "$out/window_monitor.sv"
} > "$out/files.f"
[ "$(grep -c harq_tb "$out/files.f")" -eq 2 ] || fail "no bench files in $filelist"

simulate() {
  local name=$1
  shift
  echo "poppy: $name"
  poppy sim -f "$out/files.f" --top harq_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
    --cache "$out/cache" --seed $seed +test=workload +period_ns=0.9042 "$@" > "$out/$name.log" 2>&1
  echo "  exit $?, $(grep -c '^window:' "$out/$name.log") window marks"
}

# Find the windows: workload from the first AHB access to the last drain beat,
# idle from a settling time after it to a fabric cycle before the next AHB
# access, whose address phase the bench drives that early
simulate marks
grep -q "^compared [0-9]* drain beats" "$out/marks.log" || { tail -5 "$out/marks.log"; fail "the workload did not finish"; }
if grep "ERROR" "$out/marks.log" | grep -v -q "workload rate"; then
  grep -m 5 "ERROR" "$out/marks.log"
  fail "the netlist does not pass the workload's checks"
fi
grep -m 3 -E "FIGURE|ERROR" "$out/marks.log" | sed 's/^/  bench: /'
work_start=$(awk '$2 == "ahb" {print $3; exit}' "$out/marks.log")
work_end=$(awk '$2 == "drain" {last = $3} END {print last}' "$out/marks.log")
[ -n "$work_start" ] && [ -n "$work_end" ] || fail "no AHB access or no drain in the workload"
work_end=$((work_end + period_ps))
idle_start=$((work_end + settle_cycles * period_ps))
idle_end=$(awk -v after="$work_end" '$2 == "ahb" && $3 > after {print $3; exit}' "$out/marks.log")
[ -n "$idle_end" ] || fail "no AHB access after the workload, so the idle stretch has no end"
idle_end=$((idle_end - 2000))
idle_cycles=$(( (idle_end - idle_start) / period_ps ))
echo "windows: workload $work_start to $work_end ps ($(( (work_end - work_start) / period_ps )) cycles), idle $idle_start to $idle_end ps ($idle_cycles cycles)"
[ $idle_cycles -ge 100 ] || fail "idle stretch of $idle_cycles cycles, under 100"

# Take each window's activity from the same run, repeated with the same seed
simulate workload --activity "$out/workload.saif" --activity-scope harq_tb.dut --activity-from $work_start -timeout $work_end
simulate idle --activity "$out/idle.saif" --activity-scope harq_tb.dut --activity-from $idle_start -timeout $idle_end
for name in workload idle; do
  [ -s "$out/$name.saif" ] || fail "no activity from the $name run"
  cut=$(grep '^window:' "$out/$name.log" | wc -l)
  if ! diff -q <(grep '^window:' "$out/$name.log") <(grep '^window:' "$out/marks.log" | head -$cut) > /dev/null; then
    fail "the $name run took another course than the first"
  fi
done

# Give the net activity to every cell pin on the net, since the power tool
# matches activity to pins and the simulator writes the flat netlist's nets
for name in workload idle; do
  if [ $name = workload ]; then length=$((work_end - work_start)); else length=$((idle_end - idle_start)); fi
  python3 - "$netlist" "$out/$name.saif" "$out/${name}_pins.saif" harq_tb/dut $length <<'EOF' || fail "could not map the $name activity to pins"
import re
import sys

netlist, source, target, scope = sys.argv[1:5]
length = int(sys.argv[5])

text = open(netlist).read()
pins = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign") or master.startswith("fakeregfile"):
        continue
    for pin, net in re.findall(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", body):
        if net:
            pins.setdefault(name.lstrip("\\"), []).append((pin, net.lstrip("\\")))

header = []
nets = {}
depth = 0
with open(source) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            depth += 1
        elif depth == 0:
            header.append(line)
        elif depth == 2:
            match = re.match(r"^\((\S+)\s+(\(T0.*)\)$", stripped)
            if match:
                nets[match.group(1).replace("\\", "")] = match.group(2)
duration = int(re.search(r"\(DURATION\s+(\d+)\)", "".join(header)).group(1))
if not nets:
    sys.exit(f"no net activity in {source}")
if abs(duration - length) > 0.01 * length:
    sys.exit(f"activity over {duration} ps, the window is {length} ps")


# The power tool takes a cell's name as its database holds it, bus brackets
# escaped and every other character as it is; net names follow the simulator
def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


written = 0
missing = 0
with open(target, "w") as out:
    out.writelines(header)
    for part in scope.split("/"):
        out.write(f"(INSTANCE {escape(part)}\n")
    out.write("(NET\n")
    for net, values in nets.items():
        quoted = re.sub(r"([^A-Za-z0-9_])", r"\\\1", net)
        out.write(f"({quoted} {values})\n")
    out.write(")\n")
    for instance, connections in pins.items():
        rows = [f"({pin} {nets[net]})\n" for pin, net in connections if net in nets]
        missing += len(connections) - len(rows)
        if rows:
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            out.writelines(rows)
            out.write(")\n)\n")
            written += len(rows)
    out.write(")\n" * (scope.count("/") + 1))
    out.write(")\n")
print(f"  {len(nets)} nets over {duration / 1000:.1f} ns, {written} cell pins, {missing} pins without activity")
if missing > written // 100:
    sys.exit("more than 1% of the pins have no activity")
EOF
done

# Power of each window at the typical corner, macros and pads left out. The
# two analyses run side by side, since each takes minutes on one thread.
pids=()
for name in workload idle; do
  echo "power: $name window"
  HARQ_POWER_DEF=$def HARQ_POWER_WINDOWS="$name $out/${name}_pins.saif" HARQ_POWER_SCOPE=harq_tb/dut \
    HARQ_SDC=constraints/func.sdc PLATFORM_DIR=$flow_home/platforms/asap7 HARQ_POWER_SPEF=${HARQ_POWER_SPEF:-} \
    openroad -exit -no_init -threads 2 flow/idle_power.tcl > "$out/${name}_power.log" 2>&1 &
  pids+=($!)
done
for name in workload idle; do
  wait "${pids[0]}" || { tail -5 "$out/${name}_power.log"; fail "the power analysis of the $name window stopped"; }
  pids=("${pids[@]:1}")
  grep -E "^(window|saif|unannotated|Sequential|Combinational|Clock|Macro|Pad|Total) " "$out/${name}_power.log" | sed 's/^/  /'
done
cat "$out/workload_power.log" "$out/idle_power.log" > "$out/power.log"

python3 - "$out/power.log" "$limit" <<'EOF'
import re
import sys

log, limit = sys.argv[1], float(sys.argv[2])
sections = re.split(r"^window (\w+)\s*$", open(log).read(), flags=re.M)
reports = dict(zip(sections[1::2], sections[2::2]))
power = {}
for name in ("workload", "idle"):
    text = reports.get(name)
    if text is None:
        sys.exit(f"FAIL  {name} power: no report")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
        if not match:
            sys.exit(f"FAIL  {name} power: no {group} row in the report")
        groups[group] = float(match.group(1))
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        sys.exit(f"FAIL  {name} power: no activity annotation in the report")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    ok = share >= 0.95
    print(f"{'PASS' if ok else 'FAIL'}  {name} activity: {100 * share:.1f}% of pins from the simulation (at least 95%)")
    if not ok:
        sys.exit(1)
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    print(f"      {name}: standard cells {1000 * cells:.3f} mW, macros {1000 * groups['Macro']:.3f} mW left out")
    power[name] = cells
ratio = power["idle"] / power["workload"]
ok = ratio <= limit
print(f"{'PASS' if ok else 'FAIL'}  idle ratio: {1000 * power['idle']:.3f} mW idle against "
      f"{1000 * power['workload']:.3f} mW under the workload, {100 * ratio:.2f}% (at most {100 * limit:.0f}%)")
sys.exit(0 if ok else 1)
EOF
[ $? -eq 0 ] || { echo "IDLE POWER FAIL"; exit 1; }
echo "IDLE POWER PASS"
