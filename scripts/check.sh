#!/bin/bash
# Runs every check of a landing and ends with one line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
  fi
}

# MEMORY
# CI's steps run one at a time. Its sign-off runs are held, as make
# signoff's jobs are, until their measured peak (GiB, with about 10% on top)
# fits in the machine's memory budget beside the gated jobs of any other
# checkout; the budget and the ledger are the Makefile's (MEMORY).
budget=$(make -s --no-print-directory mem-settings | awk '$1 == "budget" {print $2}')
ledger=$(make -s --no-print-directory mem-settings | awk '$1 == "ledger" {print $2}')
gated() {
  local name=$1 peak=$2
  shift 2
  python3 scripts/memgate.py --budget "$budget" --ledger "$ledger" --record build/memory/ci_peaks.txt \
    --name "$name" --peak "$peak" -- "$@"
}
mkdir -p build/memory
rm -f build/memory/ci_peaks.txt

# SIGN-OFF OF THE SOURCES
step "sign-off lock, design, bench, coverage and mutants of the lane" \
  gated ci/cvl_lane 2.5 signoff run signoff/cvl_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cvl_lane
step "sign-off lock, design, bench, coverage and mutants of the chip" \
  gated ci/turkana_cvl 3 signoff run signoff/turkana_cvl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_turkana_cvl

# UNIT BENCHES
# FAIL_RUN's hold at 255 needs hundreds of fits, so the register block is
# shown alone.
step "unit bench of the failed-fit count" sh tests/unit/control/run_fail_run.sh

# FLOW THROUGH GLOBAL PLACEMENT
step "flow through global placement" make place
step "equivalence of the placed netlists" make equivalence
step "floorplan and scan check" make floorplan-check
step "floorplan check on its bad spare inputs" make floorplan-spare-faults
step "early sign-off" make early

# BAD INPUTS OF THE PROJECT'S OWN CHECKS
step "antenna check on its drawn cases" make antenna-cases
step "mask comparison on its bad inputs" make mask-cases

echo "memory of the gated steps (GiB):"
cat build/memory/ci_peaks.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
