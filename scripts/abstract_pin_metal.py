#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

BUCKET = 1.0  # um
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def subtract(rect, cut):
    """The parts of rect outside cut, as up to four rectangles."""
    if not overlaps(rect, cut):
        return [rect]
    x0, y0, x1, y1 = rect
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    middle_low, middle_high = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, middle_low, cut[0], middle_high))
    if cut[2] < x1:
        parts.append((cut[2], middle_low, x1, middle_high))
    return parts


def buckets(rect):
    for bx in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
        for by in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
            yield bx, by


def read_shapes(path, lines):
    pin_rects = defaultdict(list)
    obs_rects = []
    supplies = set()
    pin = layer = None
    in_obs = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            supplies.add(pin)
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
                sys.exit(f"{path}:{number + 1}: unread RECT line")
            rect = tuple(float(value) for value in match.groups())
            if in_obs:
                obs_rects.append((number, layer, rect))
            elif pin is not None:
                pin_rects[pin].append((layer, rect))
    # The supply straps cross the closed interior, so supply pins keep their own shapes only.
    for name in supplies:
        pin_rects.pop(name, None)
    if not pin_rects or not obs_rects:
        sys.exit(f"{path}: no signal pins or no obstructions found")
    return pin_rects, obs_rects


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: abstract_pin_metal.py LEF")
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    pin_rects, obs_rects = read_shapes(path, lines)

    index = defaultdict(list)
    for name, shapes in pin_rects.items():
        for layer, rect in shapes:
            for key in buckets(rect):
                index[(layer, key)].append((name, rect))

    # OBSTRUCTIONS ON PINS
    # Metal that overlaps a pin on its layer is on the pin's net in a clean layout, so the part of an
    # obstruction that lies on a pin is cut away. The top then ends its wires on the pin, not inside an
    # obstruction, and the pins stay as the layout draws them.
    clipped = {}
    for number, layer, rect in obs_rects:
        pieces = [rect]
        for key in buckets(rect):
            for name, pin_rect in index.get((layer, key), ()):
                if overlaps(rect, pin_rect):
                    pieces = [part for piece in pieces for part in subtract(piece, pin_rect)]
        if pieces != [rect]:
            clipped[number] = (layer, pieces)

    # REWRITE
    output = []
    for number, line in enumerate(lines):
        if number not in clipped:
            output.append(line)
            continue
        indent = line[:len(line) - len(line.lstrip())]
        for piece in clipped[number][1]:
            output.append(f"{indent}RECT  {piece[0]:g} {piece[1]:g} {piece[2]:g} {piece[3]:g} ;")
    open(path, "w").write("\n".join(output))
    print(f"{len(clipped)} obstruction shapes cut back from the signal pins")


if __name__ == "__main__":
    main()
