import sys

# The router extracts with the kit's nominal rules only. The slow and fast
# corners take its capacitances, to ground and coupling alike, times a factor,
# as sign-off does, and leave resistance as it is.
factor = float(sys.argv[1])
section = None
with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
    for line in source:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = "%g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
        elif section == "*CAP" and len(fields) >= 3:
            fields[-1] = "%g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
        target.write(line)
