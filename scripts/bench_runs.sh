#!/bin/bash
# usage: bench_runs.sh DIR LABEL COMMAND...
# runs COMMAND once for each line of DIR/runs.txt, with that line's plusargs appended
set -uo pipefail

dir=$1
label=$2
shift 2
if [ $# -eq 0 ] || [ ! -s "$dir/runs.txt" ]; then
  echo "bench_runs: no command or no runs in $dir/runs.txt"
  exit 1
fi
seconds=${BENCH_RUN_SECONDS:-600}

passed=0
failed=0
while read -r args; do
  name=$(echo "$args" | sed -e 's/ *+period_ns=[^ ]*//' -e 's/^+//' -e 's/ +/,/g')
  log=$dir/$name${label:+.$label}.log
  timeout "$seconds" "$@" $args < /dev/null > "$log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "pass $name $label"
    passed=$((passed + 1))
  else
    echo "FAIL $name $label: exit $code, last line '$last', see $log"
    grep -m 3 '^ERROR' "$log"
    failed=$((failed + 1))
  fi
done < "$dir/runs.txt"

echo "${label:-bench}: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
