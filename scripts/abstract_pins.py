#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def parse(lines):
    """Pin shapes and obstruction shapes by layer, with the line index of each obstruction rectangle."""
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                raise ValueError(f"line {index + 1}: cannot read {line.strip()}")
            box = tuple(float(value) for value in match.groups())
            if in_obs:
                obstructions.setdefault(layer, []).append((box, index))
            elif pin is not None:
                pins.setdefault(layer, []).append(box)
    return pins, obstructions


def inside(shape, box):
    return (shape[0] >= box[0] - 1e-6 and shape[1] >= box[1] - 1e-6 and
            shape[2] <= box[2] + 1e-6 and shape[3] <= box[3] + 1e-6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--out", help="written in place when not given")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")
    pins, obstructions = parse(lines)
    if not pins:
        sys.exit(f"{args.lef}: no pin shapes")
    if not obstructions:
        sys.exit(f"{args.lef}: no obstructions")

    # The abstract repeats each pin's own metal as an obstruction. The top's router then takes a wire that
    # ends on the pin for one that ends against a foreign shape, and the end-of-line keep-out rule fails at
    # nearly every partition pin (9,818 faults in run top_final). An obstruction that lies wholly inside a
    # pin on its layer is that pin's metal, so it goes; every other shape stays.
    dropped = set()
    for layer, shapes in obstructions.items():
        for shape, index in shapes:
            if any(inside(shape, box) for box in pins.get(layer, [])):
                dropped.add(index)

    with open(args.out or args.lef, "w") as handle:
        handle.write("\n".join(line for index, line in enumerate(lines) if index not in dropped))
    print(f"{args.lef}: {len(dropped)} obstruction shapes inside pins left out")


if __name__ == "__main__":
    main()
