#!/bin/sh
# Usage, from the project's root: model/check_model.sh [+vectors=FILE]
set -e

build=build/bench/model
mkdir -p "$build"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ppg_model_check -Mdir "$build/obj" -o ppg_model_check \
  model/ppg_model_pkg.sv model/ppg_model_check.sv > "$build/build.log" 2>&1 ||
  { grep -A3 '%Error' "$build/build.log" | head -40; exit 1; }
"$build/obj/ppg_model_check" "$@" | grep -v '^- ' | tee "$build/check.log"
tail -1 "$build/check.log" | grep -q '^MODEL PASS$'
