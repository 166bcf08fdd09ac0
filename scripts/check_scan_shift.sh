#!/usr/bin/env bash
# Scan shift through every chain of both levels
set -uo pipefail
check=check_scan_shift
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: $0 CHIP.v PARTITION.v [WORK_DIR]"
chip=$1
partition=$2
work=${3:-build/checks/scan}
scripts=$(dirname "$0")
clock_gate_model=${CLOCK_GATE_MODEL:-tb/models/sg13g2_slgcp_1.v}
pixel_stub=${PIXEL_STUB:-macro/pixel_array/pixel_array.v}
stdcell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_libs="$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
need "$chip" "$partition" "$clock_gate_model" "$pixel_stub" "$stdcell_lib" "$io_lib" $sram_libs
need_tool yosys verilator python3
mkdir -p "$work"
rm -rf "$work/obj" "$work/cells.v" "$work/srams.v"

echo "$check: shift a random pattern through both chains of $chip with $partition, TEST_MODE=1 and SCAN_EN=1, at 25 MHz"

# Model the cells from their Liberty; the clock gate has no function there
# and comes from its own model, and the analog pad's self arc is dropped
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $stdcell_lib $io_lib; write_verilog -noattr $work/cells.v" \
    > "$work/models.log" 2>&1 || fail "no cell models, log $work/models.log"
sed -i '/^  assign \([A-Za-z_]*\) = \1;$/d' "$work/cells.v"
yosys -q -p "read_liberty -lib $sram_libs; write_verilog -noattr -blackboxes $work/srams.v" \
    >> "$work/models.log" 2>&1 || fail "no SRAM stubs, log $work/models.log"
echo "$check: $(grep -c '^module' "$work/cells.v") cell models from the Liberty, the clock gate from $clock_gate_model"

# Trace the chains for their lengths
python3 "$scripts/scan_chains.py" "$chip" "$partition" --liberty "$stdcell_lib" "$io_lib" > "$work/chains.txt" 2>&1
status=$?
grep "^scan:" "$work/chains.txt"
[ $status -eq 0 ] || fail "the chains could not be traced, $work/chains.txt"
plusargs=$(awk '/^chain / { printf "+chain%d=%d +inverted%d=%d ", $2, $3, $2, $4 % 2 }' "$work/chains.txt")

# Build the bench
start=$SECONDS
timeout "$check_timeout" verilator --binary --timing -j "${CHECK_THREADS:-3}" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --Mdir "$work/obj" \
    "$work/cells.v" "$work/srams.v" "$pixel_stub" "$clock_gate_model" "$chip" "$partition" "$scripts/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench did not build, log $work/build.log"; }
echo "$check: bench built in $((SECONDS - start)) s"

# Shift the pattern
start=$SECONDS
timeout "$check_timeout" "$work/obj/Vscan_shift_tb" $plusargs > "$work/run.log" 2>&1
status=$?
grep "^scan:" "$work/run.log"
echo "$check: shifted in $((SECONDS - start)) s"
[ $status -eq 0 ] && grep -q "^scan: every chain shifts" "$work/run.log" || fail "a chain does not shift as traced, log $work/run.log"
echo "PASS $check: every chain shifts its traced length"
