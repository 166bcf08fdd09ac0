#!/usr/bin/env bash
# Flat port timing of a sign-off run, by mode and corner
set -uo pipefail
check=report_ports
source "$(dirname "$0")/check_common.sh"

[ $# -eq 3 ] || fail "usage: $0 CHIP_RUN PARTITION_RUN OUT_DIR"
chip_run=$1
partition_run=$2
out=$3
sessions=${REPORT_SESSIONS:-3}
declare -A corner_names=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

export TOP_NETLIST=$chip_run/layout/final.v PARTITION_NETLIST=$partition_run/layout/final.v
export TREE_BUILT=1 PLATFORM=$platform IO_LIB_DIR=$io_lib_dir PARTITION_INSTANCE=${PARTITION_INSTANCE:-u_pe_array}
export CHECK_LOG_DIR=$out
need "$TOP_NETLIST" "$PARTITION_NETLIST" constraints/aukiview_func.sdc constraints/aukiview_shift.sdc
for corner in slow typ fast; do
    need "$chip_run/parasitics/${corner_names[$corner]}.spef" "$partition_run/parasitics/${corner_names[$corner]}.spef"
done
need_tool sta python3
mkdir -p "$out"

# Merge the two levels' parasitics of each corner
start=$SECONDS
for corner in slow typ fast; do
    echo "$check: merging the $corner parasitics of $chip_run and $partition_run"
    merge_parasitics "$chip_run/parasitics/${corner_names[$corner]}.spef" \
        "$partition_run/parasitics/${corner_names[$corner]}.spef" "$corner"
done
echo "$check: parasitics merged in $((SECONDS - start)) s"

# Time each mode and corner in a session of its own
# One corner a session, since a session with several gives a generated
# clock the latency of another corner.
declare -A pids
for mode in func shift; do
    for corner in slow typ fast; do
        while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do wait -n; done
        echo "$check: timing $mode at $corner"
        MODE=$mode CORNERS=$corner SDC=constraints/aukiview_$mode.sdc timeout "$check_timeout" \
            sta -no_init -no_splash -exit "$(dirname "$0")/report_ports.tcl" > "$out/${mode}_$corner.log" 2>&1 &
        pids[$mode.$corner]=$!
    done
done

# Insist on every session's end line
failed=0
for mode in func shift; do
    for corner in slow typ fast; do
        wait "${pids[$mode.$corner]}"
        status=$?
        log=$out/${mode}_$corner.log
        if [ $status -eq 0 ] && grep -q "^ports: $mode $corner done" "$log"; then
            grep "^ports: summary" "$log"
        else
            grep "^FAIL" "$log"
            echo "$check: $mode at $corner ended with exit $status, log $log"
            failed=1
        fi
    done
done
[ $failed -eq 0 ] || fail "a timing session did not finish"
echo "PASS $check: both modes at three corners timed in $((SECONDS - start)) s, logs in $out"
