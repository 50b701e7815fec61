#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tests/scan_shift.sh [--work DIR] LEVEL CHAINS NETLIST [NETLIST ...]"
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -ge 3 ] || { echo "$usage"; exit 2; }
level=$1
chains=$2
shift 2
netlists=("$@")

fail() {
  echo "scan_shift $level: $*"
  echo "scan_shift $level: FAIL"
  exit 1
}

# INPUTS
[ -f "designs/$level.json" ] || fail "no designs/$level.json"
[ -f "$chains" ] || fail "no chain list $chains"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "$work" ] || work=build/$level/scan_shift
mkdir -p "$work" || fail "cannot make $work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$(date +%s)

# CELL MODELS
# The kit's Verilog models are not used, because their flops are primitives whose Q changes in
# the same time step as the clock edge, so a flop whose clock comes through buffers of the tree
# takes the bit that its predecessor has just taken. read_liberty without -lib gives every cell
# its function with nonblocking flops. It cannot read the clock gates' statetable, so those come
# from tests/scan_shift_cells.v.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -l "$work/cells.log" \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null 2>&1 || fail "read_liberty failed, see $work/cells.log"
grep -q "^module sg13g2_slgcp_1" "$work/cells.v" \
  && fail "read_liberty now models sg13g2_slgcp_1, which tests/scan_shift_cells.v defines as well"

# BENCH
python3 tests/scan_shift_bench.py --level "$level" --design "designs/$level.json" --chains "$chains" \
  --bench "$work/scan_shift_tb.v" --models "$work/cells.v" --models tests/scan_shift_cells.v \
  --kit-models "$kit/sg13g2_sram/verilog" "${netlists[@]}" > "$work/bench.log"
status=$?
grep "^scan_shift" "$work/bench.log"
[ $status -eq 0 ] || fail "no bench"
mapfile -t sram_models < <(sed -n 's/^model //p' "$work/bench.log")
if [ ${#sram_models[@]} -gt 0 ]; then
  sram_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# SIMULATE
# The SRAMs are built in their FUNCTIONAL form, because the timing form reads its inputs through
# the delayed nets of timing checks, which Icarus leaves undriven.
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" "$work/scan_shift_tb.v" \
  "$work/cells.v" tests/scan_shift_cells.v "${sram_models[@]}" "${netlists[@]}" > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
timeout 3600 vvp -n "$work/scan_shift.vvp" > "$work/simulate.log" 2>&1
status=$?
grep "^scan_shift" "$work/simulate.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/simulate.log"
echo "scan_shift $level: $(( $(date +%s) - start )) s"

# RESULT
# Every chain must give back its pattern delayed by exactly its flop count, and every scan flop
# of the netlist must be on a chain.
grep -qx "scan_shift: 0 of [0-9]* chains failed" "$work/simulate.log" || fail "chain faults"
grep -q "^scan_shift: FLOP COUNT" "$work/bench.log" && fail "the chain list does not hold every scan flop"
echo "scan_shift $level: PASS"
