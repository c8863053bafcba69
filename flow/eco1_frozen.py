#!/usr/bin/env python3
"""Write the frozen table's exceptions of the ECO's sign-off configuration from the ECO's change reports."""

import argparse
import re
import sys

BEGIN = "# Exceptions, written by make eco1-frozen from the change reports"
END = "# End of the exceptions"


def sections(path):
    """Lines of each titled section of a change report."""
    found = {}
    title = None
    for line in open(path):
        line = line.rstrip("\n")
        match = re.match(r"^(Renamed registers|Added cells|Removed cells|Resized cells|Moved cells|Rerouted nets) \((\d+)\)", line)
        if match:
            title = match.group(1)
            found[title] = []
            continue
        if title and line.strip() and not line.startswith("Points moved"):
            found[title].append(line)
        if line.startswith("Points moved"):
            title = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", required=True, help="the start DEF, whose cells may be moved or removed")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    start_cells = set()
    in_components = False
    for line in open(args.start):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            start_cells.add(line.split()[1].replace("\\", ""))

    placement = set()
    clock_tree = set()
    for path in args.reports:
        found = sections(path)
        for line in found.get("Renamed registers", []):
            old, new = [name.strip() for name in line.split("->")]
            placement.add(old)
            clock_tree.update((old, new))
        for line in found.get("Removed cells", []):
            placement.add(line.split()[0])
        for line in found.get("Moved cells", []):
            name = line.split()[0]
            if name in start_cells:
                placement.add(name)
    missing = sorted(name for name in placement if name not in start_cells)
    if missing:
        sys.exit(f"eco1_frozen: {len(missing)} excepted cells are not in the start DEF, such as {missing[:3]}")

    names = sorted(placement | clock_tree)
    block = [BEGIN,
             f"# ({len(placement)} removed, renamed or moved cells of route 9 and {len(clock_tree) // 2} renamed registers)",
             "except = ["]
    block += [f'    "{name}",' for name in names]
    block += ["]", 'reason = "the cells of the old cones lose their last load and are removed, the registers that the patch gives an enable are renamed as synthesis names them, and a resized cell may move"', END]
    text = open(args.config).read()
    if BEGIN in text:
        text = text[:text.index(BEGIN)] + "\n".join(block) + text[text.index(END) + len(END):]
    else:
        if not text.rstrip().endswith("]") or "[frozen]" not in text:
            sys.exit("eco1_frozen: the configuration does not end with its [frozen] table")
        text = text.rstrip("\n") + "\n" + "\n".join(block) + "\n"
    open(args.config, "w").write(text)
    print(f"eco1_frozen: {len(placement)} cells and {len(clock_tree)} clock-tree sinks excepted")


if __name__ == "__main__":
    main()
