#!/bin/bash
# Runs bench tests of the top from many power-up states: the RTL bench, built with Verilator as
# sign-off's bench builds it, with every register and memory started from random values
# (+verilator+rand+reset+2), once for each seed. Sign-off's own bench starts from one state, and
# its gate-level runs from three, so a fault that only some power-up states show can pass both.
# --patch FILE SCRIPT builds from a copy of FILE edited by the sed SCRIPT, for the failure case.
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/powerup_sweep.sh [--work DIR] [--seeds N] [--tests 'T1 T2'] [--patch FILE SCRIPT]"
work=build/csa_top/powerup_sweep
seeds=48
tests="reset_stopped reset_host reset_core"
patch_file=""
patch_script=""
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --patch) patch_file=$2; patch_script=$3; shift 3 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "powerup_sweep: $*"
  echo "powerup_sweep: FAIL"
  exit 1
}

for tool in verilator python3 make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rm -rf "$work"
mkdir -p "$work/runs" || fail "cannot make $work"
start=$(date +%s)

# FILES
# design_list SECTION KEY: the file list under KEY, at the top of designs/csa_top.json or in a
# section of it.
design_list() {
  python3 -c "import json, sys; d = json.load(open('designs/csa_top.json')); d = d[sys.argv[1]] if sys.argv[1] else d; print('\n'.join(d[sys.argv[2]]))" "$1" "$2"
}
rtl_files=$(design_list "" files) || fail "cannot read the RTL files from designs/csa_top.json"
bench_files=$(design_list bench files) || fail "cannot read the bench files from designs/csa_top.json"
if [ -n "$patch_file" ]; then
  echo "$rtl_files" | grep -qx "$patch_file" || fail "$patch_file is not in designs/csa_top.json"
  mkdir -p "$work/patched"
  patched=$work/patched/$(basename "$patch_file")
  sed -e "$patch_script" "$patch_file" > "$patched" || fail "cannot patch $patch_file"
  cmp -s "$patch_file" "$patched" && fail "the patch leaves $patch_file unchanged"
  rtl_files=$(echo "$rtl_files" | sed "s#^$patch_file\$#$patched#")
fi
# The kit's SRAM models, and small models of the two kit cells that the RTL instantiates.
models="tests/powerup_cells.v tests/scan_shift_cells.v"
for master in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist; do
  model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$master.v
  [ -f "$model" ] || fail "no model $model"
  models="$models $model"
done

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
  --x-assign unique --top-module csa_tb -o bench --Mdir "$work/obj" -j 8 \
  -Imodel -Itb -Irtl/common -Irtl/port -Irtl/top $models $rtl_files $bench_files \
  > "$work/build.log" 2>&1 || fail "the bench does not build (see $work/build.log)"
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"

# RUNS
# Each run has a time-out; a run that ends without BENCH PASS as its last verdict fails.
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    echo "$test $seed"
  done
done | xargs -P 8 -n 2 sh -c 'timeout 600 "$0/obj/bench" +verilator+rand+reset+2 +verilator+seed+$2 +test=$1 \
  +period_ns=9.412 > "$0/runs/$1.seed$2.log" 2>&1; echo $? > "$0/runs/$1.seed$2.rc"' "$work"

passed=0
failed=0
for test in $tests; do
  for seed in $(seq 1 "$seeds"); do
    log=$work/runs/$test.seed$seed.log
    verdict=$(grep -o "BENCH [A-Z]*" "$log" 2>/dev/null | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && [ "$(cat "$work/runs/$test.seed$seed.rc" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "powerup_sweep: $test from power-up state $seed: ${verdict:-no verdict}; $(grep -m1 ERROR "$log" | cut -c1-160)"
    fi
  done
done
echo "powerup_sweep: $passed runs pass, $failed fail, in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ] || fail "$failed runs fail"
echo "powerup_sweep: PASS"
