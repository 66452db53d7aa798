#!/usr/bin/env python3
# Side capacitance from the kit's extraction rules

import argparse
import os
import re
import sys

import numpy as np

MAKE_TRACKS = os.path.join("openRoad", "make_tracks.tcl")
TECH_LEF = os.path.join("lef", "asap7_tech_1x_201209.lef")
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
NEIGHBOUR_CLASSES = 4
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"rc_rules: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    with open(path) as handle:
        return handle.read().splitlines()


def read_rules(path):
    # Each table is keyed by layer and context, for example ("M3", "OVER 2 UNDER 4"),
    # and holds its wire width in um and its rows of spacing in um, coupling
    # and fringe in pF/um, and resistance.
    lines = read_lines(path)
    if not lines or lines[0].strip() != "Extraction Rules for OpenRCX":
        fail(f"{path} is not an OpenRCX rules file")
    tables = {}
    index = 1
    while index < len(lines):
        words = lines[index].split()
        if (not words or words[0] in ("DIAGMODEL", "LayerCount", "DensityRate", "DensityModel")
                or words[:2] == ["END", "DensityModel"] or words[:2] == ["WIDTH", "Table"]
                or (len(words) == 3 and words[0] == "Metal")):
            index += 1
            continue
        if words[0] != "Metal" or len(words) < 4 or not words[1].isdigit():
            fail(f"{path} line {index + 1} cannot be read: {lines[index].strip()}")

        # Read one table
        key = (f"M{words[1]}", " ".join(words[2:]))
        if key in tables:
            fail(f"{path} line {index + 1} repeats the table {key[0]} {key[1]}")
        following = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if not following:
            # Skip a context that has no table, as under a width table of no entries
            index += 1
            continue
        header = re.fullmatch(rf"DIST count (\d+) width ({NUMBER})", following)
        if not header:
            fail(f"{path} line {index + 2} is not the head of a table")
        count = int(header.group(1))
        rows = []
        for offset in range(count):
            number = index + 2 + offset
            values = lines[number].split() if number < len(lines) else []
            if len(values) != 4 or not all(re.fullmatch(NUMBER, value) for value in values):
                fail(f"{path} line {number + 1} is not a row of table {key[0]} {key[1]}")
            rows.append([float(value) for value in values])
        end = index + 2 + count
        if end >= len(lines) or lines[end].strip() != "END DIST":
            fail(f"{path} line {end + 1}: table {key[0]} {key[1]} does not end after its {count} rows")
        tables[key] = (float(header.group(2)), np.array(rows).reshape(-1, 4))
        index = end + 1
    if not tables:
        fail(f"{path} holds no tables")
    return tables


def track_pitches(make_tracks_path, tech_lef_path):
    # Pitch across each layer's preferred direction in um. A layer with several
    # track patterns (M2 in its cell rows) gets the median gap of their union,
    # as scripts/rc_routed.py takes it from the database's track grid.
    directions = {}
    layer = None
    for line in read_lines(tech_lef_path):
        match = re.fullmatch(r"\s*LAYER\s+(\S+)\s*", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;.*", line)
        if match and layer:
            directions[layer] = match.group(1)
        if layer and re.fullmatch(rf"\s*END\s+{re.escape(layer)}\s*", line):
            layer = None

    patterns = {}
    for number, line in enumerate(read_lines(make_tracks_path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        match = re.fullmatch(rf"make_tracks (\S+) -x_offset ({NUMBER}) -x_pitch ({NUMBER}) -y_offset ({NUMBER}) -y_pitch ({NUMBER})",
                             " ".join(words))
        if not match:
            fail(f"{make_tracks_path} line {number} cannot be read: {line.strip()}")
        name = match.group(1)
        if name not in directions:
            fail(f"{tech_lef_path} gives no direction for {name}")
        x_offset, x_pitch, y_offset, y_pitch = (float(value) for value in match.groups()[1:])
        across = (y_offset, y_pitch) if directions[name] == "HORIZONTAL" else (x_offset, x_pitch)
        patterns.setdefault(name, []).append(across)

    pitches = {}
    for name, entries in patterns.items():
        span = 8 * max(pitch for _, pitch in entries)
        tracks = np.unique(np.round(np.concatenate([np.arange(offset, span, pitch) for offset, pitch in entries]), 6))
        if len(tracks) < 2:
            fail(f"{make_tracks_path} gives {name} fewer than two tracks")
        pitches[name] = float(np.median(np.diff(tracks)))
    return pitches


def side_capacitance(tables, pitches, layer):
    # Coupling plus fringe on one side of a wire in fF/um, for a neighbour one,
    # two and three tracks away and for none within three tracks. OpenRCX adds
    # a table row's coupling and fringe once for each side of a wire.
    # The table used is that of a wire between full planes of the layers just
    # below and above it, which is the usual case in a routed block.
    number = int(layer[1:])
    key = (layer, f"OVER {number - 1} UNDER {number + 1}")
    if key not in tables:
        fail(f"the rules have no table {layer} {key[1]}")
    if layer not in pitches:
        fail(f"the track definitions have no {layer}")
    width, rows = tables[key]
    if len(rows) < 2:
        fail(f"table {layer} {key[1]} has {len(rows)} rows")
    spacing, coupling, fringe = rows[:, 0], rows[:, 1], rows[:, 2]
    if np.any(np.diff(spacing) <= 0):
        fail(f"table {layer} {key[1]} is not in rising spacing")
    values = []
    for tracks in range(1, NEIGHBOUR_CLASSES):
        gap = tracks * pitches[layer] - width
        values.append(1000 * (np.interp(gap, spacing, coupling) + np.interp(gap, spacing, fringe)))

    # Take the last row for no neighbour, where the rules fold the coupling into the fringe
    values.append(1000 * (coupling[-1] + fringe[-1]))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    args = parser.parse_args()

    tables = read_rules(os.path.join(args.platform, "rcx_patterns.rules"))
    pitches = track_pitches(os.path.join(args.platform, MAKE_TRACKS), os.path.join(args.platform, TECH_LEF))
    print(f"rc_rules: {len(tables)} tables, pitches " + ", ".join(f"{name} {pitches[name]:.3f}" for name in LAYERS if name in pitches))
    print(f"rc_rules: {'layer':<6} {'1 track':>8} {'2 tracks':>8} {'3 tracks':>8} {'none':>8}   {'both at 1':>9} {'none at all':>11}  (fF/um)")
    for layer in LAYERS:
        side = side_capacitance(tables, pitches, layer)
        print(f"rc_rules: {layer:<6} " + " ".join(f"{value:8.4f}" for value in side) + f"   {2 * side[0]:9.4f} {2 * side[-1]:11.4f}")


if __name__ == "__main__":
    main()
