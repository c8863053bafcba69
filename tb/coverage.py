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
}

# Bins that the design reaches but the generator cannot draw, with the reason.
# They neither fail the campaign when not hit nor when hit.
NOT_DRAWN = {
    "state_ABORT": "the sequencer aborts when an overrun cuts a despread, a re-estimation or a subtraction, and the "
                   "model's files cannot express an overrun at those points (the directed overrun run enters the state)",
    "reset_state_ABORT": "a reset can only meet the state where a drawn case enters it, as state_ABORT",
}

COVER = re.compile(r"^COVER (\S+) (\d+)$")
AIM = re.compile(r"^AIM (\S+) (\S+) (\d+)$")
CYCLES = re.compile(r"^(\d+) cycles, ")
CPU = re.compile(r"^campaign: simulation exit (-?\d+), ([\d.]+) CPU s, generator ([\d.]+) CPU s$")


class BadLog(Exception):
    pass


def read_log(path):
    run = {"bins": {}, "cycles": None, "verdict": None, "exit": None, "cpu": 0.0, "failures": [], "aim": None}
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
        elif line.startswith("AIM"):
            match = AIM.match(line)
            if not match or run["aim"]:
                raise BadLog(f"unparsed or repeated aim line '{line}'")
            run["aim"] = (match.group(1), match.group(2), int(match.group(3)))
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
    missed = []
    unexpected = []
    for name in sorted(names):
        note = ""
        if totals[name] == 0:
            if name in UNREACHABLE:
                note = "unreachable: " + UNREACHABLE[name]
            elif name in NOT_DRAWN:
                note = "not drawn: " + NOT_DRAWN[name]
            else:
                note = "MISSED"
                missed.append(name)
        elif name in UNREACHABLE:
            note = "HIT, although listed as unreachable"
            unexpected.append(name)
        elif name in NOT_DRAWN:
            note = "hit, although listed as not drawn"
        rows.append(f"{name:40} {totals[name]:12d} {seeds_hit[name]:6d}  {note}".rstrip())
    for name in sorted(set(UNREACHABLE) | set(NOT_DRAWN)):
        if name not in names:
            bad.append(f"listed bin {name} is printed by no run")

    # Aimed resets: the state aimed at, the state met at the first attempt and at the last
    aims = {}
    for run in runs:
        if run["aim"]:
            aimed, met, attempts = run["aim"]
            row = aims.setdefault(aimed, [0, 0, 0, 0])
            row[0] += 1
            row[1] += met == aimed and attempts == 1
            row[2] += met == aimed and attempts > 1
            row[3] += met != aimed
    rows += ["", f"{'reset aimed at':20} {'seeds':>6} {'met':>6} {'met later':>10} {'missed':>7}"]
    for state in sorted(aims):
        seeds, first, later, lost = aims[state]
        rows.append(f"{state:20} {seeds:6d} {first:6d} {later:10d} {lost:7d}")

    classes = (f"{len([n for n in names if n not in UNREACHABLE and n not in NOT_DRAWN])} expected, "
               f"{len([n for n in names if n in UNREACHABLE])} unreachable, "
               f"{len([n for n in names if n in NOT_DRAWN])} not drawn")
    expected_hit = len([n for n in hit if n not in UNREACHABLE and n not in NOT_DRAWN])
    summary = (f"{len(runs)} seeds, {len(runs) - len(failed)} passed, {len(failed)} failed, {cycles:,} cycles, "
               f"{cpu:.0f} CPU s, {len(hit)} of {len(names)} bins hit ({classes}; {expected_hit} expected hit)")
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
    verdicts = []
    if failed:
        verdicts.append(f"{len(failed)} seeds failed")
    if missed:
        verdicts.append(f"{len(missed)} expected bins not hit ({', '.join(missed)})")
    if unexpected:
        verdicts.append(f"{len(unexpected)} unreachable bins hit ({', '.join(unexpected)})")
    if verdicts:
        print("COVERAGE FAIL: " + ", ".join(verdicts))
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
