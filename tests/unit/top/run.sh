#!/bin/bash
# Runs the tile testbench on every case and the testbenches of the acceptance
# and cost units, in Verilator and in the four-state simulator through
# tools/simulate.sh. An optional argument names another RTL folder to test
# instead of rtl/.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-rtl}
build=build/unit/top/$(basename "$rtl")
mkdir -p "$build"

cases=short,duplicate,all_reject,all_accept,next_same,asymmetric,zero_trials,second,workload
simulate=${SIMULATE:-$root/tools/simulate.sh}
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

{
  ls "$rtl"/qap_pkg.sv "$rtl"/*_pkg.sv
  ls "$rtl"/*.sv | grep -v '_pkg.sv$'
  ls rtl/sim/*.sv
  echo "$kit_cells"
  echo tests/unit/top/top_tb.sv
} | awk '!seen[$0]++' > "$build/tile.f"
printf '%s\n' "$rtl/qap_top_accept.sv" tests/unit/top/accept_tb.sv > "$build/accept.f"
printf '%s\n' "$rtl/qap_top_cost.sv" tests/unit/top/cost_tb.sv > "$build/cost.f"

passed=0
failed=0

# check NAME LOG: a run passes when its log has a line PASS
check() {
  if grep -qx PASS "$2"; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1, see $2"
    failed=$((failed + 1))
  fi
}

for bench in tile accept cost; do
  top=${bench}_tb
  [ "$bench" = tile ] && top=top_tb
  log=$build/${bench}_verilator.log
  if verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
      -Mdir "$build/$bench" -o $top -f "$build/$bench.f" > "$build/${bench}_build.log" 2>&1; then
    "$build/$bench/$top" +cases=$cases > "$log" 2>&1
  else
    echo "Verilator build failed" > "$log"
  fi
  grep -E '^(RESULT|FIGURE)' "$log"
  check "$bench in Verilator" "$log"

  log=$build/${bench}_four_state.log
  if [ -x "$simulate" ]; then
    "$simulate" -f "$build/$bench.f" --top $top --threads 4 --seed 1 +cases=$cases > "$log" 2>&1
  else
    echo "$simulate not found" > "$log"
  fi
  check "$bench in the four-state simulator" "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
