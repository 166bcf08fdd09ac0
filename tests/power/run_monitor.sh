#!/usr/bin/env bash
# PE array activity by tile on the workload
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/power
views=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/aukiview.json'))['files'] if f.startswith('rtl/')))")
mkdir -p $out

# Build the chip bench with the monitor bound in
echo "monitor: building the bench in $out/obj"
rm -rf $out/obj
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module aukiview_tb -j 4 \
    --Mdir $out/obj -o bench -Itb -Imacro/pixel_array -Irtl \
    tb/pixel_scene_pkg.sv tests/power/cell_models.sv tb/models/sg13g2_slgcp_1.v \
    $views/RM_IHPSG13_1P_256x48_c2_bm_bist.v $views/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram_core \
    tb/pixel_array_model.sv macro/pixel_array/pixel_array.v $rtl \
    tb/aukiview_tb.sv tests/power/pe_activity_monitor.sv > $out/build.log 2>&1 \
    || { tail -20 $out/build.log; exit 1; }

# Run the workload and keep the tile lines
echo "monitor: running the workload"
$out/obj/bench +verilator+seed+1 +test=workload +period_ns=7.142 +power_tiles=$out/pe_activity.tsv > $out/run.log 2>&1 \
    || { tail -20 $out/run.log; exit 1; }
grep -q "BENCH PASS" $out/run.log || { echo "monitor: the workload run did not pass"; tail -5 $out/run.log; exit 1; }
echo "monitor: $(wc -l < $out/pe_activity.tsv) lines in $out/pe_activity.tsv"
