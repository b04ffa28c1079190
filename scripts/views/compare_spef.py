import sys


# Nets of a SPEF by name: total capacitance, capacitors, resistors and their
# total resistance. Names go through the name map, whose numbering differs
# from one extraction to the next.
def read_nets(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*D_NET":
                    net = names.get(fields[1], fields[1])
                    nets[net] = [float(fields[2]), 0, 0, 0.0]
                continue
            if section == "*NAME_MAP":
                names[fields[0]] = fields[1]
            elif section == "*CAP":
                nets[net][1] += 1
            elif section == "*RES":
                nets[net][2] += 1
                nets[net][3] += float(fields[-1])
    return nets


# Capacitance and resistance must agree to within 0.01%. The resistance of a
# few nets of the chip moves in the sixth digit between two extractions of
# the same database.
TOLERANCE = 1e-4


def deviation(ours, theirs):
    return abs(ours - theirs) / max(abs(theirs), 1e-12)


extracted = read_nets(sys.argv[1])
reference = read_nets(sys.argv[2])
faults = []
worst = 0.0
for name in sorted(set(extracted) | set(reference)):
    if name not in reference:
        faults.append(f"{name}: not in {sys.argv[2]}")
    elif name not in extracted:
        faults.append(f"{name}: not in {sys.argv[1]}")
    else:
        ours, theirs = extracted[name], reference[name]
        apart = max(deviation(ours[0], theirs[0]), deviation(ours[3], theirs[3]) if theirs[3] else 0.0)
        worst = max(worst, apart)
        if ours[1:3] != theirs[1:3] or apart > TOLERANCE:
            faults.append(f"{name}: {ours} against {theirs}")

if faults:
    print(f"FAIL: {len(faults)} of {len(reference)} nets differ from {sys.argv[2]}")
    print("\n".join(faults[:20]))
    sys.exit(1)
print(f"{len(extracted)} nets as in {sys.argv[2]}, at most {worst:.1e} apart")
