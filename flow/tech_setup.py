#!/usr/bin/env python3
"""Technology set-up for Carronade-TA, generated from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def log(message):
    print(f"tech_setup: {message}", flush=True)


def fail(message):
    print(f"tech_setup: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(lib_dir, vt):
    names = set()
    for entry in sorted(os.listdir(lib_dir)):
        if not entry.startswith("asap7sc7p5t_") or f"_{vt}_SS_" not in entry:
            continue
        # multi-bit flops are fake views without layouts
        if "FAKE" in entry:
            continue
        names.update(re.findall(r"^\s*cell\s*\(\s*([A-Za-z0-9_]+)\s*\)", read_text(os.path.join(lib_dir, entry)), re.M))
    if not names:
        fail(f"no {vt} cells found in {lib_dir}")
    return names


def dont_use_cells(cells):
    rules = [
        # the kit's own default, which eases congestion
        (r"x1p|xp\d", "weak cell"),
        # scan flops come from the swap after floorplan, clock gates from the clock_gate wrapper
        (r"^SDF", "scan flop"),
        (r"^ICG", "clock gate"),
        # flip-flops with no SDFH twin (Q output, falling edge, asynchronous set and reset)
        (r"^DFFHQx", "no scan twin"),
        (r"^DFFL", "falling edge"),
        (r"^DFFASR", "asynchronous reset"),
        # the design has no latches and one clock, so no lockup latch
        (r"^DHL|^DLL", "latch"),
    ]
    chosen = {}
    for name in sorted(cells):
        for pattern, reason in rules:
            if re.search(pattern, name):
                chosen[name] = reason
                break
    return chosen


def clock_cells(cells, vt):
    suffix = VT_SUFFIX[vt]
    # a BUFx12 tree with M5 wiring kept insertion near 300 ps at this size; smaller buffers serve the leaves
    wanted = [f"BUFx4_ASAP7_75t_{suffix}", f"BUFx8_ASAP7_75t_{suffix}", f"BUFx12f_ASAP7_75t_{suffix}"]
    for name in wanted:
        if name not in cells:
            fail(f"clock buffer {name} is missing from the kit")
    return wanted


def platform_layer_rc(set_rc):
    layers, vias, wire = {}, {}, {}
    for line in read_text(set_rc).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = {}
        for index, word in enumerate(words[1:-1], start=1):
            if word.startswith("-") and not words[index + 1].startswith("-"):
                options[word] = words[index + 1]
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in words else "signal"
            wire[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wire


def extraction_rc(rules_path, layer):
    text = read_text(rules_path).splitlines()
    number = int(layer[1:])
    resistance = capacitance = None
    for index, line in enumerate(text):
        words = line.split()
        if words == ["Metal", str(number), "RESOVER", "0"]:
            resistance = float(text[index + 2].split()[3])
        if words == ["Metal", str(number), "OVER", "0"]:
            # first row: minimum spacing; coupling to both neighbours plus fringe, pF/um to fF/um
            spacing, coupling, fringe, _ = (float(value) for value in text[index + 2].split())
            capacitance = (2 * coupling + fringe) * 1000
    if resistance is None or capacitance is None:
        fail(f"{layer} is missing from {rules_path}")
    return resistance, capacitance


# Raise the signal layers' R and C
# Extraction of run r11 read, on routed nets over 20 um, a wire capacitance
# 19.5% and a wire delay 25.8% above the global-route estimate from the
# platform's values (medians of the signed error). Wire capacitance is scaled
# by 1 / 0.805, and resistance by 1.10 for the rest of the delay, on every
# routed signal layer alike. Both only add margin.
WIRE_C_SCALE = 1.24
WIRE_R_SCALE = 1.10
SCALED_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def write_layer_rc(path, platform, rules):
    layers, vias, wire = platform_layer_rc(os.path.join(platform, "setRC.tcl"))
    for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
        if name not in layers:
            fail(f"{name} is missing from the platform's setRC.tcl")
    with open(path, "w") as out:
        out.write("# Layer RC, written by flow/tech_setup.py\n\n")
        out.write("# Set signal layers from the platform's values\n")
        out.write(f"# M2 to M7 scaled by {WIRE_R_SCALE} in R and {WIRE_C_SCALE} in C to match extraction.\n")
        for name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
            resistance, capacitance = layers[name]
            if name in SCALED_LAYERS:
                resistance *= WIRE_R_SCALE
                capacitance *= WIRE_C_SCALE
            out.write(f"set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
        out.write("\n# Set supply layers from the extraction rules\n")
        out.write("# The platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021).\n")
        for name in ("M8", "M9"):
            resistance, capacitance = extraction_rc(rules, name)
            out.write(f"set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
        out.write("\n# Set vias\n")
        for name in sorted(vias):
            out.write(f"set_layer_rc -via {name} -resistance {vias[name]:.6g}\n")
        out.write("\n# Set estimates for unrouted wires\n")
        resistance, capacitance = wire["signal"]
        resistance *= WIRE_R_SCALE
        capacitance *= WIRE_C_SCALE
        out.write(f"set_wire_rc -signal -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
        out.write("# The clock is routed on M5 and up. The platform's blend (51 ohm/um) overstates its delay.\n")
        out.write("set_wire_rc -clock -layer M5\n")


def write_margins(path, period):
    # setup margins in ps by stage, hold margins alike
    margins = [
        ("FLOORPLAN", 0, 0,
         "No wires exist yet, so sizing against a margin only adds area and SLVT cells."),
        ("PLACE", 0, 0,
         "The clock is still ideal, so setup is repaired to zero slack only and hold waits for the tree."),
        ("CTS", round(0.05 * period), 10,
         "Placement estimates miss the detours around the macro columns, so 5% of the period is kept for the loss to global route."),
        ("GRT", round(0.02 * period), 10,
         "The slack change from global route to sign-off must stay inside this margin, 2% of the period. Hold keeps 10 ps for reading each corner's parasitics apart."),
    ]
    with open(path, "w") as out:
        out.write("# Stage margins in ps, written by flow/tech_setup.py\n")
        for stage, setup, hold, reason in margins:
            out.write(f"\n# {reason}\n")
            out.write(f"export SETUP_MARGIN_{stage} = {setup}\n")
            out.write(f"export HOLD_MARGIN_{stage} = {hold}\n")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", required=True, help="Vt flavours, primary first")
    parser.add_argument("--slvt-cap", type=float, required=True, help="largest SLVT share of cells, percent")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = args.platform
    lib_dir = os.path.join(platform, "lib", "NLDM")
    rules = os.path.join(platform, "rcx_patterns.rules")
    for path in (lib_dir, rules, os.path.join(platform, "setRC.tcl")):
        if not os.path.exists(path):
            fail(f"{path} not found")
    vts = args.vt.split()
    for vt in vts:
        if vt not in VT_SUFFIX:
            fail(f"unknown Vt {vt}")
    os.makedirs(args.out, exist_ok=True)

    # Collect cells of every flavour in use
    cells = set()
    for vt in vts:
        cells |= liberty_cells(lib_dir, vt)
    log(f"{len(cells)} cells in {' '.join(vts)}")

    # Write the dont-use list
    chosen = dont_use_cells(cells)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write(" ".join(sorted(chosen)) + "\n")
    counts = {}
    for reason in chosen.values():
        counts[reason] = counts.get(reason, 0) + 1
    log(f"dont_use: {len(chosen)} cells ({', '.join(f'{count} {reason}' for reason, count in sorted(counts.items()))})")
    for name in ("DFFHQx4_ASAP7_75t_" + VT_SUFFIX[vts[0]],):
        if name not in chosen:
            fail(f"{name} must be in the dont-use list")

    # Write the clock-cell list
    buffers = clock_cells(cells, vts[0])
    with open(os.path.join(args.out, "clock_cells.txt"), "w") as out:
        out.write(" ".join(buffers) + "\n")
    log(f"clock cells: {' '.join(buffers)}")

    # Write the Vt cap for the checks
    with open(os.path.join(args.out, "vt.tcl"), "w") as out:
        out.write("# Vt mix, written by flow/tech_setup.py\n")
        out.write(f"set vt_suffix {{{' '.join(f'{vt} {VT_SUFFIX[vt]}' for vt in vts)}}}\n")
        out.write(f"set slvt_cap_pct {args.slvt_cap:g}\n")
    log(f"Vt order {' '.join(vts)}, SLVT at most {args.slvt_cap:g}% of cells")

    # Write per-layer R and C
    write_layer_rc(os.path.join(args.out, "layer_rc.tcl"), platform, rules)
    log("layer RC: M1 to M7 from setRC.tcl, M2 to M7 scaled, M8 and M9 from rcx_patterns.rules")

    # Write per-stage margins
    margins = write_margins(os.path.join(args.out, "margins.mk"), args.period)
    log("margins: " + ", ".join(f"{stage.lower()} setup {setup} hold {hold}" for stage, setup, hold, _ in margins))


if __name__ == "__main__":
    main()
