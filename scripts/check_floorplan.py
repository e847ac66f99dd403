#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION_TARGET = {"mtna_port": 68.0, "mtna_top": 62.0}
UTILIZATION_TOLERANCE = 1.0      # percentage points, at the floorplan after the scan swap
ASPECT_RATIO = 4.5
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
CHAIN_LIMIT = 2000
MAX_REPEATERS = 64              # buffers and inverters between two stages of a chain, or at its ends
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Partition pins by group: edge and allowed layers.
PORT_PINS = [
    (r"(rx|tx)_(data|ctrl)\[\d+\]|port_rx_(clk|rst_n)", "north", {"M5"}),
    (r"ibus_in_.*|ebus_out_.*", "west", {"M4", "M6"}),
    (r"ibus_out_.*|ebus_in_.*", "east", {"M4", "M6"}),
    (r".*", "south", {"M5"}),
]

TOP_PINS = [
    (r"port\d_.*", "north", None),
    (r"mtn\d_.*", "east", None),
    (r".*", "south", None),
]

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)", re.I)


class CheckError(Exception):
    pass


# INPUT READERS
def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match[2]
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
                classes[match[1]] = kind[1] if kind else "CORE"
    if not sizes:
        raise CheckError("no MACRO with a SIZE in the LEF files given")
    return sizes, classes


def sections(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in match[1].split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = [(int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale)
            for x, y, count_x, step_x in re.findall(
                r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    design["rows"] = rows

    components = {}
    for item in sections(text, "COMPONENTS"):
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components[head[1]] = {"master": head[2], "placed": place is not None,
                               "x": int(place[2]) / scale if place else 0.0,
                               "y": int(place[3]) / scale if place else 0.0,
                               "orient": place[4] if place else None}
    design["components"] = components

    pins = {}
    for item in sections(text, "PINS"):
        head = re.match(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        wide = shape is not None and abs(int(shape[3]) - int(shape[1])) > abs(int(shape[4]) - int(shape[2]))
        pins[head[1].replace("\\", "")] = {
            "across": "east-west" if wide else "north-south",
            "layer": layer[1] if layer else None,
            "x": int(place[2]) / scale if place else None,
            "y": int(place[3]) / scale if place else None,
            "net": re.search(r"\+\s+NET\s+(\S+)", item)[1] if "+ NET" in item else head[1],
        }
    design["pins"] = pins

    nets = {}
    for item in sections(text, "NETS"):
        head = re.match(r"-\s+(\S+)", item)
        body = item.split("+", 1)[0]
        nets[head[1]] = {"terms": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body),
                         "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", item))}
    design["nets"] = nets

    design["special_layers"] = set()
    for item in sections(text, "SPECIALNETS"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\b", item))
    return design


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match[1]] = match[2].strip("{}")
    return settings


def layer_index(name):
    if name not in LAYERS:
        raise CheckError(f"unknown layer {name}")
    return LAYERS.index(name)


def upper_layer(span):
    return span.split("-")[-1]


# CHECKS
def utilization_of(design, sizes):
    x_values = [row[0] for row in design["rows"]] + [row[0] + row[2] * row[3] for row in design["rows"]]
    y_values = [row[1] for row in design["rows"]]
    if not design["rows"]:
        raise CheckError("the DEF has no rows, so the core area is unknown")
    row_height = min((b - a for a, b in zip(sorted(set(y_values)), sorted(set(y_values))[1:])), default=0.27)
    core_area = (max(x_values) - min(x_values)) * (max(y_values) + row_height - min(y_values))

    cell_area = 0.0
    block_area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master == "mtna_port":
            block_area += width * height
        else:
            cell_area += width * height
    if missing:
        raise CheckError(f"no LEF size for {', '.join(sorted(missing)[:5])}")

    return 100.0 * cell_area / (core_area - block_area)


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(maxsplit=1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


# A miss of the starting utilization passes only while signoff/pending lists it with the same figure (its
# first percentage, to one decimal), and a row that names no miss is a fault, so that the row goes once the
# target is met again.
def check_utilization(level, start, placed, sizes, pending, failures, figures):
    utilization = utilization_of(start, sizes)
    target = UTILIZATION_TARGET[level]
    key = f"{level}_starting_utilization"
    figures["starting_utilization_pct"] = round(utilization, 2)
    figures["placed_utilization_pct"] = round(utilization_of(placed, sizes), 2)
    off_target = abs(utilization - target) > UTILIZATION_TOLERANCE
    listed = re.search(r"(\d+(?:\.\d+)?)%", pending.get(key, ""))
    if off_target and listed and f"{utilization:.1f}" == f"{float(listed[1]):.1f}":
        print(f"pending: starting utilization {utilization:.1f}% is off the {target:.0f}% target "
              f"by more than {UTILIZATION_TOLERANCE} points (row {key})")
    elif off_target and key in pending:
        failures.append(f"starting utilization {utilization:.1f}% is off the {target:.0f}% target, and the pending "
                        f"row {key} gives {listed[1] + '%' if listed else 'no figure'}")
    elif off_target:
        failures.append(f"starting utilization {utilization:.1f}% is off the {target:.0f}% target "
                        f"by more than {UTILIZATION_TOLERANCE} points")
    elif key in pending:
        failures.append(f"the pending row {key} names no miss: starting utilization {utilization:.1f}%")
    if level == "mtna_top":
        die = placed["die"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        figures["aspect_ratio"] = round(aspect, 3)
        if abs(aspect / ASPECT_RATIO - 1.0) > ASPECT_TOLERANCE:
            failures.append(f"the outline is {aspect:.3f}:1, not {ASPECT_RATIO}:1")


def check_macros(level, design, sizes, classes, failures):
    blocks, rams = [], []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master, "CORE") != "BLOCK":
            continue
        if not component["placed"]:
            failures.append(f"macro {name} is not placed")
            continue
        width, height = sizes[master]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        # Partitions are never flipped; an SRAM may be mirrored about its vertical axis to face its pair partner.
        allowed = {"N"} if master == "mtna_port" else {"N", "FN"}
        if component["orient"] not in allowed:
            failures.append(f"macro {name} is placed {component['orient']}, not {' or '.join(sorted(allowed))}")
        (blocks if master == "mtna_port" else rams).append((name, box))

    placed = blocks + rams
    for index, (name, box) in enumerate(placed):
        for other, other_box in placed[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.append(f"macros {name} and {other} overlap")

    if level == "mtna_port" and placed:
        failures.append(f"the partition holds macros: {', '.join(name for name, _ in placed[:3])}")
    if level == "mtna_top":
        if len(blocks) != 8:
            failures.append(f"{len(blocks)} partitions are placed, not 8")
        east_edge = max((box[2] for _, box in blocks), default=design["die"][0])
        for name, box in rams:
            if box[0] < east_edge:
                failures.append(f"macro {name} starts at x {box[0]:.2f}, west of the east block at {east_edge:.2f}")
        ordered = sorted(blocks, key=lambda item: item[1][0])
        for (name, box), (other, other_box) in zip(ordered, ordered[1:]):
            channel = other_box[0] - box[2]
            if channel > CHANNEL_LIMIT_UM:
                failures.append(f"channel between {name} and {other} is {channel:.2f} um, over {CHANNEL_LIMIT_UM:.0f} um")
        expected = [f"u_port{index}" for index in range(len(ordered))]
        if [name.replace("\\", "") for name, _ in ordered] != expected:
            failures.append("partitions are not in port order from west to east")


def check_keepouts(design, sizes, classes, halo, failures):
    rings = []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master, "CORE") == "BLOCK" and master != "mtna_port":
            width, height = sizes[master]
            rings.append((name, component["x"] - halo, component["y"] - halo,
                          component["x"] + width + halo, component["y"] + height + halo))
    intruders = []
    for name, component in design["components"].items():
        master = component["master"]
        if classes.get(master, "CORE") == "BLOCK" or PHYSICAL_ONLY.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        left, bottom = component["x"], component["y"]
        for ring_name, ring_left, ring_bottom, ring_right, ring_top in rings:
            if left < ring_right and ring_left < left + width and bottom < ring_top and ring_bottom < bottom + height:
                intruders.append(f"cell {name} lies in the keep-out of {ring_name}")
                break
    failures.extend(intruders)


def edge_of(pin, die):
    # A pin's long side runs into the die, which tells its edge apart at a corner.
    if pin["across"] == "east-west":
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"]}
    else:
        distances = {"south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(level, design, top_layer, failures):
    rules = PORT_PINS if level == "mtna_port" else TOP_PINS
    die = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["x"] is None or pin["layer"] is None:
            wrong.append(f"{name} is not placed")
            continue
        for pattern, edge, layers in rules:
            if re.fullmatch(pattern, name):
                break
        found = edge_of(pin, die)
        if found != edge:
            wrong.append(f"{name} on the {found} edge, not {edge}")
        if layers and pin["layer"] not in layers:
            wrong.append(f"{name} on {pin['layer']}, not {'/'.join(sorted(layers))}")
        if layer_index(pin["layer"]) > layer_index(top_layer):
            wrong.append(f"{name} on {pin['layer']}, above {top_layer}")
    failures.extend(f"pin {text}" for text in wrong)

    if level == "mtna_top":
        spans = {}
        for name, pin in design["pins"].items():
            match = re.match(r"port(\d)_", name)
            if match and pin["x"] is not None:
                low, high = spans.get(int(match[1]), (pin["x"], pin["x"]))
                spans[int(match[1])] = (min(low, pin["x"]), max(high, pin["x"]))
        ordered = [spans[port] for port in sorted(spans)]
        if any(first[1] > second[0] for first, second in zip(ordered, ordered[1:])):
            failures.append("client pins are not in port order from west to east")


def check_layers(design, settings, limits, failures):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer", top_layer)
    if not top_layer:
        raise CheckError("the limits give no routing top_layer")
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            raise CheckError(f"the flow settings have no {key}")
        upper = upper_layer(settings[key])
        if layer_index(upper) > layer_index(top_layer):
            failures.append(f"{key} {settings[key]} reaches above {top_layer}")
    for name, net in design["nets"].items():
        above = [layer for layer in net["layers"] if layer_index(layer) > layer_index(top_layer)]
        if above:
            failures.append(f"net {name} is routed on {', '.join(sorted(above))}, above {top_layer}")
    above = [layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_layer)]
    if above:
        failures.append(f"supply wires on {', '.join(sorted(above))}, above {supply_layer}")
    return top_layer


def next_stage(net, end, loads, components, output_net, depth=0):
    """The next scan flop or lockup latch behind net, looking through buffers and inverters, or "end"."""
    if net == end:
        return "end"
    terms = loads.get(net, [])
    for instance, pin in terms:
        master = components.get(instance, {}).get("master", "")
        if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith(("DLL", "DHL"))):
            return instance
    if depth == MAX_REPEATERS:
        return None
    for instance, pin in terms:
        master = components.get(instance, {}).get("master", "")
        if pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")):
            found = next_stage(output_net.get(instance), end, loads, components, output_net, depth + 1)
            if found:
                return found
    return None


def check_scan(design, settings, failures, figures):
    if "scan_chains" not in settings:
        raise CheckError("the flow settings have no scan_chains")
    expected = int(settings["scan_chains"])
    components = design["components"]

    loads = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["terms"]:
            loads.setdefault(net_name, []).append((instance, pin))
    output_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["terms"]:
            if instance != "PIN" and pin in ("QN", "Q", "Y"):
                output_net[instance] = net_name
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    lengths = []
    first_stage = re.compile(r"(^|\.)stage1(\\?\[\d+\\?\])?(\$.*)?$")
    for chain in range(expected):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            failures.append(f"scan chain {chain} has no scan_in or scan_out pin")
            continue
        net, flops, seen, ended, last = start, 0, set(), False, None
        while net and net not in seen:
            seen.add(net)
            found = next_stage(net, end, loads, components, output_net)
            if found == "end":
                ended = True
                break
            if found is None:
                break
            if components[found]["master"].startswith("SDF"):
                flops += 1
                last = found
            net = output_net.get(found)
        if not ended:
            failures.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        lengths.append(flops)
        if last and first_stage.search(last):
            failures.append(f"scan chain {chain} ends on the synchronizer stage {last}")
        if flops > CHAIN_LIMIT:
            failures.append(f"scan chain {chain} holds {flops} flops, over {CHAIN_LIMIT}")
    figures["scan_chains"] = len(lengths)
    figures["longest_chain"] = max(lengths, default=0)
    scan_flops = sum(1 for component in components.values() if component["master"].startswith("SDF"))
    if sum(lengths) != scan_flops:
        failures.append(f"the chains hold {sum(lengths)} of {scan_flops} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_TARGET))
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--start-def", required=True, help="the design after the scan swap, before placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", required=True, help="the pending list, signoff/pending")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_file, arguments.start_def, arguments.settings, arguments.limits, arguments.pending,
                     *arguments.lef]:
            if not Path(path).is_file():
                raise CheckError(f"{path} does not exist")
        sizes, classes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        start = read_def(arguments.start_def)
        settings = read_settings(arguments.settings)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        pending = read_pending(arguments.pending)
        failures, figures = [], {}
        check_utilization(arguments.level, start, design, sizes, pending, failures, figures)
        check_macros(arguments.level, design, sizes, classes, failures)
        if arguments.level == "mtna_top":
            check_keepouts(design, sizes, classes, float(settings["macro_halo"]), failures)
        top_layer = check_layers(design, settings, limits, failures)
        check_pins(arguments.level, design, top_layer, failures)
        check_scan(design, settings, failures, figures)
    except (CheckError, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"floorplan {arguments.level}: cannot run: {error}")
        return 2

    for name, value in figures.items():
        print(f"FIGURE {arguments.level}_{name} {value}")
    for text in failures[:40]:
        print(f"fail: {text}")
    if len(failures) > 40:
        print(f"fail: and {len(failures) - 40} more")
    print(f"floorplan {arguments.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
