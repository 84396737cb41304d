#!/bin/sh
# Usage, from the project's root: tb/run_bench.sh [plusargs of one run]
set -e

# BENCH_DIR moves the build and logs out of build/bench
folder=${BENCH_DIR:-build/bench}
build=$folder/verilator
period=0.857
mkdir -p "$folder"

# The kit ships RVT cell models only; the other threshold flavours behave alike.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$folder/cells.v
for file in "$kit"/asap7sc7p5t_INVBUF_RVT_*.v "$kit"/asap7sc7p5t_AO_RVT_*.v "$kit"/asap7sc7p5t_SEQ_RVT_*.v; do
  cat "$file"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$file"
done > "$cells"

verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ppg_tb -Irtl/common -Mdir "$build" -o ppg_tb \
  model/ppg_model_pkg.sv tb/ppg_bench_pkg.sv tb/ppg_axi_master.sv tb/fakeram_256x64.sv tb/ppg_tb.sv \
  rtl/common/*.v rtl/lane/*.v rtl/top/*.v "$cells" > "$build.log" 2>&1 ||
  { grep -A3 '%Error' "$build.log" | head -40; exit 1; }

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(cat tb/runs.txt)
fi

status=0
for run in $runs; do
  name=${run#+test=}
  start=$(date +%s.%N)
  "$build/ppg_tb" "$run" "+period_ns=$period" > "$folder/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$folder/$name.log" | tail -1)
  printf '%-12s %-11s %5.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 '^checks' "$folder/$name.log")"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
