#!/usr/bin/env bash
# Layer density of the chip's own area
set -uo pipefail
check=check_density
source "$(dirname "$0")/check_common.sh"

[ $# -eq 1 ] || fail "usage: $0 CHIP.gds"
gds=$1
need "$gds"
python=${PYTHON_EXE:-python3}
need_tool "$python"
log_dir=${CHECK_LOG_DIR:-build/checks/logs}

echo "$check: each layer over the die less ${PIXEL_INSTANCE_CELL:-pixel_array} and its ${PIXEL_HALO:-30} um halo, and each 800 um window clear of it"
run_logged "$log_dir/density.log" "$python" -u "$(dirname "$0")/check_density.py" "$gds" aukiview \
    "${PIXEL_INSTANCE_CELL:-pixel_array}" "${PIXEL_HALO:-30}"
