#!/usr/bin/env bash
# ============================================================================
# run_bench.sh         Builds the top-level testbench and runs every test
# ============================================================================
# Usage: tests/run_bench.sh [-n] [PLUSARGS ...]
#   -n skips the builds; PLUSARGS given as one string each replace both lists
#   and run at 16 lanes.

set -u
cd "$(dirname "$0")/.."

BUILD_JOBS=2

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
RUNS=(
  "+test=workload"
  "+test=order +seed=11"
  "+test=random +seed=21"
  "+test=random +seed=22 +drift=1"
  "+test=backpressure +seed=31"
  "+test=errors +seed=41"
  "+test=commands +seed=51"
  "+test=reset_core +seed=61"
  "+test=reset_apb +seed=71 +drift=1"
  "+test=reset_min +seed=81 +verilator+rand+reset+2 +verilator+seed+81"
  "+test=reset_sweep +seed=91"
  "+test=sensor +seed=101 +drift=1"
)

# Runs of a second build with 8 lanes
RUNS_8=(
  "+test=stale_arm +seed=111"
  "+test=disarm_race +seed=121"
  "+test=result_rate +seed=131"
)

skip_build=0
if [ "${1:-}" = "-n" ]; then
  skip_build=1
  shift
fi
if [ $# -gt 0 ]; then
  RUNS=("$@")
  RUNS_8=()
fi

# ----------------------------------------------------------------------------
# File list must hold every RTL and model file
# ----------------------------------------------------------------------------
missing=0
for file in rtl/rce_pkg.sv rtl/lib/*.sv rtl/slice/*.sv rtl/rce_slice.sv rtl/sequencer/*.sv \
            rtl/rce_sequencer.sv rtl/top/*.sv rtl/rce_top.sv models/*.sv; do
  if ! grep -qx "$file" tb/files.f; then
    echo "tb/files.f does not list $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
build_bench() {
  local build=$1
  local lanes=$2
  mkdir -p "$build"
  if [ $skip_build -eq 0 ]; then
    rm -rf "$build/obj"
    if ! verilator --binary --timing --timescale 1ns/1ps \
           -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-INITIALDLY \
           --x-initial unique --x-assign unique -DRCE_LANES="$lanes" \
           --top-module rce_tb --Mdir "$build/obj" -o bench \
           --build-jobs $BUILD_JOBS --output-split-cfuncs 1000 \
           -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
           -f tb/files.f > "$build/build.log" 2>&1; then
      grep -m 5 "%Error" "$build/build.log"
      echo "build failed, see $build/build.log"
      exit 1
    fi
  fi
  if [ ! -x "$build/obj/bench" ]; then
    echo "no bench program in $build/obj"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
total=0
count=0

run_list() {
  local build=$1
  local suffix=$2
  shift 2
  for args in "$@"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')$suffix
    log="$build/run.$name.log"
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" $args +period_ns=0.8 > "$log" 2>&1
    code=$?
    last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
    seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -n 1)
    seconds=${seconds:-0}
    total=$(echo "$total + $seconds" | bc)
    count=$((count + 1))
    verdict=pass
    if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
      verdict=FAIL
      failed=$((failed + 1))
    fi
    printf "%-40s %-5s %7.2f s  %s\n" "$name" "$verdict" "$seconds" "$last"
    grep '^FIGURE ' "$log" | sed 's/^/    /'
  done
}

build_bench build/tb_dev/bench 16
run_list build/tb_dev/bench "" "${RUNS[@]}"
if [ ${#RUNS_8[@]} -gt 0 ]; then
  build_bench build/tb_dev/bench8 8
  run_list build/tb_dev/bench8 ",lanes=8" "${RUNS_8[@]}"
fi

printf "total run time %.2f s, %d of %d runs failed\n" "$total" "$failed" "$count"
[ $failed -eq 0 ]
