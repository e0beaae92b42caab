#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# PORT GROUPS
# Every bank port must fall in exactly one group, or the run stops.
GROUPS = [
    ("records", ["rec_valid", "rec_set", "rec_tag", "rec_index"]),
    ("replies", ["rec_accept"]),
    ("invalidation and marks", ["inv_valid", "inv_set", "inv_tag",
                                "mark_valid", "mark_new", "mark_index", "parity_error"]),
    ("flush and free", ["flush_valid", "flush_index", "flush_count", "free_valid", "free_index"]),
    ("reset", ["reset"]),
    ("test controls", ["test_mode", "scan_en"]),
    ("scan chains", ["scan_in", "scan_out"]),
]
CLOCK = "clk"
SUPPLIES = {"VDD", "VSS"}
CELL = "mob_bank"
CORNERS = ["slow", "fast", "typical"]


class LibertyError(Exception):
    pass


# LIBERTY READER
# OpenSTA's timing model writer puts one statement on each line, and some
# simple attributes lack the closing semicolon. Any other line shape stops
# the run rather than being skipped.
OPEN = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*\{$')
CLOSE = re.compile(r'^\}$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\(\s*(.*?)\s*\)\s*;$')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name.strip('"')
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    if not path.is_file():
        raise LibertyError(f"{path}: missing file")
    root = Group("file", str(path), 0)
    stack = [root]
    for number, text in enumerate(path.read_text().splitlines(), 1):
        line = text.strip()
        if not line:
            continue
        match = OPEN.match(line)
        if match:
            group = Group(match.group(1), match.group(2), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        if CLOSE.match(line):
            if len(stack) == 1:
                raise LibertyError(f"{path}:{number}: closing brace without a group")
            stack.pop()
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex[match.group(1)] = match.group(2)
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        raise LibertyError(f"{path}:{number}: unparsed line: {line}")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group '{stack[-1].name}' from line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    try:
        return [float(value) for value in text.strip('"').split(",")]
    except ValueError:
        raise LibertyError(f"{where}: values are not numbers: {text}")


def interpolate(index, values, load, where):
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError(f"{where}: table index and values differ in length")
    if not index[0] <= load <= index[-1]:
        raise LibertyError(f"{where}: load {load} fF is outside the table ({index[0]} to {index[-1]} fF)")
    for position in range(1, len(index)):
        if load <= index[position]:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    return values[-1]


# ARCS OF ONE VIEW
def group_of(pin_name, where):
    base = re.sub(r'\[\d+\]$', '', pin_name)
    for group, bases in GROUPS:
        if base in bases:
            return group
    raise LibertyError(f"{where}: port {pin_name} belongs to no port group")


def view_arcs(path, load):
    root = read_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: expected one library group, found {len(libraries)}")
    library = libraries[0]
    if library.attributes.get("time_unit") != "1ps":
        raise LibertyError(f"{path}: time unit is {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit", "").replace(" ", "") != "1,fF":
        raise LibertyError(f"{path}: capacitance unit is not 1 fF")
    templates = {}
    for template in library.find("lu_table_template"):
        if template.attributes.get("variable_1") != "total_output_net_capacitance":
            raise LibertyError(f"{path}:{template.line}: template {template.name} is not indexed by load")
        templates[template.name] = template
    cells = [cell for cell in library.find("cell") if cell.name == CELL]
    if len(cells) != 1:
        raise LibertyError(f"{path}: no single cell {CELL}")

    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins.extend(child.find("pin"))
            others = [group for group in child.children if group.kind != "pin"]
            if others:
                raise LibertyError(f"{path}:{others[0].line}: unexpected {others[0].kind} group in bus {child.name}")
        else:
            raise LibertyError(f"{path}:{child.line}: unexpected {child.kind} group in cell {CELL}")

    arcs = {"insertion": {}, "setup": {}, "hold": {}, "output": {}}
    seen = set()
    for pin in pins:
        where = f"{path}:{pin.line}"
        direction = pin.attributes.get("direction")
        if pin.name == CLOCK:
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    raise LibertyError(f"{path}:{timing.line}: clock pin arc of type {kind}")
                for edge in ("cell_rise", "cell_fall"):
                    tables = timing.find(edge)
                    if len(tables) != 1:
                        raise LibertyError(f"{path}:{timing.line}: {kind} has no single {edge}")
                    values = numbers(tables[0].complex.get("values", ""), f"{path}:{tables[0].line}")
                    if len(values) != 1:
                        raise LibertyError(f"{path}:{tables[0].line}: {kind} {edge} is not a scalar")
                    arcs["insertion"][(kind, edge)] = values[0]
            seen.add(CLOCK)
            continue

        if pin.name in SUPPLIES:
            if pin.find("timing"):
                raise LibertyError(f"{where}: supply pin {pin.name} has timing arcs")
            continue

        group = group_of(pin.name, where)
        seen.add(pin.name)
        timings = pin.find("timing")
        kinds = sorted(timing.attributes.get("timing_type", "") for timing in timings)
        expected = ["hold_rising", "setup_rising"] if direction == "input" else ["rising_edge"]
        if direction not in ("input", "output") or kinds != expected:
            raise LibertyError(f"{where}: {direction} pin {pin.name} has arcs {kinds}, expected {expected}")
        for timing in timings:
            timing_where = f"{path}:{timing.line}"
            if timing.attributes.get("related_pin") != CLOCK:
                raise LibertyError(f"{timing_where}: arc of {pin.name} is not related to {CLOCK}")
            kind = timing.attributes["timing_type"]
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                for edge in ("rise_constraint", "fall_constraint"):
                    tables = timing.find(edge)
                    if len(tables) != 1:
                        raise LibertyError(f"{timing_where}: {kind} of {pin.name} has no single {edge}")
                    values = numbers(tables[0].complex.get("values", ""), f"{path}:{tables[0].line}")
                    if len(values) != 1:
                        raise LibertyError(f"{path}:{tables[0].line}: {edge} of {pin.name} is not a scalar")
                    arcs[check].setdefault(group, []).append(values[0])
            else:
                for edge in ("cell_rise", "cell_fall"):
                    tables = timing.find(edge)
                    if len(tables) != 1 or tables[0].name not in templates:
                        raise LibertyError(f"{timing_where}: {edge} of {pin.name} has no single load table")
                    table = tables[0]
                    table_where = f"{path}:{table.line}"
                    index = numbers(table.complex.get("index_1", ""), table_where)
                    values = numbers(table.complex.get("values", ""), table_where)
                    arcs["output"].setdefault(group, []).append(interpolate(index, values, load, table_where))

    if CLOCK not in seen or len(arcs["insertion"]) != 4:
        raise LibertyError(f"{path}: clock pin {CLOCK} lacks its minimum and maximum clock tree paths")
    for group, bases in GROUPS:
        for base in bases:
            if not any(name == base or name.startswith(base + "[") for name in seen):
                raise LibertyError(f"{path}: port {base} of group {group} is missing")
    return library, arcs


# TABLES
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    return f"{min(values):.1f}", f"{max(values):.1f}"


def main():
    parser = argparse.ArgumentParser(description="Tabulate the bank views' clock insertion and port arcs.")
    parser.add_argument("--views", default="build/mob_bank/views", help="folder of mob_bank_CORNER.lib")
    parser.add_argument("--load", type=float, default=4.0, help="output load for clock-to-output, fF")
    options = parser.parse_args()

    results = []
    try:
        for corner in CORNERS:
            path = Path(options.views) / f"mob_bank_{corner}.lib"
            library, arcs = view_arcs(path, options.load)
            try:
                condition = (f"{float(library.attributes['nom_voltage']):.2f} V, "
                             f"{float(library.attributes['nom_temperature']):.0f} C")
            except (KeyError, ValueError):
                raise LibertyError(f"{path}: no nominal voltage and temperature")
            results.append((corner, condition, arcs))
    except LibertyError as error:
        print(f"LIBERTY ARCS FAIL: {error}", file=sys.stderr)
        return 1

    print("Clock pin clk, clock tree path (ps)\n")
    rows = []
    for corner, condition, arcs in results:
        insertion = arcs["insertion"]
        rows.append([corner, condition,
                     f"{insertion[('min_clock_tree_path', 'cell_rise')]:.1f}",
                     f"{insertion[('min_clock_tree_path', 'cell_fall')]:.1f}",
                     f"{insertion[('max_clock_tree_path', 'cell_rise')]:.1f}",
                     f"{insertion[('max_clock_tree_path', 'cell_fall')]:.1f}"])
    print(simple_table(["corner", "condition", "min rise", "min fall", "max rise", "max fall"], rows))

    print("\nInput constraints against clk (ps)\n")
    rows = []
    for corner, condition, arcs in results:
        for group, _ in GROUPS:
            if group in arcs["setup"]:
                rows.append([corner, group, *span(arcs["setup"][group]), *span(arcs["hold"][group])])
    print(simple_table(["corner", "group", "setup min", "setup max", "hold min", "hold max"], rows))

    print(f"\nClock to output at {options.load:g} fF (ps)\n")
    rows = []
    for corner, condition, arcs in results:
        for group, _ in GROUPS:
            if group in arcs["output"]:
                rows.append([corner, group, *span(arcs["output"][group])])
    print(simple_table(["corner", "group", "min", "max"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
