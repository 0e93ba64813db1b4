#!/bin/bash
# Builds and runs the latency test with Verilator. Output goes to build/latency.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/latency
mkdir -p "$out"
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 4 --top-module latency_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$out/obj" \
  "${design[@]}" tb/models/*.sv tb/models/*.v \
  tb/msg_driver.sv tb/axi_responder.sv tb/reg_host.sv tests/latency/latency_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vlatency_tb" | tee "$out/run.log"
grep -q '^LATENCY PASS$' "$out/run.log"
