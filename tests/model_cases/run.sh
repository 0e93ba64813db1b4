#!/bin/bash
# Builds the slice-level model cases with Verilator and runs them.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/model_cases
mkdir -p "$out"
sources=(rtl/common/amo_pkg.sv)
for file in rtl/common/*.sv; do
  [ "$file" = rtl/common/amo_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/slice/*.sv tb/models/*.v tb/models/*.sv tests/model_cases/line_cache.sv tests/model_cases/slice_cases_tb.sv)

verilator --binary --timing -j 4 --top-module slice_cases_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "MODEL CASES FAIL build"; exit 1; }

"$out/obj/Vslice_cases_tb" > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log" | tail -30
grep -q '^MODEL CASES PASS ' "$out/run.log"
