# ----------------------------------------------------------------------------
# check_floorplan.py
# Holds the placed design to the floorplan and scan plan
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside openroad
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
HALO_UM = 10.0
CHANNEL_TOLERANCE_UM = 5.0
SCAN_CHAINS = 8

# Pin edges
EDGES = {
    "west": ["pixel_*", "rx_clk", "rx_rst_n"],
    "east": ["vertex_*", "status_*", "core_clk", "core_rst_n"],
    "south": ["test_mode", "scan_*"],
}

# SRAMs: plan name, master, hierarchy prefix (a group is ordered by name)
SRAM_GROUPS = [
    ("P", "_512x32_", "u_filter."),
    ("M", "_512x64_", "u_localizer."),
    ("L", "_512x32_", "u_chainer."),
    ("T", "_256x32_", "g_table"),
    ("B", "_512x32_", "g_bank"),
    ("F", "_256x32_", "u_formatter."),
]

# Orientation and the side its pins face
NORTH_ROW = ["M0", "L0", "T0"]
SOUTH_ROW = ["M1", "T1", "F0"]
ISLANDS = {"filter": (["P0", "P1"], ["P2", "P3"], 140.0), "splitter": (["B0", "B1"], ["B2", "B3"], 100.0)}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def match(name, pattern):
    return name.startswith(pattern[:-1]) if pattern.endswith("*") else name == pattern


def flow_settings(config, names):
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={config}", *(f"print-{name}" for name in names)]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        key, _, value = line.partition(": ")
        values[key] = value.strip()
    return values


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def load_legalized(path):
    """The design of a database after a detailed placement in this session, which is not written."""
    from openroad import Design, Tech
    if not os.path.isfile(path):
        sys.exit(f"FAIL  no database at {path}")
    # The technology must outlive the design
    global session
    session = (Tech(),)
    design = Design(session[0])
    session += (design,)
    design.readDb(path)
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement")
    return design.getBlock()


def find_srams(block):
    srams = {}
    for group, master, prefix in SRAM_GROUPS:
        names = sorted((inst.getName() for inst in block.getInsts()
                        if inst.getMaster().isBlock() and master in inst.getMaster().getName()
                        and inst.getName().startswith(prefix)), key=natural)
        for index, name in enumerate(names):
            srams[f"{group}{index}"] = block.findInst(name)
    return srams


def natural(name):
    import re
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_side(inst):
    """Side of the macro that its signal pins lie on, from their mean height."""
    box = inst.getBBox()
    heights = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            heights.append(y)
    middle = (box.yMin() + box.yMax()) / 2
    return "south" if sum(heights) / len(heights) < middle else "north"


def check_utilization(block, dbu):
    core = rect(block.getCoreArea())
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
    halo = HALO_UM * dbu
    boxes = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
             for b in (rect(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())]
    clipped = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)
    utilization = cells / free
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan {utilization:.3f} (cells {cells / dbu / dbu:.0f} um2 over "
          f"{free / dbu / dbu:.0f} um2 free), planned {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    print(f"      core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um")


def check_srams(block, legal, dbu):
    srams = find_srams(block)
    check(len(srams) == 14 and len([i for i in block.getInsts() if i.getMaster().isBlock()]) == 14,
          f"14 SRAMs found by master and hierarchy: {sorted(srams)}")
    if len(srams) != 14:
        return
    core = rect(block.getCoreArea())
    halo = HALO_UM * dbu
    rows = [rect(row.getBBox()) for row in block.getRows()]

    # Keep-outs: no row, and so no cell, within a halo of any SRAM
    for name, inst in sorted(srams.items()):
        box = rect(inst.getBBox())
        keep = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        check(not any(overlaps(row, keep) for row in rows),
              f"{name} {inst.getName()} has no row within {HALO_UM} um")
        intruders = [cell.getName() for cell in legal.getInsts()
                     if not cell.getMaster().isBlock() and cell.isPlaced()
                     and overlaps(rect(cell.getBBox()), keep)]
        check(not intruders, f"{name} keeps cells {HALO_UM} um away ({len(intruders)} inside"
              f"{' after legalization' if legal is not block else ''})")

    for name in NORTH_ROW + SOUTH_ROW:
        inst = srams[name]
        north = name in NORTH_ROW
        orient = inst.getOrient()
        check(orient == ("R0" if north else "MX"), f"{name} orientation {orient}")
        check(pin_side(inst) == ("south" if north else "north"), f"{name} pins face {pin_side(inst)}")
        box = rect(inst.getBBox())
        edge = abs(box[3] - core[3]) if north else abs(box[1] - core[1])
        check(edge <= 1.0 * dbu, f"{name} lies along the {'north' if north else 'south'} edge ({edge / dbu:.2f} um off)")
    first = min(rect(srams[n].getBBox())[0] for n in NORTH_ROW + SOUTH_ROW)
    check(abs((first - core[0]) / dbu - 420) <= 20, f"rows start {(first - core[0]) / dbu:.1f} um from the west edge")

    for island, (upper, lower, channel) in ISLANDS.items():
        for name in upper + lower:
            inst = srams[name]
            want = ("R0", "south") if name in upper else ("MX", "north")
            check((inst.getOrient(), pin_side(inst)) == want,
                  f"{name} {inst.getOrient()} with pins facing {pin_side(inst)}, planned {want[0]} facing {want[1]}")
        gap = min(rect(srams[n].getBBox())[1] for n in upper) - max(rect(srams[n].getBBox())[3] for n in lower)
        check(abs(gap / dbu - channel) <= CHANNEL_TOLERANCE_UM, f"{island} channel {gap / dbu:.1f} um, planned {channel}")
    west = max(rect(srams[n].getBBox())[2] for n in ["P0", "P1", "P2", "P3"])
    east = min(rect(srams[n].getBBox())[0] for n in ["B0", "B1", "B2", "B3"])
    check(west < east, "filter island lies west of the splitter island")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_pins(block, dbu):
    die = rect(block.getDieArea())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = [edge for edge, patterns in EDGES.items() if any(match(name, p) for p in patterns)]
        pins = bterm.getBPins()
        if not edges or not pins:
            check(False, f"pin {name} has a planned edge and a placed shape")
            continue
        box = rect(pins[0].getBBox())
        side = {"west": box[0] == die[0], "east": box[2] == die[2], "south": box[1] == die[1], "north": box[3] == die[3]}
        actual = [edge for edge, touching in side.items() if touching]
        check(actual == edges, f"pin {name} on {actual}, planned {edges}")


def clock_source(iterm):
    """Port that drives a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
        clock = [i for i in inputs if i.getMTerm().getName() in ("A", "CLK")]
        net = (clock or inputs)[0].getNet()
    return None


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    check(len(flops) > 0, f"{len(flops)} scan flops")
    chains = {}
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        members = []
        while net is not None and len(members) <= len(flops):
            scan_inputs, ports = reach(net)
            if f"scan_out[{index}]" in ports:
                chains[index] = members
                break
            if len(scan_inputs) != 1:
                break
            members.append(scan_inputs[0].getInst())
            net = scan_inputs[0].getInst().findITerm("Q").getNet()
    check(len(chains) == SCAN_CHAINS, f"{len(chains)} chains run from scan_in to scan_out, planned {SCAN_CHAINS}")
    for index, members in sorted(chains.items()):
        clocks = sorted({clock_source(inst.findITerm("CLK")) for inst in members})
        check(len(clocks) == 1, f"chain {index}: {len(members)} flops on {clocks}")
    stitched = sum(len(m) for m in chains.values())
    check(stitched == len(flops), f"{stitched} of {len(flops)} scan flops are on a chain")


def reach(net):
    """Scan inputs and output ports that a net reaches, through buffers only."""
    scan_inputs, ports, pending, seen = [], [], [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SCD":
                scan_inputs.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dly")):
                pending += [i.getNet() for i in iterm.getInst().getITerms() if i.isOutputSignal() and i.getNet()]
    return scan_inputs, ports


def check_layers(block, settings):
    check(settings.get("MIN_ROUTING_LAYER") in ("Metal1", "Metal2") and settings.get("MAX_ROUTING_LAYER") == "Metal5",
          f"flow signal layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, planned within Metal1 to Metal5")
    tech = block.getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    check(top is not None and top.getName() == "Metal5", f"database signal layers end on {top.getName() if top else None}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--placed", default="3_place.odb", help="placed database in that folder")
    parser.add_argument("--legalize", action="store_true",
                        help="judge the keep-outs after a detailed placement of a global placement")
    options = parser.parse_args()

    legal = load_legalized(os.path.join(options.results, options.placed)) if options.legalize else None

    settings = flow_settings(options.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    floorplan = load(os.path.join(options.results, "2_floorplan.odb"))
    dbu = floorplan.getDbUnitsPerMicron()
    check_utilization(floorplan, dbu)

    placed = load(os.path.join(options.results, options.placed))
    check_srams(placed, legal or placed, dbu)
    check_pins(placed, dbu)
    check_scan(placed)
    check_layers(placed, settings)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
