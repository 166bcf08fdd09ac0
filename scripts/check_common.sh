# Shared steps of the check scripts

export CHECK_NAME=$check
platform=${PLATFORM:-$FLOW_HOME/platforms/ihp-sg13g2}
io_lib_dir=${IO_LIB_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib}
check_timeout=${CHECK_TIMEOUT:-1800}

# Stop with the check's FAIL line
fail() {
    echo "FAIL $check: $*"
    exit 1
}

# Insist on each input file
need() {
    local file
    for file in "$@"; do
        [ -s "$file" ] || fail "missing input $file"
    done
}

# Insist on each tool
need_tool() {
    local tool
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "missing tool $tool"
    done
}

# Run a tool under a time limit, showing and logging what it prints. Only an
# exit of 0 with the check's own PASS line passes: a crash, a time-out or a
# script that stops early without a verdict fails.
run_logged() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    timeout "$check_timeout" "$@" 2>&1 | tee "$log" | grep -v '^\[INFO ODB-'
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 124 ] && fail "timed out after $check_timeout s, log $log"
    if [ "$status" -eq 0 ] && grep -q "^PASS $check" "$log"; then
        return 0
    fi
    grep -q "^FAIL $check" "$log" && exit 1
    fail "$1 ended with exit $status and no verdict, log $log"
}

# Merge the chip's and the partition's parasitics of a corner into one file
# for the timer, kept beside the logs until an input or the merge changes; sets
# FLAT_SPEF_<CORNER>
merge_parasitics() {
    local top=$1 partition=$2 corner=$3
    local key
    key=$(echo "$(readlink -f "$top") $(readlink -f "$partition")" | sha1sum | cut -c1-12)
    local merged=${CHECK_LOG_DIR:-build/checks/logs}/flat_${corner}_$key.spef
    mkdir -p "$(dirname "$merged")"
    if [ ! -s "$merged" ] || [ "$merged" -ot "$top" ] || [ "$merged" -ot "$partition" ] \
            || [ "$merged" -ot "$(dirname "$0")/merge_spef.py" ]; then
        python3 "$(dirname "$0")/merge_spef.py" "$top" "$partition" "${PARTITION_INSTANCE:-u_pe_array}" "$merged" \
            || fail "the parasitics of $top and $partition do not merge"
    fi
    export "FLAT_SPEF_${corner^^}=$merged"
}
