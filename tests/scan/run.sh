#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan}
threads=${THREADS:-3}
seed=${SEED:-1}
levels=${LEVELS:-"part tile"}
part_netlist=${PART_NETLIST:-$root/build/qap_part/orfs/results/asap7/qap_part/base/6_final.v}
tile_netlist=${TILE_NETLIST:-$root/build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.v}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# PART_CHAINS or TILE_CHAINS name a chain table from an earlier trace, which
# then stands in for the trace of the netlist under test.
part_chains=${PART_CHAINS:-}
tile_chains=${TILE_CHAINS:-}

# The kit's cell models are in the regular threshold only, so run-time
# copies of the netlists take those cells for the low and super-low ones.
copy_netlist() {
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

cell_files() {
  for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$name.v"
  done
}

status=0
for level in $levels; do
  folder=$build/$level
  mkdir -p "$folder"
  for netlist in "$part_netlist" "$tile_netlist"; do
    if [ ! -f "$netlist" ]; then
      echo "scan $level: FAIL, no netlist $netlist"
      exit 1
    fi
  done
  copy_netlist "$part_netlist" "$folder/qap_part.v"

  # CHAIN TRACE
  if [ "$level" = part ]; then
    top=qap_part
    chain_count=2
    netlists=("$folder/qap_part.v")
    given=$part_chains
  else
    top=qap_tile
    chain_count=8
    copy_netlist "$tile_netlist" "$folder/qap_tile.v"
    netlists=("$folder/qap_tile.v" "$folder/qap_part.v")
    given=$tile_chains
  fi
  traced=1
  python3 "$here/chains.py" --top "$top" --chains "$chain_count" --output "$folder/chains.txt" \
    "${netlists[@]}" > "$folder/chains.log" 2>&1 || traced=0
  sed "s/^/scan $level: /" "$folder/chains.log"
  if [ $traced = 0 ]; then
    echo "scan $level: FAIL, chain trace"
    status=1
  fi
  table=$folder/chains.txt
  if [ -n "$given" ]; then
    echo "scan $level: expecting the chains of $given"
    table=$given
  elif [ $traced = 0 ]; then
    continue
  fi

  # SHIFT SIMULATION
  {
    cell_files
    echo "$here/fakeregfile_128x64.sv"
    [ "$level" = tile ] && echo "$here/fakeram7_64x256.sv"
    printf '%s\n' "${netlists[@]}"
    echo "$here/scan_check.sv"
    echo "$here/${level}_tb.sv"
  } > "$folder/files.f"
  start=$(date +%s)
  if "$simulate" --top "${level}_scan_tb" --seed "$seed" --threads "$threads" -nospecify \
      -f "$folder/files.f" $(cat "$table") +seed="$seed" > "$folder/simulation.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  grep -E "^scan: " "$folder/simulation.log" | sed "s/^scan: /scan $level: /" || true
  echo "scan $level: simulation $result in $(( $(date +%s) - start )) s, log $folder/simulation.log"
done

exit $status
