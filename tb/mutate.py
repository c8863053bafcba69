#!/usr/bin/env python3
"""Writes a copy of the RTL with one surviving mutant of the sign-off's mutant check applied."""

import argparse
import os
import shutil

# number in the sign-off's draw: file and (old, new) text, each found exactly once
MUTANTS = {
    # The sign-off's draw cuts the one use of the despreader's grant in the
    # order that starts with it, where it blocks the subtraction.
    16: [("bank_arb.v", "free = free & ~(order_grant[4*rotation + prior] & conflict[4*chosen + prior]);",
          "free = free & ~((((4*rotation + prior) == 5 && chosen == 3) ? 1'b0 : order_grant[4*rotation + prior]) & "
          "conflict[4*chosen + prior]);")],
    26: [("canc_top.v", "sub_slot <= 3'd0;", "sub_slot <= 3'd1;")],
    94: [("desp_fetch_reest.v", "module desp_fetch", "module desp_fetch_reest"),
         ("desp_fetch_reest.v", "wire present_new = active && more && room;", "wire present_new = 1'b1 && more && room;"),
         ("canc_reest.v", "desp_fetch #(", "desp_fetch_reest #(")],
    101: [("seq_ctrl.v", "search_abort <= overrun & (state == SEARCH) & ~rank_done;",
           "search_abort <= overrun & (state == SEARCH) & 1'b1;")],
}


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one mutant applied")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("source")
    parser.add_argument("out")
    arguments = parser.parse_args()
    if os.path.abspath(arguments.out).startswith(os.path.abspath(arguments.source) + os.sep):
        raise SystemExit("the copy must lie outside the RTL folder")
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    shutil.copytree(arguments.source, arguments.out)

    # The re-estimation's fetch is a second instance of the despreader's
    # module, so its mutant goes into a copy of the module of its own.
    if arguments.number == 94:
        shutil.copy(os.path.join(arguments.out, "desp_fetch.v"), os.path.join(arguments.out, "desp_fetch_reest.v"))
    for name, old, new in MUTANTS[arguments.number]:
        path = os.path.join(arguments.out, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise SystemExit(f"{name}: '{old}' found {text.count(old)} times, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
        print(f"mutant {arguments.number}: {name}: {old} -> {new}")


if __name__ == "__main__":
    main()
