#!/usr/bin/env bash
# Builds and runs the front-end unit benches: run.sh [rate_recovery|code_construction|all] [seed]
set -euo pipefail
cd "$(dirname "$0")/../../.."

which_bench="${1:-all}"
seed="${2:-1}"
out=${BUILD_DIR:-build/front}
mkdir -p "$out"

python3 tests/unit/front/gen_vectors.py --out "$out" --seed "$seed"

common=(rtl/scd_pkg.sv rtl/scd_subblock_rom.sv rtl/scd_subblock_inv_rom.sv rtl/scd_prefrozen.sv)

run_bench() {
  local name=$1
  local vectors=$2
  shift 2
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module "tb_$name" -Mdir "$out/obj_$name" -o "tb_$name" \
    "${common[@]}" "$@" "tests/unit/front/tb_$name.sv" > "$out/build_$name.log" 2>&1 \
    || { tail -30 "$out/build_$name.log"; return 1; }
  "$out/obj_$name/tb_$name" "+vectors=$out/$vectors" "+seed=$seed" +verilator+error+limit+1000 | tee "$out/$name.log"
}

if [[ "$which_bench" == all || "$which_bench" == rate_recovery ]]; then
  run_bench rate_recovery rr_cases.txt rtl/scd_rr_lane_map.sv rtl/scd_rr_index.sv rtl/scd_sram_sp.sv \
    sim/fakeram7_128x64.sv rtl/scd_rate_recovery.sv
fi

if [[ "$which_bench" == all || "$which_bench" == code_construction ]]; then
  run_bench code_construction cc_cases.txt rtl/scd_reliability_rom.sv rtl/scd_reliability_rank_rom.sv \
    rtl/scd_reliability_start_rom.sv rtl/scd_interleaver_rom.sv rtl/scd_interleaver_ahead_rom.sv rtl/scd_code_construction.sv
fi

if [[ "$which_bench" == all || "$which_bench" == front ]]; then
  run_bench front front_cases.txt rtl/scd_rr_lane_map.sv rtl/scd_rr_index.sv rtl/scd_sram_sp.sv \
    sim/fakeram7_128x64.sv rtl/scd_rate_recovery.sv rtl/scd_reliability_rom.sv rtl/scd_reliability_rank_rom.sv \
    rtl/scd_reliability_start_rom.sv rtl/scd_interleaver_rom.sv rtl/scd_interleaver_ahead_rom.sv rtl/scd_code_construction.sv
fi
