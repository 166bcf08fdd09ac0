#!/bin/bash
# pe_array gated register bench

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# A scratch copy of the partition's RTL can stand in through PE_ARRAY_RTL
rtl=${PE_ARRAY_RTL:-rtl/pe_array.v}
output=${GATING_BENCH_DIR:-build/model/pe_array_gating_bench}
seeds=${GATING_BENCH_SEEDS:-"1 2 3"}
sources=(tb/models/sg13g2_slgcp_1.v rtl/clock_gate.v "$rtl" tests/pe_array_gating_tb.sv tests/pe_array_gating_probe.sv)

# Check the inputs
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "pe_array gating bench: FAIL"
        exit 1
    fi
done
if ! command -v verilator >/dev/null; then
    echo "verilator is not on PATH"
    echo "pe_array gating bench: FAIL"
    exit 1
fi
mkdir -p "$output"

# Build with the probe bound into the partition
echo "gating bench: building $rtl"
if ! (ulimit -v 8000000; verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps \
        --top-module pe_array_gating_tb -Mdir "$output/obj" -o pe_array_gating_tb "${sources[@]}") \
        >"$output/build.log" 2>&1; then
    tail -20 "$output/build.log"
    echo "gating bench: build failed (see $output/build.log)"
    echo "pe_array gating bench: FAIL"
    exit 1
fi

# Run each seed
failed=0
for seed in $seeds; do
    log=$output/seed$seed.log
    echo "seed $seed: running"
    timeout 300 "$output/obj/pe_array_gating_tb" +seed="$seed" +period_ns=7.142 >"$log" 2>&1
    status=$?
    grep -E "^(ERROR|%Error|directed|random|reset|probe|cycle|[0-9]+ counts)" "$log" | head -30
    # Pass only where the probe was bound and checked cycles
    if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && grep -qE "^probe: [1-9][0-9]* cycles checked" "$log"; then
        echo "seed $seed: BENCH PASS"
    else
        echo "seed $seed: BENCH FAIL (exit $status, see $log)"
        failed=1
    fi
done

if [ $failed = 1 ]; then
    echo "pe_array gating bench: FAIL"
    exit 1
fi
echo "pe_array gating bench: PASS"
