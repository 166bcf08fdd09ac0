#!/usr/bin/env bash
# Four-state netlist run
set -uo pipefail
[ $# -ge 4 ] || { echo "usage: $0 WORK_DIR TOP SEED FILE..."; exit 2; }
work=$1
top=$2
seed=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# List the kit's cell, pad and SRAM models ahead of the design, with their
# timing blocks off, so that the netlist starts from X
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    echo "-nospecify"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    printf '%s\n' "$@"
} > "$work/files.f"

# Compile and run at once; $error or $fatal ends it with exit 1
exec poppy sim -f "$work/files.f" --top "$top" --seed "$seed"
