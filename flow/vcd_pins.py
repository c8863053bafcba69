#!/usr/bin/env python3
"""Copy of a VCD of a netlist's nets in which every cell pin carries its net's signal."""

import argparse
import re
import shutil
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"vcd_pins: {message}")


def instances(netlist):
    """Cell instances of a flat netlist, each with its pins and what they connect to."""
    with open(netlist) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(statement)
        if match:
            cell, name, connections = match.groups()
            yield name.lstrip("\\"), PIN.findall(connections)


def read_header(vcd):
    """The header lines up to and including $enddefinitions, leaving the file at the values."""
    lines = []
    while True:
        line = vcd.readline()
        if not line:
            fail("no $enddefinitions in the dump")
        lines.append(line.decode())
        if b"$enddefinitions" in line:
            return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("scope", help="the block's scope in the dump, such as sicd_tb/dut")
    parser.add_argument("dump")
    parser.add_argument("out")
    args = parser.parse_args()
    scope = args.scope.split("/")

    with open(args.dump, "rb") as vcd:
        header = read_header(vcd)

        # Scalar signals of the block's own scope
        codes = {}
        path = []
        close = None
        for number, line in enumerate(header):
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                if path == scope:
                    close = number
                path.pop()
            elif words[:1] == ["$var"] and path == scope and len(words) == 6 and words[2] == "1":
                codes[words[4]] = words[3]
        if close is None:
            fail(f"scope {args.scope} is not in {args.dump}")
        if not codes:
            fail(f"scope {args.scope} of {args.dump} holds no one-bit signals")

        # Pins on a bit of a port bus keep no signal of their own here, and
        # take their activity from the port.
        added = []
        given = 0
        left = 0
        for name, pins in instances(args.netlist):
            lines = []
            for pin, net in pins:
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        if bit in codes:
                            lines.append(f"$var wire 1 {codes[bit]} {pin} [{len(bits) - 1 - index}] $end\n")
                            given += 1
                        else:
                            left += 1
                elif net in codes:
                    lines.append(f"$var wire 1 {codes[net]} {pin} $end\n")
                    given += 1
                elif net:
                    left += 1
            if lines:
                added += [f"$scope module {name} $end\n", *lines, "$upscope $end\n"]
        if given == 0:
            fail(f"no pin of {args.netlist} is on a net of the dump")

        with open(args.out, "wb") as target:
            target.write("".join(header[:close] + added + header[close:]).encode())
            shutil.copyfileobj(vcd, target, 16 << 20)
    print(f"vcd_pins: {given} pins given the signals of their nets, {left} on port bits or constants left out")


if __name__ == "__main__":
    main()
