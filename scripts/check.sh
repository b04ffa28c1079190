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

# SIGN-OFF OF THE SOURCES
step "sign-off lock, design, bench, coverage and mutants of the lane" \
  signoff run signoff/cvl_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_cvl_lane
step "sign-off lock, design, bench, coverage and mutants of the chip" \
  signoff run signoff/turkana_cvl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_turkana_cvl

# FLOW THROUGH GLOBAL PLACEMENT
step "flow through global placement" make place
step "equivalence of the placed netlists" make equivalence
step "floorplan and scan check" make floorplan-check
step "early sign-off" make early

# BAD INPUTS OF THE PROJECT'S OWN CHECKS
step "antenna check on its drawn cases" make antenna-cases

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
