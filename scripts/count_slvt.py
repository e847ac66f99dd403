#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)", re.I)


def masters_from_def(text):
    body = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", body[1], re.M)


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a placed DEF or a gate netlist")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    try:
        text = path.read_text(errors="replace")
        masters = masters_from_def(text) if path.suffix == ".def" else masters_from_verilog(text)
    except (OSError, ValueError) as error:
        print(f"slvt: cannot run on {path}: {error}")
        return 2

    # Taps and fill carry no function, so only logic cells are counted.
    flavours = [CELL.match(master)[1] for master in masters if CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    if not flavours:
        print(f"slvt: cannot run on {path}: no kit cells found")
        return 2

    counts = {flavour: flavours.count(flavour) for flavour in ("L", "R", "SL")}
    share = 100.0 * counts["SL"] / len(flavours)
    print(f"FIGURE slvt_cells {counts['SL']}")
    print(f"FIGURE all_cells {len(flavours)}")
    print(f"FIGURE slvt_pct {share:.2f}")
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"slvt: {verdict} ({share:.1f}% SLVT of {len(flavours)} cells, limit {SLVT_LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
