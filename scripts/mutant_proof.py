#!/usr/bin/env python3
"""Equivalence proofs of RTL mutants"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

# Wrappers: the modules in each, and nets read only inside it
WRAPPERS = {
    "pool_fill": {
        "modules": [("harq_ctx", "u_ctx", False), ("harq_pool", "u_pool", True), ("harq_fill", "u_fill", True)],
        "hidden": ["answer_fill"],
        "files": ["harq_pkg.sv", "harq_clock_gate.sv", "harq_divider.sv", "harq_regfile_32x46.sv",
                  "harq_ctx.sv", "harq_pool.sv", "harq_fill.sv"],
    },
    "lanes": {
        "modules": [("harq_addrgen", "u_addrgen", True), ("harq_lane_reg", "u_lane_reg", True)],
        "hidden": ["p3_same_val"],
        "files": ["harq_pkg.sv", "harq_clock_gate.sv", "harq_gold.sv", "harq_addrgen.sv", "harq_lane_reg.sv"],
    },
    "bank": {
        "modules": [("harq_bank", "u_bank", True)],
        "hidden": [],
        "files": ["harq_pkg.sv", "harq_clock_gate.sv", "harq_regfile_128x64.sv", "harq_bank.sv"],
    },
}

# Mutants: file, line, text on that line and its replacement
MUTANTS = {
    "31": ("lanes", "harq_addrgen.sv", 530,
           "p3_same_val[i][j] = s2_lane_valid[i] & s2_lane_valid[j]",
           "p3_same_val[i][j] = (s2_lane_valid[i] | (i == 4)) & (s2_lane_valid[j] | (j == 4))"),
    "31i": ("lanes", "harq_addrgen.sv", 530,
            "p3_same_val[i][j] = s2_lane_valid[i] &",
            "p3_same_val[i][j] = (s2_lane_valid[i] | (i == 4)) &"),
    "31j": ("lanes", "harq_addrgen.sv", 530,
            "& s2_lane_valid[j] & (s2_pos",
            "& (s2_lane_valid[j] | (j == 4)) & (s2_pos"),
    "31z": ("lanes", "harq_addrgen.sv", 530,
            "p3_same_val[i][j] = s2_lane_valid[i] &",
            "p3_same_val[i][j] = (s2_lane_valid[i] & (i != 4)) &"),
    "90": ("bank", "harq_bank.sv", 167,
           "if (cb_write) begin",
           "wr_row <= cb_row; if (cb_write) begin"),
    "90z": ("bank", "harq_bank.sv", 168,
            "wr_row <= cb_row;",
            ""),
    "92": ("pool_fill", "harq_pool.sv", 309,
           "answer_fill <= serve & ~pending_lane;",
           "answer_fill <= serve;"),
    "92n": ("pool_fill", "harq_pool.sv", 308,
            "answer_lane <= serve & pending_lane;",
            "answer_lane <= serve & ~pending_lane;"),
    "pool_fill": ("pool_fill", "harq_pool.sv", 1, "", ""),
    "lanes": ("lanes", "harq_addrgen.sv", 1, "", ""),
    "bank": ("bank", "harq_bank.sv", 1, "", ""),
    "107": ("pool_fill", "harq_fill.sv", 156,
            "asked <= (asked & ~answer_fill & ~fill_refused) | fill_taken;",
            "asked <= 1'b0;"),
}

# Nets that the mutant changes on purpose, left out of the register pairing
UNPAIRED = {
    "31": ["p3_same_val", "u_addrgen.p3_same_val", "u_lane_reg.p3_same_val",
            "u_lane_reg.occurrence"],
    "31i": ["p3_same_val", "u_addrgen.p3_same_val", "u_lane_reg.p3_same_val",
            "u_lane_reg.occurrence"],
    "31j": ["p3_same_val", "u_addrgen.p3_same_val", "u_lane_reg.p3_same_val",
            "u_lane_reg.occurrence"],
    "31z": ["p3_same_val", "u_addrgen.p3_same_val", "u_lane_reg.p3_same_val",
            "u_lane_reg.occurrence"],
}

# Clock gate for the paired proof: the gate is open and its enable is kept, so that the proof
# shows each register's next value equal whether or not it is clocked, and the enables equal
OPEN_GATE = """module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  (* keep *) wire enable = ENA | SE;
  assign GCLK = CLK;
endmodule
"""

CLOCKS = {"clk", "core_clk"}
RESETS = {"rst", "core_rst"}
PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*(//.*)?$")


def ports(path, module):
    text = path.read_text().splitlines()
    inside = False
    found = []
    for line in text:
        if re.match(rf"\s*module\s+{module}\b", line):
            inside = True
            continue
        if inside:
            if line.strip().startswith(");"):
                break
            match = PORT.match(line)
            if match:
                found.append((match.group(1), match.group(2).strip(), match.group(3)))
    return found


def wrapper(name, spec):
    declared = {}
    drivers = {}
    compared = set()
    for module, _, compare in spec["modules"]:
        for direction, width, port in ports(RTL / f"{module}.sv", module):
            if port in CLOCKS or port in RESETS:
                continue
            declared[port] = width
            if direction == "output":
                drivers[port] = module
                if compare:
                    compared.add(port)
    lines = [f"module proof_{name}", "  import harq_pkg::*;", "(", "  input  logic clk,", "  input  logic rst,"]
    body = []
    for port, width in sorted(declared.items()):
        if port not in drivers:
            lines.append(f"  input  logic {width} {port},")
        elif port in compared and port not in spec["hidden"]:
            lines.append(f"  output logic {width} {port},")
        else:
            body.append(f"  logic {width} {port};")
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")
    lines += body
    for module, instance, _ in spec["modules"]:
        names = [p for _, _, p in ports(RTL / f"{module}.sv", module)]
        clock = next(p for p in names if p in CLOCKS)
        reset = next(p for p in names if p in RESETS)
        lines.append(f"  {module} {instance} (.{clock}(clk), .{reset}(rst), .*);")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def build_pairs(work, design, mutant, top, unpaired):
    (work / "open_gate.v").write_text(OPEN_GATE)
    (work / "unpaired.txt").write_text("".join(f"{name}\n" for name in unpaired))

    def side(files, name):
        files = [work / "open_gate.v" if f.name.startswith("ICGx2") else f for f in files]
        return f"""read_slang {" ".join(str(f) for f in files)} --top {top}
hierarchy -top {top}
proc
flatten
memory_map
opt_clean
rename {top} {name}
design -stash {name}
"""

    script = work / "pairs.ys"
    script.write_text(side(design, "gold") + side(mutant, "gate") + f"""design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist {work}/unpaired.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status -assert
""")
    return script


def build(work, design, mutant, top):
    script = work / "miter.ys"
    script.write_text(f"""read_slang {" ".join(str(f) for f in design)} --top {top}
hierarchy -top {top}
proc
flatten
rename {top} gold
design -stash gold
read_slang {" ".join(str(f) for f in mutant)} --top {top}
hierarchy -top {top}
proc
flatten
rename {top} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
opt_clean
memory_map
opt -fast
setundef -zero -init
clk2fflogic
setundef -zero -init
setundef -zero -undriven
opt_clean
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit -symbols {work}/miter.aig
""")
    log = work / "miter.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not (work / "miter.aig").exists():
        print(f"yosys failed, see {log}")
        sys.exit(2)
    flops = re.findall(r"(\d+)\s+\$_FF_", log.read_text())
    print(f"miter: {flops[-1] if flops else '?'} flops after the clock model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--bmc-frames", type=int, default=40)
    parser.add_argument("--bmc-seconds", type=int, default=120)
    parser.add_argument("--out", default=str(ROOT / "build" / "proof"))
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--engine", choices=["sequential", "registers"], default="sequential",
                        help="sequential: ABC's dprove on the miter; registers: Yosys's equiv_simple with every "
                             "register of one side paired by name with the other's")
    parser.add_argument("--sources-only", action="store_true", help="write the wrapper and the mutated copy, prove nothing")
    args = parser.parse_args()

    name, source, line, old, new = MUTANTS[args.mutant]
    spec = WRAPPERS[name]
    work = Path(args.out).resolve() / args.mutant
    (work / "mutant").mkdir(parents=True, exist_ok=True)

    # Write the wrapper and the mutated copy
    (work / "wrapper.sv").write_text(wrapper(name, spec))
    lines = (RTL / source).read_text().split("\n")
    if old not in lines[line - 1]:
        print(f"{source}:{line} does not hold '{old}'")
        sys.exit(2)
    lines[line - 1] = lines[line - 1].replace(old, new, 1)
    (work / "mutant" / source).write_text("\n".join(lines))
    print(f"mutant {args.mutant}: {source}:{line} now reads '{lines[line - 1].strip()}'")

    if args.sources_only:
        return 0

    models = [ROOT / "tb" / "models" / "ICGx2_ASAP7_75t_L.v", ROOT / "models" / "fakeregfile_128x64.v",
              ROOT / "models" / "fakeregfile_32x46.v"]
    design = [RTL / f for f in spec["files"]] + models + [work / "wrapper.sv"]
    mutant = [(work / "mutant" / f) if f == source else RTL / f for f in spec["files"]] + models + [work / "wrapper.sv"]

    # Prove on the miter, or on the next state and outputs with the registers paired
    if args.engine == "sequential":
        build(work, design, mutant, f"proof_{name}")
        command = f"read {work}/miter.aig; strash; dprove -v -F {args.frames} -T {args.seconds}"
    else:
        script = build_pairs(work, design, mutant, f"proof_{name}", UNPAIRED.get(args.mutant, []))
        print(f"running yosys: equiv_simple on {script}")
        start = time.time()
        try:
            result = subprocess.run(["yosys", "-q", "-l", str(work / "pairs.log"), str(script)],
                                    capture_output=True, text=True, timeout=args.seconds)
        except subprocess.TimeoutExpired:
            print(f"UNDECIDED, yosys stopped after {args.seconds} s")
            return 1
        text = (work / "pairs.log").read_text()
        seconds = time.time() - start
        if result.returncode == 0 and "Equivalence successfully proven" in text:
            print(f"EQUIVALENT after {seconds:.0f} s, every paired register and output proved")
            return 0 if args.expect == "equivalent" else 1
        unproven = re.findall(r"Found (\d+) unproven", text)
        if not unproven:
            print("yosys failed: " + " ".join(l for l in text.splitlines() if l.startswith("ERROR"))[:300])
            return 1
        print(f"NOT PROVED after {seconds:.0f} s, {unproven[-1]} unproven pairs")
        for line in [l for l in text.splitlines() if "Unproven $equiv" in l][:6]:
            print("  " + line.split(": ", 1)[-1])
        return 0 if args.expect == "different" else 1
    start = time.time()

    # Look for a short counterexample first, which dprove's own bounded run can miss on a large miter
    bmc = f"read {work}/miter.aig; strash; bmc3 -F {args.bmc_frames} -T {args.bmc_seconds}"
    print(f"running abc: {bmc}")
    with open(work / "bmc.log", "w") as log:
        subprocess.run(["yosys-abc", "-c", bmc], stdout=log, stderr=subprocess.STDOUT,
                       timeout=args.bmc_seconds + 120)
    text = (work / "bmc.log").read_text()
    if "was asserted in frame" in text:
        print(f"NOT EQUIVALENT after {time.time() - start:.0f} s")
        print("\n".join(l for l in text.splitlines() if "asserted" in l))
        return 0 if args.expect == "different" else 1

    print(f"running abc: {command}")
    with open(work / "abc.log", "w") as log:
        try:
            subprocess.run(["yosys-abc", "-c", command], stdout=log, stderr=subprocess.STDOUT,
                           timeout=args.seconds * 3 + 60)
        except subprocess.TimeoutExpired:
            print(f"UNDECIDED, abc stopped after {args.seconds * 3 + 60} s")
            return 1
    text = (work / "abc.log").read_text()
    seconds = time.time() - start
    verdict = text.lower()
    if "networks are equivalent" in verdict or "property proved" in verdict:
        print(f"EQUIVALENT after {seconds:.0f} s")
        return 0 if args.expect == "equivalent" else 1
    if "networks are not equivalent" in verdict or "was asserted in frame" in verdict:
        print(f"NOT EQUIVALENT after {seconds:.0f} s")
        print("\n".join(l for l in text.splitlines() if "asserted" in l)[:2000])
        return 0 if args.expect == "different" else 1
    print(f"UNDECIDED after {seconds:.0f} s")
    print("\n".join(text.splitlines()[-8:]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
