#!/usr/bin/env python3
"""Exceptions of the ECO level's frozen table from the ECO's own records."""

import argparse


def read_lines(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def quoted(names):
    """Names as sign-off prints them: brackets without the database's escapes."""
    plain = [name.replace("\\[", "[").replace("\\]", "]") for name in names]
    return ["  \"%s\"," % name.replace("\\", "\\\\") for name in plain]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--round", required=True, help="the repair round's exceptions, a reason and names a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    removed = sorted(read_lines(options.removed))
    flops = sorted(line.split("\t")[1] for line in read_lines(options.table) if line.startswith("flop\t"))
    rounds = [line.split("\t", 1) for line in read_lines(options.round) if not line.startswith("#")]
    if not removed or not flops:
        raise SystemExit("frozen_except: no removed cell or no new flop in the ECO's records")

    lines = [
        "# Written by flow/sendai_mob_eco1/frozen_except.py from the ECO's records",
        "# (make eco1); the committed copy must equal the built one.",
        "[frozen]",
        "reason = \"functional ECO 1 (doc/plan.rst, Functional ECO 1): the released cones' cells that "
        "nothing reads after the patch are removed, the new flops are new clock sinks, and the "
        "repair round changes the clock cells and moves the cells listed with their reasons\"",
        "except = [",
        "  # cells of the released cones that nothing reads after the patch (%d)" % len(removed),
    ]
    lines += quoted(removed)
    lines.append("  # new flops on the counters' clock gate and the clk tree (%d)" % len(flops))
    lines += quoted(flops)
    for reason, names in rounds:
        listed = names.split()
        lines.append("  # %s (%d)" % (reason, len(listed)))
        lines += quoted(listed)
    lines.append("]")
    with open(options.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("frozen_except: %d removed, %d new flops, %d from the repair round"
          % (len(removed), len(flops), sum(len(names.split()) for _, names in rounds)))


if __name__ == "__main__":
    main()
