#!/bin/bash
# Runs the checks of every landing and ends with one summary line.
set -u
export TMPDIR=/tmp
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_names=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
}

# FUNCTION AT BOTH LEVELS
step port_bench signoff run signoff/csa_port.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_port_bench
step top_bench signoff run signoff/csa_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_top_bench

# PARTITION THROUGH GLOBAL PLACEMENT
step port_place make place LEVEL=csa_port
step port_check_place make check_place LEVEL=csa_port
step port_check_floorplan make check_floorplan LEVEL=csa_port
step port_early signoff run signoff/csa_port.toml --early build/csa_port/place.odb -j 4 --out build/signoff/ci_port_early

# TOP CONSTRAINTS ON ITS NETLIST
step top_synth make synth LEVEL=csa_top
step top_early signoff run signoff/csa_top.toml --early build/csa_top/synth.v -j 4 --out build/signoff/ci_top_early

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
