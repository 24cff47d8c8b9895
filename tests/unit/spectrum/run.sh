#!/bin/bash
# ---------------------------------------------------------------------------
# run.sh : build and run the spectrum unit test with Verilator
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit/spectrum}
cases=${CASES:-"peak random extreme sparse"}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Kit models from the PDK, the SRAMs in their functional form
rtl=(antthrush_sram_2048x64 antthrush_sram_1024x64 antthrush_clock_gate antthrush_bank_port
     antthrush_fft_multiplier antthrush_fft_address antthrush_fft_control antthrush_fft_requests
     antthrush_fft_twiddle antthrush_fft_input antthrush_fft_butterfly antthrush_fft_scale
     antthrush_product antthrush_peak antthrush_spectrum)
sources=()
for name in "${rtl[@]}"; do
    sources+=("$rtl_dir/$name.sv")
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --public-flat-rw -j 2 \
    --Mdir "$work/obj" --top-module spectrum_unit_tb -o spectrum_unit_tb \
    "$root/tests/unit/spectrum/spectrum_unit_tb.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$macros/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; exit 1; }

failed=0
seed=1
for case in $cases; do
    python3 "$root/tests/unit/spectrum/vectors.py" "$case" "$seed" "$work/$case"
    "$work/obj/spectrum_unit_tb" +vectors="$work/$case" | tee "$work/$case.log" | grep -v "^- "
    grep -q "SPECTRUM UNIT PASS" "$work/$case.log" || failed=1
    seed=$((seed + 1))
done
exit $failed
