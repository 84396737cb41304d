#!/usr/bin/env bash
# Runs the continuous-integration steps in three streams side by side, keeps going after a failure, and
# ends with one summary line.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results

# A stream takes 4 cores and the lane's checks after placement 2, 14 in all. Each stream prints into its
# own file, which is shown when the stream ends, so that the lines keep one order whatever ends first.
step() {
  local name=$1
  shift
  local start=$(date +%s)
  local verdict=PASS
  "$@" > "build/ci/$name.log" 2>&1 || verdict=FAIL
  echo "$verdict  $name  $(( $(date +%s) - start )) s" | tee -a build/ci/results
  [ $verdict = PASS ] || tail -25 "build/ci/$name.log"
}

function_check() {
  local config=$1
  local only=$2
  step function-$config signoff run signoff/$config.toml --only $only -j 4 --out build/signoff/ci-function-$config
}

# SIGN-OFF: FUNCTION OF THE LANE, ITS 1.25 GHZ GRADE AND THE ECO1 CONFIGURATIONS
lane_stream() {
  step model model/check_model.sh
  function_check ppg_lane lock,design,bench,mutants,coverage
  function_check ppg_lane_1g25 lock,design,bench
  function_check ppg_lane_eco1 lock,design
  function_check ppg_top_eco1 lock,design,bench
}

# SIGN-OFF: FUNCTION OF THE TOP, ITS 1.25 GHZ GRADE AT 800 PS AND THE ECO2 AND ECO3 LEVELS
# ECO1's patched copy is made first here, since the lane stream's ECO1 checks and ECO2's copy both read
# it and only one make may write it.
top_stream() {
  step patched-copy make ECO=eco1 build/eco1/src/applied
  function_check ppg_top lock,design,bench,mutants,coverage
  function_check ppg_top_1g25 lock,design,bench
  step patched-copy-eco2 make ECO=eco2 build/eco2/src/applied
  function_check ppg_top_eco2 lock,design,bench
  step patched-copy-eco3 make ECO=eco3 build/eco3/src/applied
  function_check ppg_lane_eco3 lock,design,bench
  function_check ppg_top_eco3 lock,design,bench
}

# FLOW THROUGH PLACEMENT, THE TOP'S SYNTHESIS AND EARLY SIGN-OFF
# The top's synthesis reads the lane's timing views, so it takes the lane on to routing first. The
# 1.25 GHz grade's ECO checks follow here, since the flow ends well before the function checks.
flow_stream() {
  step place-ppg_lane make THREADS=4 place-ppg_lane
  lane_checks > build/ci/lane_checks.out &
  step synth-ppg_top make THREADS=4 synth-ppg_top
  step early-ppg_top signoff run signoff/ppg_top.toml --early build/ppg_top/1_synth.v -j 4 --out build/signoff/ci-early-ppg_top
  wait

  step patched-copy-1g25 make GRADE=1g25 ECO=eco1 build/1g25/eco1/src/applied
  function_check ppg_lane_1g25_eco1 lock,design
  function_check ppg_top_1g25_eco1 lock,design,bench
  step patched-copy-1g25-eco2 make GRADE=1g25 ECO=eco2 build/1g25/eco2/src/applied
  function_check ppg_top_1g25_eco2 lock,design
  step patched-copy-1g25-eco3 make GRADE=1g25 ECO=eco3 build/1g25/eco3/src/applied
  function_check ppg_lane_1g25_eco3 lock,design
  function_check ppg_top_1g25_eco3 lock,design
}

# LANE CHECKS ON THE PLACED DATABASE
# With -o their make takes the placed database as it stands and leaves the lane's stamps to the top's
# make, which goes on from them at the same time.
lane_checks() {
  local placed=build/ppg_lane/7_scan_stitch
  step floorplan-ppg_lane make -o $placed.odb THREADS=2 check-ppg_lane EARLY_STAGE=7_scan_stitch
  step equivalence-ppg_lane make -o $placed.odb THREADS=2 equivalence-ppg_lane EQUIVALENCE_STAGE=7_scan_stitch
  step early-ppg_lane signoff run signoff/ppg_lane.toml --early $placed.def -j 2 --out build/signoff/ci-early-ppg_lane
}

lane_stream > build/ci/lane_stream.out &
lane=$!
top_stream > build/ci/top_stream.out &
top=$!
flow_stream > build/ci/flow_stream.out &
flow=$!

wait $lane
cat build/ci/lane_stream.out
wait $top
cat build/ci/top_stream.out
wait $flow
cat build/ci/flow_stream.out build/ci/lane_checks.out

passed=$(grep -c '^PASS' build/ci/results)
failed=$(grep -c '^FAIL' build/ci/results)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
