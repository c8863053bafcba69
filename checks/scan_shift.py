#!/usr/bin/env python3
"""Scan shift simulation: chain lengths and breaks, from the scan ports alone."""

import argparse
import os
import random
import re
import subprocess
import sys

CHAINS = 16
SIGNATURE = 64
MARGIN = 256


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# Functional flops: the spare flops, named spare_*, are on no chain, unless
# an ECO's list of used spares names them
def count_flops(netlist, used):
    pattern = re.compile(r"^\s*(?:SDF|DFF)\w*_ASAP7_75t_\w+\s+\\?(\S+)", re.M)
    with open(netlist) as source:
        return sum(1 for name in pattern.findall(source.read()) if not name.startswith("spare_") or name in used)


def read_used(path):
    if not os.path.isfile(path):
        fail(f"no list of used spares {path}")
    used = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 2:
                fail(f"unreadable line in {path}: {line.strip()}")
            used.add(words[0])
    return used


# The delay and polarity at which scan_out repeats scan_in, or None
def chain_delay(sent, seen, longest):
    inverse = sent.translate(str.maketrans("01", "10"))
    for polarity, expected in ((0, sent), (1, inverse)):
        start = 0
        while True:
            delay = seen.find(expected[:SIGNATURE], start)
            if delay < 0 or delay > longest:
                break
            if seen[delay:] == expected[: len(seen) - delay]:
                return delay, polarity
            start = delay + 1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares-used", help="an ECO's list of used spares: spare name, what it stands for")
    parser.add_argument("simulator", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.simulator if word != "--"]
    if not command:
        fail("no simulator command")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")

    used = read_used(args.spares_used) if args.spares_used else set()
    flops = count_flops(args.netlist, used)
    if flops == 0:
        fail(f"no flops in {args.netlist}")

    # Random bits for long enough that a chain twice the mean length still
    # shows MARGIN bits after its own delay.
    longest = 2 * (flops + CHAINS - 1) // CHAINS + 64
    cycles = longest + SIGNATURE + MARGIN
    generator = random.Random(args.seed)
    sent = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    os.makedirs(args.work, exist_ok=True)
    patterns = os.path.join(args.work, "patterns.txt")
    dump = os.path.join(args.work, "scan_out.txt")
    with open(patterns, "w") as out:
        for cycle in range(cycles):
            out.write("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    if os.path.exists(dump):
        os.remove(dump)

    log = os.path.join(args.work, "simulation.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command + [f"+patterns={patterns}", f"+dump={dump}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    with open(log) as text:
        finished = re.search(r"scan_shift_tb: (\d+) shift cycles", text.read())
    if result.returncode != 0 or not finished or int(finished.group(1)) != cycles:
        fail(f"simulation did not finish its {cycles} cycles, see {log}")

    with open(dump) as text:
        lines = text.read().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        fail(f"{dump} does not hold {cycles} lines of {CHAINS} bits")
    seen = ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]

    lengths = []
    broken = []
    for chain in range(CHAINS):
        found = chain_delay(sent[chain], seen[chain].lower(), longest)
        if found is None:
            tail = seen[chain][-MARGIN:]
            if set(tail) <= set("xz"):
                state = "stays unknown"
            elif len(set(tail)) == 1:
                state = f"sticks at {tail[0]}"
            else:
                state = f"does not repeat scan_in[{chain}] within {longest} cycles"
            broken.append(f"chain {chain} breaks, scan_out[{chain}] {state}")
            continue
        delay, polarity = found
        lengths.append(delay)
        print(f"scan_shift: chain {chain:2d} shifts through {delay} flops, {'inverted' if polarity else 'true'}")

    for message in broken:
        print(f"scan_shift: FAIL {message}")
    if broken:
        sys.exit(1)
    if sum(lengths) != flops:
        fail(f"the chains hold {sum(lengths)} flops, the netlist {flops}")
    print(f"scan_shift: pass, {CHAINS} chains over all {flops} flops, lengths {min(lengths)} to {max(lengths)}")


if __name__ == "__main__":
    main()
