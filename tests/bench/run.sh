#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
mkdir -p "$build/logs"
cd "$root"

# FILES AND RUNS FROM THE DESIGN DESCRIPTION
read_design() {
  python3 -c "import json, sys; d = json.load(open('designs/qap_tile.json')); print('\n'.join($1))"
}
rtl_files=$(read_design "d['files']")
model_files=$(ls rtl/sim/*.sv)
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench_files=$(read_design "d['bench']['files']")
bench_top=$(read_design "[d['bench']['top']]")
if [ $# -gt 0 ]; then
  runs=$(printf '+test=%s\n' "$@")
else
  runs=$(read_design "d['bench']['plusargs']")
fi

# PERIOD OF THE FIRST CLOCK, OR PERIOD_NS
period_ns=${PERIOD_NS:-$(read_design "[str(d['clocks'][0]['period_ns'])]")}
if [ -z "$period_ns" ]; then
  echo "no clock period in designs/qap_tile.json and none in PERIOD_NS"
  exit 1
fi

# BUILD
echo "building $bench_top in $build/obj"
start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module "$bench_top" -Mdir "$build/obj" \
    $rtl_files $model_files "$kit_cells" $bench_files > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
printf 'built in %.0f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# RUNS
echo "runs at +period_ns=$period_ns"
failed=0
total=0
printf '%-22s %-6s %8s  %s\n' run result seconds figures
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/V$bench_top" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  printf '%-22s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
done <<< "$runs"

printf 'all runs together: %.2f s\n' "$total"
if [ "$failed" -gt 0 ]; then
  echo "$failed runs failed, logs in $build/logs"
  exit 1
fi
