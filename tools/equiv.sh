#!/usr/bin/env bash
# Equivalence of a netlist to the RTL
#
# Usage: tools/equiv.sh DESIGN STAGES
# DESIGN is a stage database (.odb) or a netlist (.v) of the flow, and STAGES
# the folder that synthesis wrote beside the netlist it came from. The check
# works in build/flow/equiv, or in HARQ_EQUIV_WORK if that is set. For a
# respin, HARQ_EQUIV_RTL names the folder of its patched RTL, and
# HARQ_EQUIV_NAMES a file of "register instance" lines, one for each spare
# flop that holds an RTL register. HARQ_EQUIV_THREADS sets the checker's
# threads (8 unless set).
#
# To see the check fail, give it a copy of the synthesized netlist with one
# gate changed. The NAND2 that drives ahb_hrdata[6], turned into a NOR2, ended
# with exit 1 (NOT-EQUIVALENT) and a trace of 17 frames.
set -eu
for input in "$1" "$2"; do
  if [ ! -e "$input" ]; then
    echo "equiv: $input not found"
    exit 1
  fi
done
design=$(readlink -f "$1")
stages=$(readlink -f "$2")
rtl_dir=$(readlink -f "${HARQ_EQUIV_RTL:-$(dirname "$0")/../rtl}")
names=${HARQ_EQUIV_NAMES:+$(readlink -m "$HARQ_EQUIV_NAMES")}
if [ ! -f "$rtl_dir/harq_pkg.sv" ]; then
  echo "equiv: no RTL in $rtl_dir"
  exit 1
fi
work=$(readlink -m "${HARQ_EQUIV_WORK:-$(dirname "$0")/../build/flow/equiv}")
cd "$(dirname "$0")/.."
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM

if [ ! -f "$stages/ladder.txt" ]; then
  echo "equiv: no synthesis stages in $stages"
  exit 1
fi

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"

# Libraries of the netlist: slow corner, LVT and SLVT, then the SRAMs
libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_32x46.lib")

# Read the design
echo "equiv: netlist from $design"
case $design in
  *.odb)
    read_design="read_db $design"
    ;;
  *.v)
    read_design="read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
$(printf 'read_liberty %s\n' "${libs[@]}")
read_verilog $design
link_design cromarty_harq"
    ;;
  *)
    echo "equiv: $design is neither a database nor a netlist"
    exit 1
    ;;
esac

# A respin's spare flops hold RTL registers under their own names. Give each
# the name that the stages' ladder.txt gives the register, so that the
# checker pairs it as it pairs every other register.
renames=""
if [ -n "$names" ]; then
  if [ ! -s "$names" ]; then
    echo "equiv: no register names in $names"
    exit 1
  fi
  while read -r register instance; do
    name=$(awk -F'\t' -v r="$register" '$1 == r && $2 == "kept" {print $3}' "$stages/ladder.txt")
    if [ -z "$name" ]; then
      echo "equiv: ladder.txt keeps no register $register"
      exit 1
    fi
    echo "equiv: $instance stands for $register, named $name"
    name=$(printf '%s' "$name" | sed 's/\[/\\[/g; s/\]/\\]/g')
    renames+="set inst [\$block findInst {$instance}]
if {\$inst eq \"NULL\" || ![\$inst rename {$name}]} {
    error {cannot name $instance $name}
}
"
  done < "$names"
fi

# Write it without the scan outputs and the unused spare cells. A spare is
# used once an input other than clock and scan leaves the tie net of its
# cluster, as a respin connects it. Its scan output is passed on to the next
# flop, so the chains stay whole.
cat > "$work/write.tcl" <<TCL
$read_design
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}

proc is_tied {net} {
    if {\$net eq "NULL"} {
        return 1
    }
    foreach iterm [\$net getITerms] {
        if {[\$iterm isOutputSignal] && [string match TIE* [[[\$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Find the spares that a respin connected
set spares {}
set used {}
foreach inst [\$block getInsts] {
    if {![string match spare_* [\$inst getName]]} {
        continue
    }
    lappend spares \$inst
    foreach iterm [\$inst getITerms] {
        if {[\$iterm isInputSignal] && [[\$iterm getMTerm] getName] ni {CLK SE SI} && ![is_tied [\$iterm getNet]]} {
            lappend used \$inst
            break
        }
    }
}

# Remove the others but the ties, joining the chain across each spare flop
set removed 0
foreach inst \$spares {
    if {\$inst in \$used || [string match TIE* [[\$inst getMaster] getName]]} {
        continue
    }
    set scan_input [\$inst findITerm SI]
    set output [\$inst findITerm QN]
    if {\$scan_input ne "NULL" && [\$output getNet] ne "NULL"} {
        set input_net [\$scan_input getNet]
        foreach load [[\$output getNet] getITerms] {
            if {[\$load getInst] ne \$inst} {
                \$load disconnect
                if {\$input_net ne "NULL"} {
                    \$load connect \$input_net
                }
            }
        }
    }
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
    incr removed
}
puts "Spares: \$removed removed, [llength \$used] kept as a respin connected them"

$renames
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/net.v
TCL
laypnr -exit -no_init -threads 4 "$work/write.tcl" > "$work/write.log" 2>&1 || { tail -20 "$work/write.log"; exit 1; }
grep "^Spares:" "$work/write.log"

# Write the reference from the RTL without the scan outputs
echo "equiv: reference from the RTL in $rtl_dir"
rtl=("$rtl_dir/harq_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v harq_pkg.sv))
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top cromarty_harq "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the stages below the working folder
cp -r "$stages" "$work/in/stages"

# Write the job. The keys marked * in the checker's help, and why each holds:
#   mode replace: the netlist has to act as the RTL in every run, not the
#     reverse, and its registers are free, because synthesis drops the 60
#     register bits that nothing reads (the even keep bits of the ingress skid
#     and the regroup, and 12 bits of the divider's e_last, last_pos and
#     filler positions), as ladder.txt in the stages records.
#   coarse_cells: the reference is written in word-level cells.
#   control_rule off: the two clocks are asynchronous, so the guard does not
#     apply. Glitches and crossings go unchecked here. The crossings are
#     two-flop synchronizers and are covered by the constraints.
#   constants: scan_en and test_mode are held low, the functional mode. The
#     chains exist only in the layout.
#   reset, reset_cycles: both resets are held low for 8 ticks, which covers
#     the two synchronizer flops and the reset pipeline behind them. The
#     reset sets 3384 registers of the RTL in 8 ticks. A ninth tick adds only
#     u_commit_cdc.u_ack_sync.stage2_q, whose source keeps its value through a
#     core reset, so it is left to unset_registers.
#   unset_registers chosen_after_reset: the datapath registers have no reset,
#     and the RTL leaves their value after the reset open (x in simulation),
#     so the check may pick it.
# The inferred clock gates are proved as cells, so clock_gates as_enables,
# which synthesis's write_hints asks for, is not set. The x of the reference
# (arms that no input reaches, reads past the end of a table) needs no
# golden_x dont_care either.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cromarty_harq'
verilog_design2_top: 'cromarty_harq'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, fab_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${HARQ_EQUIV_THREADS:-8}
budget_wall_s: 900
YAML

# Prove; only exit 0 passes
echo "equiv: proving"
cd "$work"
status=0
SECONDS=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: $SECONDS s"
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
