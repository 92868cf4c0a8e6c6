#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views.py
# Writes and checks the integration views per corner
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

DESIGN  = "edgel_linker"
SCRIPT  = "flow/lib/views.tcl"
CORNERS = ["slow", "typ", "fast"]

CLOCKED_OUTPUTS = ("vertex_", "status_")
OUTPUT_CLOCK    = "core_clk"

RUN_TIMEOUT_S = 3600


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

def liberty_tree(text):
    """Nested groups of a Liberty file, each with its own attribute text."""
    root = {"kind": "", "name": "", "text": "", "children": []}
    stack = [root]
    position = 0
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}', text):
        stack[-1]["text"] += text[position:match.start()]
        position = match.end()
        if match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError(f"unbalanced brace at offset {match.start()}")
            stack.pop()
        else:
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "text": "", "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
    if len(stack) != 1:
        raise ValueError(f"group {stack[-1]['kind']}({stack[-1]['name']}) is not closed")
    return root


def walk(group):
    yield group
    for child in group["children"]:
        yield from walk(child)


def attribute(group, name):
    match = re.search(rf'\b{name}\s*:\s*"?([^";]*)"?\s*;', group["text"])
    return match.group(1).strip() if match else None


def clock_to_output(path):
    """Pin name to the largest least clock-to-output delay of its arcs from OUTPUT_CLOCK, or None."""
    try:
        tree = liberty_tree(open(path).read())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    delays = {}
    for pin in walk(tree):
        if pin["kind"] != "pin" or not pin["name"].startswith(CLOCKED_OUTPUTS):
            continue
        delays.setdefault(pin["name"], None)
        for timing in pin["children"]:
            if timing["kind"] != "timing" or attribute(timing, "related_pin") != OUTPUT_CLOCK:
                continue
            arc = attribute(timing, "timing_type")
            if arc not in ("rising_edge", "falling_edge"):
                continue
            values = []
            for table in timing["children"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    match = re.search(r'values\s*\(\s*"([^"]*)"', table["text"])
                    if match:
                        values += [float(number) for number in match.group(1).split(",")]
            if not values:
                fail(f"{path}: {pin['name']} has a {arc} arc without delay tables")
            least = min(values)
            delays[pin["name"]] = least if delays[pin["name"]] is None else max(delays[pin["name"]], least)
    return delays


# ============================================================================
# Netlist
# ============================================================================

def netlist_outputs(path):
    """Output bits named CLOCKED_OUTPUTS, and those of them driven by a tie cell."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")

    outputs = []
    for match in re.finditer(r'^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', text, re.M):
        high, low, name = match.groups()
        if not name.startswith(CLOCKED_OUTPUTS):
            continue
        if high is None:
            outputs.append(name)
        else:
            step = 1 if int(low) <= int(high) else -1
            outputs += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]

    tie_nets = set(re.findall(r'^\s*sg13g2_tie(?:lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(\s*([^\s)]+)\s*\)', text, re.M))
    tied = {port for port, net in re.findall(r'^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+)\s*;', text, re.M)
            if net in tie_nets}
    tied |= tie_nets
    tied = {re.sub(r"\s+", "", name).lstrip("\\") for name in tied}
    return outputs, sorted(set(outputs) & tied)


# ============================================================================
# Runs
# ============================================================================

def expected_files(views, corner):
    return [os.path.join(views, name) for name in
            (f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_{corner}.lib",
             f"{DESIGN}_func_{corner}.sdc", f"{DESIGN}_{corner}.spef")]


def run_corner(corner, views, orfs):
    for path in expected_files(views, corner):
        if os.path.exists(path):
            os.remove(path)

    command = orfs + ["run", f"RUN_SCRIPT={SCRIPT}", f"RUN_LOG_NAME_STEM=views_{corner}"]
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_DIR=views)
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{corner}: {error}")
    minutes = (time.time() - start) / 60
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"{corner}: the flow exited with {result.returncode} after {minutes:.1f} min")
    print(f"ran   {corner} in {minutes:.1f} min")


def check_corner(corner, views):
    for path in expected_files(views, corner):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{corner}: {path} is missing or empty")

    sdc = os.path.join(views, f"{DESIGN}_func_{corner}.sdc")
    if re.search(r"^\s*set_driving_cell\b", open(sdc).read(), re.M):
        fail(f"{corner}: {sdc} keeps a set_driving_cell, whose delay the timing model would hold")

    outputs, tied = netlist_outputs(os.path.join(views, f"{DESIGN}.v"))
    if not outputs:
        fail(f"{corner}: the netlist has no output named {' or '.join(CLOCKED_OUTPUTS)}")
    library = os.path.join(views, f"{DESIGN}_{corner}.lib")
    delays = clock_to_output(library)
    missing = [name for name in outputs if name not in tied and delays.get(name) is None]
    if missing:
        fail(f"{corner}: {library} has no arc from {OUTPUT_CLOCK} to {len(missing)} outputs: {' '.join(missing[:8])}")
    for name in tied:
        if delays.get(name) is not None:
            fail(f"{corner}: {name} is tied in the netlist but has a clock-to-output arc")

    worst = max(delays[name] for name in outputs if name not in tied)
    print(f"pass  {corner}: {len(outputs) - len(tied)} clocked outputs with arcs, tied without: {' '.join(tied) or 'none'}, "
          f"worst clock-to-output {worst:.3f} ns")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--views")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("orfs", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    orfs = args.orfs[1:] if args.orfs[:1] == ["--"] else args.orfs
    if not orfs and not args.check_only:
        fail("no flow command after --")
    views = os.path.abspath(args.views or os.path.join(args.results, "views"))
    routed = os.path.join(args.results, "6_final.odb")
    if not args.check_only and not os.path.isfile(routed):
        fail(f"{routed} is missing")

    worst = {}
    for corner in args.corners:
        if not args.check_only:
            run_corner(corner, views, orfs)
        worst[corner] = check_corner(corner, views)

    # A session with several corners loaded gives the fast model the slow
    # clock-to-output, which shows here as equal delays
    if set(CORNERS) <= set(worst) and not worst["fast"] < worst["typ"] < worst["slow"]:
        fail("worst clock-to-output is not ordered fast < typ < slow: "
             + ", ".join(f"{corner} {worst[corner]:.3f} ns" for corner in CORNERS))
    print(f"views: {len(worst)} passed, 0 failed")


if __name__ == "__main__":
    main()
