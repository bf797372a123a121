#!/usr/bin/env bash
# Unit bench of the list decoder at LIST_SIZE 8 and 4
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/core}
mkdir -p "$build"
cd "$root"

verilator --lint-only -Wall -f tests/unit/core/core.f sim/fakeregfile_128x64.sv --top-module scd_list_decoder

for list_size in 8 4; do
  vectors=$build/vectors_l$list_size
  objects=$build/obj_l$list_size
  python3 tests/unit/core/make_vectors.py --out "$vectors" --list-size "$list_size" --plain > "$build/model_l$list_size.log"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-INITIALDLY -j 4 -GLIST_SIZE="$list_size" \
    --top-module tb_core -Mdir "$objects" \
    -f tests/unit/core/core.f sim/fakeregfile_128x64.sv tests/unit/core/tb_core.sv > "$build/build_l$list_size.log"
  "$objects/Vtb_core" +vectors="$vectors"
done
