#!/usr/bin/env python3
"""Sums the coverage bins of the random campaign's run logs and lists what no run hit."""

import argparse
import glob
import os
import re
import sys

# Bins that no legal stimulus can hit, with the reason
UNREACHABLE = {
    "sat_despread": "a window despreads at most 8 bursts in each of at most 15 iterations, 120 in all",
    "sat_subtracted": "a window subtracts at most 8 bursts in each of at most 15 iterations",
    "sat_failed": "at most 120 answers a window can be counted as failed",
    "sat_skipped": "at most 120 tags a window can be skipped",
    "sat_busy_cycles": "the count saturates above 65,535 cycles, and the bench fails any burst over 5,000",
    "sat_de_rotated_symbol": "the de-rotated symbol is at most 2,888 in size, under its 13-bit limit",
    "arb_correlator_despreader": "the correlator and the despreader share one read register and never run together",
    "arb_correlator_subtraction": "the correlator and the subtraction share one read register and never run together",
    "arb_despreader_subtraction": "the despreader and the subtraction share one read register and never run together",
    "arb_reestimation_subtraction": "a subtraction starts only once every queued re-estimation has ended",
    "arb_correlator_reestimation": "a search starts only after the iteration's last re-estimation and subtraction, "
                                   "and an overrun stops a running re-estimation before the next search",
    "reset_state_ABORT": "the sequencer aborts only when an overrun cuts a re-estimation or a subtraction, which the "
                         "model's files cannot express (the directed overrun run enters the state, with no reset there)",
    "state_ABORT": "as reset_state_ABORT",
}

COVER = re.compile(r"^COVER (\S+) (\d+)$")
CYCLES = re.compile(r"^(\d+) cycles, ")
CPU = re.compile(r"^campaign: simulation exit (-?\d+), ([\d.]+) CPU s, generator ([\d.]+) CPU s$")


class BadLog(Exception):
    pass


def read_log(path):
    run = {"bins": {}, "cycles": None, "verdict": None, "exit": None, "cpu": 0.0, "failures": []}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("campaign seed "):
        raise BadLog("no campaign header")
    run["seed"] = int(lines[0].split()[2])
    for line in lines:
        if line.startswith("COVER"):
            match = COVER.match(line)
            if not match:
                raise BadLog(f"unparsed coverage line '{line}'")
            if match.group(1) in run["bins"]:
                raise BadLog(f"bin {match.group(1)} printed twice")
            run["bins"][match.group(1)] = int(match.group(2))
        elif CYCLES.match(line):
            run["cycles"] = int(CYCLES.match(line).group(1))
        elif line == "BENCH PASS":
            run["verdict"] = "pass"
        elif line.startswith("BENCH FAIL"):
            run["verdict"] = "fail"
            run["failures"].append(line)
        elif CPU.match(line):
            match = CPU.match(line)
            run["exit"] = int(match.group(1))
            run["cpu"] = float(match.group(2)) + float(match.group(3))
    if run["exit"] is None:
        raise BadLog("no simulation exit line")
    if run["verdict"] is None:
        run["verdict"] = "fail"
        run["failures"].append("no BENCH PASS or BENCH FAIL line")
    if run["verdict"] == "pass" and (run["exit"] != 0 or run["cycles"] is None or not run["bins"]):
        raise BadLog("a pass without exit 0, a cycle count and coverage lines")
    return run


def main():
    parser = argparse.ArgumentParser(description="Sum the coverage of the random campaign")
    parser.add_argument("logs", help="folder of the campaign's run logs")
    parser.add_argument("--table", help="write the per-bin table here")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.logs, "*.log")))
    if not paths:
        print(f"no run logs in {arguments.logs}")
        return 1
    runs = []
    bad = []
    for path in paths:
        try:
            runs.append(read_log(path))
        except (BadLog, ValueError, IndexError) as error:
            bad.append(f"{path}: {error}")

    # Every passing run prints the same bins, so a bin that one run lacks is a missing line.
    names = set()
    for run in runs:
        names |= set(run["bins"])
    for run in runs:
        if run["verdict"] == "pass" and set(run["bins"]) != names:
            missing = sorted(names - set(run["bins"]))
            bad.append(f"seed {run['seed']}: no COVER line for {', '.join(missing[:5])}"
                       f"{' and more' if len(missing) > 5 else ''}")

    failed = [run for run in runs if run["verdict"] != "pass"]
    totals = {name: sum(run["bins"].get(name, 0) for run in runs) for name in sorted(names)}
    seeds_hit = {name: sum(1 for run in runs if run["bins"].get(name, 0) > 0) for name in names}
    hit = [name for name in names if totals[name] > 0]
    cycles = sum(run["cycles"] or 0 for run in runs)
    cpu = sum(run["cpu"] for run in runs)

    rows = [f"{'bin':40} {'hits':>12} {'seeds':>6}  note"]
    for name in sorted(names):
        note = ""
        if totals[name] == 0:
            note = "not hit: " + UNREACHABLE.get(name, "no seed reached it")
        elif name in UNREACHABLE:
            note = "hit, although listed as unreachable"
        rows.append(f"{name:40} {totals[name]:12d} {seeds_hit[name]:6d}  {note}".rstrip())
    summary = (f"{len(runs)} seeds, {len(runs) - len(failed)} passed, {len(failed)} failed, {cycles:,} cycles, "
               f"{cpu:.0f} CPU s, {len(hit)} of {len(names)} bins hit")
    text = "\n".join(rows + ["", summary])
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text + "\n")

    for run in failed:
        print(f"seed {run['seed']} failed: {run['failures'][0] if run['failures'] else 'no verdict'}")
    for message in bad:
        print(f"bad input: {message}")
    if bad:
        print("COVERAGE FAIL: the logs above cannot be read")
        return 1
    if failed:
        print(f"COVERAGE FAIL: {len(failed)} seeds failed")
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
