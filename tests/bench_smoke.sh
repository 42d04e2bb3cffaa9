#!/bin/sh
# Build the top-level bench with Verilator and run each of its runs.
set -e
cd "$(dirname "$0")/.."

build=build/bench/obj
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 4 --build-jobs 4 \
  --top-module psi_top_tb --Mdir "$build" -o psi_top_tb \
  $(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg.sv$') tb/cells/*.sv tb/psi_top_tb.sv \
  > build/bench/build.log 2>&1 || { tail -30 build/bench/build.log; exit 1; }

runs="${*:-+test=smoke +test=workload +test=random +test=special +test=errors +test=backpressure +test=registers +test=reset_core +test=reset_control +test=reset_random,+seed=1 +test=reset_random,+seed=2 +test=review}"
status=0
for run in $runs; do
  arguments=$(echo "$run" | tr ',' ' ')
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="build/bench/$name.log"
  start=$(date +%s.%N)
  "$build/psi_top_tb" $arguments +period_ns=1.25 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
exit $status
