#!/usr/bin/env bash
# SIM is verilator (the default) or a command that compiles and runs a four-state simulation
# in one step, called as: $SIM -f FILES --top gannet_sf_tb PLUSARGS
set -u
cd "$(dirname "$0")/.."

sim="${SIM:-verilator}"
period_ns=8.316
build="${BENCH_DIR:-build/bench}/$(echo "$sim" | tr -c 'A-Za-z0-9_\n' '_')"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set"
  echo "0 passed, 1 failed"
  exit 1
fi
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

mkdir -p "$build"
files="$build/files.f"
# the runs from design.json, and the SRAM models that sign-off takes from its configuration
if ! plusargs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); then
  echo "design.json is missing or unreadable"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t runs <<< "$plusargs"
models=$(python3 -c '
import os, tomllib
macros = tomllib.load(open("signoff/gannet_sf.toml", "rb"))["macro"]
paths = dict.fromkeys(os.path.expandvars(path) for macro in macros for path in macro["model"])
print("\n".join(paths))') || { echo "no SRAM models in signoff/gannet_sf.toml"; echo "0 passed, ${#runs[@]} failed"; exit 1; }
{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["bench"]["files"][:-1] + d["files"]))'
  echo "$models"
  python3 -c 'import json; print(json.load(open("design.json"))["bench"]["files"][-1])'
} > "$files"

# build
if [ "$sim" = verilator ]; then
  start=$EPOCHREALTIME
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module gannet_sf_tb \
      -Mdir "$build/obj" -o gannet_sf_tb -f "$files" > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "build failed, see $build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "build %.1f s\n", b - a }'
fi

# runs
passed=0
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$EPOCHREALTIME
  if [ "$sim" = verilator ]; then
    # shellcheck disable=SC2086
    "$build/obj/gannet_sf_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    $sim -f "$files" --top gannet_sf_tb $plusargs +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  figure=$(grep -h "^FIGURE" "$log" | tr '\n' ' ')
  printf "%-28s %s %7.2f s %s\n" "$name" "$verdict" "$seconds" "$figure"
  if [ $verdict = FAIL ]; then
    grep -E "MISMATCH|BENCH FAIL|Error" "$log" | head -5 | sed 's/^/    /'
  fi
done
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
