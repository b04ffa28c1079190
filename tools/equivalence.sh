#!/bin/bash
# Proves a placed netlist equal to the RTL. The checker refuses paths through a
# link and inputs in its own folder, so it runs in the real folder with the
# inputs one folder below.
set -euo pipefail

work=$(realpath -m "$EQ_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
removed=()
for port in $EQ_REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
boxes=()
for module in $EQ_BLACKBOX; do
  boxes+=(--blackbox "$module")
done
libs=()
for lib in $EQ_LIBS; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $EQ_RTL tools/equivalence_pads.v

# CANDIDATE
# Scan outputs go from a copy of the netlist too, where they become plain wires.
cp "$EQ_NETLIST" "$work/in/net.v"
for port in $EQ_REMOVE_PORTS; do
  python3 - "$work/in/net.v" "$port" <<'PY'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*" + re.escape(port) + r"\b", "", head)
body = re.sub(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(path, "w").write(head + ";" + body)
PY
done

# Pad cells are read as plain logic on both sides. Supply pads carry none and
# leave the copy of the netlist, as they leave the reference.
cp tools/equivalence_pads.v "$work/in/pads.v"
sed -i -E '/^\s*sg13g2_IOPad(IO)?V(dd|ss) \S+ \(\);$/d' "$work/in/net.v"

# The synthesis stages guide the search; nothing in them is taken on trust.
cp -r "$EQ_STAGES" "$work/in/stages"

# An x written in the RTL may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(printf "'%s', " $EQ_LIBS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $EQ_CLOCKS | sed 's/, $//')]"
  echo "constants: {$EQ_CONSTANTS}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: $EQ_BUDGET"
  echo "threads: $THREADS"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
