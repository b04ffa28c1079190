#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
out=$root/build/fitter_unit/tb
mkdir -p "$out"

cd "$root"
verilator --binary --timing -j 4 --top-module tb_fitter -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -f tests/unit/fitter/files.f \
  -v "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" \
  -v "$cells/sg13g2_udp.v" \
  -Mdir "$out" > "$out.log" 2>&1 || { tail -20 "$out.log"; exit 1; }
"$out/Vtb_fitter" +verilator+seed+${SEED:-1} "$@" | tee "$out.run.log"
grep -q "FITTER UNIT PASS" "$out.run.log"
