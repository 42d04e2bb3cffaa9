#!/bin/sh
# Lane bench: regenerate the cases, build with Verilator and run every case.
set -e
cd "$(dirname "$0")/../.."

build=build/laneA/bench
mkdir -p "$build"
python3 tests/lane/make_vectors.py > "$build/vectors.log"
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-PROCASSINIT -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -j 3 --build-jobs 3 \
  --top-module lane_bench --Mdir "$build/obj" -o lane_bench -Itb tb/cells/ICGx2_ASAP7_75t_L.sv \
  $(python3 -c 'import json; print(" ".join(json.load(open("designs/psi_lane.json"))["files"]))') tb/psi_lane_bench_pkg.sv tests/lane/lane_bench.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for name in workload queue_rules special mixed; do
  arguments="+case=tests/cases/lane/$name.txt"
  if [ "$name" = workload ]; then
    arguments="$arguments +sustained"
  fi
  "$build/obj/lane_bench" $arguments > "$build/$name.log" 2>&1 || true
  if [ "$(grep -v '^- ' "$build/$name.log" | tail -1)" = "BENCH PASS" ]; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-12s %-5s %s\n' "$name" "$result" "$(grep -h '^FIGURE' "$build/$name.log" | tr '\n' ' ')"
done

# The bench must refuse a wrong record and a run with gaps between tests.
awk '/^E/ && !done { $3 = substr($3, 1, 100) (substr($3, 101, 1) == "0" ? "1" : "0") substr($3, 102); done = 1 } { print }' \
  tests/cases/lane/queue_rules.txt > "$build/wrong_record.txt"
for bad in "+case=$build/wrong_record.txt" "+case=tests/cases/lane/queue_rules.txt +sustained"; do
  if "$build/obj/lane_bench" $bad 2>&1 | grep -q '^BENCH PASS'; then
    printf '%-12s FAIL  bench accepted %s\n' refusal "$bad"
    status=1
  else
    printf '%-12s pass  bench refused %s\n' refusal "$bad"
  fi
done
exit $status
