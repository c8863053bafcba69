#!/usr/bin/env python3
"""Write the frozen table's exceptions of ECO 2's sign-off configuration from the list of used spares."""

import argparse
import re
import sys

BEGIN = "# Exceptions, written by make eco2-frozen from the list of used spares"
END = "# End of the exceptions"


def components(path):
    """Master, place and orientation of every component of a DEF, by name."""
    found = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--start", required=True, help="the start DEF, route 10's final layout")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--used", required=True, help="list of used spares: spare name, new name")
    args = parser.parse_args()

    # The list is written as Tcl lists, with braces round names that need them.
    pairs = [[braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
             for line in open(args.used) if line.strip()]
    if not pairs or any(len(pair) != 2 for pair in pairs):
        sys.exit(f"eco2_frozen: {args.used} is empty or has a line that is not a spare and a new name")
    start = components(args.start)
    final = components(args.final)

    # A used spare must be the same cell in the same place under its new name,
    # so that the exception hides a rename and nothing else.
    for spare, name in pairs:
        name = name.replace("\\", "")
        if spare not in start or spare in final:
            sys.exit(f"eco2_frozen: {spare} is not a spare of the start DEF that the ECO renamed")
        if name in start or name not in final:
            sys.exit(f"eco2_frozen: {name} is not a new name of the ECO's DEF")
        if start[spare] != final[name]:
            sys.exit(f"eco2_frozen: {spare} was {start[spare]}, and {name} is {final[name]}")

    # The placement item names a renamed spare as removed. Its new name is no
    # change of placement, and an exception that matches no change fails.
    names = sorted(spare for spare, name in pairs)
    block = [BEGIN,
             f"# ({len(pairs)} used spares, by their spare names)",
             "except = ["]
    block += [f'    "{name}",' for name in names]
    block += ["]", 'reason = "a used spare takes the name of the cell that it becomes, so the placement check reads it as '
                   'removed. Under its new name it keeps its master, place and orientation, which make eco2-frozen checks."',
              END]
    text = open(args.config).read()
    if BEGIN in text:
        text = text[:text.index(BEGIN)] + "\n".join(block) + text[text.index(END) + len(END):]
    else:
        if "[frozen]" not in text or text.rstrip().splitlines()[-1].startswith("["):
            sys.exit("eco2_frozen: the configuration does not end with its [frozen] table")
        text = text.rstrip("\n") + "\n" + "\n".join(block) + "\n"
    open(args.config, "w").write(text)
    print(f"eco2_frozen: {len(pairs)} used spares excepted")


if __name__ == "__main__":
    main()
