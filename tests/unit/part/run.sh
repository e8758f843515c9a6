#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/part}
seeds=${SEEDS:-"1 2 3"}
threads=${THREADS:-4}
rtl=${RTL:-$root/rtl}
simulate=${SIMULATE:-$root/tools/simulate.sh}
# Named runs of part_tb outside the contract, each selected by its plusarg
cases=${CASES:-"trial_early"}

# CLOCK
# The core clock's period is the design's first clock unless PERIOD_NS sets it, so that both benches follow a change
# of the design description.
period_ns=${PERIOD_NS:-$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" \
  "$root/designs/qap_part.json")}
if [ -z "$period_ns" ]; then
  echo "no clock period in designs/qap_part.json and none in PERIOD_NS"
  exit 1
fi
echo "clk period: $period_ns ns"

# The clock gate cell's model comes from the kit at run time.
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cat > "$build/design.f" <<FILES
$rtl/qap_pkg.sv
$rtl/qap_part_pkg.sv
$rtl/qap_sync.sv
$rtl/qap_reset_sync.sv
$rtl/qap_clock_gate.sv
$rtl/qap_rf_128x64.sv
$rtl/sim/fakeregfile_128x64.sv
$rtl/qap_ring_station.sv
$rtl/qap_part_control.sv
$rtl/qap_part_lanes.sv
$rtl/qap_part_memory.sv
$rtl/qap_part_capture.sv
$rtl/qap_part_row_buffer.sv
$rtl/qap_part_stream.sv
$rtl/qap_part_registers.sv
$rtl/qap_part.sv
FILES
{ cat "$build/design.f"; echo "$here/part_tb.sv"; } > "$build/bench.f"
{ cat "$build/design.f"; echo "$here/part_ports_tb.sv"; } > "$build/ports.f"
port_tests=${PORT_TESTS:-"sites_reset"}

status=0

# A run passes when it exits cleanly and prints the bench's pass line.
check_run() {
  local label=$1
  local log=$2
  local code=$3
  if [ "$code" -eq 0 ] && grep -q '^part_tb PASS' "$log"; then
    grep -E "^(MEASURE|COVER|SPACING|EARLY|part_tb)" "$log" | sed "s/^/$label: /"
  else
    grep -m 20 -E "^ERROR|^SPACING|part_tb|Fatal|%Error" "$log" | sed "s/^/$label: /" || true
    echo "$label: FAIL ($(basename "$log" .log))"
    status=1
  fi
}

# LINT
# Unused signals are waived: the scan inputs and the header fields a partition ignores.
verilator --lint-only --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME --top-module qap_part \
  -f "$build/design.f" -v "$cell_model" > "$build/lint.log" 2>&1 || true
# Only findings in the design count, the kit's cell model has its own.
if grep -E "^%(Warning|Error)-[A-Z]+: $rtl" "$build/lint.log" | grep -q .; then
  grep -m 20 -E "^%(Warning|Error)-[A-Z]+: $rtl" "$build/lint.log"
  echo "lint: FAIL"
  status=1
else
  echo "lint: clean"
fi

# VERILATOR
# The benches compile without optimization, which halves their build and leaves a few seconds for each run.
start=$SECONDS
if ! verilator --binary --timing --assert -j "$threads" --top-module part_tb -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O0 -Mdir "$build/verilator" -f "$build/bench.f" -v "$cell_model" > "$build/verilator_build.log" 2>&1; then
  tail -20 "$build/verilator_build.log"
  echo "verilator: build FAIL"
  exit 1
fi
echo "verilator: part_tb built in $((SECONDS - start)) s"
start=$SECONDS
for seed in $seeds; do
  code=0
  "$build/verilator/Vpart_tb" +seed="$seed" +period_ns="$period_ns" > "$build/verilator_$seed.log" 2>&1 || code=$?
  check_run verilator "$build/verilator_$seed.log" "$code"
done
for case in $cases; do
  code=0
  "$build/verilator/Vpart_tb" +seed=1 +"$case" +period_ns="$period_ns" > "$build/verilator_$case.log" 2>&1 || code=$?
  check_run verilator "$build/verilator_$case.log" "$code"
done
echo "verilator: part_tb runs in $((SECONDS - start)) s"

# PORT BENCH
# One partition driven and checked at its ports alone. A run passes when its last line is BENCH PASS.
start=$SECONDS
if ! verilator --binary --timing --assert -j "$threads" --top-module part_ports_tb -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS -O0 -Mdir "$build/ports" -f "$build/ports.f" -v "$cell_model" > "$build/ports_build.log" 2>&1; then
  tail -20 "$build/ports_build.log"
  echo "verilator: port bench build FAIL"
  exit 1
fi
for test in $port_tests; do
  log=$build/ports_$test.log
  "$build/ports/Vpart_ports_tb" +test="$test" +period_ns="$period_ns" > "$log" 2>&1 || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "verilator: part_ports_tb $test PASS"
  else
    grep -m 20 -E "^ERROR|BENCH" "$log" | sed 's/^/verilator: /' || true
    echo "verilator: part_ports_tb $test FAIL"
    status=1
  fi
done
echo "verilator: part_ports_tb built and run in $((SECONDS - start)) s"

# FOUR-STATE SIMULATOR
if [ -x "$simulate" ]; then
  start=$SECONDS
  for seed in $seeds; do
    code=0
    "$simulate" -f "$build/bench.f" -v "$cell_model" -nospecify --top part_tb --seed "$seed" --threads "$threads" \
      +seed="$seed" +period_ns="$period_ns" > "$build/simulator_$seed.log" 2>&1 || code=$?
    check_run simulator "$build/simulator_$seed.log" "$code"
  done
  for case in $cases; do
    code=0
    "$simulate" -f "$build/bench.f" -v "$cell_model" -nospecify --top part_tb --seed 1 --threads "$threads" \
      +seed=1 +"$case" +period_ns="$period_ns" > "$build/simulator_$case.log" 2>&1 || code=$?
    check_run simulator "$build/simulator_$case.log" "$code"
  done
  for test in $port_tests; do
    log=$build/simulator_ports_$test.log
    "$simulate" -f "$build/ports.f" -v "$cell_model" -nospecify --top part_ports_tb --threads "$threads" +test="$test" \
      +period_ns="$period_ns" > "$log" 2>&1 || true
    if [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "simulator: part_ports_tb $test PASS"
    else
      grep -m 20 -E "^ERROR|BENCH" "$log" | sed 's/^/simulator: /' || true
      echo "simulator: part_ports_tb $test FAIL"
      status=1
    fi
  done
  echo "simulator: all runs in $((SECONDS - start)) s"
else
  echo "simulator: $simulate missing, four-state run not done"
  status=1
fi

echo "run.sh: $SECONDS s"
exit $status
