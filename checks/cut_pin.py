#!/usr/bin/env python3
"""Copy of a netlist with one pin of one instance left open, as a bad input for the checks."""

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: cut_pin.py NETLIST INSTANCE PIN COPY")
netlist, instance, pin, copy = sys.argv[1:]

with open(netlist) as source:
    text = source.read()

# An instance runs from its name to the closing ");", across lines.
pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s*\((?:(?!\);).)*?\." + re.escape(pin) + r"\()([^)]*)(\))", re.S)
match = pattern.search(text)
if not match or not match.group(2).strip():
    sys.exit(f"cut_pin: no connected pin {pin} on {instance} in {netlist}")

with open(copy, "w") as target:
    target.write(text[: match.start(2)] + text[match.end(2):])
print(f"cut_pin: {instance} pin {pin} was on {match.group(2).strip()}, now open in {copy}")
