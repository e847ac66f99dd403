#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
# LEF coordinates carry three decimals; shapes are compared in nanometres.
SCALE = 1000
BUCKET = 2000


def to_nm(values):
    return tuple(round(float(value) * SCALE) for value in values)


def parse(lines):
    """Pin shapes, the line that closes each pin's first port, and obstruction rectangles by layer."""
    pins = defaultdict(list)
    port_end = {}
    obstructions = defaultdict(list)
    pin = None
    in_port = False
    in_obs = False
    layer = None
    size = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = to_nm((words[1], words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
            port_end.setdefault(pin, index)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                raise ValueError(f"line {index + 1}: cannot read {line.strip()}")
            box = to_nm(match.groups())
            if in_obs:
                obstructions[layer].append((box, index))
            elif pin is not None:
                pins[pin].append((layer, box))
    return size, pins, port_end, obstructions


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def kept_area(parts, width):
    return sum((part[2] - part[0]) * (part[3] - part[1]) for part in parts
               if min(part[2] - part[0], part[3] - part[1]) >= width)


def subtract(box, cutter, width=0):
    """The parts of box outside cutter, as up to four rectangles.

    The parts are either slabs across the box's full width above and below the cutter, or slabs over its
    full height beside it. Pieces narrower than width are dropped later, so the cut that keeps more area
    in wider pieces is taken. Cut into slabs across, a wire on the next track that a keep-out box grazed
    by 4 nm left only pieces too thin to keep, and its whole obstruction was lost.
    """
    if not overlaps(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    across = []
    if cutter[1] > y0:
        across.append((x0, y0, x1, cutter[1]))
    if cutter[3] < y1:
        across.append((x0, cutter[3], x1, y1))
    middle_y0 = max(y0, cutter[1])
    middle_y1 = min(y1, cutter[3])
    if cutter[0] > x0:
        across.append((x0, middle_y0, cutter[0], middle_y1))
    if cutter[2] < x1:
        across.append((cutter[2], middle_y0, x1, middle_y1))
    beside = []
    if cutter[0] > x0:
        beside.append((x0, y0, cutter[0], y1))
    if cutter[2] < x1:
        beside.append((cutter[2], y0, x1, y1))
    middle_x0 = max(x0, cutter[0])
    middle_x1 = min(x1, cutter[2])
    if cutter[1] > y0:
        beside.append((middle_x0, y0, middle_x1, cutter[1]))
    if cutter[3] < y1:
        beside.append((middle_x0, cutter[3], middle_x1, y1))
    return beside if kept_area(beside, width) > kept_area(across, width) else across


def subtract_all(box, cutters, width=0):
    pieces = [box]
    for cutter in cutters:
        pieces = [part for piece in pieces for part in subtract(piece, cutter, width)]
        if not pieces:
            break
    return pieces


def buckets(box):
    for x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield x, y


def read_rows(path, count):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != count:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()}")
            yield fields


def read_net_shapes(path, size, band):
    """Each boundary net's own metal within the edge band, by pin, as the flow wrote it in microns."""
    inner = (band, band, size[0] - band, size[1] - band)
    shapes = defaultdict(list)
    for pin, layer, *box in read_rows(path, 6):
        for piece in subtract(to_nm(box), inner):
            shapes[pin].append((layer, piece))
    return shapes


def read_rules(path):
    """Each routing layer's minimum width, direction and end-of-line keep-out from the technology LEF."""
    widths = {}
    directions = {}
    keepouts = {}
    layer = None
    with open(path) as handle:
        text = handle.read()
    for line in text.split("\n"):
        words = line.replace('"', " ").split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer is None:
            continue
        elif len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * SCALE)
        elif len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1]
        elif "EOLKEEPOUT" in words and "EXTENSION" in words:
            at = words.index("EXTENSION")
            # Rounded up, since a keep-out of 24.25 nm taken as 24 nm missed a piece 0.25 nm inside it.
            keepouts[layer] = tuple(math.ceil(float(value) * SCALE - 1e-6) for value in words[at + 1:at + 4])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths, directions, keepouts


def keepout_boxes(shapes, size, direction, extension):
    """The end-of-line keep-out at the inner end of a pin's metal on its layer.

    shapes are the pin's rectangles on one layer, the first being the port's own; the run along the
    track through it ends on the block's edge at one side and inside the block at the other. The
    keep-out is cleared on the pin's own track and to both sides over its whole length, and the real
    shapes of other nets within it are put back afterwards.
    """
    backward, side, forward = extension
    # The routing check reaches as far beside a pin's inner end as ahead of it. On M6 an obstruction 40 nm
    # beside the end of ebus_out_line[161] was still a fault, and one 48 nm beside it was not (run top_s19b).
    side = max(side, forward)
    first = shapes[0]
    if direction == "HORIZONTAL":
        low, high = first[1], first[3]
        run = [box for box in shapes if box[1] < high and low < box[3]]
        start, end = min(box[0] for box in run), max(box[2] for box in run)
        if start <= 0:
            return [(end - backward, low - side, end + forward, high + side)]
        if end >= size[0]:
            return [(start - forward, low - side, start + backward, high + side)]
    else:
        low, high = first[0], first[2]
        run = [box for box in shapes if box[0] < high and low < box[2]]
        start, end = min(box[1] for box in run), max(box[3] for box in run)
        if start <= 0:
            return [(low - side, end - backward, high + side, end + forward)]
        if end >= size[1]:
            return [(low - side, start - forward, high + side, start + backward)]
    return []


def read_cuts(path, size, band):
    """Via cuts of every net within the edge band, by layer, as the flow wrote them in microns."""
    inner = (band, band, size[0] - band, size[1] - band)
    cuts = defaultdict(set)
    for layer, *values in read_rows(path, 5):
        box = to_nm(values)
        if not (inner[0] <= box[0] and inner[1] <= box[1] and box[2] <= inner[2] and box[3] <= inner[3]):
            cuts[layer].add(box)
    return cuts


def read_metal(path, size, band):
    """Every net's metal within the edge band by layer, with the pin of a net that has one pin, else "-"."""
    inner = (band, band, size[0] - band, size[1] - band)
    metal = defaultdict(list)
    for pin, layer, *values in read_rows(path, 6):
        box = to_nm(values)
        if not (inner[0] <= box[0] and inner[1] <= box[1] and box[2] <= inner[2] and box[3] <= inner[3]):
            metal[layer].append((pin, box))
    return metal


def format_rect(box):
    return "        RECT  " + " ".join(f"{value / SCALE:g}" for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--nets", help="boundary nets' shapes: pin, layer and rectangle in microns a line")
    parser.add_argument("--tech", help="technology LEF, for the layers' widths, directions and end-of-line rules")
    parser.add_argument("--cuts", help="via cuts within the edge band: layer and rectangle in microns a line")
    parser.add_argument("--metal", help="every net's metal within the edge band: pin or -, layer and rectangle a line")
    parser.add_argument("--band", type=float, default=2.0, help="edge band of the abstract in microns")
    parser.add_argument("--out", help="written in place when not given")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    size, pins, port_end, obstructions = parse(lines)
    if size is None:
        sys.exit(f"{args.lef}: no SIZE")
    if not pins:
        sys.exit(f"{args.lef}: no pin shapes")
    if not obstructions:
        sys.exit(f"{args.lef}: no obstructions")

    # The abstract repeats each pin's metal, and the partition's wire that leaves the pin, as obstructions.
    # The top's router then takes a wire that ends on the pin for one that ends against a foreign shape,
    # and the end-of-line keep-out rule failed at nearly every partition pin (9,818 faults in run top_final,
    # and still 1,616 with only the shapes inside pins left out, run top_release). Each pin's own net
    # within the edge band therefore joins the pin's port and leaves the obstructions. Other nets' metal
    # stays, since neighbouring pins' wires touch in the merged obstruction shapes.
    extra = defaultdict(list)
    widths = {}
    directions = {}
    keepouts = {}
    if args.nets and not args.tech:
        sys.exit("--nets needs --tech")
    if bool(args.tech) != bool(args.metal):
        sys.exit("--tech and --metal go together, since the keep-outs are cleared of real shapes too")
    if args.tech:
        widths, directions, keepouts = read_rules(args.tech)
        if not widths or not keepouts:
            sys.exit(f"{args.tech}: no layer widths or end-of-line keep-out rules")
    if args.nets:
        net_shapes = read_net_shapes(args.nets, size, round(args.band * SCALE))
        unknown = sorted(set(net_shapes) - set(pins))
        if unknown:
            sys.exit(f"{args.nets}: shapes of {len(unknown)} pins that the abstract lacks, first {unknown[0]}")
        # Only the metal that continues the pin on its own layer joins the port. Wires on other layers
        # would let the top's router take the pin deep inside the partition's edge band (21 end-of-line
        # faults on M3 at the east edge of u_port7, run top_rows).
        for pin, shapes in net_shapes.items():
            joined = list(pins[pin])
            left = [shape for shape in shapes if any(shape[0] == layer for layer, _ in joined)]
            grown = True
            while grown:
                grown = False
                for shape in list(left):
                    if any(shape[0] == layer and touches(shape[1], box) for layer, box in joined):
                        joined.append(shape)
                        extra[pin].append(shape)
                        left.remove(shape)
                        grown = True
    cutters = defaultdict(lambda: defaultdict(list))
    for pin, shapes in pins.items():
        for layer, box in shapes + extra.get(pin, []):
            for key in buckets(box):
                cutters[layer][key].append(box)

    # The obstructions are bloated, and so reach into the end-of-line keep-out at the inner end of each pin's
    # metal. A top wire that ends on the pin then failed the keep-out rule against them (558 faults in run
    # top_round2, and 14 in run top_s17h, where a bloated via pad of the next track touched the pin's side).
    # The keep-out is cleared of obstructions on the pin's layer, and the real shapes of other nets within it
    # go back in: cut back without them, a wire's end beside a pin of run partition_s17a was lost from the
    # abstract, and the top's router put a via 28 nm from it (M6 spacing, run top_s17h).
    cleared = 0
    restored = set()
    if keepouts:
        metal = read_metal(args.metal, size, round(args.band * SCALE))
        if not metal:
            sys.exit(f"{args.metal}: no metal in the edge band")
        ports = defaultdict(list)
        for pin, shapes in pins.items():
            for layer, box in shapes + extra.get(pin, []):
                ports[layer].append(box)
        for pin, shapes in pins.items():
            layer = shapes[0][0]
            if layer not in keepouts or layer not in directions:
                continue
            own = [box for shape_layer, box in shapes + extra.get(pin, []) if shape_layer == layer]
            boxes = keepout_boxes(own, size, directions[layer], keepouts[layer])
            for box in boxes:
                for key in buckets(box):
                    cutters[layer][key].append(box)
                # A shape that touches a port is that pin's own net.
                for owner, shape in metal.get(layer, []):
                    if owner != pin and overlaps(shape, box) and not any(touches(shape, port) for port in ports[layer]):
                        restored.add((layer, shape))
            cleared += 1 if boxes else 0

    replaced = {}
    cut = 0
    for layer, shapes in obstructions.items():
        for box, index in shapes:
            near = {cutter for key in buckets(box) for cutter in cutters[layer].get(key, [])}
            near = [cutter for cutter in near if overlaps(box, cutter)]
            if not near:
                continue
            # What is left of a shape narrower than the layer allows is the edge of the pin's own metal
            # in the merged obstruction, not a wire of another net.
            pieces = subtract_all(box, sorted(near), widths.get(layer, 0))
            if layer in widths:
                pieces = [piece for piece in pieces if min(piece[2] - piece[0], piece[3] - piece[1]) >= widths[layer]]
            replaced[index] = pieces
            cut += 1

    added = defaultdict(list)
    for pin, shapes in extra.items():
        by_layer = defaultdict(list)
        for layer, box in shapes:
            by_layer[layer].append(box)
        for layer in sorted(by_layer):
            added[port_end[pin]].append(f"      LAYER {layer} ;")
            added[port_end[pin]].extend(format_rect(box) for box in sorted(set(by_layer[layer])))

    end = max(index for _, index in (entry for shapes in obstructions.values() for entry in shapes)) + 1
    if lines[end].split() != ["END"]:
        sys.exit(f"{args.lef}: obstructions do not end at line {end + 1}")
    for layer in sorted({layer for layer, _ in restored}):
        added[end].append(f"      LAYER {layer} ;")
        added[end].extend(format_rect(box) for box in sorted(box for shape_layer, box in restored if shape_layer == layer))

    # The abstract has no cut layers, so the top's router put a V5 cut beside one of ours in run top_round2.
    cut_count = 0
    if args.cuts:
        cuts = read_cuts(args.cuts, size, round(args.band * SCALE))
        if not cuts:
            sys.exit(f"{args.cuts}: no via cuts in the edge band")
        for layer in sorted(cuts):
            added[end].append(f"      LAYER {layer} ;")
            added[end].extend(format_rect(box) for box in sorted(cuts[layer]))
            cut_count += len(cuts[layer])

    output = []
    for index, line in enumerate(lines):
        if index in added:
            output.extend(added[index])
        if index in replaced:
            indent = line[:len(line) - len(line.lstrip())]
            output.extend(indent + format_rect(box).lstrip() for box in replaced[index])
        else:
            output.append(line)
    with open(args.out or args.lef, "w") as handle:
        handle.write("\n".join(output))
    pieces = sum(len(boxes) for boxes in replaced.values())
    print(f"{args.lef}: {cut} obstruction shapes cut back to {pieces} pieces clear of their pins' nets, "
          f"{sum(len(shapes) for shapes in extra.values())} net shapes added to {len(extra)} ports, "
          f"{cleared} pin ends' keep-outs cleared, {len(restored)} real shapes put back in them, {cut_count} via cuts added")


if __name__ == "__main__":
    main()
