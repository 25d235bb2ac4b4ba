#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL
#
# Usage: tools/equiv.sh STAGE_ODB
# The scan outputs are taken off both designs and scan_en and test_mode are
# held at 0, since chains exist only in the layout.
set -eu
cd "$(dirname "$0")/.."
stage_db=$1
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM

# The checker refuses paths through links and inputs in its own folder
work=$(readlink -f build)/flow/equiv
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

# Write the netlist without the scan outputs
echo "equiv: netlist from $stage_db"
cat > "$work/write.tcl" <<TCL
read_db $stage_db
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/net.v
TCL
laypnr -exit -no_init -threads 4 "$work/write.tcl" > "$work/write.log" 2>&1 || { tail -20 "$work/write.log"; exit 1; }

# Write the reference from the RTL without the scan outputs
echo "equiv: reference from the RTL"
rtl=(rtl/harq_pkg.sv $(ls rtl/*.sv | grep -v harq_pkg.sv))
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top cromarty_harq "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Write the job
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
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 1800
YAML

# Prove; only exit 0 passes
echo "equiv: proving"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
