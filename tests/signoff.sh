#!/bin/bash
# Builds every level from the checkout to GDS, signs each off, and runs the project's own checks.
# Ends with one summary line.
set -u
export TMPDIR=/tmp
cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-12}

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

# LAYOUT
step port_layout make views image LEVEL=csa_port STAGE=final
step top_layout make final image LEVEL=csa_top STAGE=final

# SIGN-OFF
# An open item on the pending list leaves a run OPEN, which passes here; SIGNOFF FAIL does not.
step port_signoff signoff run signoff/csa_port.toml -j $jobs --record
step top_signoff signoff run signoff/csa_top.toml -j $jobs --record

# OWN CHECKS
step port_fourstate make fourstate LEVEL=csa_port
step top_fourstate make fourstate LEVEL=csa_top
step port_scan_shift make scan_shift LEVEL=csa_port
step top_scan_shift make scan_shift LEVEL=csa_top
step port_antenna_strict make antenna_strict LEVEL=csa_port
step top_antenna_strict make antenna_strict LEVEL=csa_top
step port_clock_budget make clock_budget LEVEL=csa_port
step flat_timing make flat_timing LEVEL=csa_top
step port_link_table make link_table LEVEL=csa_port
step top_link_table make link_table LEVEL=csa_top
step port_utilization make utilization LEVEL=csa_port
step top_utilization make utilization LEVEL=csa_top
step powerup_sweep make powerup_sweep

if [ -n "$failed_names" ]; then
  echo "failed:$failed_names"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
