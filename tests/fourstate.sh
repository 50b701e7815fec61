#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/fourstate.sh [--work DIR] [--drop-reset FILE REGISTER] csa_port|csa_top"
work=""
drop_file=""
drop_register=""
level=""
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --drop-reset) drop_file=$2; drop_register=$3; shift 3 ;;
    -*) echo "$usage"; exit 2 ;;
    *) level=$1; shift ;;
  esac
done

fail() {
  echo "fourstate $level: $*"
  echo "fourstate $level: FAIL"
  exit 1
}

case $level in
  csa_port) defines="" ;;
  csa_top) defines="-DTOP" ;;
  *) echo "$usage"; exit 2 ;;
esac
[ -n "$work" ] || work=build/$level/fourstate
mkdir -p "$work" || fail "cannot make $work"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
start=$(date +%s)

# RTL FILES
design_list() {
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))[sys.argv[2]]))" \
    "designs/$level.json" "$1"
}
rtl_files=$(design_list files) || fail "cannot read designs/$level.json"

# A broken copy for the failure case: the first assignment to the register, which is its reset
# value in this code style, is deleted.
if [ -n "$drop_file" ]; then
  echo "$rtl_files" | grep -qx "$drop_file" || fail "$drop_file is not in designs/$level.json"
  patched=$work/patched/$(basename "$drop_file")
  mkdir -p "$work/patched"
  awk -v register="$drop_register" '
    !done && $0 ~ "^[ \t]*" register "[ \t]*<=" { done = 1; next }
    { print }
    END { exit !done }' "$drop_file" > "$patched" || fail "no assignment to $drop_register in $drop_file"
  echo "fourstate $level: reset of $drop_register removed in $patched"
  rtl_files=$(echo "$rtl_files" | sed "s|^$drop_file\$|$patched|")
fi

# KIT MODELS
# The SRAMs are built in their FUNCTIONAL form, because the timing form reads its inputs through
# the delayed nets of timing checks, which Icarus leaves undriven.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in $(design_list macros); do
  [ "$macro" = csa_port ] && continue
  [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
  models="$models $kit/sg13g2_sram/verilog/$macro.v"
done
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# COMPILE
# No register initialisation is asked for, so every flop starts as X. The cell library gives a
# "sorry" line for each ifnone path of its specify blocks, which are not simulated here.
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL $defines -s fourstate_tb -o "$work/fourstate.vvp" \
  tests/fourstate_tb.v $rtl_files $models > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ $status -eq 0 ] || fail "compile failed, see $work/compile.log"

# SIMULATE
timeout 1800 vvp -n "$work/fourstate.vvp" > "$work/simulate.log" 2>&1
status=$?
grep "^fourstate:" "$work/simulate.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/simulate.log"
echo "fourstate $level: $(( $(date +%s) - start )) s"

# RESULT
# Every output port is a control output and must be known at every sample from the last pin
# release on. A data bus with a qualifier is checked only while the qualifier is high: cmd_data
# (cmd_valid) and reg_rdata (reg_ack) at the partition, rpl_data (rpl_valid) and ahb_hrdata (read
# data phase, none on an idle bus) at the top.
grep -qx "fourstate: 0 checks failed" "$work/simulate.log" \
  || fail "unknown outputs or no link clock after reset"
echo "fourstate $level: PASS"
