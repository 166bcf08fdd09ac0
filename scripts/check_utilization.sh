#!/usr/bin/env bash
# Utilization of the chip's core as the requirements count it
set -uo pipefail
check=check_utilization
source "$(dirname "$0")/check_common.sh"

[ $# -ge 4 ] || fail "usage: $0 CHIP.def PARTITION.def PARTITION.lef TARGET_PCT [frozen]"
export LAYOUT_DEF=$1 PARTITION_DEF=$2 PARTITION_LEF=$3 UTILIZATION_TARGET=$4
export UTILIZATION_TOLERANCE=${UTILIZATION_TOLERANCE:-1.0}
export FROZEN=0
[ "${5:-}" = frozen ] && FROZEN=1
export PLATFORM=$platform PIXEL_LEF=${PIXEL_LEF:-macro/pixel_array/pixel_array.lef} LIBERTY=""
export PIXEL_INSTANCE=${PIXEL_INSTANCE:-u_pixel_array} PARTITION_INSTANCE=${PARTITION_INSTANCE:-u_pe_array} PIXEL_HALO=${PIXEL_HALO:-30}
need "$LAYOUT_DEF" "$PARTITION_DEF" "$PARTITION_LEF" "$PIXEL_LEF"
need_tool openroad

echo "$check: standard cells of $LAYOUT_DEF and of the partition's $PARTITION_DEF over the core"
echo "$check: less the pixel array with its $PIXEL_HALO um halo and the SRAMs with their halo blockages"
run_logged "${CHECK_LOG_DIR:-build/checks/logs}/utilization.log" openroad -no_init -no_splash -exit "$(dirname "$0")/check_utilization.tcl"
