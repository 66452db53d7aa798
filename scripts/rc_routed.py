# Routed wires by layer and neighbour spacing

import csv
import os
import sys
import time

import numpy as np
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_PINS = {"SI", "SE"}
NEIGHBOUR_CLASSES = 4


def say(message):
    print(f"rc_routed: {message}", flush=True)


for name in ("RC_ROUTED_ODB", "RC_OUT_DIR"):
    if not os.environ.get(name):
        print(f"rc_routed: FAIL {name} is not set", file=sys.stderr)
        sys.exit(1)
odb_path = os.environ["RC_ROUTED_ODB"]
folder = os.environ["RC_OUT_DIR"]
if not os.path.isfile(odb_path):
    print(f"rc_routed: FAIL {odb_path} cannot be read", file=sys.stderr)
    sys.exit(1)
os.makedirs(folder, exist_ok=True)

# Read the routed database
start = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
say(f"read {odb_path} in {time.time() - start:.0f} s, {dbu} units per um")
cuts = [layer for layer in tech.getLayers() if layer.getType() == "CUT"]
say("via resistance in the database: " + ", ".join(f"{layer.getName()} {layer.getResistance():.1f} ohm" for layer in cuts))

decoder = odb.dbWireDecoder()
ops = odb.dbWireDecoder
layer_index = {name: index for index, name in enumerate(LAYERS)}

# Decode every signal wire
start = time.time()
net_rows = []
segments = {name: [] for name in SIGNAL_LAYERS}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    net_id = len(net_rows)
    lengths = [0] * len(LAYERS)
    vias = [0] * len(LAYERS)
    layer = None
    previous = None
    points = {}
    xs, ys = [], []
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == ops.END_DECODE:
            break
        if op == ops.PATH:
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (ops.JUNCTION, ops.SHORT, ops.VWIRE):
            layer = decoder.getLayer().getName()
            previous = points.get(decoder.getJunctionValue())
        elif op in (ops.POINT, ops.POINT_EXT):
            point = decoder.getPoint() if op == ops.POINT else decoder.getPoint_ext()[:2]
            x, y = point[0], point[1]
            points[decoder.getJunctionId()] = (x, y)
            xs.append(x)
            ys.append(y)
            if previous is not None and layer in layer_index:
                px, py = previous
                lengths[layer_index[layer]] += abs(x - px) + abs(y - py)
                if layer in segments and (x == px) != (y == py):
                    segments[layer].append((net_id, px, py, x, y))
            previous = (x, y)
        elif op in (ops.VIA, ops.TECH_VIA):
            via = decoder.getTechVia() if op == ops.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer().getName()
            if bottom in layer_index:
                vias[layer_index[bottom]] += 1
            layer = decoder.getLayer().getName()
            if previous is not None:
                points[decoder.getJunctionId()] = previous

    sinks = []
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            sinks.append(iterm.getMTerm().getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            sinks.append(bterm.getName())
    if net.getSigType() == "CLOCK":
        kind = "clock"
    elif sinks and all(name in SCAN_PINS or name.startswith("scan_out") for name in sinks):
        kind = "scan"
    else:
        kind = "signal"
    centre = [(min(values) + max(values)) / 2 / dbu if values else 0.0 for values in (xs, ys)]
    net_rows.append([net.getName(), kind, len(sinks)] + [length / dbu for length in lengths] + vias[:8] + centre)
say(f"decoded {len(net_rows)} nets in {time.time() - start:.0f} s")

with open(os.path.join(folder, "routed_nets.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "kind", "sinks"] + LAYERS + [f"V{index}" for index in range(1, 9)] + ["x_um", "y_um"])
    for row in net_rows:
        writer.writerow(row[:3] + [f"{value:.3f}" for value in row[3:12]] + row[12:20] + [f"{value:.1f}" for value in row[20:]])

# Collect supply shapes as neighbours
supply = {name: [] for name in SIGNAL_LAYERS}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            name = box.getTechLayer().getName()
            if name in supply:
                supply[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Measure neighbour spacing on each layer
# Each layer is rastered on its own tracks, and every wire cell is given the
# distance in tracks to the nearest metal on each side (1 to 3, or 4 for none).
area = block.getDieArea()
shares = []
per_net = np.zeros((len(net_rows), len(SIGNAL_LAYERS), NEIGHBOUR_CLASSES, NEIGHBOUR_CLASSES))
for index, name in enumerate(SIGNAL_LAYERS):
    layer = tech.findLayer(name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    tracks = np.array(grid.getGridY() if horizontal else grid.getGridX())
    pitch = int(np.median(np.diff(tracks)))
    step = pitch // 2
    span = (area.xMax() if horizontal else area.yMax()) // step + 2
    occupied = np.zeros((len(tracks) + 8, span), dtype=bool)
    owner = np.full((len(tracks) + 8, span), -1, dtype=np.int32)

    def track_of(coordinate):
        return np.clip(np.searchsorted(tracks, coordinate - pitch // 2), 0, len(tracks) - 1) + 4

    rows = np.array(segments[name], dtype=np.int64).reshape(-1, 5)
    along = rows[:, 2] == rows[:, 4] if horizontal else rows[:, 1] == rows[:, 3]
    rows = rows[along]
    if horizontal:
        cross, low, high = rows[:, 2], np.minimum(rows[:, 1], rows[:, 3]), np.maximum(rows[:, 1], rows[:, 3])
    else:
        cross, low, high = rows[:, 1], np.minimum(rows[:, 2], rows[:, 4]), np.maximum(rows[:, 2], rows[:, 4])
    track_rows = track_of(cross)
    for net_id, track, first, last in zip(rows[:, 0], track_rows, low // step, high // step):
        occupied[track, first:last] = True
        owner[track, first:last] = net_id
    for x0, y0, x1, y1 in supply[name]:
        if horizontal:
            first_track, last_track, first, last = track_of(y0 + pitch // 2), track_of(y1 - pitch // 2), x0 // step, x1 // step
        else:
            first_track, last_track, first, last = track_of(x0 + pitch // 2), track_of(x1 - pitch // 2), y0 // step, y1 // step
        occupied[first_track:last_track + 1, first:last + 1] = True

    sides = []
    for direction in (-1, 1):
        distance = np.full(occupied.shape, NEIGHBOUR_CLASSES, dtype=np.int8)
        for offset in (3, 2, 1):
            distance[np.roll(occupied, -direction * offset, axis=0)] = offset
        sides.append(distance)
    cells = owner >= 0
    left = sides[0][cells] - 1
    right = sides[1][cells] - 1
    owners = owner[cells]
    counts = np.zeros((NEIGHBOUR_CLASSES, NEIGHBOUR_CLASSES))
    np.add.at(counts, (np.minimum(left, right), np.maximum(left, right)), 1)
    np.add.at(per_net, (owners, index, np.minimum(left, right), np.maximum(left, right)), step / dbu)
    total = counts.sum()
    shares.append((name, pitch / dbu, total * step / dbu, counts / max(total, 1)))
    say(f"{name}: pitch {pitch / dbu:.3f} um, {total * step / dbu:.0f} um of wire on tracks, "
        f"{100 * counts[0].sum() / max(total, 1):.1f}% with a neighbour at one pitch")

with open(os.path.join(folder, "neighbours.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["layer", "pitch_um", "length_um", "near_side_tracks", "far_side_tracks", "share"])
    for name, pitch, length, table in shares:
        for near in range(NEIGHBOUR_CLASSES):
            for far in range(near, NEIGHBOUR_CLASSES):
                writer.writerow([name, f"{pitch:.3f}", f"{length:.0f}", near + 1, far + 1, f"{table[near, far]:.5f}"])
np.save(os.path.join(folder, "net_neighbours.npy"), per_net)
with open(os.path.join(folder, "die.txt"), "w") as handle:
    handle.write(f"{area.xMin() / dbu} {area.yMin() / dbu} {area.xMax() / dbu} {area.yMax() / dbu}\n")
say("done")
