#!/usr/bin/env bash
# Control outputs known after reset, in four states
set -uo pipefail
check=check_four_state
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: $0 CHIP.v PARTITION.v [WORK_DIR]"
chip=$1
partition=$2
work=${3:-build/checks/four_state}
simulation=${FOUR_STATE_SIMULATION:-}
[ -n "$simulation" ] || fail "no four-state simulation hook in FOUR_STATE_SIMULATION"
need "$chip" "$partition" "$simulation" tb/pixel_scene_pkg.sv tb/pixel_array_model.sv
mkdir -p "$work"

echo "$check: $chip with $partition from X, the pixel array's model, RST_N low then high"
echo "$check: STROBE, IRQ, SPI_MISO, DOUT_VALID, DOUT_CLK and the macro's ROW_READ, ROW_RESET and ROW_ADDR"
start=$SECONDS
timeout "$check_timeout" "$simulation" "$work" four_state_tb 1 tb/pixel_scene_pkg.sv tb/pixel_array_model.sv \
    "$chip" "$partition" "$(dirname "$0")/four_state_tb.sv" > "$work/run.log" 2>&1
status=$?
grep "^four_state:" "$work/run.log"
echo "$check: simulated in $((SECONDS - start)) s"
[ $status -eq 124 ] && fail "timed out after $check_timeout s, log $work/run.log"
[ $status -eq 0 ] && grep -q "^four_state: every control output known" "$work/run.log" \
    || fail "a control output is unknown after reset, or the run broke off, log $work/run.log"
echo "PASS $check: every control output known after reset"
