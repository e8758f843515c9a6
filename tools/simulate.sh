#!/bin/bash
set -euo pipefail

top=
seed=1
threads=1
random_start=
arguments=()

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --random-start) random_start=$2; shift 2 ;;
    *) arguments+=("$1"); shift ;;
  esac
done

options=(sim --threads "$threads" --timescale 1ns/1ps --top "$top" --seed "$seed")
if [ -n "$random_start" ]; then
  options+=(--two-state=random:"$seed" --two-state-module "$random_start")
fi
exec poppy "${options[@]}" "${arguments[@]}"
