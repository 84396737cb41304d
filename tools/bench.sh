#!/bin/sh
# Usage, from the project's root: tools/bench.sh [plusargs of one run]
set -e

build=build/bench/poppy
period=0.857
mkdir -p "$build"

# The kit models only its RVT cells. The LVT and SLVT names get copies, and
# the shared primitives come first, once.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=$build/cells.v
{
  sed -n '/^primitive/,/^endprimitive/p' "$kit"/asap7sc7p5t_INVBUF_RVT_*.v
  for file in "$kit"/asap7sc7p5t_INVBUF_RVT_*.v "$kit"/asap7sc7p5t_AO_RVT_*.v "$kit"/asap7sc7p5t_SEQ_RVT_*.v; do
    for flavour in R L SL; do
      sed "/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file"
    done
  done
} > "$cells"

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(cat tb/runs.txt)
fi

# Four states, no cell timing, four threads
status=0
for run in $runs; do
  name=${run#+test=}
  start=$(date +%s.%N)
  poppy sim --threads 4 --build-threads 4 --cache "$build/cache" -nospecify --timescale 1ns/1ps \
    -I rtl/common --top ppg_tb \
    model/ppg_model_pkg.sv tb/ppg_bench_pkg.sv tb/ppg_axi_master.sv tb/fakeram_256x64.sv tb/ppg_tb.sv \
    rtl/common/*.v rtl/lane/*.v rtl/top/*.v "$cells" \
    "$run" "+period_ns=$period" > "$build/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$build/$name.log" | tail -1)
  printf '%-12s %-11s %5.1f s  %s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)" \
    "$(grep -m1 '^checks' "$build/$name.log")"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
