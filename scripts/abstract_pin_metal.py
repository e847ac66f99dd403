#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

BUCKET = 1.0  # um
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def touches(first, second):
    x_overlap = min(first[2], second[2]) - max(first[0], second[0])
    y_overlap = min(first[3], second[3]) - max(first[1], second[1])
    return x_overlap >= 0 and y_overlap >= 0 and (x_overlap > 0 or y_overlap > 0)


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
    # Metal that overlaps or abuts a pin on its layer is on the pin's net in a clean layout, so it joins
    # the pin's port. Shapes that touch only those shapes stay, which keeps the closed interior closed.
    moved = defaultdict(list)
    dropped = set()
    for number, layer, rect in obs_rects:
        owners = set()
        for key in buckets(rect):
            for name, pin_rect in index.get((layer, key), ()):
                if touches(rect, pin_rect):
                    owners.add(name)
        if len(owners) > 1:
            sys.exit(f"{path}:{number + 1}: obstruction on {layer} touches pins {sorted(owners)}")
        if owners:
            moved[owners.pop()].append((layer, rect))
            dropped.add(number)

    # REWRITE
    output = []
    pin = None
    port_done = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            port_done = False
        elif words == ["END"] and pin in moved and not port_done:
            for layer, rect in moved[pin]:
                output.append(f"      LAYER {layer} ;")
                output.append(f"        RECT  {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g} ;")
            port_done = True
        elif words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        if number not in dropped:
            output.append(line)
    open(path, "w").write("\n".join(output))
    print(f"{len(dropped)} obstruction shapes moved into {len(moved)} pins")


if __name__ == "__main__":
    main()
