#!/usr/bin/env python3
# RC correlation breakdown

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

import rc_rules

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
LONG_RESISTOR = 300.0
EDGE_BAND = 15.0
MEDIAN_LIMIT = 5.0
P90_LIMIT = 15.0


def say(message):
    print(f"rc_breakdown: {message}", flush=True)


def fail(message):
    print(f"rc_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_csv(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        rows = {plain(row["net"]): row for row in reader}
    if not rows:
        fail(f"{path} holds no nets")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except (TypeError, ValueError):
        fail(f"{path}: net {row['net']} has {column} '{row[column]}'")
    if not math.isfinite(value):
        fail(f"{path}: net {row['net']} has {column} '{row[column]}'")
    return value


def percentile(values, share):
    ordered = np.sort(values)
    return ordered[max(0, int(math.ceil(share * len(ordered))) - 1)]


def errors(estimate, extracted):
    return 100.0 * (estimate - extracted) / extracted


def grade(signed):
    if not len(signed):
        return "       -        -        -"
    return f"{percentile(np.abs(signed), 0.5):7.2f}% {percentile(np.abs(signed), 0.9):7.2f}% {percentile(signed, 0.5):+7.2f}%"


def coupling_ends(net, connections, coupling, resistors, counts):
    # Count the coupling at each end of every long resistor, the end away from
    # the driver being the one more resistors from it.
    drivers = [pin for pin, direction in connections if direction == "O"]
    if not drivers:
        return
    neighbours = {}
    for first, second, _ in resistors:
        neighbours.setdefault(first, []).append(second)
        neighbours.setdefault(second, []).append(first)
    depth = {drivers[0]: 0}
    queue = [drivers[0]]
    for node in queue:
        for other in neighbours.get(node, []):
            if other not in depth:
                depth[other] = depth[node] + 1
                queue.append(other)
    for first, second, value in resistors:
        if value <= LONG_RESISTOR or first not in depth or second not in depth:
            continue
        far, near = (second, first) if depth[second] > depth[first] else (first, second)
        counts["far"] += coupling.get(far, 0.0) > coupling.get(near, 0.0)
        counts["resistors"] += 1
        counts["far_fF"] += 1000 * coupling.get(far, 0.0)
        counts["near_fF"] += 1000 * coupling.get(near, 0.0)


def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    names, totals = {}, {}
    counts = {"resistors": 0, "far": 0, "far_fF": 0.0, "near_fF": 0.0}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if not words:
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = words[1]
                current = plain(names.get(net, net))
                totals[current] = 0.0
                connections, coupling, resistors = [], {}, []
                section = "net"
            elif section and line.startswith("*CONN"):
                section = "conn"
            elif section and line.startswith("*CAP"):
                section = "cap"
            elif section and line.startswith("*RES"):
                section = "res"
            elif section and line.startswith("*END"):
                coupling_ends(net, connections, coupling, resistors, counts)
                section = None
            elif section == "conn" and words and words[0] in ("*I", "*P"):
                direction = words[2] if words[0] == "*I" else ("O" if words[2] == "I" else "I")
                connections.append((words[1], direction))
            elif section == "cap" and len(words) == 4:
                node = words[1] if words[1].split(":")[0] == net else words[2]
                coupling[node] = coupling.get(node, 0.0) + float(words[3])
            elif section == "res" and words:
                if len(words) != 4:
                    fail(f"{path}: resistor line cannot be read: {line.strip()}")
                resistors.append((words[1], words[2], float(words[3])))
                totals[current] += float(words[3])
    if not totals:
        fail(f"{path} holds no nets")
    return totals, counts


def report_lines(folder):
    # Take the graded lines of the RC correlation and the stage-margin share
    lines = []
    for name, pattern in (("rc_correlation.txt", r"^(capacitance|wire delay) +median"), ("stage_margin.txt", r"stay inside the margin")):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")
        found = [line.strip() for line in open(path) if re.search(pattern, line)]
        if not found:
            fail(f"{path} has no line matching {pattern}")
        lines += found
    return lines


def read_layer_rc(path):
    if not os.path.isfile(path):
        fail(f"{path} cannot be read")
    values = {}
    for line in open(path):
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-resistance" in words and "-capacitance" in words:
            values[words[2]] = (float(words[words.index("-resistance") + 1]), float(words[words.index("-capacitance") + 1]))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path} has no R and C for {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name written into the report")
    parser.add_argument("--snapshot", required=True, help="global-route snapshot nets.csv")
    parser.add_argument("--joined", required=True, help="joined nets written by rc_correlation.tcl")
    parser.add_argument("--routed", required=True, help="folder written by rc_routed.py")
    parser.add_argument("--variants", required=True, help="folder with one rc_reestimate.tcl snapshot for each label")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for the extraction rules")
    parser.add_argument("--variant", nargs=3, action="append", required=True, metavar=("LABEL", "RC_FILE", "TITLE"),
                        help="a layer RC file that rc_reestimate.tcl read under LABEL; the first is the run's own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []

    def out(line=""):
        lines.append(line)

    # Read the inputs
    snapshot = read_csv(args.snapshot, ["net", "type", "length_um", "sinks", "cap_fF", "wire_cap_fF", "wire_delay_ps"])
    joined = read_csv(args.joined, ["net", "cap_grt_fF", "cap_ext_fF", "wire_cap_ext_fF", "wire_delay_grt_ps", "wire_delay_ext_ps"])
    routed_path = os.path.join(args.routed, "routed_nets.csv")
    routed = read_csv(routed_path, ["net", "kind", "sinks", "x_um", "y_um"] + LAYERS + [f"V{index}" for index in range(1, 7)])
    neighbours_path = os.path.join(args.routed, "net_neighbours.npy")
    if not os.path.isfile(neighbours_path):
        fail(f"{neighbours_path} cannot be read")
    neighbours = np.load(neighbours_path)
    if neighbours.shape[0] != len(routed):
        fail(f"{neighbours_path} has {neighbours.shape[0]} nets, {routed_path} has {len(routed)}")
    routed_index = {name: index for index, name in enumerate(routed)}
    die_path = os.path.join(args.routed, "die.txt")
    if not os.path.isfile(die_path):
        fail(f"{die_path} cannot be read")
    die = [float(value) for value in open(die_path).read().split()]
    layers_path = os.path.join(args.variants, args.variant[0][0], "grt_layers.csv")
    grt_layers = read_csv(layers_path, ["net", "layer_lengths_um"])
    estimates = {}
    layer_rc = {}
    reports = {}
    for label, rc_file, _ in args.variant:
        folder = os.path.join(args.variants, label)
        estimates[label] = read_csv(os.path.join(folder, "nets.csv"), ["net", "cap_fF", "wire_cap_fF", "wire_delay_ps"])
        layer_rc[label] = read_layer_rc(rc_file)
        reports[label] = report_lines(folder)
    run_label = args.variant[0][0]
    kit_label = args.variant[1][0] if len(args.variant) > 1 else run_label
    resistance, lumping = read_spef(args.spef)
    say(f"{len(snapshot)} snapshot nets, {len(joined)} joined, {len(routed)} routed, {len(grt_layers)} routed again globally")

    # Join the nets
    names = [name for name in joined if name in snapshot]
    if len(names) < 0.99 * len(snapshot):
        fail(f"only {len(names)} of {len(snapshot)} snapshot nets are in {args.joined}")
    absent = [name for name in names if name not in routed_index]
    if absent:
        fail(f"{len(absent)} compared nets have no routed wire, for example {absent[0]}")
    rows = [routed_index[name] for name in names]
    length = np.array([number(snapshot[name], "length_um", args.snapshot) for name in names])
    sinks = np.array([int(snapshot[name]["sinks"]) for name in names])
    kind = np.array([routed[name]["kind"] for name in names])
    cap_grt = np.array([number(joined[name], "cap_grt_fF", args.joined) for name in names])
    cap_ext = np.array([number(joined[name], "cap_ext_fF", args.joined) for name in names])
    wire_ext = np.array([number(joined[name], "wire_cap_ext_fF", args.joined) for name in names])
    delay_grt = np.array([number(joined[name], "wire_delay_grt_ps", args.joined) for name in names])
    delay_ext = np.array([number(joined[name], "wire_delay_ext_ps", args.joined) for name in names])
    wire_grt = np.array([number(snapshot[name], "wire_cap_fF", args.snapshot) for name in names])
    pin_cap = cap_ext - wire_ext
    layer_length = np.array([[number(routed[name], layer, routed_path) for layer in LAYERS] for name in names])
    routed_length = layer_length.sum(axis=1)
    dominant = np.array(LAYERS)[layer_length.argmax(axis=1)]
    cap_error = errors(cap_grt, cap_ext)
    delay_error = errors(delay_grt, np.maximum(delay_ext, 1e-6))

    # Share of each net's wire with metal one track away
    net_neighbours = neighbours[rows]
    on_track = net_neighbours.sum(axis=(1, 2, 3))
    near = net_neighbours[:, :, 0, :].sum(axis=(1, 2))
    near_share = near / np.maximum(on_track, 1e-9)
    isolated_share = net_neighbours[:, :, 3, 3].sum(axis=1) / np.maximum(on_track, 1e-9)

    out(f"RC correlation breakdown, run {args.run}")
    out("")
    out(f"Generated by scripts/rc_breakdown.sh (scripts/rc_breakdown.py) from run {args.run}: its global-route")
    out("snapshot against the final database and its extraction, both at the slow corner. Do not edit.")
    out("Error is (global route - extraction) / extraction per net, as in the RC correlation check:")
    out("the median and 90th percentile of its size and the median of its sign (bias).")
    out(f"Nets compared: {len(names)}, all routed over 20 um in global route. Near is the median share of a net's")
    out("routed wire that has metal (signal or supply) one track away on at least one side.")
    out("")

    def table(title, groups):
        out(title)
        out(f"  {'group':<22} {'nets':>6}  {'cap median':>10} {'90th':>8} {'bias':>8}   {'delay median':>12} {'90th':>8} {'bias':>8}   {'near':>5}")
        for label, mask in groups:
            near_median = f"{np.median(near_share[mask]):5.2f}" if mask.any() else "    -"
            out(f"  {label:<22} {int(mask.sum()):6d}  {grade(cap_error[mask]):>28}   {grade(delay_error[mask]):>30}   {near_median}")
        out("")

    everything = np.ones(len(names), dtype=bool)
    table("All nets", [("all", everything)])
    table("By layer holding most of the routed wire", [(layer, dominant == layer) for layer in LAYERS])
    bands = [(20, 25), (25, 50), (50, 90), (90, 200), (200, 1e9)]
    table("By global-route length (um)", [(f"{low}-{high}" if high < 1e9 else f"over {low}", (length > low) & (length <= high))
                                         for low, high in bands])
    table("By fanout", [("1", sinks == 1), ("2-3", (sinks >= 2) & (sinks <= 3)), ("4-7", (sinks >= 4) & (sinks <= 7)),
                        ("8 and more", sinks >= 8)])
    table("By net kind (scan: every sink a scan input or scan enable)", [(name, kind == name) for name in ("signal", "scan", "clock")])
    table("By share of the net's wire with metal one track away", [
        (f"{low:.1f}-{high:.1f}", (near_share >= low) & (near_share < high))
        for low, high in ((0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 0.8), (0.8, 1.01))])

    # Capacitance per um by neighbour share
    out("Wire capacitance per um by share of the net's wire with metal one track away")
    out(f"  {'share':<10} {'nets':>6}  {'estimate / grt um':>18} {'extraction / routed um':>23}")
    for low, high in ((0.0, 0.2), (0.2, 0.4), (0.4, 0.6), (0.6, 0.8), (0.8, 1.01)):
        mask = (near_share >= low) & (near_share < high)
        out(f"  {low:.1f}-{high:.1f}    {int(mask.sum()):6d}  {np.median(wire_grt[mask] / length[mask]):14.4f} fF {np.median(wire_ext[mask] / routed_length[mask]):19.4f} fF")
    out(f"  Routed length / global-route length: median {np.median(routed_length / length):.3f}, "
        f"10th {percentile(routed_length / length, 0.1):.3f}, 90th {percentile(routed_length / length, 0.9):.3f}")
    out("")

    # Worst nets by capacitance
    ratio = cap_grt / cap_ext
    worst = (length > 25) & (length <= 90) & (ratio > 1.8)
    out(f"Nets of 25 to 90 um with an estimate over 1.8 times the extraction: {int(worst.sum())}")
    if worst.any():
        out(f"  median share of their wire with metal one track away {np.median(near_share[worst]):.2f} (all nets {np.median(near_share):.2f}),"
            f" with no metal within 3 tracks on either side {np.median(isolated_share[worst]):.2f} (all nets {np.median(isolated_share):.2f})")
        out(f"  median extracted wire capacitance {np.median(wire_ext[worst] / routed_length[worst]):.4f} fF/um, estimate "
            f"{np.median(wire_grt[worst] / length[worst]):.4f} fF/um, routed / global-route length {np.median(routed_length[worst] / length[worst]):.3f}")
        centre = np.array([[float(routed[names[index]]["x_um"]), float(routed[names[index]]["y_um"])] for index in range(len(names))])
        edge = np.minimum.reduce([centre[:, 0] - die[0], centre[:, 1] - die[1], die[2] - centre[:, 0], die[3] - centre[:, 1]])
        out(f"  {int((edge[worst] < EDGE_BAND).sum())} of them are centred within {EDGE_BAND:.0f} um of the die edge "
            f"({100 * (edge < EDGE_BAND).mean():.0f}% of all compared nets are)")
        out("  kinds: " + ", ".join(f"{name} {int((kind[worst] == name).sum())}" for name in ("signal", "scan", "clock")) +
            "; layers: " + ", ".join(f"{layer} {int((dominant[worst] == layer).sum())}" for layer in LAYERS if (dominant[worst] == layer).any()))
        out("  worst ten, estimate / extraction:")
        order = np.argsort(-ratio * worst)[:10]
        for index in order:
            name = names[index]
            out(f"    {ratio[index]:5.2f}  {length[index]:6.1f} um  cap {cap_grt[index]:6.2f} / {cap_ext[index]:6.2f} fF  "
                f"near {near_share[index]:.2f}  {dominant[index]}  at ({float(routed[name]['x_um']):.0f}, {float(routed[name]['y_um']):.0f}) um  {name}")
    out("")

    # Extracted R and C per layer
    # Least squares over every routed net of more than 20 um: the net's total
    # extracted resistance or capacitance against its length on each layer
    # and its via count.
    all_names = [name for name in routed if name in resistance]
    all_lengths = np.array([[float(routed[name][layer]) for layer in LAYERS] for name in all_names])
    all_vias = np.array([[float(routed[name][f"V{index}"]) for index in range(1, 7)] for name in all_names])
    all_resistance = np.array([resistance[name] for name in all_names])
    fit = all_lengths.sum(axis=1) > 20
    matrix = np.hstack([all_lengths, all_vias])[fit]
    coefficients, *_ = np.linalg.lstsq(matrix, all_resistance[fit], rcond=None)
    residual = np.abs(matrix @ coefficients - all_resistance[fit]) / all_resistance[fit]
    wire_fit = np.array([float(joined[name]["wire_cap_ext_fF"]) for name in names])
    cap_coefficients, *_ = np.linalg.lstsq(layer_length, wire_fit, rcond=None)
    run_rc = layer_rc[run_label]
    kit_rc = layer_rc[kit_label]
    out(f"Per-layer R and C: least squares of extracted R over {int(fit.sum())} routed nets (residual median "
        f"{100 * np.median(residual):.2f}%) and of extracted wire C over the compared nets, against the layer RC")
    out(f"  {'layer':<6} {'R extracted':>12} {'run':>8} {'kit':>8}    {'C extracted':>12} {'run':>8} {'kit':>8}   {'routed um':>10}")
    for index, layer in enumerate(LAYERS):
        out(f"  {layer:<6} {coefficients[index]:9.2f} ohm {1000 * run_rc[layer][0]:8.2f} {1000 * kit_rc[layer][0]:8.2f}    "
            f"{cap_coefficients[index]:9.4f} fF {run_rc[layer][1]:8.4f} {kit_rc[layer][1]:8.4f}   {all_lengths[:, index].sum():10.0f}")
    out("  vias (ohm per via): " + ", ".join(f"V{index + 1} {coefficients[6 + index]:.1f}" for index in range(6)))

    # Rules on each net's own neighbours
    tables = rc_rules.read_rules(os.path.join(args.platform, "rcx_patterns.rules"))
    pitches = rc_rules.track_pitches(os.path.join(args.platform, rc_rules.MAKE_TRACKS),
                                     os.path.join(args.platform, rc_rules.TECH_LEF))
    rule_wire = np.zeros(len(names))
    for index, layer in enumerate(LAYERS):
        side = np.array(rc_rules.side_capacitance(tables, pitches, layer))
        rule_wire += np.einsum("nab,ab->n", net_neighbours[:, index], side[:, None] + side[None, :])
    rule_error = errors(rule_wire, wire_ext)
    out(f"  The rules' side values applied to each net's own neighbour spacing give its extracted wire capacitance with "
        f"an error of {grade(rule_error).strip()} (median, 90th, bias)")
    out("")

    # Coupling on long resistors
    out(f"Extracted coupling on the {lumping['resistors']} resistors over {LONG_RESISTOR:.0f} ohm (long wire between vias)")
    out(f"  {lumping['far']} have more of their coupling at the end away from the driver; {lumping['far_fF'] / 1000:.1f} pF sits at "
        f"those ends and {lumping['near_fF'] / 1000:.1f} pF at the driver ends")
    out("")

    # Layer assignment of global route
    grt_length = {}
    for name, row in grt_layers.items():
        lengths = dict.fromkeys(LAYERS, 0.0)
        for item in row["layer_lengths_um"].split():
            layer, value = item.split(":")
            if layer in lengths:
                lengths[layer] += float(value)
        grt_length[name] = lengths
    common = [name for name in names if name in grt_length]
    grt_matrix = np.array([[grt_length[name][layer] for layer in LAYERS] for name in common])
    routed_matrix = np.array([[float(routed[name][layer]) for layer in LAYERS] for name in common])
    same = (grt_matrix.argmax(axis=1) == routed_matrix.argmax(axis=1)).mean()
    out(f"Layer assignment, global route again on the run's placement against the routed wire ({len(common)} compared nets)")
    out("  " + "  ".join(f"{layer} {grt_matrix[:, index].sum() / routed_matrix[:, index].sum():.3f}" for index, layer in enumerate(LAYERS)) +
        "  (global route / routed length)")
    out(f"  {100 * same:.1f}% of the nets have most of their wire on the same layer in both")
    out("")

    # Estimates under each layer RC
    # The repeated global route is not the snapshot's own, so each net's
    # snapshot figures are also scaled by the ratio of its repeated estimates,
    # which assumes that both routes put the net's wire on the same layers.
    reference = estimates[run_label]
    common = [index for index, name in enumerate(names) if all(name in rows_estimate for rows_estimate in estimates.values())]
    if len(common) < 0.98 * len(names):
        fail(f"only {len(common)} of {len(names)} compared nets are over 20 um in every repeated route")
    base_wire = np.array([float(reference[names[index]]["wire_cap_fF"]) for index in common])
    base_delay = np.array([float(reference[names[index]]["wire_delay_ps"]) for index in common])
    base_cap = np.array([float(reference[names[index]]["cap_fF"]) for index in common])
    reproduced = np.abs(base_cap - cap_grt[common]) / cap_grt[common]
    out(f"Estimates from a repeated global route of the run's placement, against the same extraction (limits {MEDIAN_LIMIT:.0f}% and {P90_LIMIT:.0f}%)")
    out(f"  The repeated route gives each net's capacitance within {100 * percentile(reproduced, 0.5):.1f}% of the snapshot "
        f"at the median and {100 * percentile(reproduced, 0.9):.1f}% at the 90th percentile, with the run's layer RC.")
    out(f"  {'layer RC':<40} {'nets':>6}  {'cap median':>10} {'90th':>8} {'bias':>8}   {'delay median':>12} {'90th':>8} {'bias':>8}")
    for label, _, title in args.variant:
        rows_estimate = estimates[label]
        cap = np.array([float(rows_estimate[names[index]]["cap_fF"]) for index in common])
        wire = np.array([float(rows_estimate[names[index]]["wire_cap_fF"]) for index in common])
        delay = np.array([float(rows_estimate[names[index]]["wire_delay_ps"]) for index in common])
        out(f"  {title + ', repeated route':<40} {len(common):6d}  {grade(errors(cap, cap_ext[common])):>28}   "
            f"{grade(errors(delay, np.maximum(delay_ext[common], 1e-6))):>30}")
        scaled_cap = cap_grt[common] - wire_grt[common] + wire_grt[common] * wire / np.maximum(base_wire, 1e-9)
        scaled_delay = delay_grt[common] * delay / np.maximum(base_delay, 1e-9)
        out(f"  {title + ', snapshot scaled':<40} {len(common):6d}  {grade(errors(scaled_cap, cap_ext[common])):>28}   "
            f"{grade(errors(scaled_delay, np.maximum(delay_ext[common], 1e-6))):>30}")
    kit_c = np.array([kit_rc[layer][1] for layer in LAYERS])
    cap_floor = errors(layer_length @ kit_c + pin_cap, cap_ext)
    out(f"  Kit C on each net's routed length per layer, pins as extracted: capacitance {grade(cap_floor).strip()}")
    out("")
    out("The RC correlation and stage-margin checks on each repeated route's snapshot (all of its nets over 20 um)")
    for label, _, title in args.variant:
        out(f"  {title}:")
        for line in reports[label]:
            out(f"    {line}")
    out("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"written to {args.out}")


if __name__ == "__main__":
    main()
