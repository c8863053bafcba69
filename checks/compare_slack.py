#!/usr/bin/env python3
"""Compare the port path slack of two SDCs, endpoint by endpoint."""

import argparse
import sys


def read_table(path):
    """Slack by check and endpoint, with the start of the worst path."""
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: expected check, start, end and slack")
            check, start, end, slack = words
            if (check, end) in slacks:
                raise ValueError(f"{path}:{number}: {check} at {end} is listed twice")
            slacks[(check, end)] = (start, float(slack))
    if not slacks:
        raise ValueError(f"{path}: no port paths")
    return slacks


def compare(label, flow, standalone, tolerance):
    """Print each endpoint that differs or is missing; return their count and the largest difference."""
    failures = 0
    for check, end in sorted(set(flow) - set(standalone)):
        print(f"sdc_compare: FAIL {label}: {check} at {end} is timed under the flow's SDC only")
        failures += 1
    for check, end in sorted(set(standalone) - set(flow)):
        print(f"sdc_compare: FAIL {label}: {check} at {end} is timed under the standalone SDC only")
        failures += 1

    largest = (0.0, None)
    for key in sorted(set(flow) & set(standalone)):
        difference = standalone[key][1] - flow[key][1]
        if abs(difference) > abs(largest[0]):
            largest = (difference, key)
        if abs(difference) > tolerance:
            check, end = key
            print(f"sdc_compare: FAIL {label}: {check} at {end} (from {flow[key][0]}) has"
                  f" {flow[key][1]:.3f} ps under the flow's SDC and {standalone[key][1]:.3f} ps under the standalone one")
            failures += 1
    return failures, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest slack difference, ps")
    parser.add_argument("--pair", nargs=3, action="append", required=True,
                        metavar=("LABEL", "FLOW", "STANDALONE"),
                        help="slack tables under the flow's SDC and under the standalone one")
    args = parser.parse_args()

    failures = 0
    endpoints = 0
    largest = 0.0
    for label, flow_path, standalone_path in args.pair:
        try:
            flow = read_table(flow_path)
            standalone = read_table(standalone_path)
        except (OSError, ValueError) as error:
            print(f"sdc_compare: FAIL {label}: {error}")
            failures += 1
            continue
        count, (difference, key) = compare(label, flow, standalone, args.tolerance)
        failures += count
        endpoints += len(set(flow) & set(standalone))
        where = f", {key[0]} at {key[1]}" if key else ""
        print(f"sdc_compare: {label}: {len(set(flow) & set(standalone))} endpoints,"
              f" largest difference {difference:+.3f} ps{where}")
        largest = max(largest, abs(difference))

    if failures:
        print(f"sdc_compare: FAIL {failures} endpoints differ by more than {args.tolerance} ps or are missing")
        return 1
    print(f"sdc_compare: pass, {endpoints} endpoints within {args.tolerance} ps, largest difference {largest:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
