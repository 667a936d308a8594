#!/bin/sh
# usage: scripts/idle_power.sh STAGE_DIR STAGE WORK_DIR RESULT [PARASITICS_DIR] [NETLIST_EDIT.awk]
# RUN_LAYOUT names the layout shell that runs scripts/cell_power.tcl, COMPILE_TWO_STATE the
# simulator that builds the netlist model from Verilator's options.
set -u

stage_dir=$1
stage=$2
work=$3
result=$4
parasitics=${5:-}
edit=${6:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
limit_pct=15

verdict() {
    echo "$1 idle_power: $2" | tee "$result"
    [ "$1" = PASS ]
    exit $?
}

mkdir -p "$work"
[ -f "$stage_dir/$stage.v" ] && [ -f "$stage_dir/$stage.odb" ] || verdict FAIL "no netlist and database for $stage"
[ -f build/checks/cells/stdcell_models.v ] || verdict FAIL "no cell models"
[ -n "${COMPILE_TWO_STATE:-}" ] && [ -n "${RUN_LAYOUT:-}" ] || verdict FAIL "no simulator or layout shell named"
if [ -n "$edit" ]; then
    awk -f "$edit" "$stage_dir/$stage.v" > "$work/netlist.v"
else
    cp "$stage_dir/$stage.v" "$work/netlist.v"
fi
cp "$stage_dir/$stage.odb" "$work/layout.odb"

# A reset that is already low at time zero gives the two-state flip-flops no edge, so a register
# behind a closed gate kept its random start value (channel enables that held gates open while
# idle). An event at time zero applies the reset level there.
awk '
    /^module / { declared = 0 }
    /^ *always @\(posedge CLK, .*\)$/ {
        if (!declared) {
            print "  reg power_on = 0;"
            print "  initial power_on = 1;"
            declared = 1
        }
        sub(/\)$/, ", posedge power_on)")
    }
    { print }' build/checks/cells/stdcell_models.v > "$work/cell_models.v"

# testbench on the netlist, with switching activity
sum=$(cat "$work/netlist.v" "$work/cell_models.v" tb/*.sv tb/*.svh scripts/activity_top.sv scripts/clock_gate_cell.v | sha256sum)
if [ ! -x "$work/obj/activity" ] || [ "$(cat "$work/obj/netlist.sum" 2>/dev/null)" != "$sum" ]; then
    rm -rf "$work/obj"
    $COMPILE_TWO_STATE --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${CHECK_JOBS:-4}" \
        --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 --trace-saif --trace-underscore \
        --top-module activity_top -Mdir "$work/obj" -o activity -Irtl -Itb \
        rtl/pordenone_pkg.sv "$work/cell_models.v" scripts/clock_gate_cell.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$work/netlist.v" tb/pordenone_bb_tb.sv scripts/activity_top.sv > "$work/build.log" 2>&1 ||
        verdict FAIL "the netlist model did not build, see $work/build.log"
    echo "$sum" > "$work/obj/netlist.sum"
fi

for run in idle workload; do
    "$work/obj/activity" +verilator+rand+reset+2 +test=$run +period_ns=7.5 "+activity=$work/$run.saif" \
        > "$work/$run.log" 2>&1 &
done
wait
# a failing run still gets its figure, but cannot pass
failing_runs=""
for run in idle workload; do
    grep -q "^BENCH PASS" "$work/$run.log" && ! grep -q "BENCH FAIL" "$work/$run.log" ||
        failing_runs="$failing_runs $run"
done

# standard-cell power of each run
for run in idle workload; do
    CHECK_DATABASE=$work/layout.odb CHECK_ACTIVITY=$work/$run.saif CHECK_SCOPE=activity_top/bench/dut \
        CHECK_RESULT=$work/$run.power CHECK_PARASITICS=$parasitics \
        $RUN_LAYOUT scripts/cell_power.tcl > "$work/$run.power.log" 2>&1 &
done
wait
idle=$(sed -n 's/^cell_power_mw //p' "$work/idle.power")
workload=$(sed -n 's/^cell_power_mw //p' "$work/workload.power")
[ -n "$idle" ] && [ -n "$workload" ] || verdict FAIL "no power figure, see $work/*.power.log"
parasitics_kind=$(sed -n 's/^parasitics //p' "$work/workload.power")

ratio=$(awk -v idle="$idle" -v full="$workload" 'BEGIN { printf "%.1f", 100 * idle / full }')
figure="idle $idle mW against full load $workload mW, $ratio% (limit $limit_pct%), $stage with $parasitics_kind parasitics"
[ -z "$failing_runs" ] || verdict FAIL "$figure, but the testbench fails on the netlist in:$failing_runs"
awk -v idle="$idle" -v full="$workload" -v limit="$limit_pct" 'BEGIN { exit !(100 * idle <= limit * full) }' || verdict FAIL "$figure"
verdict PASS "$figure"
