#!/usr/bin/env python3
"""Budget timing view of the bank for the top's flow.

Usage: budget_views.py REAL_LIB MEAN_FILE BUDGET_TABLE BANK_SDC OUT_LIB late|early

The bank's real view (write_timing_model) gives the top's flow the bank's
actual port timing, so the top is repaired only until each path meets end to
end, and the top's side may overrun its share while the bank's side is short.
This view gives the top's flow the budgets instead: every arc of a port
becomes what the port budget table (constraints/mob_bank.budgets.tcl) allows
the bank's side, counted from the bank's mean register clock arrival M at the
clock pin (MEAN_FILE, written by flow/scripts/write_views.tcl in the same
session as REAL_LIB). The checks are those of scripts/flat_timing.tcl:

  input setup    arrival <= M + S             setup  = P - U - M - S
  input hold     arrival >= M + H             hold   = M + H - Uh
  output setup   leaves at M + P - U - S      clock to output, latest
  output hold    leaves at M + H              clock to output, earliest

P is the period and U and Uh the setup and hold uncertainty of the bank's SDC,
which the top's SDC also sets and adds to every check at the bank pin; the
view takes them out again, since the budget puts U on the bank's side and the
hold uncertainty of an input on the side that captures. S is the group's
functional setup share and H its hold figure. An output's arc from the clock
keeps the real arc's shape by load and equals its bound at the 4 fF that the
bank's SDC and the top's flow give a bank output. OpenSTA offers no separate
earliest and latest clock to output in one view (a second arc from the clock
was not taken for hold in a trial on the 9014cbd top), so the view of the
slow corner, where setup binds, takes the latest bound (late), and the view
of the fast corner, where hold binds, the earliest (early). The top's flow
therefore sees output hold at the slow corner and output setup at the fast
corner too kindly; scripts/flat_timing.tcl judges both.
The clock pin, its clock tree paths, the supply pins, capacitances and transitions stay as
the real view has them. A port that no group names, or a table or SDC that
cannot be read, stops the script.
"""

import re
import subprocess
import sys

LOAD_FF = 4.0


def fail(message):
    sys.exit(f"budget_views.py: {message}")


def read_budgets(path):
    script = (
        "source [lindex $argv 0]\n"
        "foreach row $bank_port_budgets {\n"
        "  if {[llength $row] != 7} { error \"row {$row} has no seven fields\" }\n"
        "  lassign $row group direction patterns setup_func setup_shift hold modes\n"
        "  puts [join [list $group $direction [join $patterns ,] $setup_func $setup_shift $hold $modes] \\t]\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, text=True,
                            capture_output=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"budget table {path} unreadable: {result.stderr.strip()}")
    groups = []
    for line in result.stdout.strip().splitlines():
        group, direction, patterns, setup_func, setup_shift, hold, modes = line.split("\t")
        if direction not in ("input", "output") or modes not in ("both", "func", "shift"):
            fail(f"budget row {line!r} is malformed")
        # The top's flow times one functional SDC. A group timed only in shift
        # takes its shift share there.
        share = float(setup_shift if modes == "shift" else setup_func)
        groups.append((group, direction, patterns.split(","), share, float(hold)))
    return groups


def read_sdc(path):
    text = open(path).read()
    periods = re.findall(r"(?m)^\s*create_clock\s.*-period\s+(\S+)", text)
    setups = re.findall(r"(?m)^\s*set_clock_uncertainty\s+-setup\s+(\S+)", text)
    holds = re.findall(r"(?m)^\s*set_clock_uncertainty\s+-hold\s+(\S+)", text)
    if len(periods) != 1 or len(setups) != 1 or len(holds) != 1:
        fail(f"{path} gives no single period and setup and hold uncertainty")
    return float(periods[0]), float(setups[0]), float(holds[0])


def glob_match(pattern, name):
    regex = "".join(".*" if c == "*" else re.escape(c) for c in pattern)
    return re.fullmatch(regex, name) is not None


def find_group(groups, name):
    found = [g for g in groups if any(glob_match(p, name) for p in g[2])]
    if len(found) != 1:
        fail(f"port {name} matches {len(found)} budget groups")
    return found[0]


def block_end(text, start):
    """Index just after the brace that closes the group opening at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def values_at(table, load):
    index = [float(v) for v in re.search(r'index_1\("([^"]*)"\)', table).group(1).split(",")]
    values = [float(v) for v in re.search(r'values\("([^"]*)"\)', table).group(1).split(",")]
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            f = (load - index[i]) / (index[i + 1] - index[i])
            return values, values[i] + f * (values[i + 1] - values[i])
    fail(f"load {load} fF lies outside the table {index}")


def shifted(table, bound):
    values, at_load = values_at(table, LOAD_FF)
    new = ",".join(f"{v + bound - at_load:.5f}" for v in values)
    return re.sub(r'values\("[^"]*"\)', f'values("{new}")', table)


def scalar(group_text, keyword, value):
    pattern = rf'({keyword}\(scalar\)\s*\{{\s*values\(")[^"]*("\);)'
    text, count = re.subn(pattern, rf"\g<1>{value:.5f}\g<2>", group_text)
    if count != 1:
        fail(f"no scalar {keyword} in a constraint arc")
    return text


def rewrite_pin(pin_text, name, groups, mean, period, setup_u, hold_u, bound, counts):
    direction = re.search(r"direction\s*:\s*(\w+);", pin_text).group(1)
    if name in ("clk", "VDD", "VSS"):
        return pin_text
    group, group_direction, _, share, hold = find_group(groups, name)
    if group_direction != direction:
        fail(f"port {name} is an {direction} in the view and in group {group} an {group_direction}")
    arcs = [m.start() for m in re.finditer(r"\btiming\(\)\s*\{", pin_text)]
    if not arcs:
        fail(f"port {name} has no timing arc")
    pieces = []
    last = 0
    for start in arcs:
        end = block_end(pin_text, start)
        arc = pin_text[start:end]
        kind = re.search(r"timing_type\s*:\s*(\w+);", arc).group(1)
        if kind == "setup_rising":
            value = period - setup_u - mean - share
            arc = scalar(scalar(arc, "rise_constraint", value), "fall_constraint", value)
        elif kind == "hold_rising":
            value = mean + hold - hold_u
            arc = scalar(scalar(arc, "rise_constraint", value), "fall_constraint", value)
        elif kind == "rising_edge":
            value = mean + period - setup_u - share if bound == "late" else mean + hold
            arc = re.sub(r"(cell_(?:rise|fall)\(\w+\)\s*\{[^}]*\})",
                         lambda m: shifted(m.group(1), value), arc)
        else:
            fail(f"port {name} has a {kind} arc that the budgets do not cover")
        counts[kind] = counts.get(kind, 0) + 1
        pieces.append(pin_text[last:start])
        pieces.append(arc)
        last = end
    pieces.append(pin_text[last:])
    return "".join(pieces)


def main():
    if len(sys.argv) != 7 or sys.argv[6] not in ("late", "early"):
        fail(__doc__.strip().splitlines()[2])
    real_lib, mean_file, table, sdc, out_lib, bound = sys.argv[1:]
    text = open(real_lib).read()
    try:
        mean = float(open(mean_file).read().strip())
    except (OSError, ValueError) as error:
        fail(f"no mean clock arrival in {mean_file}: {error}")
    groups = read_budgets(table)
    period, setup_u, hold_u = read_sdc(sdc)

    counts = {}
    pieces = []
    last = 0
    names = []
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        start = match.start()
        if start < last:
            continue
        end = block_end(text, start)
        pieces.append(text[last:start])
        pieces.append(rewrite_pin(text[start:end], match.group(1), groups, mean, period,
                                  setup_u, hold_u, bound, counts))
        names.append(match.group(1))
        last = end
    pieces.append(text[last:])
    if "clk" not in names or not counts:
        fail(f"{real_lib} has no clock pin or no port arcs")
    out = "".join(pieces)
    library = re.search(r"library\s*\((\w+)\)", out).group(1)
    header = (
        f"/* Generated by flow/scripts/budget_views.py from {real_lib.split('/')[-1]}: the port\n"
        f"   budgets of constraints/mob_bank.budgets.tcl, counted from the mean register\n"
        f"   clock arrival of {mean:.3f} ps, outputs at their {bound} bound, for the\n"
        f"   top's flow only. Not for sign-off. */\n"
    )
    out = header + out.replace(f"library ({library})", f"library ({library}_budget)", 1)
    with open(out_lib, "w") as file:
        file.write(out)
    print(f"{out_lib.split('/')[-1]}: {len(names)} pins, mean {mean:.1f} ps, outputs {bound}, arcs "
          + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
