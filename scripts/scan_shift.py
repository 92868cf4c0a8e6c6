#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain flush simulation on the layout netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS   = os.path.join(ROOT, "build/results/ihp-sg13g2/edgel_linker/base")
TESTBENCH = os.path.join(ROOT, "tb/scan")
LIBERTY   = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

SCAN_CHAINS    = 8
PATTERN_CYCLES = 64
TOOL_TIMEOUT_S = 3600

# Netlist written without supplies and without cells that have no output
# (fill, decap, tap, antenna)
WRITE_NETLIST = """
read_db $::env(SCAN_SHIFT_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set outputs 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  if {$outputs == 0} {
    lappend physical $master
  }
}
puts "Left out: $physical"
write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
"""


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log, cwd=None, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=TOOL_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(path):
    """Cell name to {pin: (direction, function)}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():block_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():block_end(body, pin.end())]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1).replace(" ", "") if function else None)
        cells[match.group(1)] = pins
    return cells


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    fail("Liberty braces do not balance")


def classify(cells):
    """Buffers and inverters by their single output, and the scan flops' outputs."""
    stages = {}
    flops = {}
    for name, pins in cells.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
        if "SCD" in pins:
            flops[name] = {pin: function.startswith("!") or function.endswith("N")
                           for pin, function in outputs.items() if function}
        elif len(inputs) == 1 and len(outputs) == 1:
            pin, function = next(iter(outputs.items()))
            source = inputs[0]
            if function in (source, f"({source})"):
                stages[name] = (source, pin, False)
            elif function in (f"!{source}", f"!({source})", f"{source}'"):
                stages[name] = (source, pin, True)
    return stages, flops


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    netlist = Netlist()
    statement = []
    for token in tokens:
        if token == ";":
            parse_statement(statement, netlist)
            statement = []
        else:
            statement.append(token)
    return netlist


def parse_statement(tokens, netlist):
    if not tokens or tokens[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
        return
    if tokens[0] in ("input", "output", "inout"):
        width, names = 1, tokens[1:]
        if names[0] == "[":
            width = abs(int(names[1]) - int(names[3])) + 1
            names = names[5:]
        for name in names:
            if name != ",":
                netlist.ports[name] = (tokens[0], width)
        return
    if tokens[0] == "assign":
        equal = tokens.index("=")
        left, right = bits(tokens[1:equal]), bits(tokens[equal + 1:])
        if len(left) != len(right):
            fail(f"netlist assign of unequal widths: {' '.join(tokens)}")
        for target, source in zip(left, right):
            if netlist.net(target) != netlist.net(source):
                netlist.alias[netlist.net(target)] = netlist.net(source)
        return
    master, name = tokens[0], tokens[1].lstrip("\\")
    if tokens[2] != "(" or tokens[-1] != ")":
        fail(f"netlist statement not understood: {' '.join(tokens[:8])}")
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            fail(f"netlist connection not understood in {name}")
        pin = tokens[position + 1]
        depth, end = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        pins[pin] = bits(tokens[position + 3:end - 1])
        position = end
    netlist.instances[name] = (master, pins)


def bits(tokens):
    """Net names of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result, part, depth = [], [], 0
        for token in tokens[1:-1]:
            depth += {"{": 1, "}": -1}.get(token, 0)
            if token == "," and depth == 0:
                result += bits(part)
                part = []
            else:
                part.append(token)
        return result + bits(part)
    if "'" in tokens[0]:
        return [f"const:{tokens[0]}"]
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{tokens[0]}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{tokens[0]}[{index}]" for index in range(high, low + step, step)]
    if len(tokens) == 1:
        return [tokens[0]]
    fail(f"netlist expression not understood: {' '.join(tokens)}")


# ============================================================================
# Chain trace
# ============================================================================

def connectivity(netlist, cells):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        directions = cells.get(master, {})
        for pin, nets in pins.items():
            if len(nets) == 1 and directions.get(pin, (None,))[0] == "input":
                loads.setdefault(netlist.net(nets[0]), []).append((name, pin))
    return loads


def output_ports(netlist):
    ports = {}
    for name, (direction, width) in netlist.ports.items():
        if direction == "output":
            for index in range(width):
                bit = f"{name}[{index}]" if width > 1 else name
                ports.setdefault(netlist.net(bit), []).append(bit)
    return ports


def successors(net, parity, netlist, loads, ports, stages, flops):
    """Scan inputs and scan_out bits reached through buffers and inverters."""
    found, pending, seen = [], [(net, parity)], set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        found += [(port, parity) for port in ports.get(net, []) if port.startswith("scan_out")]
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            if master in flops and pin == "SCD":
                found.append((name, parity))
            elif master in stages and pin == stages[master][0]:
                output = pins.get(stages[master][1], [])
                if len(output) == 1:
                    pending.append((netlist.net(output[0]), parity ^ stages[master][2]))
    return found


def trace_chain(index, netlist, loads, ports, stages, flops):
    """Flops of one chain in shift order and the parity at scan_out, or an error."""
    start = netlist.net(f"scan_in[{index}]")
    members, visited = [], set()
    frontier = [(start, False)]
    while True:
        found = []
        for net, parity in frontier:
            found += successors(net, parity, netlist, loads, ports, stages, flops)
        if [item for item, _ in found] == [f"scan_out[{index}]"]:
            return members, found[0][1], None
        if len(found) != 1 or found[0][0].startswith("scan_out"):
            where = members[-1] if members else f"scan_in[{index}]"
            return members, False, f"after {where} the chain reaches {sorted(item for item, _ in found) or 'nothing'}"
        name, parity = found[0]
        if name in visited:
            return members, False, f"the chain loops back to {name}"
        visited.add(name)
        members.append(name)
        master, pins = netlist.instances[name]
        frontier = [(netlist.net(pins[pin][0]), parity ^ inverted)
                    for pin, inverted in flops[master].items() if len(pins.get(pin, [])) == 1]


# ============================================================================
# Chain records
# ============================================================================

def read_records(path):
    """Chains of a DEF's SCANCHAINS section by name: start, stop, ordered and (flop, in, out) members."""
    if not os.path.isfile(path):
        fail(f"no DEF at {path}")
    text = open(path).read()
    start = text.find("\nSCANCHAINS ")
    end = text.find("\nEND SCANCHAINS\n", start)
    if start < 0 or end < 0:
        fail(f"{path} has no SCANCHAINS section")
    chains, name = {}, None
    for line in text[start + 1:end].splitlines()[1:]:
        member = re.fullmatch(r"  (\S+) \( IN (\S+) \) \( OUT (\S+) \)", line)
        pin = re.fullmatch(r"\+ (START|STOP) PIN (\S+)( ;)?", line)
        if line.startswith("- "):
            name = line[2:]
            chains[name] = {"start": None, "stop": None, "ordered": False, "members": []}
        elif name and member:
            flop, scan_in, scan_out = member.groups()
            chains[name]["members"].append((flop.replace("\\", ""), scan_in, scan_out))
        elif name and pin:
            chains[name][pin.group(1).lower()] = pin.group(2)
        elif name and line in ("+ ORDERED", "+ FLOATING"):
            chains[name]["ordered"] = line == "+ ORDERED"
        elif not (line == "" or name and line.startswith("+ PARTITION ")):
            fail(f"{path}: SCANCHAINS line not understood: {line}")
    return chains


def record_differences(records, chains, netlist, flops):
    """Chain index and first difference of each traced chain whose records disagree with it."""
    differences = []
    for index, (members, _) in sorted(chains.items()):
        named = [name for name, record in records.items() if record["start"] == f"scan_in[{index}]"]
        if len(named) != 1:
            differences.append((index, f"{len(named)} recorded chains start at scan_in[{index}]"))
            continue
        record = records[named[0]]
        listed = [flop for flop, _, _ in record["members"]]
        position = next((position for position, (listed_flop, flop) in enumerate(zip(listed, members))
                         if listed_flop != flop), min(len(listed), len(members)))
        # Each recorded flop is a traced one once the lists agree
        pins = [(flop, scan_in, scan_out) for flop, scan_in, scan_out in record["members"]
                if scan_in != "SCD" or scan_out not in flops.get(netlist.instances.get(flop, ("",))[0], {})]
        if record["stop"] != f"scan_out[{index}]":
            differences.append((index, f"{named[0]} stops at {record['stop']}"))
        elif listed != members:
            recorded = listed[position] if position < len(listed) else "its end"
            traced = members[position] if position < len(members) else "the end"
            differences.append((index, f"{named[0]} lists {len(listed)} flops against {len(members)} traced, "
                                       f"and at position {position + 1} {recorded} where the trace has {traced}"))
        elif pins:
            differences.append((index, f"{named[0]} gives {pins[0][0]} the access pins {pins[0][1]} and {pins[0][2]}"))
        elif len(members) > 1 and not record["ordered"]:
            differences.append((index, f"{named[0]} is not ORDERED"))
    if len(records) != len(chains):
        differences.append(("all", f"{len(records)} recorded chains against {len(chains)} traced"))
    return differences


# ============================================================================
# Shift simulation
# ============================================================================

def pattern(index, cycles):
    """A run of ones, the chain number and 0011 repeated, so that no other shift matches."""
    marker = [1, 1, 1] + [int(bit) for bit in f"{index:03b}"] + [0, 1, 0, 0, 0]
    return (marker + [0, 0, 1, 1] * cycles)[:cycles]


def latency(sent, received, parity):
    """Cycles from scan_in to scan_out, where the received stream matches the one sent."""
    cycles = len(sent)
    expected = [str(bit ^ parity) for bit in sent]
    for delay in range(1, cycles - PATTERN_CYCLES + 1):
        if all(received[cycle] == expected[cycle - delay] for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan chain flush simulation")
    parser.add_argument("odb", nargs="?", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--def", dest="def_path", help="DEF with the chain records, by default the database's")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_shift"))
    options = parser.parse_args()
    # vvp runs inside the work folder, so every path given to it is absolute
    options.work = os.path.abspath(options.work)

    os.makedirs(options.work, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    liberty = os.path.join(pdk, LIBERTY) if pdk else None
    for path in [liberty, os.path.join(TESTBENCH, "scan_shift_tb.v"), os.path.join(TESTBENCH, "scan_cells.v")]:
        if not path or not os.path.isfile(path):
            fail(f"missing {path or 'PDK_ROOT'}")

    # Netlist
    netlist_path = options.netlist
    if not netlist_path:
        if not os.path.isfile(options.odb):
            fail(f"no database at {options.odb}")
        netlist_path = os.path.join(options.work, "netlist.v")
        script = os.path.join(options.work, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(WRITE_NETLIST)
        env = dict(os.environ, SCAN_SHIFT_ODB=os.path.abspath(options.odb),
                   SCAN_SHIFT_NETLIST=os.path.abspath(netlist_path))
        run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
            os.path.join(options.work, "write_netlist.log"), env=env)
    if not os.path.isfile(netlist_path):
        fail(f"no netlist at {netlist_path}")
    print(f"      netlist {netlist_path}")

    # Trace
    cells = read_liberty(liberty)
    stages, flops = classify(cells)
    netlist = read_netlist(netlist_path)
    unknown = sorted({master for master, _ in netlist.instances.values()} - set(cells))
    print(f"      {len(netlist.instances)} instances, masters without Liberty: {unknown}")
    loads = connectivity(netlist, cells)
    ports = output_ports(netlist)

    failures = []
    chains = {}
    for index in range(SCAN_CHAINS):
        members, parity, error = trace_chain(index, netlist, loads, ports, stages, flops)
        if error:
            print(f"FAIL  chain {index}: traced {len(members)} flops, then {error}")
            failures.append(index)
        else:
            chains[index] = (members, parity)
    scan_flops = [name for name, (master, _) in netlist.instances.items() if master in flops]
    stitched = sum(len(members) for members, _ in chains.values())
    if len(chains) == SCAN_CHAINS and stitched != len(scan_flops):
        print(f"FAIL  {stitched} of {len(scan_flops)} scan flops are on a chain")
        failures.append("coverage")
    if failures:
        fail(f"{len(failures)} chain trace failures, no simulation run")

    # Records
    def_path = options.def_path or os.path.splitext(options.odb)[0] + ".def"
    records = read_records(def_path)
    differences = record_differences(records, chains, netlist, flops)
    for index, difference in differences:
        print(f"FAIL  chain {index} records: {difference}")
    if not differences:
        print(f"ok    records of {os.path.basename(def_path)} list each chain as traced")

    # Stimulus
    cycles = max(len(members) for members, _ in chains.values()) + PATTERN_CYCLES
    streams = [pattern(index, cycles) for index in range(SCAN_CHAINS)]
    with open(os.path.join(options.work, "stimulus.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[index][cycle]) for index in reversed(range(SCAN_CHAINS))) + "\n")

    # Models and simulation
    models = os.path.join(options.work, "models.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        os.path.join(options.work, "models.log"))
    simulation = os.path.join(options.work, "scan_shift.vvp")
    run(["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", simulation,
         os.path.join(TESTBENCH, "scan_shift_tb.v"), os.path.join(TESTBENCH, "scan_cells.v"), models, netlist_path],
        os.path.join(options.work, "iverilog.log"))
    log = os.path.join(options.work, "simulation.log")
    run(["vvp", "-n", simulation, f"+cycles={cycles}"], log, cwd=options.work)

    received = {}
    done = False
    for line in open(log):
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3 and len(fields[2]) == SCAN_CHAINS:
            received[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["DONE"]:
            done = True
        elif fields[:1] == ["OUT"] or "ERROR" in line:
            fail(f"simulation line not understood: {line.strip()}")
    if not done or sorted(received) != list(range(cycles)):
        fail(f"simulation ended after {len(received)} of {cycles} cycles, see {log}")

    # Results
    print(f"      {cycles} shift cycles at 40 ns")
    for index, (members, parity) in sorted(chains.items()):
        seen = latency(streams[index], [received[cycle][index] for cycle in range(cycles)], parity)
        passed = seen == len(members)
        arrival = f"after {seen} cycles" if seen else "never"
        print(f"{'ok   ' if passed else 'FAIL '} chain {index}: {len(members):5d} flops, "
              f"{'inverting' if parity else 'non-inverting'}, pattern at scan_out[{index}] {arrival}")
        if not passed:
            failures.append(index)

    if failures or differences:
        print(f"{len(failures)} chains failed the shift, and the records of {len(differences)} differ from the trace")
    else:
        print(f"scan shift passed on {SCAN_CHAINS} chains")
    sys.exit(1 if failures or differences else 0)


main()
