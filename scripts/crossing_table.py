#!/usr/bin/env python3

import argparse
import sys

DELAY_LIMIT = 700.0
SPREAD_LIMIT = 150.0
HEADER = ["bus", "launch_clock", "capture_clock", "bits", "delay_min", "delay_max", "spread"]


def read_corner(path, problems):
    rows = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return rows
    if not lines or lines[0].split("\t") != HEADER:
        problems.append(f"{path}: header is not {' '.join(HEADER)}")
        return rows
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            bus, launch, capture, bits, delay_min, delay_max, spread = fields
            rows[bus] = (launch, capture, int(bits), float(delay_min), float(delay_max), float(spread))
        except ValueError:
            problems.append(f"{path} line {number}: cannot read '{line}'")
    if not rows:
        problems.append(f"{path}: no bus")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Join the slow and fast Gray bus tables into the crossing report.")
    parser.add_argument("slow")
    parser.add_argument("fast")
    arguments = parser.parse_args()

    problems = []
    slow = read_corner(arguments.slow, problems)
    fast = read_corner(arguments.fast, problems)
    if slow and fast and slow.keys() != fast.keys():
        problems.append(f"the corners found different buses: {sorted(slow.keys() ^ fast.keys())}")

    print(f"Gray bus crossings: delay limit {DELAY_LIMIT:.0f} ps, spread limit {SPREAD_LIMIT:.0f} ps\n")
    rule = f"{'=' * 52} {'=' * 13} {'=' * 13} {'=' * 4} {'=' * 9} {'=' * 9} {'=' * 9} {'=' * 9}"
    print(rule)
    print(f"{'Bus':52} {'Launch':13} {'Capture':13} {'Bits':>4} {'SS delay':>9} {'SS sprd':>9} {'FF delay':>9} {'FF sprd':>9}")
    print(rule)
    for bus in sorted(slow):
        if bus not in fast:
            continue
        launch, capture, bits, _, slow_delay, slow_spread = slow[bus]
        _, _, fast_bits, _, fast_delay, fast_spread = fast[bus]
        print(f"{bus:52} {launch:13} {capture:13} {bits:4d} {slow_delay:9.1f} {slow_spread:9.1f} {fast_delay:9.1f} {fast_spread:9.1f}")
        if min(bits, fast_bits) < 2:
            problems.append(f"{bus}: fewer than 2 bits")
        for corner, delay, spread in (("slow", slow_delay, slow_spread), ("fast", fast_delay, fast_spread)):
            if delay > DELAY_LIMIT:
                problems.append(f"{bus}: {corner} delay {delay:.1f} ps over {DELAY_LIMIT:.0f} ps")
            if spread > SPREAD_LIMIT:
                problems.append(f"{bus}: {corner} spread {spread:.1f} ps over {SPREAD_LIMIT:.0f} ps")
    print(rule)

    for problem in problems:
        print(f"FAIL {problem}")
    print("FAILED" if problems else f"PASSED: {len(slow)} buses at both corners")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
