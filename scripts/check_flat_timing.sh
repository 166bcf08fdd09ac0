#!/usr/bin/env bash
# Flat setup and hold across the chip and its partition
set -uo pipefail
check=check_flat_timing
source "$(dirname "$0")/check_common.sh"

[ $# -ge 8 ] || fail "usage: $0 TOP.v TOP_SLOW.spef TOP_FAST.spef PARTITION.v PARTITION_SLOW.spef PARTITION_FAST.spef FUNC.sdc SHIFT.sdc [estimate]"
export TOP_NETLIST=$1 TOP_SPEF_SLOW=$2 TOP_SPEF_FAST=$3
export PARTITION_NETLIST=$4 PARTITION_SPEF_SLOW=$5 PARTITION_SPEF_FAST=$6
sdc_func=$7
sdc_shift=$8
export ESTIMATE=""
[ "${9:-}" = estimate ] && ESTIMATE=" (estimate)"
export TREE_BUILT=${TREE_BUILT:-1} PLATFORM=$platform IO_LIB_DIR=$io_lib_dir PARTITION_INSTANCE=${PARTITION_INSTANCE:-u_pe_array}
need "$1" "$2" "$3" "$4" "$5" "$6" "$7" "$8"
need_tool sta python3
merge_parasitics "$TOP_SPEF_SLOW" "$PARTITION_SPEF_SLOW" slow
merge_parasitics "$TOP_SPEF_FAST" "$PARTITION_SPEF_FAST" fast
log_dir=${CHECK_LOG_DIR:-build/checks/logs}
mkdir -p "$log_dir"

echo "$check: setup and hold of $TOP_NETLIST with $PARTITION_NETLIST as $PARTITION_INSTANCE"
echo "$check: modes func ($sdc_func) and shift ($sdc_shift), corners slow and fast${ESTIMATE}"
echo "$check: the partition's own constraints stay unread, since its ports are inner pins here"

# Time each mode and corner in a timer of its own
# A session that holds both corners gives a generated clock the latency of
# the other corner (a fast DOUT_CLK against a slow DOUT), so each corner is
# read alone, as sign-off reads it.
start=$SECONDS
declare -A pids
for mode in func shift; do
    sdc=$sdc_func
    [ $mode = shift ] && sdc=$sdc_shift
    for corner in slow fast; do
        MODE=$mode CORNERS=$corner SDC=$sdc timeout "$check_timeout" sta -no_init -no_splash -exit \
            "$(dirname "$0")/check_flat_timing.tcl" > "$log_dir/flat_timing_${mode}_$corner.log" 2>&1 &
        pids[$mode.$corner]=$!
    done
done

# Collect the verdict of each session
failed=0
for mode in func shift; do
    for corner in slow fast; do
        wait "${pids[$mode.$corner]}"
        status=$?
        log=$log_dir/flat_timing_${mode}_$corner.log
        grep -v "^Warning" "$log" | sed -n '/^flat:/,$p'
        if [ $status -eq 124 ]; then
            echo "$check: $mode at $corner timed out after $check_timeout s"
            failed=1
        elif [ $status -ne 0 ] || ! grep -q "^flat: $mode $corner passes" "$log"; then
            grep -q "^flat: $mode $corner fails" "$log" || echo "$check: $mode at $corner ended with exit $status and no verdict, log $log"
            failed=1
        fi
    done
done
echo "$check: both modes at both corners timed in $((SECONDS - start)) s"

[ $failed -eq 0 ] || fail "negative slack or an unfinished session, logs in $log_dir"
echo "PASS $check: no negative slack in func or shift at slow or fast${ESTIMATE}"
