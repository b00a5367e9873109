#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${BUILD:-build}/tb/four_slice
threads=${THREADS:-4}
floor=2500
latency_limit=12

# the bench's runs, as the sign-off bench lists them
mapfile -t tests < <(python3 -c '
import json
for arg in json.load(open("designs/mtc_top.json"))["bench"]["plusargs"]:
    if arg.startswith("+test="):
        print(arg[len("+test="):])
')
if [ ${#tests[@]} -eq 0 ]; then
  echo "FAIL four-slice runs: no bench run in designs/mtc_top.json"
  exit 1
fi

# FOUR_SLICE_LOGS judges the logs of an earlier run, or a hand-made bad one,
# without building or running the bench
logs=${FOUR_SLICE_LOGS:-}
if [ -z "$logs" ]; then
  logs=$work
  mkdir -p "$work"

  # the bench may not override parameters itself, so the override goes into a copy
  sed 's/^  mtc_top dut (/  mtc_top #(.NUM_SLICES(4)) dut (/' tb/mtc_tb.sv > "$work/mtc_tb_four.sv"
  if ! grep -q 'NUM_SLICES(4)' "$work/mtc_tb_four.sv"; then
    echo "FAIL four-slice throughput: the dut instance was not found in tb/mtc_tb.sv"
    exit 1
  fi

  # same sources as the sign-off bench, with the kit's clock gate modelled
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/mtc_top.json"))
for name in design["files"] + design["bench"]["files"]:
    if name != "tb/mtc_tb.sv":
        print(name)
')
  sources+=(tb/cells/*.sv "$work/mtc_tb_four.sv")

  verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mtc_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "FAIL four-slice throughput: the bench did not build"
    exit 1
  }

  # every run of the bench, a few side by side
  printf '%s\n' "${tests[@]}" | xargs -P "$threads" -I{} sh -c \
    'timeout 300 "$1/obj/Vmtc_tb" +test=$2 +slices=4 +period_ns=0.6667 > "$1/$2.log" 2>&1' sh "$work" {} || true
fi

status=0
for test in "${tests[@]}"; do
  log=$logs/$test.log
  if [ ! -f "$log" ]; then
    echo "FAIL four-slice run $test: no log $log"
    status=1
    continue
  fi
  grep -E '^(ERROR|workload:)' "$log" || true
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "FAIL four-slice run $test: the bench did not pass, see $log"
    status=1
  fi
done

rate=$(awk '$1 == "FIGURE" && $2 == "lookups_per_kcycle" {print $3}' "$logs/workload.log" 2>/dev/null || true)
latency=$(awk '$1 == "FIGURE" && $2 == "hit_latency_cycles" {print $3}' "$logs/latency.log" 2>/dev/null || true)
if ! [[ "$rate" =~ ^[0-9]+$ ]]; then
  echo "FAIL four-slice throughput: the workload printed no figure"
  exit 1
fi
echo "FIGURE lookups_per_kcycle $rate"
if ! [[ "$latency" =~ ^[0-9]+$ ]]; then
  echo "FAIL four-slice latency: the latency run printed no figure"
  status=1
else
  echo "FIGURE hit_latency_cycles $latency"
  if [ "$latency" -gt "$latency_limit" ]; then
    echo "FAIL four-slice latency: $latency cycles, over $latency_limit"
    status=1
  fi
fi
if [ "$rate" -lt "$floor" ]; then
  echo "FAIL four-slice throughput: $rate lookups a kcycle, below $floor"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL four-slice throughput: $rate lookups a kcycle, from a run that failed"
  exit 1
fi
echo "PASS four-slice throughput: $rate lookups a kcycle (at least $floor)"
echo "PASS four-slice latency: $latency cycles (at most $latency_limit)"
echo "PASS four-slice runs: ${#tests[@]} of ${#tests[@]}"
