import re
import sys

# SDC commands, and the object queries and lists that a written file may
# hold.
COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_network", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_mode", "set_wire_load_model",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
# Tcl that an SDC reader need not run. Braced names are left out of the
# search, since a register's name may hold a dollar sign.
TCL = re.compile(r"\$|;|(?<![-\w])(if|else|proc|source|expr|foreach|for|while|set|eval|info|puts|return)\b(?!_)")

raw, target = sys.argv[1:]
with open(raw) as source:
    text = re.sub(r"\\\n\s*", " ", source.read())

faults = []
lines = []
for line in text.splitlines():
    words = line.split()
    if not words or words[0].startswith("#"):
        lines.append(line)
        continue
    bare = line
    while re.search(r"\{[^{}]*\}", bare):
        bare = re.sub(r"\{[^{}]*\}", "NAME", bare)
    if words[0] not in COMMANDS:
        faults.append(f"not an SDC command: {line}")
    queries = re.findall(r"\[\s*([^\s\]]+)", bare)
    for query in queries:
        if query not in QUERIES:
            faults.append(f"not an SDC query ({query}): {line}")
    if TCL.search(bare.split(None, 1)[1] if len(words) > 1 else ""):
        faults.append(f"Tcl in an SDC line: {line}")

    # A driving cell is named without its library, which would bind the file
    # to one corner.
    if words[0] == "set_driving_cell":
        line = re.sub(r" -library \S+", "", line)
    lines.append(line)

if faults:
    print(f"FAIL: {raw} is not plain SDC")
    print("\n".join(faults[:20]))
    sys.exit(1)

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"{raw}: {sum(1 for line in lines if line and not line.startswith('#'))} plain SDC commands")
