#!/usr/bin/env bash
# Clock insertion and skew across both levels at the slow corner
set -uo pipefail
check=check_clock
source "$(dirname "$0")/check_common.sh"

[ $# -ge 7 ] || fail "usage: $0 TOP.v TOP_SLOW.spef PARTITION.v PARTITION_SLOW.spef FUNC.sdc INSERTION_NS SKEW_NS [estimate]"
export TOP_NETLIST=$1 TOP_SPEF_SLOW=$2 PARTITION_NETLIST=$3 PARTITION_SPEF_SLOW=$4 SDC=$5
export INSERTION_LIMIT=$6 SKEW_LIMIT=$7
export ESTIMATE=""
[ "${8:-}" = estimate ] && ESTIMATE=" (estimate)"
export TREE_BUILT=${TREE_BUILT:-1} PLATFORM=$platform IO_LIB_DIR=$io_lib_dir CORNERS=slow PARTITION_INSTANCE=${PARTITION_INSTANCE:-u_pe_array}
export PIXEL_CLOCK_PIN=${PIXEL_CLOCK_PIN:-u_pixel_array/CLK} PIXEL_INSERTION=${PIXEL_INSERTION:-0.9}
need "$1" "$2" "$3" "$4" "$5"
need_tool sta python3
[ "$TREE_BUILT" = 1 ] || fail "a level has no clock tree yet, so there is no insertion to measure"

merge_parasitics "$TOP_SPEF_SLOW" "$PARTITION_SPEF_SLOW" slow
echo "$check: clk arrival from the CLK pad at every register of both levels and at the pixel array's internal clock"
echo "$check: slow corner, func mode, arrivals midway between early and late, $PIXEL_INSERTION ns inside the macro${ESTIMATE}"
run_logged "${CHECK_LOG_DIR:-build/checks/logs}/clock.log" sta -no_init -no_splash -exit "$(dirname "$0")/check_clock.tcl"
