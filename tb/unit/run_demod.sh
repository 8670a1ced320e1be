#!/usr/bin/env bash
# ============================================================================
# run_demod.sh : build and run the tmrx_demod unit bench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"
python3 tb/unit/tmrx_demod_vectors.py "$out/tmrx_demod_vectors.txt" "${1:-1}"

rtl="rtl/tmrx_demod.sv rtl/tmrx_cordic.sv rtl/tmrx_cordic_stage.sv rtl/tmrx_carrier_filter.sv
     rtl/tmrx_loop_gain.sv rtl/tmrx_carry_save_add.sv rtl/tmrx_four_input_add.sv
     rtl/tmrx_prefix_add.sv rtl/tmrx_fm_discriminator.sv rtl/tmrx_lock_detector.sv"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint --top-module tmrx_demod_unit_tb \
  -Mdir "$out/demod_obj" $rtl tb/unit/tmrx_demod_unit_tb.sv > "$out/demod_build.log"

"$out/demod_obj/Vtmrx_demod_unit_tb" +vectors="$out/tmrx_demod_vectors.txt" | tee "$out/demod_run.log"
grep -q "^BENCH PASS" "$out/demod_run.log"
