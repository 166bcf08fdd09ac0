#!/usr/bin/env bash
# Pixel array interface budgets on the chip
set -uo pipefail
check=check_macro_interface
source "$(dirname "$0")/check_common.sh"

[ $# -ge 7 ] || fail "usage: $0 TOP.v TOP_SLOW.spef PARTITION.v PARTITION_SLOW.spef FUNC.sdc UNCERTAINTY_NS INPUT_LEAD_NS [estimate]"
export TOP_NETLIST=$1 TOP_SPEF_SLOW=$2 PARTITION_NETLIST=$3 PARTITION_SPEF_SLOW=$4 SDC=$5
export UNCERTAINTY=$6 INPUT_LEAD=$7
export ESTIMATE=""
[ "${8:-}" = estimate ] && ESTIMATE=" (estimate)"
export TREE_BUILT=${TREE_BUILT:-1} PLATFORM=$platform IO_LIB_DIR=$io_lib_dir CORNERS=slow PARTITION_INSTANCE=${PARTITION_INSTANCE:-u_pe_array}
export PIXEL_INSTANCE=${PIXEL_INSTANCE:-u_pixel_array} PIXEL_INSERTION=${PIXEL_INSERTION:-0.9}
need "$1" "$2" "$3" "$4" "$5"
need_tool sta python3

merge_parasitics "$TOP_SPEF_SLOW" "$PARTITION_SPEF_SLOW" slow
echo "$check: $PIXEL_INSTANCE's DATA and DATA_VALID to their capture registers, and ROW_ADDR, ROW_READ and ROW_RESET to the macro"
echo "$check: slow corner, func mode, the macro's figures from its views, which are typical-only, so every slack here is an estimate"
run_logged "${CHECK_LOG_DIR:-build/checks/logs}/macro_interface.log" sta -no_init -no_splash -exit "$(dirname "$0")/check_macro_interface.tcl"
