#!/usr/bin/env bash
# Netlist and parasitics of a level's layout
set -uo pipefail
check=extract_level
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: $0 LAYOUT.def OUTPUT_PREFIX [PARTITION.lef]"
export LAYOUT_DEF=$1 OUTPUT=$2
export PARTITION_LEF=${3:-}
export PLATFORM=$platform PIXEL_LEF=${PIXEL_LEF:-macro/pixel_array/pixel_array.lef}
export LIBERTY="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
macro/pixel_array/pixel_array_slow.lib"
need "$LAYOUT_DEF" "$PIXEL_LEF" $PARTITION_LEF
need_tool openroad
mkdir -p "$(dirname "$OUTPUT")"
rm -f "$OUTPUT".v "$OUTPUT".*.spef "$OUTPUT".source

echo "extract: netlist and parasitics of $LAYOUT_DEF into $OUTPUT.*"
run_logged "$OUTPUT.log" openroad -no_init -no_splash -exit -threads "${CHECK_THREADS:-3}" "$(dirname "$0")/extract_level.tcl"
