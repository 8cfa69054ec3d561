#!/bin/sh
# usage: sweep_summary.sh FOLDER RUN...
# a run passes when its bench printed BENCH PASS and exited with 0; a run without a log did not run and fails
folder=$1
shift
passed=0
failed=0
missing=0
failures=""
for run in "$@"; do
  log=$folder/$run.log
  if [ ! -f "$log" ]; then
    missing=$((missing + 1))
    failures="$failures $run(not run)"
  elif grep -q '^BENCH PASS' "$log" && tail -1 "$log" | grep -qx 'exit 0'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $run"
    grep -m 1 -E '^(MISMATCH|ERROR)|%Error' "$log" | cut -c 1-200 | sed "s|^|$run: |"
  fi
done
echo "sweep: $passed passed, $failed failed, $missing not run, of $#"
if [ -n "$failures" ]; then
  echo "sweep failed:$failures"
  exit 1
fi
