#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/reset}
rtl=${RTL:-$root/rtl}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
threads=2
failures=0
cd "$root"

# FILES
# The design's files from its description, taken from the RTL folder, with the macro models beside them.
mkdir -p "$out"
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/qap_tile.json \
  | sed "s|^rtl/|$rtl/|" > "$out/files.f" || exit 1
printf '%s\n' "$rtl/sim/fakeram7_64x256.sv" "$rtl/sim/fakeregfile_128x64.sv" "$here/reset_ports_tb.sv" >> "$out/files.f"
missing=0
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    missing=1
  fi
done < <(cat "$out/files.f"; echo "$cell_model")
if [ $missing -ne 0 ]; then
  exit 1
fi
echo "RTL from $rtl"

# SIGN-OFF RUNS
# The reduced sweeps that sign-off runs, as its tile configuration gives them, and the design's clk period.
period_ns=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
  designs/qap_tile.json) || exit 1
mapfile -t signoff_runs < <(python3 -c "
import tomllib
config = tomllib.load(open('signoff/qap_tile.toml', 'rb'))
for bench in config.get('extra_bench', []):
    if bench['top'] == 'reset_ports_tb':
        print('\n'.join(bench['plusargs']))
")
if [ ${#signoff_runs[@]} -eq 0 ]; then
  echo "FAIL no runs of reset_ports_tb in signoff/qap_tile.toml"
  failures=$((failures + 1))
fi

# A run passes only if it exits 0 and its last line is the bench's pass.
run_case() {
  local name=$1
  shift
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS $name"
  else
    local count
    count=$(grep -E '^[0-9]+ errors$' "$log" || echo "no error count")
    echo "FAIL $name (exit $status, $count, log $log)"
    grep -E '^(id_read_reset|stream_reset): .*, [1-9][0-9]* errors$' "$log" | sed 's/^/  /'
    grep -m 4 '^ERROR' "$log" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# VERILATOR, WITH THE TOP'S RESET READ INSIDE THE TILE
# Full sweeps from random start states. The bench also checks its own copy of the reset synchronizer against the
# tile's signal at every edge.
start=$SECONDS
if verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module reset_ports_tb -DTOP_RESET_PROBE -Mdir "$out/probe" \
    -f "$out/files.f" -v "$cell_model" > "$out/probe_build.log" 2>&1; then
  run_case verilator_id_read_reset "$out/probe/Vreset_ports_tb" +test=id_read_reset \
    +verilator+rand+reset+2 +verilator+seed+1
  run_case verilator_stream_reset "$out/probe/Vreset_ports_tb" +test=stream_reset \
    +verilator+rand+reset+2 +verilator+seed+2
else
  echo "FAIL verilator build (log $out/probe_build.log)"
  failures=$((failures + 1))
fi

# VERILATOR, PORTS ONLY
# The bench as sign-off runs it, with its reduced sweeps, from a start of all ones and at the design's clk period.
if verilator --binary --timing -j "$threads" --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module reset_ports_tb -Mdir "$out/ports" \
    -f "$out/files.f" -v "$cell_model" > "$out/ports_build.log" 2>&1; then
  number=0
  for plusargs in "${signoff_runs[@]}"; do
    number=$((number + 1))
    # shellcheck disable=SC2086
    run_case "verilator_signoff_$number" "$out/ports/Vreset_ports_tb" $plusargs +verilator+rand+reset+1 \
      +period_ns="$period_ns"
  done
else
  echo "FAIL verilator build of the port-only bench (log $out/ports_build.log)"
  failures=$((failures + 1))
fi
echo "Verilator: $((SECONDS - start)) s"

# TEAM SIMULATOR, FOUR-STATE
start=$SECONDS
if [ -x "$simulate" ]; then
  for test in id_read_reset stream_reset; do
    run_case "simulator_$test" "$simulate" --top reset_ports_tb --seed 1 --threads 1 -nospecify -DTOP_RESET_PROBE \
      -f "$out/files.f" -v "$cell_model" +test=$test
  done
else
  echo "FAIL simulator: $simulate not found"
  failures=$((failures + 1))
fi
echo "simulator: $((SECONDS - start)) s"

if [ $failures -ne 0 ]; then
  echo "reset port test: $failures failed"
  exit 1
fi
echo "reset port test: all passed"
