#!/usr/bin/env bash
# Scan shift simulation of a netlist
#
# Usage: tools/scan_shift.sh NETLIST.v [OUTPUT_DIR]
#
# Seen to fail on a copy of the placed netlist in which the SE pin of
# spare_5_1_sdfhx1_11, the first flop of chain 8, was tied low: "chain 8: 276
# flops, not inverting, 2136 bits checked, 1045 mismatches", SCAN SHIFT FAIL,
# exit 1. A copy with one flop of chain 2 moved to fab_clk failed as well
# (116 mismatches on chain 2).
set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
out=${2:-build/checks/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL  $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  fail "no netlist '$netlist'"
fi
for file in "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v models/fakeregfile_128x64.v models/fakeregfile_32x46.v; do
  [ -s "$file" ] || fail "missing $file"
done
command -v poppy > /dev/null || fail "poppy is not on PATH"
mkdir -p "$out"

# Make LVT and SLVT copies of the kit's RVT cell models
echo "cells: LVT and SLVT models from $cells"
for vt in L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file"
  done > "$out/cells_$vt.v"
done

# Trace every chain from scan_in through SI and QN to scan_out
echo "trace: chains of $netlist"
python3 - "$netlist" > "$out/chains.txt" <<'EOF' || fail "could not trace the chains"
import re
import sys

text = open(sys.argv[1]).read()
masters = {}
loads = {}
drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    masters[name] = master
    for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
        loads.setdefault(net, []).append((name, pin))
        drivers[(name, pin)] = net
aliases = dict((left.strip(), right.strip())
               for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M))
outputs = {net: port for port, net in aliases.items()}
flops = {name for name, master in masters.items() if master.startswith("SDFH")}
if not flops:
    sys.exit("no scan flops")

# Repair may put buffers or inverters on a chain net, clock inverters too
def endpoints(net, inverted, depth=0):
    found = []
    if outputs.get(net, "").startswith("scan_out[") or net.startswith("scan_out["):
        found.append((outputs.get(net, net), "PORT", inverted))
    for name, pin in loads.get(net, []):
        if pin == "SI":
            found.append((name, pin, inverted))
        elif pin == "A" and masters[name].startswith(("BUF", "HB", "INV", "CKINV")) and depth < 16:
            flips = masters[name].startswith(("INV", "CKINV"))
            found += endpoints(drivers.get((name, "Y"), ""), inverted ^ flips, depth + 1)
    return found


seen = set()
for chain in range(9):
    net = f"scan_in[{chain}]"
    length = 0
    inverted = 0
    while True:
        ends = endpoints(net, inverted)
        if (f"scan_out[{chain}]", "PORT") in [(name, pin) for name, pin, _ in ends]:
            inverted = [parity for name, pin, parity in ends if name == f"scan_out[{chain}]"][0]
            break
        following = [(name, parity) for name, pin, parity in ends if pin == "SI"]
        if len(following) != 1:
            sys.exit(f"chain {chain}: {len(following)} scan loads on {net} after {length} flops")
        name, inverted = following[0]
        if name in seen:
            sys.exit(f"chain {chain}: {name} twice")
        seen.add(name)
        length += 1

        # The scan flop has QN only, so every stage inverts
        inverted ^= 1
        net = drivers.get((name, "QN"))
        if net is None:
            sys.exit(f"chain {chain}: {name} has no QN net")
    print(chain, length, int(inverted))
if len(seen) != len(flops):
    sys.exit(f"{len(seen)} of {len(flops)} scan flops are on a chain")
EOF
args=()
while read -r chain length inverted; do
  echo "  chain $chain: $length flops, inverting $inverted"
  args+=("+length$chain=$length" "+invert$chain=$inverted")
done < "$out/chains.txt"
[ ${#args[@]} -eq 18 ] || fail "traced ${#args[@]} values, expected 9 chains"

# Shift at 100 MHz, four-state, without cell delays
echo "poppy: shift through every chain"
printf '%s\n' "$out/cells_L.v" "$out/cells_SL.v" models/fakeregfile_128x64.v models/fakeregfile_32x46.v \
  "$netlist" tb/scan_shift_tb.sv > "$out/files.f"
poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
  --cache "$out/cache" "${args[@]}" +period_ns=10.0 > "$out/sim.log" 2>&1
status=$?
grep -E "^(phase|chain|ERROR chain)" "$out/sim.log" | grep -v "phase: cycle" | head -40
verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$out/sim.log" | tail -1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN SHIFT PASS" ]; then
  [ -z "$verdict" ] && tail -5 "$out/sim.log"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
