#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import defaultdict

# Pins of one bus further apart than this along the edge are listed as separate runs.
RUN_GAP_UM = 5.0
EDGE_DEPTH_UM = 1.0
SUPPLY_LAYERS = ("M8", "M9")
FULL_STRAP_SHARE = 0.9

BOX = r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"


def section(text, name):
    body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not body:
        raise ValueError(f"no {name} section")
    return body[1]


def read_pins(text, scale):
    signals = []
    supplies = defaultdict(list)
    for record in re.split(r"^\s+- ", section(text, "PINS"), flags=re.M)[1:]:
        name = record.split()[0]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", record)
        shapes = re.findall(rf"\+ LAYER (\S+) {BOX}", record)
        if not place or not shapes:
            raise ValueError(f"pin {name} has no placed shape")
        if place[3] != "N":
            raise ValueError(f"pin {name} has orientation {place[3]}")
        origin_x, origin_y = int(place[1]), int(place[2])
        boxes = [(layer, [(int(a) + origin_x) / scale, (int(b) + origin_y) / scale, (int(c) + origin_x) / scale,
                          (int(d) + origin_y) / scale]) for layer, a, b, c, d in shapes]
        if "+ SPECIAL" in record:
            supplies[name].extend(boxes)
        else:
            signals.append((name, *boxes[0]))
    return signals, supplies


# A pin reaches into the die across its edge, so its long side tells the edge even at a corner.
def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x1 - x0 > y1 - y0:
        distances = {"west": x, "east": width - x}
    else:
        distances = {"south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_DEPTH_UM:
        raise ValueError(f"pin at ({x:.3f}, {y:.3f}) is not on an edge")
    return edge


def order_of(indices, edge):
    rising = {"north": "west to east", "south": "west to east", "east": "south to north", "west": "south to north"}
    falling = {"north": "east to west", "south": "east to west", "east": "north to south", "west": "north to south"}
    if len(indices) < 2:
        return "-"
    if indices == sorted(indices):
        return rising[edge]
    if indices == sorted(indices, reverse=True):
        return falling[edge]
    return "mixed"


def pin_rows(signals, width, height):
    buses = defaultdict(list)
    for name, layer, box in signals:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, index = (match[1], int(match[2])) if match else (name, None)
        edge = edge_of(box, width, height)
        across_x = edge in ("north", "south")
        along = (box[0] + box[2]) / 2 if across_x else (box[1] + box[3]) / 2
        size = (box[2] - box[0], box[3] - box[1]) if across_x else (box[3] - box[1], box[2] - box[0])
        buses[bus].append((along, index, edge, f"{layer} {size[0]:g}x{size[1]:g}"))

    rows = []
    for bus, members in buses.items():
        edges = {member[2] for member in members}
        layers = {member[3] for member in members}
        if len(edges) > 1:
            raise ValueError(f"{bus} lies on edges {sorted(edges)}")
        members.sort()
        runs = [[members[0]]]
        for member in members[1:]:
            previous = runs[-1][-1]
            if member[0] - previous[0] > RUN_GAP_UM or member[1] is not None and abs(member[1] - previous[1]) != 1:
                runs.append([])
            runs[-1].append(member)
        for run in runs:
            indices = [member[1] for member in run]
            steps = [second[0] - first[0] for first, second in zip(run, run[1:])]
            label = bus
            if indices[0] is not None:
                label = f"{bus}[{max(indices)}:{min(indices)}]" if len(run) > 1 else f"{bus}[{indices[0]}]"
            rows.append((run[0][0], label, run[0][2], "/".join(sorted(layers)), len(run), run[0][0], run[-1][0],
                         order_of(indices, run[0][2]) if indices[0] is not None else "-",
                         steps))
    return sorted(rows, key=lambda row: (row[2], row[0]))


def strap_rows(text, supplies, width, height, scale):
    stripes = defaultdict(list)
    for net_record in re.split(r"^\s+- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        net = net_record.split()[0]
        for layer, wire_width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net_record):
            if layer not in SUPPLY_LAYERS:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            horizontal = y0 == y1
            length = abs(int(x1) - int(x0)) if horizontal else abs(int(y1) - int(y0))
            side = width if horizontal else height
            full = length / scale >= FULL_STRAP_SHARE * side
            centre = int(y0) / scale if horizontal else int(x0) / scale
            stripes[(net, layer, full)].append((centre, int(wire_width) / scale, horizontal))

    rows = []
    for (net, layer, full), found in sorted(stripes.items()):
        if not full:
            rows.append((net, layer, f"{len(found)} short pieces", "", "", "", "", ""))
            continue
        centres = sorted({centre for centre, _, _ in found})
        widths = sorted({wire_width for _, wire_width, _ in found})
        steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        direction = "x" if found[0][2] else "y"
        pinned = sum(1 for pin_layer, _ in supplies.get(net, []) if pin_layer == layer)
        rows.append((net, layer, f"{len(centres)} straps along {direction}", "/".join(f"{w:g}" for w in widths),
                     "/".join(f"{s:g}" for s in steps) or "-", f"{centres[0]:g}", f"{centres[-1]:g}", pinned))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the routed top level (11_fill.def)")
    arguments = parser.parse_args()

    try:
        with open(arguments.def_file) as source:
            text = source.read()
        scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)[1])
        die = re.search(rf"^DIEAREA {BOX} ;", text, re.M)
        width = (int(die[3]) - int(die[1])) / scale
        height = (int(die[4]) - int(die[2])) / scale
        signals, supplies = read_pins(text, scale)
        pins = pin_rows(signals, width, height)
        straps = strap_rows(text, supplies, width, height, scale)
    except (OSError, TypeError, ValueError) as error:
        print(f"pin_table: cannot read {arguments.def_file}: {error}")
        return 2
    if not pins or not straps:
        print(f"pin_table: {arguments.def_file} has no signal pins or no supply straps on {'/'.join(SUPPLY_LAYERS)}")
        return 1

    print(f"die {width:g} x {height:g} um, {len(signals)} signal pins")
    print()
    print(f"{'pins':<22} {'edge':<6} {'layer, size um':<16} {'count':>5} {'from um':>9} {'to um':>9} {'order':<15} "
          f"{'step um (least, median, most)':>30}")
    for _, label, edge, layer, count, start, end, order, steps in pins:
        step = f"{min(steps):.3f} {statistics.median(steps):.3f} {max(steps):.3f}" if steps else "-"
        print(f"{label:<22} {edge:<6} {layer:<16} {count:>5} {start:>9.3f} {end:>9.3f} {order:<15} {step:>30}")
    print()
    print(f"{'net':<4} {'layer':<6} {'straps':<20} {'width um':>9} {'pitch um':>9} {'first um':>9} {'last um':>9} "
          f"{'pin shapes':>10}")
    for net, layer, straps_text, widths, steps, first, last, pinned in straps:
        print(f"{net:<4} {layer:<6} {straps_text:<20} {widths:>9} {steps:>9} {first:>9} {last:>9} {pinned!s:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
