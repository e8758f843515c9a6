#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/xcheck}
threads=${THREADS:-3}
seed=${SEED:-1}
levels=${LEVELS:-"part tile"}
views=${VIEWS:-"rtl netlist"}
rtl=${RTL:-$root/rtl}
part_netlist=${PART_NETLIST:-$root/build/qap_part/orfs/results/asap7/qap_part/base/6_final.v}
tile_netlist=${TILE_NETLIST:-$root/build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.v}
simulate=${SIMULATE:-$root/tools/simulate.sh}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit's cell models are in the regular threshold only, so run-time
# copies of the netlists take those cells for the low and super-low ones.
copy_netlist() {
  if [ ! -f "$1" ]; then
    echo "xcheck: FAIL, no netlist $1" >&2
    return 1
  fi
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

cell_files() {
  for name in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $cells/asap7sc7p5t_$name.v"
  done
}

design_files() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$root/designs/qap_$1.json" \
    | sed "s|^rtl/|$rtl/|"
}

status=0
for level in $levels; do
  for view in $views; do
    folder=$build/$level/$view
    mkdir -p "$folder"
    {
      cell_files
      echo "$rtl/sim/fakeregfile_128x64.sv"
      [ "$level" = tile ] && echo "$rtl/sim/fakeram7_64x256.sv"
      if [ "$view" = rtl ]; then
        design_files "$level"
      else
        [ "$level" = tile ] && copy_netlist "$tile_netlist" "$folder/qap_tile.v" && echo "$folder/qap_tile.v"
        copy_netlist "$part_netlist" "$folder/qap_part.v" && echo "$folder/qap_part.v"
      fi
      echo "$here/reset_sequence.sv"
      echo "$here/control_check.sv"
      echo "$here/${level}_tb.sv"
    } > "$folder/files.f" || { echo "xcheck $level $view: FAIL, no file list"; status=1; continue; }

    # STATUS bit 3 from the view's own register. The netlist keeps the
    # register's name, and synthesis stores the bit uninverted, so the
    # flip-flop's QN holds its complement.
    probe=()
    if [ "$level" = tile ] && [ "$view" = rtl ]; then
      probe=(-DFROZEN_BIT="${FROZEN_RTL:-dut.u_top.u_registers.frozen}")
    elif [ "$level" = tile ]; then
      register=$(grep -o 'u_top\.u_registers\.frozen\$[A-Za-z0-9_]*' "$folder/qap_tile.v" | head -1)
      if [ -z "$register" ]; then
        echo "xcheck $level $view: FAIL, no FROZEN register in $tile_netlist"
        status=1
        continue
      fi
      probe=(-DFROZEN_BIT="${FROZEN_NETLIST:-(~dut.\\$register .QN)}")
    fi

    start=$(date +%s)
    if "$simulate" --top "${level}_xcheck_tb" --seed "$seed" --threads "$threads" -nospecify "${probe[@]}" \
        -f "$folder/files.f" > "$folder/simulation.log" 2>&1; then
      result=PASS
    else
      result=FAIL
      status=1
    fi
    grep -E "^xcheck: " "$folder/simulation.log" | sed "s/^xcheck: /xcheck $level $view: /" || true
    echo "xcheck $level $view: $result in $(( $(date +%s) - start )) s, log $folder/simulation.log"
  done
done

exit $status
