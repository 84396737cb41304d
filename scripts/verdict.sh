#!/bin/sh
# A run without its closing line, or with a status other than 0 while its
# own checks passed, counts as one failure. With --bad every run must fail.
bad=0
if [ "$1" = "--bad" ]; then
  bad=1
  shift
fi

passed=0
failed=0
for log in "$@"; do
  status=$(cat "$log.status" 2>/dev/null || echo none)
  last=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -1)
  run_failed=1
  if [ -n "$last" ]; then
    run_failed=$(echo "$last" | sed 's/.* \([0-9]*\) failed$/\1/')
    [ "$status" = 0 ] || [ "$run_failed" -gt 0 ] || run_failed=1
  fi

  if [ $bad -eq 1 ]; then
    reason=$(grep -E '  FAIL( \(.*\))?$' "$log" 2>/dev/null | tail -1 | cut -c1-200)
    if [ "$run_failed" -gt 0 ]; then
      echo "$log: fails on its bad input: ${reason:-status $status}  pass"
      passed=$((passed + 1))
    else
      echo "$log: passes its bad input  FAIL"
      failed=$((failed + 1))
    fi
    continue
  fi

  grep -E '  (pass|FAIL)( \(.*\))?$' "$log" 2>/dev/null
  if [ -z "$last" ]; then
    echo "$log: no result, status $status  FAIL"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${last%% passed*}))
  failed=$((failed + run_failed))
  if [ "$status" != 0 ] && [ "$(echo "$last" | sed 's/.* \([0-9]*\) failed$/\1/')" -eq 0 ]; then
    echo "$log: status $status  FAIL"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
