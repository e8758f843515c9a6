#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/memory_clock}
threads=${THREADS:-4}
runs=${RUNS:-"workload reset_core"}
cd "$root"

# FILES FROM THE DESIGN DESCRIPTION
read_design() {
  python3 -c "import json; d = json.load(open('designs/qap_tile.json')); print('\n'.join($1))"
}
rtl_files=$(read_design "d['files']") || exit 1
bench_files=$(read_design "d['bench']['files']") || exit 1
bench_top=$(read_design "[d['bench']['top']]") || exit 1
model_files=$(ls rtl/sim/*.sv)
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
check_files="$here/memory_clock_check.sv $here/memory_clock_tile_bind.sv"
open_wrapper=tests/cases/memory_clock/qap_rf_128x64.sv
for file in $rtl_files $bench_files $model_files $kit_cells $check_files $open_wrapper; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

# Every register file port of the four partitions and the four SRAMs
ports=36

# BUILD AND RUN ONE CASE
# Prints pass or fail for each run as the bench and the check judge it.
run_case() {
  local name=$1
  shift
  local files="$*"
  local folder="$build/$name"
  mkdir -p "$folder/logs"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module "$bench_top" -Mdir "$folder/obj" \
      $files $model_files "$kit_cells" $bench_files $check_files > "$folder/logs/build.log" 2>&1; then
    tail -20 "$folder/logs/build.log" >&2
    echo "build of $name failed, see $folder/logs/build.log" >&2
    return 2
  fi
  local test
  for test in $runs; do
    local log="$folder/logs/$test.log"
    timeout 300 "$folder/obj/V$bench_top" "+test=$test" +period_ns=1 > "$log" 2>&1
    local status=$?
    local summaries misses unchecked last
    summaries=$(grep -c '^memory clock .* cycles checked' "$log")
    misses=$(grep -c 'memory clock .* port clock edge count' "$log")
    unchecked=$(grep -c '^memory clock .* 0 cycles checked' "$log")
    last=$(grep -v '^- \|^memory clock ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$summaries" -eq "$ports" ] && [ "$unchecked" -eq 0 ] \
        && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
      echo "$name $test pass, $summaries ports checked"
    elif [ "$misses" -gt 0 ]; then
      echo "$name $test fail, memory clock miss: $(grep -m 1 'memory clock .* port clock edge count' "$log" | sed 's/.*memory clock //')"
    else
      echo "$name $test fail, exit $status, $summaries of $ports ports summarized, see $log"
    fi
  done
}

# REAL WRAPPERS
status=0
# shellcheck disable=SC2086
real=$(run_case real $rtl_files) || status=1
echo "$real"
if echo "$real" | grep -qv ' pass, '; then
  echo "the real wrappers should pass"
  status=1
fi

# READ GATE HELD OPEN
# The read port of every register file is clocked in each cycle, which the
# check must catch as an edge in a cycle without ren_in.
open_files=$(echo "$rtl_files" | sed "s|^rtl/qap_rf_128x64.sv\$|$open_wrapper|")
# shellcheck disable=SC2086
open=$(run_case open_gate $open_files) || status=1
echo "$open"
if echo "$open" | grep -qv ' fail, memory clock miss: .*u_read_clock_check: .* enable at 0 and a port clock edge count of 1$'; then
  echo "the open read gate should fail the memory clock check in every run"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "memory clock check: PASS"
else
  echo "memory clock check: FAIL"
fi
exit "$status"
