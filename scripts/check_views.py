#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Reads the hand-off views back as chip integration would
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views as handoff  # noqa: E402

DESIGN  = handoff.DESIGN
CORNERS = handoff.CORNERS
MODES   = handoff.MODES
TOP     = f"{DESIGN}_top"

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LIBERTY = {
    "slow": "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "typ":  "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "fast": "platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
}
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{condition}.lib"
SRAM_CONDITION = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
LAYER_MAP = "platforms/ihp-sg13g2/sg13g2.map"

# The model's setup and hold values are tables of the port transition, and
# its output arcs are tables of load. Slacks at a port may differ from the
# flat timing by the error of those tables, and no more.
SLACK_TOLERANCE_NS = 0.05

TOOL_TIMEOUT_S = 3600

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def note(message):
    print("note  " + message)


def stop(message):
    check(False, message)
    finish()


def finish():
    print(f"check-views: {len(failures)} failed" if failures else "check-views: passed")
    sys.exit(1 if failures else 0)


# ============================================================================
# Views
# ============================================================================

def check_files(views):
    missing = []
    for kind, name in handoff.view_names().items():
        path = os.path.join(views, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
    check(not missing, f"files: {len(handoff.view_names())} views in {views}"
          + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    return not missing


def netlist_ports(path):
    """Ports of the block's module in order, as (direction, range or '', name)."""
    text = open(path).read()
    module = re.search(rf"^module\s+{DESIGN}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        stop(f"netlist: no module {DESIGN} in {path}")
    names = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M):
        declared[name] = (direction, width.strip())
    ports = []
    for name in names:
        if name not in declared:
            stop(f"netlist: port {name} has no declaration")
        ports.append((declared[name][0], declared[name][1], name))
    return ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if not width:
            bits[name] = direction
            continue
        high, low = map(int, width.strip("[]").split(":"))
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def sram_macros(path):
    return sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", open(path).read(), re.M)))


def liberty_files(corner, macros):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    paths = [os.path.join(FLOW_HOME, CELL_LIBERTY[corner])]
    paths += [os.path.join(pdk, SRAM_LIBERTY.format(macro=macro, condition=SRAM_CONDITION[corner]))
              for macro in macros]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        stop(f"liberty {corner}: missing {' '.join(missing)}")
    return paths


# ============================================================================
# Timing sessions
# ============================================================================

# Worst slack of every port's constrained paths, setup and hold apart
PORT_SLACKS = r"""
proc port_slacks {label skip} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    }
    set worst [dict create max none min none]
    foreach path_end $paths {
      set side [$path_end min_max]
      set slack [get_property $path_end slack]
      if {[dict get $worst $side] eq "none" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
    puts "PORT $label $name $direction [dict get $worst max] [dict get $worst min]"
  }
}

proc nominal {} {
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
}
"""

FLAT_SESSION = r"""
foreach path [list {LIBERTY}] {
  read_liberty $path
}
read_verilog {NETLIST}
link_design {DESIGN}
read_spef {SPEF}

# The model's clock arcs start at an ideal clock pin, and the chip's own tree
# drives that pin, so the SDC's port driver is left off the clock ports
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    if {[get_full_name $port] in {{CLOCKS}}} {
      return
    }
  }
  views_set_driving_cell {*}$args
}
read_sdc {SDC}
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell
report_parasitic_annotation
""" + PORT_SLACKS + r"""
port_slacks derated {{CLOCKS}}
nominal
port_slacks nominal {{CLOCKS}}
foreach pin [list {REFERENCES}] {
  set pin [get_pins $pin]
  puts "REFERENCE [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
puts "SESSION DONE"
"""

TOP_SESSION = r"""
foreach path [list {LIBERTY}] {
  read_liberty $path
}
read_verilog {WRAPPER}
link_design {TOP}
read_sdc {SDC}
""" + PORT_SLACKS + r"""
port_slacks top {{CLOCKS}}
puts "SESSION DONE"
"""


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run_session(name, script, work):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as out:
        out.write(script)
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_splash", "-exit", path], stdout=out, stderr=subprocess.STDOUT,
                                    timeout=TOOL_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{name}: {error}"
    text = open(log).read()
    if result.returncode != 0 or "SESSION DONE" not in text or re.search(r"^Error|^\[?ERROR", text, re.M):
        return None, f"{name}: sta failed (exit {result.returncode}), see {log}"
    return text, None


def parse_ports(text, label):
    slacks = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] != ["PORT"] or fields[1] != label:
            continue
        if len(fields) != 6:
            stop(f"session line not understood: {line}")
        values = [None if value == "none" else float(value) for value in fields[4:6]]
        slacks[fields[2]] = {"direction": fields[3], "max": values[0], "min": values[1]}
    return slacks


def parse_references(text):
    found = {}
    for line in text.splitlines():
        if line.startswith("REFERENCE"):
            fields = line.split()
            if len(fields) != 4:
                stop(f"session line not understood: {line}")
            found[fields[1]] = {"max": float(fields[2]), "min": float(fields[3])}
    return found


# ============================================================================
# Constraints at the top
# ============================================================================

def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*?)\s*(\[get_ports\s+\{[^}]*\}\])$")
REFERENCE  = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]*)\}\]")

# Commands that name only ports and clocks are taken to the top as they are.
# Exceptions on pins and cells inside the block have nothing to name there.
KEPT     = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
            "set_driving_cell", "set_load", "set_input_transition"}
INTERNAL = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}


def references(path):
    return sorted({match for statement in sdc_statements(path) for match in REFERENCE.findall(statement)})


def top_constraints(path, latency, clocks):
    """The block's SDC for the top, with every reference pin's clock arrival folded into its port delay."""
    lines, dropped, moved, derate = [], 0, 0, 0
    clock_drivers = re.compile(r"^set_driving_cell .*\[get_ports \{(" + "|".join(clocks) + r")\}\]$")
    for statement in sdc_statements(path):
        command = statement.split()[0]
        if command == "current_design" or clock_drivers.match(statement):
            continue
        if command in KEPT:
            lines.append(statement)
        elif command == "set_timing_derate":
            derate += 1
        elif command in INTERNAL:
            if not re.search(r"get_pins|get_cells", statement):
                lines.append(statement)
            else:
                dropped += 1
        elif command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(statement)
            if not match:
                stop(f"top constraints: not understood: {statement[:160]}")
            command, value, options, target = match.groups()
            reference = REFERENCE.search(options)
            if reference:
                side = "min" if re.search(r"(^|\s)-min\b", options) else "max"
                if reference.group(1) not in latency:
                    stop(f"top constraints: no clock arrival measured at {reference.group(1)}")
                arrival = latency[reference.group(1)][side]
                value = float(value) + (arrival if command == "set_input_delay" else -arrival)
                options = REFERENCE.sub("", options)
                moved += 1
            lines.append(f"{command} {float(value):.4f} {' '.join(options.split())} {target}")
        else:
            stop(f"top constraints: command not understood: {statement[:160]}")
    return lines, dropped, moved, derate


def wrapper(ports):
    names = [name for _, _, name in ports]
    text = [f"module {TOP} ({', '.join(names)});"]
    text += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    text.append(f"  {DESIGN} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def clock_ports(path):
    return sorted(set(re.findall(r"^create_clock .*\[get_ports \{(\w+)\}\]", open(path).read(), re.M)))


def sdc_port_delays(path):
    return {match for statement in sdc_statements(path)
            for match in re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]*)\}\]$", statement)}


# ============================================================================
# Part a: timing model against the flat netlist
# ============================================================================

def check_timing(mode, corner, views, work, library=None):
    netlist = os.path.join(views, f"{DESIGN}.v")
    sdc = os.path.join(views, f"{DESIGN}_{mode}.sdc")
    model = library or os.path.join(views, f"{DESIGN}_{mode}_{corner}.lib")
    libraries = liberty_files(corner, sram_macros(netlist))
    clocks = clock_ports(sdc)
    label = f"{mode} {corner}"

    flat_script = (FLAT_SESSION.replace("{LIBERTY}", tcl_list(libraries))
                   .replace("{NETLIST}", netlist).replace("{DESIGN}", DESIGN)
                   .replace("{SPEF}", os.path.join(views, f"{DESIGN}_{corner}.spef"))
                   .replace("{SDC}", sdc).replace("{CLOCKS}", " ".join(clocks))
                   .replace("{REFERENCES}", tcl_list(references(sdc))))
    flat_text, error = run_session(f"flat_{mode}_{corner}", flat_script, work)
    if error:
        return [error], []
    flat = parse_ports(flat_text, "nominal")
    derated = parse_ports(flat_text, "derated")
    latency = parse_references(flat_text)

    lines, dropped, moved, derate = top_constraints(sdc, latency, clocks)
    top_sdc = os.path.join(work, f"top_{mode}_{corner}.sdc")
    with open(top_sdc, "w") as out:
        out.write("\n".join(lines) + "\n")
    top_script = (TOP_SESSION.replace("{LIBERTY}", tcl_list(libraries + [model]))
                  .replace("{WRAPPER}", os.path.join(work, "wrapper.v")).replace("{TOP}", TOP)
                  .replace("{SDC}", top_sdc).replace("{CLOCKS}", " ".join(clocks)))
    top_text, error = run_session(f"top_{mode}_{corner}", top_script, work)
    if error:
        return [error], []
    top = parse_ports(top_text, "top")

    # OpenSTA reads a table it does not understand with a warning only
    problems, rows = [], []
    warnings = [line for line in top_text.splitlines() if line.startswith("Warning") and model in line]
    if warnings:
        problems.append(f"{label}: {len(warnings)} warnings reading {model}, the first: {warnings[0]}")
    delayed = sdc_port_delays(sdc)
    counts = {"input": 0, "output": 0}
    worst = (0.0, "")
    for port in sorted(flat):
        if port not in top:
            problems.append(f"{label}: {port} is not a port of the top")
            continue
        direction = flat[port]["direction"]
        if port not in delayed:
            if flat[port]["max"] is not None or flat[port]["min"] is not None:
                note(f"{label}: {port} has no port delay; the flat timing bounds it inside the block "
                     f"(setup slack {flat[port]['max']}, hold {flat[port]['min']})")
            continue
        for side in ("max", "min"):
            expected, seen = flat[port][side], top[port][side]
            if expected is None and seen is None:
                continue
            if seen is None:
                problems.append(f"{label}: {port} {side} path times flat at {expected:.3f} ns but is unconstrained at the top")
                continue
            if expected is None:
                problems.append(f"{label}: {port} {side} times at the top at {seen:.3f} ns but has no flat path")
                continue
            difference = seen - expected
            rows.append((port, side, expected, seen, derated[port][side]))
            if abs(difference) > SLACK_TOLERANCE_NS:
                problems.append(f"{label}: {port} {side} slack {seen:.3f} ns at the top, {expected:.3f} ns flat")
            if abs(difference) >= abs(worst[0]):
                worst = (difference, f"{port} {side}")
        if top[port]["max"] is not None and top[port]["min"] is not None:
            counts[direction] += 1

    summary = (f"{label}: {counts['input']} inputs with setup and hold checks, {counts['output']} outputs with "
               f"late and early delays at the top; {len(rows)} slacks within {SLACK_TOLERANCE_NS} ns of the flat "
               f"netlist (largest {worst[0]:+.3f} ns at {worst[1]}); {moved} port delays moved off their "
               f"reference pins, {dropped} exceptions inside the block and {derate} derates left out")
    return problems, [(summary, rows)]


# ============================================================================
# Part b: abstract against layout
# ============================================================================

LEF_SKIP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "SYMMETRY", "SITE",
            "DIRECTION", "SHAPE", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
            "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALCUTAREA"}


def read_lef(path):
    """Macro name, size, origin, pins {name: (use, [(layer, box)])} and obstruction layers."""
    macro, size, origin, pins, obstructions = None, None, (0.0, 0.0), {}, set()
    pin, layer, section = None, None, None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword in LEF_SKIP or line in ("UNITS", "END UNITS", "PORT", "END LIBRARY"):
            continue
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and len(words) == 3:
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = ["SIGNAL", []]
        elif keyword == "USE" and pin:
            pins[pin][0] = words[1]
        elif keyword == "OBS":
            section, pin = "obs", None
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif keyword == "RECT" and len(words) == 5 and layer:
            box = tuple(float(value) for value in words[1:])
            if section == "pin":
                pins[pin][1].append((layer, box))
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin, layer, section = None, None, None
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            section = None
        elif keyword == "END" and len(words) == 1:
            layer = None if section == "obs" else layer
        else:
            stop(f"lef: line {number} not understood: {line}")
    if not macro or not size:
        stop(f"lef: {path} has no macro with a size")
    return macro, size, origin, pins, obstructions


def read_layer_map(path):
    """LEF layer name to its GDS (layer, datatype) for pins and for labels, and the boundary layer."""
    pin_layers, label_layers, boundary = {}, {}, None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            stop(f"layer map: line not understood: {line.strip()}")
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0].split("/")[0]] = (layer, datatype)
        elif name == "DIEAREA":
            boundary = (layer, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin_layers[name] = (layer, datatype)
    if boundary is None:
        stop("layer map: no DIEAREA layer")
    return pin_layers, label_layers, boundary


def check_layout(views, lef_path, gds_path):
    try:
        import klayout.db as kdb
    except ImportError:
        stop(f"layout: {sys.executable} has no klayout module; run this script with $PYTHON_EXE")

    macro, size, origin, pins, obstructions = read_lef(lef_path)
    pin_layers, label_layers, boundary_layer = read_layer_map(os.path.join(FLOW_HOME, LAYER_MAP))

    layout = kdb.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [macro], f"layout: the GDS has the one top cell {macro} (found {' '.join(tops)})")
    cell = layout.cell(macro)
    if cell is None:
        finish()
    scale = 1.0 / layout.dbu

    def layer_index(pair):
        return layout.find_layer(kdb.LayerInfo(*pair))

    # Size
    index = layer_index(boundary_layer)
    region = kdb.Region(cell.shapes(index)) if index is not None else kdb.Region()
    if check(not region.is_empty(), f"layout: boundary on {boundary_layer[0]}/{boundary_layer[1]}"):
        box = region.bbox()
        width, height = box.width() / scale, box.height() / scale
        check(abs(width - size[0]) < 1e-3 and abs(height - size[1]) < 1e-3,
              f"layout: LEF size {size[0]:.3f} x {size[1]:.3f} um, GDS boundary {width:.3f} x {height:.3f} um")
        check(abs(box.left / scale + origin[0]) < 1e-3 and abs(box.bottom / scale + origin[1]) < 1e-3,
              f"layout: GDS boundary at ({box.left / scale:.3f}, {box.bottom / scale:.3f}) um, LEF origin "
              f"({origin[0]:.3f}, {origin[1]:.3f})")

    # Pins
    labels = {}
    for layer, pair in label_layers.items():
        index = layer_index(pair)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((layer, text.x / scale, text.y / scale))

    regions = {}
    for layer, pair in pin_layers.items():
        index = layer_index(pair)
        regions[layer] = kdb.Region(cell.shapes(index)) if index is not None else kdb.Region()

    bad = []
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            bad.append(f"{name} has no shape in the LEF")
            continue
        for layer, (left, bottom, right, top) in shapes:
            if layer not in regions:
                bad.append(f"{name} is on {layer}, which has no pin layer in the map")
                continue
            target = kdb.Region(kdb.Box(round(left * scale), round(bottom * scale),
                                        round(right * scale), round(top * scale)))
            if not (target - regions[layer]).is_empty():
                bad.append(f"{name}: LEF shape {layer} ({left}, {bottom}) ({right}, {top}) is not covered by a GDS pin shape")
        found = False
        for layer, x, y in labels.get(name, []):
            for shape_layer, (left, bottom, right, top) in shapes:
                if shape_layer == layer and left - 1e-3 <= x <= right + 1e-3 and bottom - 1e-3 <= y <= top + 1e-3:
                    found = True
        if not found:
            bad.append(f"{name}: no GDS label on its layer inside its LEF shapes "
                       f"(labels at {labels.get(name, 'none')})")
    for message in bad[:20]:
        check(False, f"layout: {message}")
    check(not bad, f"layout: {len(pins)} LEF pins each with a GDS pin shape and label on the same layer and place"
          + (f", {len(bad)} misses" if bad else ""))

    extra = sorted(set(labels) - set(pins))
    check(not extra, f"layout: no GDS pin label without a LEF pin (found {' '.join(extra[:10]) or 'none'})")

    # Supplies and the top metal left to the chip
    supplies = {name: sorted({layer for layer, _ in shapes}) for name, (use, shapes) in pins.items()
                if use in ("POWER", "GROUND")}
    check(bool(supplies) and all(layers == ["TopMetal1"] for layers in supplies.values()),
          f"layout: supply pins on TopMetal1 only ({supplies})")
    topmetal2 = [layer for layer, _ in sum((shapes for _, shapes in pins.values()), [])] + sorted(obstructions)
    check("TopMetal2" not in topmetal2, "layout: the LEF has no pin or obstruction on TopMetal2")
    shapes_on_top2 = 0
    for info_index in layout.layer_indexes():
        if layout.get_info(info_index).layer == pin_layers["TopMetal2"][0]:
            shapes_on_top2 += sum(1 for _ in cell.begin_shapes_rec(info_index).each())
    check(shapes_on_top2 == 0, f"layout: the GDS has {shapes_on_top2} shapes on TopMetal2")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Read-back check of the hand-off views")
    parser.add_argument("--results", required=True)
    parser.add_argument("--views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--parts", nargs="+", default=["timing", "layout"], choices=["timing", "layout"])
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--lef", help="check this LEF in place of the view")
    parser.add_argument("--library", help="time this model in place of the view, with one mode and corner")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    views = os.path.abspath(args.views or os.path.join(args.results, "views"))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not check_files(views):
        finish()
    if args.library and (len(args.modes) != 1 or len(args.corners) != 1):
        stop("--library takes one mode and one corner")

    if "layout" in args.parts:
        check_layout(views, os.path.abspath(args.lef or os.path.join(views, f"{DESIGN}.lef")),
                     os.path.join(views, f"{DESIGN}.gds"))

    if "timing" in args.parts:
        with open(os.path.join(work, "wrapper.v"), "w") as out:
            out.write(wrapper(netlist_ports(os.path.join(views, f"{DESIGN}.v"))))
        pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
        library = os.path.abspath(args.library) if args.library else None
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            results = list(pool.map(lambda pair: check_timing(*pair, views, work, library), pairs))
        table = []
        for (mode, corner), (problems, summaries) in zip(pairs, results):
            for problem in problems[:20]:
                check(False, f"timing {problem}")
            if len(problems) > 20:
                check(False, f"timing {mode} {corner}: {len(problems) - 20} more misses")
            for summary, rows in summaries:
                check(not problems, f"timing {summary}")
                table += [(mode, corner) + row for row in rows]
        with open(os.path.join(work, "port_slacks.txt"), "w") as out:
            out.write("# Port slacks (ns): flat netlist and SPEF without derate, timing model at the top, "
                      "and flat with the SDC's derate; written by scripts/check_views.py\n")
            out.write(f"{'mode':<6} {'corner':<6} {'port':<22} {'check':<5} {'flat':>8} {'model':>8} "
                      f"{'diff':>8} {'derated':>8}\n")
            for mode, corner, port, side, flat, model, derated in table:
                derated_text = f"{derated:8.3f}" if derated is not None else "       -"
                out.write(f"{mode:<6} {corner:<6} {port:<22} {'setup' if side == 'max' else 'hold':<5} "
                          f"{flat:8.3f} {model:8.3f} {model - flat:+8.3f} {derated_text}\n")
        print(f"      port slacks in {os.path.join(work, 'port_slacks.txt')}")

    finish()


if __name__ == "__main__":
    main()
