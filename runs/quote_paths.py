#!/usr/bin/env python3
"""Quote the worst paths of a sign-off run as reStructuredText tables.

Reads timing/MODE/CORNER/setup.rpt and hold.rpt under the run folder and
prints, for setup at SS and hold at FF in each mode, the five worst paths of
the clock group with start, end, slack, the three largest steps of the data
path, the clock arrival at both registers and the reconvergence credit.
"""

import re
import sys
from pathlib import Path

STEP = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)")


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def clock_arrival(part):
    """Arrival of the clock at the register pin of one half of a path, from its edge."""
    edge = re.search(r"([\d.]+)\s+([\d.]+)\s+clock \S+ \(rise edge\)", part)
    pins = re.findall(r"([\d.]+) [v^] \S+/(?:CLK|clk) \(", part)
    if not (edge and pins):
        return None
    return (float(pins[-1]) - float(edge.group(2))) * 1000


def paths(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise SystemExit(f"quote_paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (end and group and slack) or "data arrival time" not in block:
            raise SystemExit(f"quote_paths: unparsed path in {report}: {block[:200]}")
        launch, capture = block.split("data arrival time", 1)

        # data path: from the launch register's clock pin or the port's
        # external delay to the data arrival line
        steps = []
        after_clock = False
        for line in launch.splitlines():
            if re.search(r"/(CLK|clk) \(", line) or "input external delay" in line:
                after_clock = True
                continue
            if not after_clock:
                continue
            match = STEP.match(line)
            if match:
                pin = match.group(2).rsplit("/", 1)[-1]
                kind = match.group(3) if pin in OUTPUT_PINS else "wire"
                steps.append((float(match.group(1)) * 1000, kind))
        steps.sort(reverse=True)
        largest = ", ".join(f"{kind} {delay:.1f}" for delay, kind in steps[:3])

        launch_clock = clock_arrival(launch)
        capture_clock = clock_arrival(capture)
        first = "port" if launch_clock is None else f"{launch_clock:.1f}"
        if "input external delay" in launch:
            first = f"reference {first}"
        second = "-" if capture_clock is None else f"{capture_clock:.1f}"
        clock = f"{first} / {second}"
        credit = re.search(r"(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", capture)
        if credit:
            clock += f", credit {abs(float(credit.group(1))) * 1000:.1f}"
        yield start, end.group(1), group.group(1).strip(), float(slack.group(1)) * 1000, largest, clock


def table(title, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Start")
    print("     - End")
    print("     - Slack (ps)")
    print("     - Largest steps (ps)")
    print("     - Clock at launch / capture (ps)")
    for start, end, group, slack, largest, clock in rows:
        print(f"   * - ``{start}``")
        print(f"     - ``{end}``")
        print(f"     - {slack:+.1f}")
        print(f"     - {largest}")
        print(f"     - {clock}")
    print()


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: quote_paths.py SIGNOFF_RUN_FOLDER")
    run = Path(sys.argv[1])
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            report = run / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"quote_paths: missing {report}")
            rows = [row for row in paths(report) if row[2] == "clk"][:5]
            table(f"{check.capitalize()} at {corner}, {mode} mode", rows)


if __name__ == "__main__":
    main()
