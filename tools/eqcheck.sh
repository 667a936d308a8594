#!/bin/sh
# usage: tools/eqcheck.sh NETLIST WORK_DIR
set -eu

netlist=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses a path through a link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$TOP" $lib_flags -I rtl --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 ||
    { tail -20 "$work/ref.log"; exit 1; }

# the scan outputs have no counterpart in the RTL
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

cp -r "$root/$BUILD_DIR/hints" "$work/in/hints"
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
clock_gates: as_enables
reset: {rst_core_n: 0, hresetn: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
