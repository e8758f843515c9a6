#!/bin/bash
# Measures the accept-to-write latency and the trial lengths of the tile.
# An optional argument names another RTL folder to measure instead of rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=build/latency/$(basename "$rtl")
mkdir -p "$build"

kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  ls "$rtl"/qap_pkg.sv "$rtl"/*_pkg.sv
  ls "$rtl"/*.sv | grep -v '_pkg.sv$'
  ls rtl/sim/*.sv
  echo "$kit_cells"
  echo tests/latency/latency_tb.sv
} | awk '!seen[$0]++' > "$build/files.f"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb -Mdir "$build/obj" -o latency_tb -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { echo "FAIL build, see $build/build.log"; exit 1; }
"$build/obj/latency_tb" | grep -v '^- ' | tee "$build/latency.log"
grep -q '^PASS' "$build/latency.log"
