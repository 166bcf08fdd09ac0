#!/usr/bin/env bash
# Sensor supplies apart from the other supplies
set -uo pipefail
check=check_sensor_supplies
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: $0 CHIP.def PARTITION.lef [CHIP.gds]"
export LAYOUT_DEF=$1 PARTITION_LEF=$2
gds=${3:-}
export PLATFORM=$platform PIXEL_LEF=${PIXEL_LEF:-macro/pixel_array/pixel_array.lef} LIBERTY=""
export PIXEL_INSTANCE=${PIXEL_INSTANCE:-u_pixel_array} BONDPAD_MASTER=bondpad_70x70
export SENSOR_SUPPLIES="AVDD AVSS VRST"
need "$LAYOUT_DEF" "$PARTITION_LEF" "$PIXEL_LEF"
need_tool openroad
log_dir=${CHECK_LOG_DIR:-build/checks/logs}

echo "$check: $SENSOR_SUPPLIES from their pads to $PIXEL_INSTANCE, apart from VDD, VSS, IOVDD, IOVSS and each other"
export GEOMETRY=""
[ -n "$gds" ] && GEOMETRY=$log_dir/supplies_geometry.txt
[ -z "$gds" ] && { run_logged "$log_dir/sensor_supplies.log" openroad -no_init -no_splash -exit "$(dirname "$0")/check_sensor_supplies.tcl"; exit 0; }

# Check the DEF, then the same places in the GDS
need "$gds"
rm -f "$GEOMETRY"
( run_logged "$log_dir/sensor_supplies.log" openroad -no_init -no_splash -exit "$(dirname "$0")/check_sensor_supplies.tcl" )
def_status=$?
[ -s "$GEOMETRY" ] || fail "the DEF check wrote no places for the GDS"
echo "$check: the same in $gds"
timeout "$check_timeout" python3 "$(dirname "$0")/check_gds.py" supplies "$GEOMETRY" "$gds" 2>&1 | tee "$log_dir/sensor_supplies_gds.log"
gds_status=${PIPESTATUS[0]}
[ $def_status -eq 0 ] && [ $gds_status -eq 0 ] || fail "the DEF check ended with $def_status and the GDS check with $gds_status"
echo "PASS $check: DEF and GDS"
