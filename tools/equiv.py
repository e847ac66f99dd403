#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

EXIT_REASONS = {
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}

VERDICTS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT"}

# Findings of gatesyn ref that leave values of the RTL open
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


# Exit codes are the checker's own (1 to 5), or 6 where the check could not be set up.
def fail(message, code=6):
    print(f"equivalence: FAIL {message}", flush=True)
    sys.exit(code)


def tail(path, count):
    try:
        with open(path, errors="replace") as handle:
            return "".join(handle.readlines()[-count:])
    except OSError:
        return f"({path} not written)\n"


def module_header(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not match:
        fail(f"module {top} not found in the netlist")
    return match


def port_directions(text, top):
    header = module_header(text, top)
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        names = re.sub(r"\[[^\]]*\]", " ", names.replace("wire", " ").replace("logic", " "))
        for name in re.split(r"[\s,]+", names.strip()):
            if name:
                directions[name] = direction
    return directions


def strip_ports(source, target, top, ports):
    """Copy the netlist with the given outputs turned into plain wires of the top module."""
    with open(source) as handle:
        text = handle.read()
    directions = port_directions(text, top)
    for port in ports:
        if directions.get(port) != "output":
            fail(f"{port} is no output of {top} in {source}")

    header = module_header(text, top)
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    start, end = header.span(2)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    body_start = module_header(text, top).end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"declaration of {port} not found in {source}")
    text = text[:body_start] + body + text[body_end:]

    with open(target, "w") as handle:
        handle.write(text)
    return port_directions(text, top)


def needed_keys(hints_dir):
    """Keys that the first lines of hints.lec ask for, as '# the job needs KEY: VALUE'."""
    keys = {}
    path = os.path.join(hints_dir, "hints.lec")
    if not os.path.isfile(path):
        fail(f"no hints.lec in {hints_dir}")
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
            elif "needs" in line or "not cover" in line:
                fail(f"hints.lec asks for what this script cannot give: {line.strip()}")
    return keys


def add_boxes(hints_dir, boxes):
    """Declare the black boxes in each stage netlist of the hints that lacks them."""
    if not os.path.isfile(boxes):
        return
    with open(boxes) as handle:
        text = handle.read()
    modules = {match.group(2): match.group(0)
               for match in re.finditer(r"(\(\*\s*blackbox\s*\*\)\s*)?module\s+(\w+).*?endmodule", text, re.S)}
    # The stages instantiate the boxes without declaring them, and a stage that cannot be read
    # is left out of the search.
    for name in sorted(os.listdir(hints_dir)):
        if not name.endswith(".v"):
            continue
        path = os.path.join(hints_dir, name)
        with open(path) as handle:
            stage = handle.read()
        missing = [body for module, body in modules.items()
                   if re.search(r"\b" + re.escape(module) + r"\s+\S+\s*\(", stage)
                   and not re.search(r"\bmodule\s+" + re.escape(module) + r"\b", stage)]
        if missing:
            with open(path, "a") as handle:
                handle.write("\n" + "\n".join(missing) + "\n")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--hints")
    # dont_care is taken only where the reference leaves values open
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--memory", type=int, default=8)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--synth-tool", required=True)
    parser.add_argument("--equiv-tool", required=True)
    args = parser.parse_args()

    # FOLDERS
    # The checker refuses paths through a symbolic link and inputs in its own folder,
    # so it runs in the real work folder with every input copied one folder below.
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in ("job.yaml", "report.json", "eqcheck.log", "run.log", "differences.vcd", "ref.log"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    libs = [os.path.realpath(lib) for lib in args.lib]
    for lib in libs:
        if not os.path.isfile(lib):
            fail(f"library {lib} missing")
    netlist = os.path.realpath(args.netlist)
    if not os.path.isfile(netlist):
        fail(f"netlist {args.netlist} missing")
    print(f"equivalence: {args.top}, netlist {netlist}", flush=True)

    # REFERENCE
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = [args.synth_tool, "ref", "--top", args.top, "--threads", str(args.threads),
               "-o", reference, "--findings", findings]
    for folder in args.include:
        command += ["-I", folder]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.rtl
    with open(os.path.join(work, "ref.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(reference):
        print(tail(os.path.join(work, "ref.log"), 20), end="")
        fail(f"reference not written (exit {result.returncode})")

    kinds = {}
    with open(findings) as handle:
        for line in handle:
            kind, _, place = line.rstrip("\n").partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds or "z" in kinds:
        fail("reference findings name stop or z: " + "; ".join(kinds.get("stop", []) + kinds.get("z", [])))
    open_kinds = sorted(OPEN_VALUE_KINDS & set(kinds))
    for kind in open_kinds:
        print(f"equivalence: reference leaves {kind} at {', '.join(kinds[kind])}")
    golden_x = args.golden_x if open_kinds else "free"
    print(f"equivalence: golden_x {golden_x}")

    # NETLIST COPY
    candidate = os.path.join(inputs, "net.v")
    directions = strip_ports(netlist, candidate, args.top, args.remove_port)
    with open(candidate) as handle:
        unconnected = len(re.findall(r"^\s*[\w$]+\s+\\?\S+\s*\(\s*\)\s*;", handle.read(), re.M))
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value
    for name in list(constants) + args.clock:
        if directions.get(name) != "input":
            fail(f"{name} is no input of {args.top} in the netlist")

    # JOB
    extra = {}
    hints = None
    if args.hints:
        hints = os.path.join(inputs, "hints")
        shutil.copytree(os.path.realpath(args.hints), hints)
        extra = needed_keys(hints)
        add_boxes(hints, reference + ".boxes")
        for key, value in extra.items():
            print(f"equivalence: hints ask for {key}: {value}")

    boxes = reference + ".boxes"
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']" if os.path.isfile(boxes) else "  - ['in/ref.v']",
        "  - ['in/net.v', 'in/ref.v.boxes']" if os.path.isfile(boxes) else "  - ['in/net.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    ]
    if hints:
        lines.append("hints: ['in/hints']")
    lines += [f"{key}: {value}" for key, value in extra.items()]
    lines += [
        f"budget_wall_s: {args.budget}",
        f"budget_rss_gb: {args.memory}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: differences.vcd",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # CHECK
    # The checker keeps its own wall budget. The time-out behind it only catches a hang.
    run_log = os.path.join(work, "run.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([args.equiv_tool, "--config", "job.yaml"], cwd=work,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.budget + 300)
    except subprocess.TimeoutExpired:
        print(tail(run_log, 20), end="")
        fail(f"the checker passed its budget of {args.budget} s and was stopped", 2)
    print(tail(run_log, 12), end="")

    # VERDICT
    # The exit code counts only when the verdict line says the same.
    with open(run_log, errors="replace") as handle:
        verdicts = re.findall(r"Verdict: ([A-Z-]+) \(exit (\d+)\)", handle.read())
    if result.returncode in VERDICTS and verdicts != [(VERDICTS[result.returncode], str(result.returncode))]:
        fail(f"exit {result.returncode} with verdict lines {verdicts} in {run_log}", 5)
    if hints and os.path.isfile(os.path.join(work, "report.json")):
        with open(os.path.join(work, "report.json")) as handle:
            print(f"equivalence: hints: {json.load(handle).get('hints', '')[:300]}")

    # Only cells without a single connection, such as fill, tap and decap, may be dropped.
    if result.returncode == 0:
        if not os.path.isfile(os.path.join(work, "report.json")):
            fail("the checker wrote no report", 5)
        with open(os.path.join(work, "report.json")) as handle:
            dropped = json.load(handle)["counted"]["instances_dropped"]
        if dropped[0] != 0 or dropped[1] > unconnected:
            fail(f"instances dropped {dropped}, where the netlist holds {unconnected} without connections", 5)
    if result.returncode != 0:
        reason = EXIT_REASONS.get(result.returncode, "unknown exit")
        fail(f"exit {result.returncode}, {reason} (job {work}/job.yaml, log {run_log})",
             result.returncode if result.returncode in EXIT_REASONS else 5)
    print(f"equivalence: PASS {args.top} ({netlist})")


if __name__ == "__main__":
    # A crash must not end as 1, which stands for a difference.
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
