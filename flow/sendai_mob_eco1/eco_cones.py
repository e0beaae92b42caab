#!/usr/bin/env python3
"""Functional ECO patch table from the released and patched netlists."""

import argparse
import json
import re
import sys

BOX = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|mob_bank|fakeregfile)")


def load(path, module):
    with open(path) as file:
        return json.load(file)["modules"][module]


def port_bits(module):
    names = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            names[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)
    return names


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for index, bit in enumerate(cell["connections"][pin]):
                    driven[bit] = (name, pin_name(cell, pin, index))
    return driven


def pin_name(cell, pin, index):
    return pin if len(cell["connections"][pin]) == 1 else "%s[%d]" % (pin, index)


def is_box(cell):
    return bool(BOX.match(cell["type"]))


def cone(module, driven, start_bits):
    """Logic cells behind the given bits, up to flops, boxes, ports and constants."""
    cells = set()
    stack = [bit for bit in start_bits if not isinstance(bit, str)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in driven:
            continue
        name, _ = driven[bit]
        cell = module["cells"][name]
        if is_box(cell) or name in cells:
            continue
        cells.add(name)
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(b for b in cell["connections"][pin] if not isinstance(b, str))
    return cells


def input_bits(cell, pins=None):
    bits = []
    for pin, direction in cell["port_directions"].items():
        if direction == "input" and (pins is None or pin in pins):
            bits.extend(cell["connections"][pin])
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    released = load(options.released, "released")
    patched = load(options.patched, "patched")

    # CHANGED PINS
    # equiv_status names each unproved black-box pin as instance.pin_gold.
    changed = []
    with open(options.status) as file:
        for line in file:
            match = re.match(r"\s+Unproven \$equiv \S+ \\(\S+)_gold ", line)
            if match:
                instance, pin = match.group(1).rsplit(".", 1)
                changed.append((instance, pin))
    if not changed:
        sys.exit("eco_cones: no unproved pin in %s" % options.status)

    new_boxes = sorted(name for name, cell in patched["cells"].items()
                       if is_box(cell) and name not in released["cells"])
    gone_boxes = sorted(name for name, cell in released["cells"].items()
                        if is_box(cell) and name not in patched["cells"])
    if gone_boxes:
        sys.exit("eco_cones: flops or blocks removed by the patch: %s" % " ".join(gone_boxes))

    # NEW CONES
    patched_driven = drivers(patched)
    patched_ports = port_bits(patched)
    start = []
    for instance, pin in changed:
        cell = patched["cells"][instance]
        base = re.sub(r"\[\d+\]$", "", pin)
        index = int(pin[len(base) + 1:-1]) if base != pin else 0
        start.append(cell["connections"][base][index])
    for instance in new_boxes:
        cell = patched["cells"][instance]
        start.extend(input_bits(cell, [p for p in cell["connections"] if p != "CLK"]))
    new_cells = cone(patched, patched_driven, start)

    # OLD CONES, FOR THE ESTIMATE
    # Cells of the released cones that no unchanged pin reads.
    released_driven = drivers(released)
    old_start = []
    for instance, pin in changed:
        cell = released["cells"][instance]
        base = re.sub(r"\[\d+\]$", "", pin)
        index = int(pin[len(base) + 1:-1]) if base != pin else 0
        old_start.append(cell["connections"][base][index])
    old_cells = cone(released, released_driven, old_start)
    kept_start = []
    changed_set = set(changed)
    for name, cell in released["cells"].items():
        if not is_box(cell):
            continue
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for index, bit in enumerate(cell["connections"][pin]):
                if (name, pin_name(cell, pin, index)) not in changed_set:
                    kept_start.append(bit)
    for name, port in released["ports"].items():
        if port["direction"] == "output":
            kept_start.extend(port["bits"])
    kept_cells = cone(released, released_driven, kept_start)
    removed_estimate = old_cells - kept_cells

    # NET REFERENCES
    def reference(bit):
        if isinstance(bit, str):
            return "const:%s" % bit
        if bit in patched_driven:
            name, pin = patched_driven[bit]
            if name in new_cells:
                return "new:%d" % bit
            return "inst:%s:%s" % (name, pin)
        if bit in patched_ports:
            return "port:%s" % patched_ports[bit]
        sys.exit("eco_cones: bit %s has no driver" % bit)

    # TABLE
    rows = []
    for instance in new_boxes:
        cell = patched["cells"][instance]
        rows.append(("flop", instance, cell["type"], reference(cell["connections"]["CLK"][0])))
        for pin, bits in cell["connections"].items():
            if pin == "CLK":
                continue
            for index, bit in enumerate(bits):
                if cell["port_directions"][pin] == "output":
                    rows.append(("pin", instance, pin_name(cell, pin, index), "new:%d" % bit))
                else:
                    rows.append(("pin", instance, pin_name(cell, pin, index), reference(bit)))
    for name in sorted(new_cells):
        cell = patched["cells"][name]
        rows.append(("cell", name, cell["type"], "-"))
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                if cell["port_directions"][pin] == "output":
                    rows.append(("pin", name, pin_name(cell, pin, index), "new:%d" % bit))
                else:
                    rows.append(("pin", name, pin_name(cell, pin, index), reference(bit)))
    for instance, pin in changed:
        cell = patched["cells"][instance]
        base = re.sub(r"\[\d+\]$", "", pin)
        index = int(pin[len(base) + 1:-1]) if base != pin else 0
        rows.append(("endpoint", instance, pin, reference(cell["connections"][base][index])))

    with open(options.table, "w") as file:
        for row in rows:
            file.write("\t".join(row) + "\n")

    # SUMMARY
    print("ECO CONES changed pins %d" % len(changed))
    print("ECO CONES new flops %d" % len(new_boxes))
    print("ECO CONES new logic cells %d" % len(new_cells))
    print("ECO CONES released cone cells %d, of which read only by changed pins %d"
          % (len(old_cells), len(removed_estimate)))


if __name__ == "__main__":
    main()
