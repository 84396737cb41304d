#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and ends
# with one summary line.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name  $(( $(date +%s) - start )) s"
    tail -25 "build/ci/$name.log"
  fi
}

# REFERENCE MODEL AGAINST ITS OWN VECTORS
step model model/check_model.sh

# SIGN-OFF: FUNCTION
step function-ppg_lane signoff run signoff/ppg_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-ppg_lane
step function-ppg_top signoff run signoff/ppg_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function-ppg_top

# SIGN-OFF: THE 1.25 GHZ GRADE'S CONFIGURATIONS AND ITS BENCH AT 800 PS
step function-ppg_lane_1g25 signoff run signoff/ppg_lane_1g25.toml --only lock,design,bench --out build/signoff/ci-function-ppg_lane_1g25
step function-ppg_top_1g25 signoff run signoff/ppg_top_1g25.toml --only lock,design,bench --out build/signoff/ci-function-ppg_top_1g25

# SIGN-OFF: THE ECO1 CONFIGURATIONS, AND THE TOP'S BENCH ON THE PATCHED COPY
step patched-copy make ECO=eco1 build/eco1/src/applied
step function-ppg_lane_eco1 signoff run signoff/ppg_lane_eco1.toml --only lock,design --out build/signoff/ci-function-ppg_lane_eco1
step function-ppg_top_eco1 signoff run signoff/ppg_top_eco1.toml --only lock,design,bench --out build/signoff/ci-function-ppg_top_eco1

# SIGN-OFF: THE ECO1 CONFIGURATIONS OF THE 1.25 GHZ GRADE, AND THE TOP'S BENCH ON ITS PATCHED COPY AT 800 PS
step patched-copy-1g25 make GRADE=1g25 ECO=eco1 build/1g25/eco1/src/applied
step function-ppg_lane_1g25_eco1 signoff run signoff/ppg_lane_1g25_eco1.toml --only lock,design --out build/signoff/ci-function-ppg_lane_1g25_eco1
step function-ppg_top_1g25_eco1 signoff run signoff/ppg_top_1g25_eco1.toml --only lock,design,bench --out build/signoff/ci-function-ppg_top_1g25_eco1

# FLOW THROUGH PLACEMENT AND ITS CHECKS
step place-ppg_lane make place-ppg_lane
step floorplan-ppg_lane make check-ppg_lane EARLY_STAGE=7_scan_stitch
step equivalence-ppg_lane make equivalence-ppg_lane EQUIVALENCE_STAGE=7_scan_stitch
step early-ppg_lane make early-ppg_lane EARLY_STAGE=7_scan_stitch
step synth-ppg_top make synth-ppg_top
step early-ppg_top signoff run signoff/ppg_top.toml --early build/ppg_top/1_synth.v --out build/signoff/ci-early-ppg_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
