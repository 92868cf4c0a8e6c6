#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views.py
# Writes the hand-off views of the final database
# ----------------------------------------------------------------------------

import argparse
import ast
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
import types

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN  = "edgel_linker"
SCRIPT  = "flow/lib/views.tcl"
CORNERS = ["slow", "typ", "fast"]
MODES   = ["func", "shift"]

# The ECO stage writes one SPEF a corner, the nominal extraction with its
# capacitance unit scaled (flow/lib/corner_spef.tcl); the minimum length
# revision's stage writes them under its own stem (--spef-stem)
SPEF_STEM = "5_4_eco_final"
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# Mode fixed in each SDC: test_mode and scan_en, and the core_clk period,
# release 1.1's func period unless --func-period gives the grade's
MODE_CASE   = {"func": "0", "shift": "1"}
MODE_PERIOD = {"func": 8.474, "shift": 40.0}

CLOCKED_OUTPUTS = ("vertex_", "status_")
OUTPUT_CLOCK    = "core_clk"
CLOCK_PIN       = "CLK"
CLOCK_GATES     = ("sg13g2_slgcp_", "sg13g2_lgcp_")

RUN_TIMEOUT_S = 3600


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def view_names():
    names = {"gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v",
             "scan": f"{DESIGN}_scan.txt", "pins": f"{DESIGN}_pins.txt"}
    for corner in CORNERS:
        names[f"spef {corner}"] = f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        names[f"sdc {mode}"] = f"{DESIGN}_{mode}.sdc"
        for corner in CORNERS:
            names[f"lib {mode} {corner}"] = f"{DESIGN}_{mode}_{corner}.lib"
    return names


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


# Input transitions of the models' setup and hold tables (ns), from an ideal
# edge to a slow chip driver; flow/lib/views.tcl writes a model at each
TRANSITIONS    = [0.0, 0.1, 0.2, 0.35, 0.5, 0.7, 1.0]
CHECK_TEMPLATE = "check_transition"
CHECK_SIDE     = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}

CONSTRAINT = re.compile(r'\bpin\("([^"]+)"\)\s*\{|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*(\w+)|'
                        r'\b(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}')


def scalar_checks(path, reference=None):
    """Text of a model and its scalar check values by pin, clock pin, check and edge, with their places."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    checks, pin, related, check = {}, None, None, None
    for match in CONSTRAINT.finditer(text):
        if match.group(1):
            pin, related, check = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            check = match.group(3)
        else:
            key = (pin, related, check, match.group(4))
            if None in key or key in checks or check.split("_")[0] not in CHECK_SIDE:
                fail(f"{path}: check table at offset {match.start()} has no single pin, clock pin and check")
            checks[key] = (match.span(), float(match.group(5)))
    if reference is not None and set(checks) != set(reference):
        fail(f"{path} and its model differ in {len(set(checks) ^ set(reference))} checks")
    return text, checks


def interpolate(points, x):
    """Linear in the segment around x, and in the end segment beyond the points, as a Liberty table reads."""
    index = 1
    while index < len(points) - 1 and x > points[index][0]:
        index += 1
    (x0, y0), (x1, y1) = points[index - 1], points[index]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def write_check_tables(mode, corner, views):
    """Puts tables of the input transition in place of the model's scalar setup and hold values."""
    stem = os.path.join(views, f"{DESIGN}_{mode}_{corner}")
    text, scalars = scalar_checks(f"{stem}.lib")
    if not scalars:
        fail(f"{stem}.lib has no scalar setup or hold value")
    ramps = {key: [] for key in scalars}
    for index, transition in enumerate(TRANSITIONS):
        _, checks = scalar_checks(f"{stem}_transition{index}.lib", scalars)
        for key, (_, value) in checks.items():
            ramps[key].append((transition, value))
    _, driven = scalar_checks(f"{stem}_driver.lib", scalars)

    edges = {}
    try:
        lines = open(f"{stem}_driver.txt").read().splitlines()
    except OSError as error:
        fail(f"{stem}_driver.txt: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("rise", "fall") or fields[2] not in ("max", "min"):
            fail(f"{stem}_driver.txt: line not understood: {line.strip()}")
        edges[tuple(fields[:3])] = (float(fields[3]), float(fields[4]))

    # Each table keeps the shape of the ideal ramps and is moved to the value
    # that the SDC's driver gives on the routed net, less the delay that the
    # top gives that driver into the lumped pin, at the transition it gives
    tables, moves = {}, {}
    for key, points in ramps.items():
        pin, _, check, edge = key
        side = CHECK_SIDE[check.split("_")[0]]
        if (pin, edge, side) not in edges:
            fail(f"{stem}_driver.txt has no {edge} {side} transition of {pin}")
        transition, delay = edges[(pin, edge, side)]
        value = driven[key][1] - delay if side == "max" else driven[key][1] + delay
        moves[key] = value - interpolate(points, transition)
        tables[key] = [point + moves[key] for _, point in points]

    pieces, position = [], 0
    for key, ((start, end), _) in sorted(scalars.items(), key=lambda item: item[1][0]):
        indent = text[text.rfind("\n", 0, start) + 1:start]
        values = ", ".join(f"{value:.5f}" for value in tables[key])
        pieces += [text[position:start],
                   f'{key[3]}_constraint({CHECK_TEMPLATE}) {{\n{indent}  values("{values}");\n{indent}}}']
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)

    # The template goes after the model's own
    templates = list(re.finditer(r"^([ \t]*)lu_table_template\([^)]*\)\s*\{[^}]*\}\n", text, re.M))
    if not templates:
        fail(f"{stem}.lib declares no lu_table_template")
    last, indent = templates[-1], templates[-1].group(1)
    index = ", ".join(f"{transition:.5f}" for transition in TRANSITIONS)
    template = (f"{indent}lu_table_template({CHECK_TEMPLATE}) {{\n"
                f"{indent}  variable_1 : constrained_pin_transition;\n"
                f'{indent}  index_1("{index}");\n'
                f"{indent}}}\n")
    with open(f"{stem}.lib", "w") as out:
        out.write(text[:last.end()] + template + text[last.end():])
    for index in range(len(TRANSITIONS)):
        os.remove(f"{stem}_transition{index}.lib")
    os.remove(f"{stem}_driver.lib")
    os.remove(f"{stem}_driver.txt")

    widest = max(tables, key=lambda name: abs(tables[name][-1] - tables[name][0]))
    moved = max(moves, key=lambda name: abs(moves[name]))
    print(f"ok    lib {mode} {corner}: {len(tables)} setup and hold values made tables of {len(TRANSITIONS)} input "
          f"transitions, widest {' '.join(widest)} ({tables[widest][0]:.3f} to {tables[widest][-1]:.3f} ns), "
          f"moved most {' '.join(moved)} ({moves[moved]:+.3f} ns) to the SDC's driver")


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
# Parasitics
# ============================================================================

def spef_unit(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", line)
            if match:
                return float(match.group(1)), match.group(2), number
            if number > 100:
                break
    fail(f"{path}: no *C_UNIT line in its header")


def copy_spef(results, views, corner):
    """Checks that the corner's SPEF is the nominal one with its unit scaled, and copies it."""
    nominal = os.path.join(results, f"{SPEF_STEM}.spef")
    scaled = os.path.join(results, f"{SPEF_STEM}_{corner}.spef")
    for path in (nominal, scaled):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    value, unit, unit_line = spef_unit(scaled)
    if unit != "PF" or abs(value - CAP_SCALE[corner]) > 1e-9:
        fail(f"{scaled}: *C_UNIT {value} {unit}, where the {corner} corner takes {CAP_SCALE[corner]} PF")
    nominal_value, nominal_unit, _ = spef_unit(nominal)
    if (nominal_value, nominal_unit) != (1.0, "PF"):
        fail(f"{nominal}: *C_UNIT {nominal_value} {nominal_unit}, not 1 PF")

    # Every line but the unit must equal the nominal file's
    with open(nominal) as first, open(scaled) as second:
        for number, (left, right) in enumerate(zip(first, second)):
            if left != right and number != unit_line:
                fail(f"{scaled} differs from {nominal} at line {number + 1}")
            design = re.match(r'^\*DESIGN\s+"?([^"\s]+)"?\s*$', left) if number < 20 else None
            if design and design.group(1) != DESIGN:
                fail(f"{nominal} is the SPEF of {design.group(1)}")
        if first.readline() or second.readline():
            fail(f"{scaled} and {nominal} differ in length")

    target = os.path.join(views, f"{DESIGN}_{corner}.spef")
    shutil.copyfile(scaled, target)
    print(f"ok    spef {corner}: {SPEF_STEM}_{corner}.spef is the nominal extraction at *C_UNIT {value} PF")


def check_spef_nets(results, views):
    """Every routed signal net of the database has parasitics in the SPEF, and no other net has."""
    nominal = os.path.join(results, f"{SPEF_STEM}.spef")
    routed_file = os.path.join(views, "routed_nets.txt")
    routed = {line.strip().replace("\\", "") for line in open(routed_file) if line.strip()}
    os.remove(routed_file)

    names, nets, section = {}, set(), None
    with open(nominal) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names[f"*{match.group(1)}"] = match.group(2)
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
    missing, extra = sorted(routed - nets), sorted(nets - routed)
    if missing or extra:
        fail(f"{nominal} does not match the database: {len(missing)} routed nets without parasitics "
             f"({' '.join(missing[:5])}), {len(extra)} nets not in the database ({' '.join(extra[:5])})")
    print(f"ok    spef: parasitics for exactly the {len(routed)} routed signal nets of the database")


# ============================================================================
# Scan chains
# ============================================================================

def scan_tracing():
    """The chain trace of scan_shift.py, loaded without its flush simulation."""
    path = os.path.join(ROOT, "scripts", "scan_shift.py")
    tree = ast.parse(open(path).read(), path)
    # The script ends in a bare main() call, which is left out here
    tree.body = [node for node in tree.body
                 if not (isinstance(node, ast.Expr) and isinstance(node.value, ast.Call)
                         and getattr(node.value.func, "id", "") == "main")]
    module = types.ModuleType("scan_shift")
    module.__file__ = path
    exec(compile(tree, path, "exec"), module.__dict__)
    return module


def clock_root(flop, netlist, cells, drivers, stages):
    """Input port that clocks a flop, traced back through buffers, inverters and clock gates."""
    master, pins = netlist.instances[flop]
    if CLOCK_PIN not in pins or len(pins[CLOCK_PIN]) != 1:
        return None
    net = netlist.net(pins[CLOCK_PIN][0])
    inputs = {netlist.net(name): name for name, (direction, width) in netlist.ports.items()
              if direction == "input" and width == 1}
    for _ in range(64):
        if net in inputs:
            return inputs[net]
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        master, pins = netlist.instances[name]
        if master in stages:
            source = stages[master][0]
        elif master.startswith(CLOCK_GATES):
            source = CLOCK_PIN
        else:
            return None
        if len(pins.get(source, [])) != 1:
            return None
        net = netlist.net(pins[source][0])
    return None


def write_scan_chains(netlist_path, target, def_path):
    scan = scan_tracing()
    pdk = os.environ.get("PDK_ROOT")
    liberty = os.path.join(pdk, scan.LIBERTY) if pdk else None
    if not liberty or not os.path.isfile(liberty):
        fail(f"missing {liberty or 'PDK_ROOT'}")

    cells = scan.read_liberty(liberty)
    stages, flops = scan.classify(cells)
    netlist = scan.read_netlist(netlist_path)
    loads = scan.connectivity(netlist, cells)
    ports = scan.output_ports(netlist)

    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and cells.get(master, {}).get(pin, (None,))[0] == "output":
                drivers[netlist.net(nets[0])] = (name, pin)

    chains = []
    for index in range(scan.SCAN_CHAINS):
        members, parity, error = scan.trace_chain(index, netlist, loads, ports, stages, flops)
        if error:
            fail(f"scan chain {index}: traced {len(members)} flops, then {error}")
        clocks = {clock_root(flop, netlist, cells, drivers, stages) for flop in members}
        if len(clocks) != 1 or None in clocks:
            fail(f"scan chain {index}: its flops are clocked from {sorted(map(str, clocks))}, not one clock port")
        chains.append((index, members, parity, clocks.pop()))

    scan_flops = [name for name, (master, _) in netlist.instances.items() if master in flops]
    stitched = sum(len(members) for _, members, _, _ in chains)
    if stitched != len(scan_flops):
        fail(f"{stitched} of {len(scan_flops)} scan flops are on a chain")

    # The view lists what the final DEF's chain records hold
    records = scan.read_records(def_path)
    traced = {index: (members, parity) for index, members, parity, _ in chains}
    for index, difference in scan.record_differences(records, traced, netlist, flops):
        fail(f"scan chain {index} records of {os.path.basename(def_path)}: {difference}")

    with open(target, "w") as out:
        out.write(f"# Scan chains of {DESIGN}, traced through {os.path.basename(netlist_path)} by scripts/views.py\n")
        out.write("# Flops in shift order, from scan_in to scan_out\n")
        for index, members, parity, clock in chains:
            out.write(f"\nchain {index} scan_in scan_in[{index}] scan_out scan_out[{index}] clock {clock} "
                      f"length {len(members)} {'inverting' if parity else 'non-inverting'}\n")
            out.writelines(f"  {flop}\n" for flop in members)
            out.write(f"end chain {index}\n")
    for index, members, parity, clock in chains:
        print(f"ok    scan chain {index}: {len(members):5d} flops on {clock}, "
              f"{'inverting' if parity else 'non-inverting'}")
    print(f"ok    scan: {stitched} of {len(scan_flops)} scan flops on {len(chains)} chains, as the final DEF records them")


# ============================================================================
# Sessions
# ============================================================================

def run_job(job, views, orfs):
    command = orfs + ["run", f"RUN_SCRIPT={SCRIPT}", f"RUN_LOG_NAME_STEM=views_{job}"]
    environment = dict(os.environ, VIEWS_JOB=job, VIEWS_DIR=views,
                       VIEWS_TRANSITIONS=" ".join(str(transition) for transition in TRANSITIONS))
    start = time.time()
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{job}: {error}")
    minutes = (time.time() - start) / 60
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error:", result.stdout, re.M):
        print("\n".join(result.stdout.splitlines()[-15:]))
        fail(f"{job}: the session failed after {minutes:.1f} min (exit {result.returncode})")
    for line in result.stdout.splitlines():
        if line.startswith("views: ") and "wrote" not in line and "left out" not in line:
            print(f"      {line[7:]}")
    print(f"ran   {job} in {minutes:.1f} min")


# ============================================================================
# Checks
# ============================================================================

def check_sdc(views, mode):
    path = os.path.join(views, f"{DESIGN}_{mode}.sdc")
    text = open(path).read()
    cases = dict((port, value) for value, port in
                 re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M))
    wanted = MODE_CASE[mode]
    if cases.get("test_mode") != wanted or cases.get("scan_en") != wanted:
        fail(f"sdc {mode}: test_mode and scan_en are held at {cases or 'nothing'}, not both at {wanted}")
    period = re.search(r"^create_clock -name core_clk -period (\S+)", text, re.M)
    if not period or abs(float(period.group(1)) - MODE_PERIOD[mode]) > 1e-3:
        fail(f"sdc {mode}: core_clk period {period.group(1) if period else 'missing'}, not {MODE_PERIOD[mode]}")
    print(f"ok    sdc {mode}: test_mode and scan_en at {wanted}, core_clk at {MODE_PERIOD[mode]} ns")


def check_model(mode, corner, views):
    outputs, tied = netlist_outputs(os.path.join(views, f"{DESIGN}.v"))
    if not outputs:
        fail(f"{corner}: the netlist has no output named {' or '.join(CLOCKED_OUTPUTS)}")
    library = os.path.join(views, f"{DESIGN}_{mode}_{corner}.lib")
    delays = clock_to_output(library)
    missing = [name for name in outputs if name not in tied and delays.get(name) is None]
    if missing:
        fail(f"{corner}: {library} has no arc from {OUTPUT_CLOCK} to {len(missing)} outputs: {' '.join(missing[:8])}")
    for name in tied:
        if delays.get(name) is not None:
            fail(f"{corner}: {name} is tied in the netlist but has a clock-to-output arc")

    worst = max(delays[name] for name in outputs if name not in tied)
    print(f"ok    lib {mode} {corner}: {len(outputs) - len(tied)} clocked outputs with arcs, tied without: "
          f"{' '.join(tied) or 'none'}, worst clock-to-output {worst:.3f} ns")
    return worst


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    global SPEF_STEM
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--views")
    parser.add_argument("--spef-stem", default=SPEF_STEM, help="stem of the final extraction in the results folder")
    parser.add_argument("--func-period", type=float, default=MODE_PERIOD["func"],
                        help="core_clk period in ns that the func SDC must give")
    parser.add_argument("orfs", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    SPEF_STEM = args.spef_stem
    MODE_PERIOD["func"] = args.func_period

    orfs = args.orfs[1:] if args.orfs[:1] == ["--"] else args.orfs
    if not orfs:
        fail("no flow command after --")
    results = os.path.abspath(args.results)
    views = os.path.abspath(args.views or os.path.join(results, "views"))
    for name in ("6_final.odb", "6_final.gds"):
        if not os.path.isfile(os.path.join(results, name)):
            fail(f"{os.path.join(results, name)} is missing")

    # Views of an earlier database must not survive a failed run
    if os.path.isdir(views):
        shutil.rmtree(views)
    os.makedirs(views)

    # Layout and parasitics
    shutil.copyfile(os.path.join(results, "6_final.gds"), os.path.join(views, f"{DESIGN}.gds"))
    print("ok    gds: 6_final.gds copied")
    for corner in CORNERS:
        copy_spef(results, views, corner)

    # Sessions: each model reads the constraints of its mode
    for job in ["abstract"] + MODES + [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]:
        run_job(job, views, orfs)
        if job == "abstract":
            check_spef_nets(results, views)
        elif job not in MODES:
            write_check_tables(*job.split("_"), views)

    write_scan_chains(os.path.join(views, f"{DESIGN}.v"), os.path.join(views, f"{DESIGN}_scan.txt"),
                      os.path.join(results, "6_final.def"))

    for mode in MODES:
        check_sdc(views, mode)
        worst = {corner: check_model(mode, corner, views) for corner in CORNERS}

        # A session with several corners loaded gives the fast model the slow
        # clock-to-output, which shows here as equal delays
        if not worst["fast"] < worst["typ"] < worst["slow"]:
            fail(f"{mode}: worst clock-to-output is not ordered fast < typ < slow: "
                 + ", ".join(f"{corner} {worst[corner]:.3f} ns" for corner in CORNERS))

    # View list
    database = digest(os.path.join(results, "6_final.odb"))
    with open(os.path.join(views, "VIEWS"), "w") as out:
        out.write(f"# Views of {DESIGN}, written by scripts/views.py from 6_final.odb sha256 {database}\n")
        for kind, name in view_names().items():
            path = os.path.join(views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"{kind}: {path} is missing or empty")
            out.write(f"{kind:<15} {name:<28} {os.path.getsize(path):>12d}\n")
            print(f"view  {kind:<15} {name:<28} {os.path.getsize(path):>12d} bytes")
    print(f"views: {len(view_names())} written in {views}")


if __name__ == "__main__":
    main()
