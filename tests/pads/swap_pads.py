#!/usr/bin/env python3
import re
import sys

in_def, out_def, first, second = sys.argv[1:5]
with open(in_def) as file:
    text = file.read()


# The pad cell, its bond pad and the port pin on it move together, as an
# exchange in the pad ring would move them. The routes into the core stay as
# they were, since the pad list does not read them.
def placements(signal):
    # pad nets are special nets, because their ports are special pins
    nets = text.index("\nEND PINS")
    net = re.compile(r"^\s*- %s\s(.*?);" % re.escape(signal), re.M | re.S).search(text, nets)
    if not net:
        sys.exit(f"no net {signal}")
    spans = []
    for instance in re.findall(r"\(\s*(\S+)\s+pad\s*\)", net.group(1)):
        component = re.compile(r"^\s*- %s (\S+) \+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+)" % re.escape(instance), re.M)
        match = component.search(text)
        if not match:
            sys.exit(f"no placed component {instance}")
        spans.append((match.group(1), instance, match.span(2)))
    # bond pad first, then the pad cell, by master name
    spans = [span[1:] for span in sorted(spans)]
    pins = text.index("\nPINS ")
    pin = re.compile(r"^\s*- %s \+ NET .*?;" % re.escape(signal), re.M | re.S).search(text, pins)
    if not pin:
        sys.exit(f"no pin {signal}")
    port = re.compile(r"\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \) \w+)").search(text, pin.start(), pin.end())
    spans.append((f"pin {signal}", port.span(1)))
    return spans


first_spans = placements(first)
second_spans = placements(second)
if len(first_spans) != 3 or len(second_spans) != 3:
    sys.exit(f"expected a pad, a bond pad and a pin on each net: {first_spans} {second_spans}")

edits = []
for (first_name, first_span), (second_name, second_span) in zip(first_spans, second_spans):
    edits.append((first_span, text[slice(*second_span)]))
    edits.append((second_span, text[slice(*first_span)]))
    print(f"swapped {first_name} {text[slice(*first_span)]} and {second_name} {text[slice(*second_span)]}")

for (start, end), placement in sorted(edits, reverse=True):
    text = text[:start] + placement + text[end:]
with open(out_def, "w") as file:
    file.write(text)
