#!/bin/sh
# usage: scripts/scan_shift.sh NETLIST STITCH_LOG WORK_DIR RESULT [NETLIST_EDIT.awk]
# COMPILE_TWO_STATE names the simulator that builds the netlist model from Verilator's options.
set -u

netlist=$1
stitch_log=$2
work=$3
result=$4
edit=${5:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

verdict() {
    echo "$1 scan_shift: $2" | tee "$result"
    [ "$1" = PASS ]
    exit $?
}

mkdir -p "$work"
[ -f "$netlist" ] || verdict FAIL "no netlist at $netlist"
[ -f "$stitch_log" ] || verdict FAIL "no placement log at $stitch_log"
[ -f build/checks/cells/stdcell_models.v ] || verdict FAIL "no cell models"
[ -n "${COMPILE_TWO_STATE:-}" ] || verdict FAIL "no simulator named"
if [ -n "$edit" ]; then
    awk -f "$edit" "$netlist" > "$work/netlist.v"
else
    cp "$netlist" "$work/netlist.v"
fi

# chains as stitched
python3 scripts/scan_chains.py "$work/netlist.v" --log "$stitch_log" --out "$work/chains.txt" > "$work/chains.log" 2>&1
traced=$?
cat "$work/chains.log"
[ $traced -eq 0 ] || verdict FAIL "the chains do not trace from scan_in to scan_out as stitched"
lengths=$(sed -n 's/^+lengths=//p' "$work/chains.log")
inverted=$(sed -n 's/^+inverted=//p' "$work/chains.log")

# the model is rebuilt only for a new netlist
sum=$({ echo "$COMPILE_TWO_STATE"; cat "$work/netlist.v" scripts/scan_shift_tb.sv scripts/clock_gate_cell.v \
    build/checks/cells/stdcell_models.v; } | sha256sum)
if [ ! -x "$work/obj/scan_shift" ] || [ "$(cat "$work/obj/netlist.sum" 2>/dev/null)" != "$sum" ]; then
    rm -rf "$work/obj"
    $COMPILE_TWO_STATE --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${CHECK_JOBS:-4}" \
        --x-initial unique -MAKEFLAGS OPT_FAST=-O1 --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift \
        build/checks/cells/stdcell_models.v scripts/clock_gate_cell.v \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$work/netlist.v" scripts/scan_shift_tb.sv > "$work/build.log" 2>&1 ||
        verdict FAIL "the netlist model did not build, see $work/build.log"
    echo "$sum" > "$work/obj/netlist.sum"
fi

# shift from a random start state
"$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 "+lengths=$lengths" "+inverted=$inverted" > "$work/run.log" 2>&1
grep "^scan shift:" "$work/run.log"
failed=$(sed -n 's/^scan shift: \([0-9]*\) of 8 chains failed/\1/p' "$work/run.log")
[ -n "$failed" ] || verdict FAIL "the shift simulation did not finish, see $work/run.log"
[ "$failed" -eq 0 ] || verdict FAIL "$failed of 8 chains shift wrongly, lengths $lengths"
verdict PASS "8 chains of $lengths registers shift exactly"
