#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/control_unit/fail_run
mkdir -p "$out"

cd "$root"
verilator --binary --timing -j 4 --top-module tb_fail_run -Wno-fatal -Wno-lint -Wno-style \
  -f tests/unit/control/fail_run.f -Mdir "$out" > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
"$out/Vtb_fail_run" | tee "$out.run.log"
grep -q "FAIL RUN UNIT PASS" "$out.run.log"
