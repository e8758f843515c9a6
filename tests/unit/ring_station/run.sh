#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
# Another station file and build folder can be given to run the bench on an older station.
out=${RING_STATION_OUT:-$root/build/unit/ring_station}
station=${STATION_RTL:-$root/rtl/qap_ring_station.sv}
simulate=${SIMULATE:-$root/tools/simulate.sh}
threads=4
failures=0

mkdir -p "$out"
printf '%s\n' \
  "$root/rtl/qap_sync.sv" \
  "$root/rtl/qap_reset_sync.sv" \
  "$station" \
  "$here/ring_station_tb.sv" > "$out/files.f"

# A run passes only if it exits 0 and the bench reports a pass.
run_case() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q 'ring station test PASSED' "$out/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, log $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# LINT
if verilator --lint-only -Wall --top-module qap_ring_station \
    "$station" "$root/rtl/qap_sync.sv" > "$out/lint.log" 2>&1; then
  echo "PASS lint"
else
  echo "FAIL lint (log $out/lint.log)"
  failures=$((failures + 1))
fi

# VERILATOR, FROM RANDOM START STATES
if verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module ring_station_tb \
    -Mdir "$out/verilator" -f "$out/files.f" > "$out/verilator_build.log" 2>&1; then
  for seed in 1 2 3; do
    run_case "verilator_seed$seed" "$out/verilator/Vring_station_tb" +seed=$seed \
      +verilator+rand+reset+2 +verilator+seed+$seed
  done
  run_case verilator_reset_4_4 "$out/verilator/Vring_station_tb" +seed=4 \
    +verilator+rand+reset+2 +verilator+seed+4 +ring_reset_cycles=4 +core_reset_cycles=4

  # Resets at their minimum length swept across an access
  run_case verilator_ring_write_clk8ns "$out/verilator/Vring_station_tb" +seed=5 \
    +verilator+rand+reset+2 +verilator+seed+5 +sweep=ring_write +clk_period=8
  run_case verilator_ring_write_clk12ns "$out/verilator/Vring_station_tb" +seed=6 \
    +verilator+rand+reset+2 +verilator+seed+6 +sweep=ring_write +clk_period=12
  run_case verilator_core_read_clk2.5ns "$out/verilator/Vring_station_tb" +seed=7 \
    +verilator+rand+reset+2 +verilator+seed+7 +sweep=core_read +clk_period=2.5
  run_case verilator_core_read_clk3ns "$out/verilator/Vring_station_tb" +seed=8 \
    +verilator+rand+reset+2 +verilator+seed+8 +sweep=core_read +clk_period=3
  run_case verilator_core_read_clk4ns "$out/verilator/Vring_station_tb" +seed=9 \
    +verilator+rand+reset+2 +verilator+seed+9 +sweep=core_read +clk_period=4
  run_case verilator_core_read_clk5ns "$out/verilator/Vring_station_tb" +seed=10 \
    +verilator+rand+reset+2 +verilator+seed+10 +sweep=core_read +clk_period=5
else
  echo "FAIL verilator build (log $out/verilator_build.log)"
  failures=$((failures + 1))
fi

# TEAM SIMULATOR, FOUR-STATE AND RANDOM START
if [ -x "$simulate" ]; then
  run_case simulator_four_state "$simulate" --top ring_station_tb --seed 1 --threads 1 \
    -f "$out/files.f" +seed=1
  run_case simulator_random_start "$simulate" --top ring_station_tb --seed 2 --threads 1 \
    --random-start qap_ring_station -f "$out/files.f" +seed=2
  run_case simulator_core_read_clk2.5ns "$simulate" --top ring_station_tb --seed 3 --threads 1 \
    -f "$out/files.f" +seed=3 +sweep=core_read +clk_period=2.5
else
  echo "FAIL simulator: $simulate not found"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "ring station unit test: $failures failed"
  exit 1
fi
echo "ring station unit test: all passed"
