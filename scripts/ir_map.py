#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, nominal):
    """Cell supply pins with their static drop in percent of the supply."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (KeyError, ValueError) as fault:
                sys.exit(f"{path}: cannot read {row} ({fault})")
            drop = nominal - voltage if supply == "power" else voltage
            points.append((x, y, 100.0 * drop / nominal))
    if not points:
        sys.exit(f"{path}: no voltages")
    return numpy.array(points)


def colour(fraction):
    """Blue through green and yellow to red, for 0 to 1; white above 1."""
    stops = numpy.array([[0.0, 0, 60, 200], [0.35, 0, 170, 80], [0.7, 240, 220, 0], [1.0, 220, 0, 0]])
    rgb = numpy.empty(fraction.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = numpy.interp(fraction, stops[:, 0], stops[:, channel + 1])
    rgb[fraction > 1.0] = 255
    return rgb.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD voltage table of the sign-off IR analysis")
    parser.add_argument("--vss", required=True, help="VSS voltage table of the sign-off IR analysis")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply, V")
    parser.add_argument("--limit", type=float, default=1.5, help="drop in percent shown in red")
    parser.add_argument("--bin", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Each pixel shows the worst drop of either rail among the supply pins inside it. The VDD map is on top
    # and the VSS map below it, with a white line between.
    maps = []
    for path, supply in ((args.vdd, "power"), (args.vss, "ground")):
        points = read_drops(path, supply, args.supply)
        columns = int(points[:, 0].max() / args.bin) + 1
        rows = int(points[:, 1].max() / args.bin) + 1
        grid = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(grid, ((points[:, 1] / args.bin).astype(int), (points[:, 0] / args.bin).astype(int)),
                         points[:, 2])
        image = colour(numpy.clip(grid, 0, None) / args.limit)
        image[grid < 0] = 40
        maps.append(image[::-1])
        worst = points[points[:, 2].argmax()]
        print(f"{supply}: worst drop {worst[2]:.2f}% at {worst[0]:.1f}, {worst[1]:.1f} um, "
              f"{(points[:, 2] > args.limit).sum()} of {len(points)} pins over {args.limit}%")
    width = max(image.shape[1] for image in maps)
    padded = [numpy.pad(image, ((0, 0), (0, width - image.shape[1]), (0, 0)), constant_values=40) for image in maps]
    separator = numpy.full((4, width, 3), 255, dtype=numpy.uint8)
    write_png(args.png, numpy.concatenate([padded[0], separator, padded[1]]))


if __name__ == "__main__":
    main()
