#!/bin/bash
# pe_array bench at depths 12 and 20
#
# Builds tb/pe_array_tb.sv against the RTL with Verilator under
# build/model/pe_array_bench and runs it; fails unless every run ends in
# BENCH PASS.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
output=build/model/pe_array_bench

# Collect the sources once each
sources=(tb/pe_array_tb.sv tb/models/sg13g2_slgcp_1.v)
for file in rtl/pe_array.v rtl/clock_gate.v; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "pe_array bench: FAIL"
        exit 1
    fi
    case " ${sources[*]} " in
        *" $file "*) ;;
        *) sources+=("$file") ;;
    esac
done
if ! command -v verilator >/dev/null; then
    echo "verilator is not on PATH"
    echo "pe_array bench: FAIL"
    exit 1
fi

failed=0
for depth in 12 20; do
    if [ "$depth" -lt 16 ]; then program=tests/cases/program_d12_m2.hex
    else program=tests/cases/program_d20_m16.hex; fi
    folder=$output/depth$depth
    mkdir -p "$folder"

    # Build
    echo "depth $depth: building"
    if ! (ulimit -v 8000000; verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
            --top-module pe_array_tb -GMEM_DEPTH="$depth" -Mdir "$folder/obj" \
            -o pe_array_tb "${sources[@]}") >"$folder/build.log" 2>&1; then
        tail -20 "$folder/build.log"
        echo "depth $depth: build failed (see $folder/build.log)"
        failed=1
        continue
    fi

    # Run
    echo "depth $depth: running with $program"
    timeout 600 "$folder/obj/pe_array_tb" +program="$root/$program" >"$folder/run.log" 2>&1
    status=$?
    grep -E "^(ERROR|tile|directed|random|program|stimulus|[0-9]+ column)" "$folder/run.log" | head -40
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$folder/run.log" \
            && ! grep -q "BENCH FAIL" "$folder/run.log"; then
        echo "depth $depth: BENCH PASS"
    else
        echo "depth $depth: BENCH FAIL (exit $status, see $folder/run.log)"
        failed=1
    fi
done

if [ $failed = 1 ]; then
    echo "pe_array bench: FAIL"
    exit 1
fi
echo "pe_array bench: PASS"
