#!/usr/bin/env python3
"""Port list and GDS read-back for the hand-off check."""

import argparse
import os
import re
import sys

NAME = "handoff_check"


def say(message):
    print(f"{NAME}: {message}", flush=True)


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def ports(arguments):
    """Expand the yosys port list into one line per bit."""
    bits = []
    with open(arguments.portlist) as file:
        lines = [line.strip() for line in file if line.strip()]
    if not lines or lines[0] != f"module {arguments.top}":
        stop(f"the port list does not start with module {arguments.top}")
    for line in lines[1:]:
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if not match:
            stop(f"unparsed line in the port list: {line}")
        direction, left, right, name = match.groups()
        left, right = int(left), int(right)
        # A one-bit port is written as a scalar, as the netlist and LEF have it
        if left == right == 0:
            bits.append((name, direction))
            continue
        for index in range(min(left, right), max(left, right) + 1):
            bits.append((f"{name}[{index}]", direction))
    with open(arguments.output, "w") as file:
        for name, direction in bits:
            file.write(f"{name} {direction}\n")
    say(f"{len(lines) - 1} ports of {arguments.top} in the RTL, {len(bits)} bits")


def layer_map(technology):
    """Read the layer map of the platform's KLayout technology."""
    with open(technology) as file:
        text = file.read()
    layers = {}
    for entry in re.findall(r"'([^']+)'", " ".join(re.findall(r"layer_map\(([^)]*)\)", text))):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            stop(f"unparsed layer map entry in {technology}: {entry}")
        layers[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not layers:
        stop(f"{technology} has no layer map")
    return layers


def gds(arguments):
    """Read the GDS back and hold it to the die, the layer map and the ports."""
    try:
        import klayout.db as db
    except ImportError:
        stop("the klayout module is missing, so run with $PYTHON_EXE")
    failures = 0

    def report(ok, item, detail):
        nonlocal failures
        failures += 0 if ok else 1
        say(f"{'ok' if ok else 'FAIL':<4} {item:<28} {detail}")

    if not os.path.isfile(arguments.gds) or os.path.getsize(arguments.gds) == 0:
        stop(f"{os.path.basename(arguments.gds)} is missing or empty")
    layers = layer_map(arguments.technology)
    expected = set()
    with open(arguments.ports) as file:
        for line in file:
            expected.add(line.split()[0])
    expected |= {"VDD", "VSS"}

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        stop(f"top cells {', '.join(tops) or 'none'}, expected {arguments.top} alone")
    top = layout.top_cell()

    # Outline
    box = top.dbbox()
    width, height = arguments.die
    report(abs(box.left) < 0.001 and abs(box.bottom) < 0.001
           and abs(box.width() - width) < 0.001 and abs(box.height() - height) < 0.001,
           "GDS outline", f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
           f"die {width:.3f} x {height:.3f} um")

    # Cells kept as instances
    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    empty = sorted(name for name in counts if layout.cell(layout.cell_by_name(name)).is_empty())
    unexpected = [name for name in empty if not re.match(arguments.allow_empty, name)]
    cells = sum(count for name, count in counts.items() if not name.startswith("VIA"))
    report(cells > 0 and not unexpected, "GDS cell instances",
           f"{cells} cell instances of {len([n for n in counts if not n.startswith('VIA')])} cells, "
           f"empty: {', '.join(f'{name} ({counts[name]})' for name in empty) or 'none'}")

    # Layers of the block's own shapes
    unmapped = set()
    used = set()
    for index in layout.layer_indexes():
        if top.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        used.add(key)
        if key not in layers:
            unmapped.add(key)
    report(not unmapped, "GDS layer map",
           f"{len(used)} layers in the top cell, unmapped: "
           + (", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(unmapped)) or "none"))

    # Pin labels
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype), "")
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.setdefault(shape.text_string, set()).add(name[:-len(".LABEL")])
    missing = sorted(expected - set(labels))
    extra = sorted(set(labels) - expected)
    supply = sorted(layer for name in ("VDD", "VSS") for layer in labels.get(name, ()))
    report(not missing and not extra, "GDS pin labels",
           f"{len(labels)} labels against {len(expected)} ports and supplies, {len(missing)} missing, {len(extra)} extra"
           + (f" ({', '.join((missing + extra)[:8])})" if missing or extra else ""))
    report(set(supply) == {"M9"}, "GDS supply labels", f"VDD and VSS on {', '.join(sorted(set(supply))) or 'no layer'}")

    if failures:
        stop(f"GDS read-back failed on {failures} items")
    say("GDS read-back passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("ports")
    command.add_argument("portlist")
    command.add_argument("output")
    command.add_argument("--top", required=True)
    command = commands.add_parser("gds")
    command.add_argument("gds")
    command.add_argument("--ports", required=True)
    command.add_argument("--technology", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--die", type=float, nargs=2, required=True)
    command.add_argument("--allow-empty", default="fakeram")
    arguments = parser.parse_args()
    {"ports": ports, "gds": gds}[arguments.command](arguments)


if __name__ == "__main__":
    main()
