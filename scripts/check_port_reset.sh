#!/usr/bin/env bash
# Asynchronous reset ahead of the result port's pin registers
set -uo pipefail
check=check_port_reset
source "$(dirname "$0")/check_common.sh"

[ $# -ge 2 ] || fail "usage: $0 CHIP.v PARTITION.v [WORK_DIR]"
chip=$1
partition=$2
work=${3:-build/checks/port_reset}
io_lib=${IO_LIB:-build/aukiview/views/sg13g2_io_typ.lib}
libs=("$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
    "$platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib" "$io_lib")
read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("designs/aukiview.json"))["files"]))')"
need "$chip" "$partition" "${libs[@]}" "${rtl[@]}"
need_tool yosys python3
mkdir -p "$work"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Judge the RTL, then the routed netlist
echo "$check: registers in the data cone of DOUT and DOUT_VALID's registers, and their asynchronous resets"
timeout "$check_timeout" python3 "$(dirname "$0")/check_port_reset.py" --top aukiview --rtl --work "$work/rtl" \
    "${lib_args[@]}" "${rtl[@]}" 2>&1 | tee "$work/rtl.log"
rtl_status=${PIPESTATUS[0]}
timeout "$check_timeout" python3 "$(dirname "$0")/check_port_reset.py" --top aukiview --work "$work/netlist" \
    "${lib_args[@]}" macro/pixel_array/pixel_array.v "$chip" "$partition" 2>&1 | tee "$work/netlist.log"
netlist_status=${PIPESTATUS[0]}
grep -q "^PASS check_port_reset" "$work/rtl.log" && grep -q "^PASS check_port_reset" "$work/netlist.log" \
    && [ $rtl_status -eq 0 ] && [ $netlist_status -eq 0 ] \
    || fail "the RTL ended with $rtl_status and the netlist with $netlist_status, logs in $work"
echo "PASS $check: RTL and $chip"
