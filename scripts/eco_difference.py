#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_difference.py
# Logic difference of a change against a routed netlist
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys

# Patterns per net. On r46's base 16,384 let seven nets of the bank address
# logic match nets of another function, which the check with fresh patterns
# caught; 65,536 left none.
WIDTH = 65536
MASK  = (1 << WIDTH) - 1

# Levels after a new register searched for a net to substitute, and rounds.
# On r46's base four of each left 23 endpoints to be rebuilt with 47 cells,
# and the joins that cover them lie four levels deep, one copy of the logic
# for each bank pair.
SEARCH_LEVELS = 6
SEARCH_STEPS  = 8

failures = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


SEED = "eco"


# Each block of the patterns draws its bits with its own chance of a one, so
# that carry chains and wide AND terms are exercised as well as mixed values
BLOCK_TERMS = [1, 3, -3, 6, -6, 1, 9, -9]
BLOCK = WIDTH // len(BLOCK_TERMS)


def value(name):
    """Random pattern of a cut point, the same for a name in every netlist."""
    source = random.Random(f"{SEED}/{name}")
    result = 0
    for index, terms in enumerate(BLOCK_TERMS):
        block = source.getrandbits(BLOCK)
        for _ in range(abs(terms) - 1):
            block = block & source.getrandbits(BLOCK) if terms > 0 else block | source.getrandbits(BLOCK)
        result |= block << (index * BLOCK)
    return result


# ============================================================================
# Liberty
# ============================================================================

BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    fail("Liberty braces do not balance")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.evaluate = None


def expression(text, pins):
    """Python expression of a Liberty function over pin variables."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif token in pins:
            result = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"{text}: unknown pin {token}")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*", "!", "(") or (peek() and re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return result


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():block_end(text, match.end())]
            cell = Cell(match.group(1))
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body))
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                direction = direction.group(1) if direction else None
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    functions[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():block_end(body, bus.end())]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", bus_body)
                if direction and direction.group(1) == "input":
                    cell.inputs.append(bus.group(1))
                elif direction and direction.group(1) == "output":
                    functions[bus.group(1)] = None
            if cell.sequential or any(function is None for function in functions.values()):
                cell.sequential = True
                cell.outputs = {pin: None for pin in functions}
            else:
                code = [f"({expression(function, cell.inputs)})" for function in functions.values()]
                cell.outputs = {pin: index for index, pin in enumerate(functions)}
                cell.evaluate = eval(f"lambda v: ({''.join(part + ', ' for part in code)})", {"MASK": MASK})
            cells[cell.name] = cell
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.=:]|\S")


def database_name(token):
    """The database's name for a Verilog identifier: escaped ones keep their brackets escaped."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:].strip())
    return token


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_key(name):
    """A register's name without the cell kind that synthesis appends."""
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.alias = {}
        self.vectors = {}
        statement = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        for token in TOKEN.findall(text):
            token = token.strip() if not token.startswith("\\") else token
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        self.resolve()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            result, part, depth = [], [], 0
            for token in tokens[1:-1]:
                depth += {"{": 1, "}": -1}.get(token, 0)
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result + self.bits(part)
        if "'" in tokens[0]:
            size, digits = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            width = int(size) if size else 32
            return [f"const:{(number >> bit) & 1}" for bit in reversed(range(width))]
        name = database_name(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if len(tokens) == 1:
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        fail(f"{self.path}: expression not understood: {' '.join(tokens)}")

    def statement(self, tokens):
        if not tokens or tokens[0] in ("module", "endmodule", "supply0", "supply1"):
            return
        if tokens[0] in ("input", "output", "inout", "wire"):
            names = tokens[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                name = database_name(name)
                if width:
                    self.vectors[name] = width
                if tokens[0] != "wire":
                    if width:
                        high, low = width
                        step = -1 if high >= low else 1
                        for index in range(high, low + step, step):
                            self.ports[f"{name}[{index}]"] = tokens[0]
                    else:
                        self.ports[name] = tokens[0]
            return
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left, right = self.bits(tokens[1:equal]), self.bits(tokens[equal + 1:])
            if len(left) != len(right):
                fail(f"{self.path}: assign of unequal widths: {' '.join(tokens)}")
            self.assigns = getattr(self, "assigns", [])
            self.assigns += list(zip(left, right))
            return
        master, name = tokens[0], database_name(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            fail(f"{self.path}: statement not understood: {' '.join(tokens[:8])}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                fail(f"{self.path}: connection not understood in {name}")
            pin = tokens[position + 1]
            depth, end = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = self.bits(tokens[position + 3:end - 1])
            position = end
        self.instances[name] = (master, pins)

    def collapse_buffers(self):
        """Drops the buffers that synthesis leaves, as the flow does after it."""
        for name, (master, pins) in list(self.instances.items()):
            if not master.startswith("sg13g2_buf_") or len(pins.get("A", [])) != 1 or len(pins.get("X", [])) != 1:
                continue
            source, target = pins["A"][0], pins["X"][0]
            if target in self.ports or self.net(source) == target:
                continue
            self.alias[target] = self.net(source)
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                pins[pin] = [self.net(net) for net in nets]

    def resolve(self):
        # Port bits keep their own names; an assign joins two names into one net
        for left, right in getattr(self, "assigns", []):
            left, right = self.net(left), self.net(right)
            if left == right:
                continue
            if left in self.ports or left.startswith("const:"):
                left, right = right, left
            if left.startswith("const:"):
                continue
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                pins[pin] = [self.net(net) for net in nets]


# ============================================================================
# Simulation
# ============================================================================

class Design:
    """A netlist with its cells' functions: drivers, loads and cut points."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.registers = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                net = nets[0]
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.sequential and master.startswith("sg13g2_") and "CLK" in cell.inputs and "GCLK" not in cell.outputs:
                self.registers[register_key(name)] = name
        # Bus pins of the macros
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                if len(nets) > 1:
                    for index, net in enumerate(reversed(nets)):
                        if pin in cell.outputs:
                            self.driver[net] = (name, f"{pin}[{index}]")
                        else:
                            self.loads.setdefault(net, []).append((name, f"{pin}[{index}]"))
        self.unknown = unknown

    def is_cut(self, instance):
        master = self.netlist.instances[instance][0]
        return self.cells[master].sequential

    def cut_value(self, instance, pin, overrides):
        master = self.netlist.instances[instance][0]
        if self.cells[master].sequential and pin in ("Q", "Q_N") and instance in self.cell_registers:
            key = register_key(instance)
            state = overrides.get(key, value(key))
            return state if pin == "Q" else MASK ^ state
        key = f"{plain_name(instance)}/{pin}"
        return overrides.get(key, value(key))

    def order(self):
        """Combinational instances in topological order."""
        self.cell_registers = set(self.registers.values())
        depends = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or cell.sequential:
                continue
            inputs = set()
            for pin in cell.inputs:
                for net in pins.get(pin, []):
                    source = self.driver.get(net)
                    if source and not self.cells[self.netlist.instances[source[0]][0]].sequential:
                        inputs.add(source[0])
            depends[name] = inputs
        ordered, state = [], {}
        for start in depends:
            if start in state:
                continue
            stack = [(start, iter(depends[start]))]
            state[start] = 1
            while stack:
                node, children = stack[-1]
                child = next(children, None)
                if child is None:
                    stack.pop()
                    state[node] = 2
                    ordered.append(node)
                elif child not in state:
                    state[child] = 1
                    stack.append((child, iter(depends[child])))
                elif state[child] == 1:
                    fail(f"{self.label}: combinational loop through {child}")
        self.ordered = ordered
        self.position = {name: index for index, name in enumerate(ordered)}

    def source_value(self, net, values, overrides):
        if net.startswith("const:"):
            return MASK if net.endswith("1") else 0
        if net in values:
            return values[net]
        source = self.driver.get(net)
        if source is None:
            key = plain_name(net)
            return overrides.get(key, value(key))
        instance, pin = source
        if self.is_cut(instance):
            result = self.cut_value(instance, pin, overrides)
            values[net] = result
            return result
        fail(f"{self.label}: {net} read before it is computed")

    def evaluate_instance(self, name, values, overrides):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        inputs = []
        for pin in cell.inputs:
            nets = pins.get(pin)
            inputs.append(self.source_value(nets[0], values, overrides) if nets else 0)
        outputs = cell.evaluate(inputs)
        for pin, index in cell.outputs.items():
            nets = pins.get(pin)
            if nets:
                values[nets[0]] = outputs[index]

    def simulate(self, overrides=None):
        overrides = overrides or {}
        values = {}
        for name in self.ordered:
            self.evaluate_instance(name, values, overrides)
        self.values = values
        return values

    def net_value(self, net, overrides=None):
        return self.source_value(net, self.values, overrides or {})

    def endpoints(self):
        """Data inputs of registers, macros and clock gates, and output ports, by a common name."""
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell.sequential:
                continue
            for pin, nets in pins.items():
                if pin in ("CLK", "SCD", "SCE") or pin in cell.outputs or pin.endswith("_CLK"):
                    continue
                key = register_key(name) if name in self.cell_registers else plain_name(name)
                for index, net in enumerate(reversed(nets)):
                    label = f"{pin}[{index}]" if len(nets) > 1 else pin
                    points[f"{key}/{label}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[port] = self.netlist.net(port)
        return points


    def endpoint_pins(self):
        """Endpoints of single pins, by the names of endpoints()."""
        pins = {}
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or not cell.sequential:
                continue
            key = register_key(name) if name in self.cell_registers else plain_name(name)
            for pin, nets in connections.items():
                if len(nets) == 1 and pin in cell.inputs:
                    pins[f"{key}/{pin}"] = (name, pin)
                elif len(nets) > 1:
                    for index in range(len(nets)):
                        pins[f"{key}/{pin}[{index}]"] = (name, f"{pin}[{index}]")
        return pins

    def add_instance(self, name, master, pins):
        if name in self.netlist.instances:
            fail(f"{self.label} already holds an instance {name}")
        self.netlist.instances[name] = (master, {pin: [net] for pin, net in pins.items()})
        cell = self.cells[master]
        for pin, net in pins.items():
            if pin in cell.outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        if cell.sequential and "CLK" in cell.inputs:
            self.registers[register_key(name)] = name

    def move_pin(self, name, pin, net):
        master, pins = self.netlist.instances[name]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus and bus.group(1) in pins:
            nets = pins[bus.group(1)]
            position = len(nets) - 1 - int(bus.group(2))
        else:
            nets, position = pins[pin], 0
        old = nets[position]
        self.loads[old].remove((name, pin))
        self.loads.setdefault(net, []).append((name, pin))
        nets[position] = net
        return old

    def cone(self, nets):
        """Combinational instances reachable from nets, in topological order."""
        reached, pending = set(), list(nets)
        while pending:
            net = pending.pop()
            for name, _ in self.loads.get(net, []):
                if name in reached or self.is_cut(name):
                    continue
                reached.add(name)
                master, pins = self.netlist.instances[name]
                for pin in self.cells[master].outputs:
                    pending += pins.get(pin, [])
        return sorted(reached, key=self.position.get)

    def resimulate(self, forced, cone=None):
        """Values with some nets forced, evaluated over their fan-out only."""
        values = dict(self.values)
        values.update(forced)
        for name in (cone if cone is not None else self.cone(list(forced))):
            self.evaluate_instance(name, values, {})
        return values


# ============================================================================
# Difference
# ============================================================================

def output_nets(design, name):
    master, pins = design.netlist.instances[name]
    return {pin: pins[pin][0] for pin in design.cells[master].outputs if pins.get(pin)}


def clock_source(design, net):
    """The port or clock gate that a clock net comes from, through buffers."""
    for _ in range(100):
        source = design.driver.get(net)
        if source is None:
            return plain_name(net)
        master, pins = design.netlist.instances[source[0]]
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            net = pins["A"][0]
            continue
        return plain_name(source[0])
    fail(f"clock net {net} does not end")


def main():
    global SEED
    parser = argparse.ArgumentParser(description="Logic difference of a revision against a routed netlist")
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--revision", required=True, help="the revision's synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the base's final database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--prefix", default="eco_min_length_")
    parser.add_argument("--out", required=True, help="Tcl file with the edit")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    base = Netlist(options.base)
    revision_netlist = Netlist(options.revision)
    revision_netlist.collapse_buffers()
    revision = Design(revision_netlist, cells, "revision")
    layout = Design(Netlist(options.layout), cells, "layout")
    for design in (revision, layout):
        if design.unknown:
            fail(f"{design.label} masters without Liberty: {sorted(design.unknown)}")
        design.order()
    print(f"      revision {len(revision.netlist.instances)} instances, layout {len(layout.netlist.instances)}")

    # New registers: the revision's whose names the base synthesis lacks
    base_keys = {register_key(name) for name, (master, _) in base.instances.items()
                 if master in cells and cells[master].sequential}
    new_keys = sorted(key for key in revision.registers if key not in base_keys)
    lost = sorted(key for key in revision.registers if key in base_keys and key not in layout.registers)
    if lost:
        failures.append(f"{len(lost)} registers of both syntheses are not in the layout, {plain_name(lost[0])} first")
    if not new_keys:
        fail("the revision has no register that the base lacks")
    new_instances = {revision.registers[key] for key in new_keys}
    print(f"      {len(new_keys)} new registers")

    layout.simulate()
    revision.simulate()

    # Layout nets by function, so that every function that exists is reused
    by_pattern = {}
    for net in sorted(set(layout.driver) | {port for port, kind in layout.netlist.ports.items() if kind == "input"}):
        by_pattern.setdefault(layout.net_value(net), []).append(net)

    cells_added = []
    copied = set()
    choices = {}
    built = {}

    def build(net):
        """The layout net that carries a revision net, with the cells it needs."""
        net = revision.netlist.net(net)
        if net in built:
            return built[net]
        source = revision.driver.get(net)
        if net.startswith("const:"):
            fail(f"a new cell reads {net} without a tie cell")
        pattern = revision.net_value(net)
        if source is None or source[0] not in new_instances:
            equal = by_pattern.get(pattern, [])
            if pattern in (0, MASK):
                equal = [name for name in equal if name in layout.driver and
                         layout.netlist.instances[layout.driver[name][0]][0].startswith("sg13g2_tie")]
            if equal:
                equal = sorted(equal, key=lambda name: (name != net, name not in layout.driver, name))
                built[net] = equal[0]
                if len(equal) > 1:
                    choices[equal[0]] = equal
                return equal[0]
        if source is None:
            fail(f"revision net {plain_name(net)} has no driver and no equal in the layout")
        instance, _ = source
        master, pins = revision.netlist.instances[instance]
        if instance in new_instances and "sg13g2_s" + master[len("sg13g2_"):] in cells:
            master = "sg13g2_s" + master[len("sg13g2_"):]
        cell = cells[master]
        if cell.sequential and instance not in new_instances:
            fail(f"revision net {plain_name(net)} comes from {plain_name(instance)}, which the layout lacks")
        name = instance if instance in new_instances else options.prefix + instance.strip("_\\")
        outputs = {}
        for pin in cell.outputs:
            if pins.get(pin):
                output = revision.netlist.net(pins[pin][0])
                if not revision.loads.get(output) and output != net:
                    continue
                new_net = output
                if output.startswith("_") or output in layout.driver or output in layout.loads:
                    new_net = options.prefix + re.sub(r"[^A-Za-z0-9_]", "_", plain_name(output)).strip("_")
                built[output] = new_net
                outputs[pin] = new_net
        inputs = {}
        for pin in cell.inputs:
            if pins.get(pin):
                inputs[pin] = revision.netlist.net(pins[pin][0])
        # Inputs are built after the outputs are known, since a hold mux reads its own register
        layout_pins = dict(outputs)
        for pin, source_net in inputs.items():
            if pin == "CLK" and cell.sequential:
                continue
            layout_pins[pin] = build(source_net)
        copied.add(instance)
        cells_added.append((name, master, layout_pins,
                            clock_source(revision, inputs["CLK"]) if cell.sequential and "CLK" in inputs else ""))
        layout.add_instance(name, master, layout_pins)
        return built[net]

    # New registers and their fan-in
    for key in new_keys:
        instance = revision.registers[key]
        output = next(iter(output_nets(revision, instance).values()))
        build(output)
    layout.order()
    print(f"      {len(cells_added)} cells rebuild the new registers and their fan-in")

    # Endpoints of both designs, compared with the new registers random in both
    layout_points = layout.endpoints()
    revision_points = revision.endpoints()
    common = sorted(set(layout_points) & set(revision_points))
    only = sorted(set(revision_points) - set(layout_points))
    if only:
        failures.append(f"{len(only)} revision endpoints are not in the layout, {only[0]} first")

    def mismatches(values, points):
        return [point for point in points
                if layout.source_value(layout_points[point], values, {}) != revision.net_value(revision_points[point])]

    layout.simulate()
    differ = mismatches(layout.values, common)
    print(f"      {len(common)} endpoints in both, {len(differ)} differ before the joins")

    # Joins: revision cells outside the new logic that read a new register
    added_names = {name for name, *_ in cells_added}
    join_nets = {}
    for key in new_keys:
        instance = revision.registers[key]
        for net in output_nets(revision, instance).values():
            if any(load not in copied for load, _ in revision.loads.get(net, [])):
                join_nets.setdefault(key, []).append(net)
    joined = sorted(join_nets)

    def cone_points(design, points_by_net, nets):
        reached = set(nets)
        for name in design.cone(nets):
            reached.update(output_nets(design, name).values())
        return {point for net in reached for point in points_by_net.get(net, [])}

    revision_by_net, layout_by_net = {}, {}
    for point in common:
        revision_by_net.setdefault(revision_points[point], []).append(point)
        layout_by_net.setdefault(layout_points[point], []).append(point)

    # The value each joined register stands for in the base: a constant, or
    # one of the registers it is made from (the stack-full bit for a register
    # that ORs a compare into it)
    projections = {}
    for key in joined:
        instance = revision.registers[key]
        data = revision.netlist.instances[instance][1]["D"][0]
        candidates = [("constant 0", 0), ("constant 1", MASK)]
        for net in fan_in_cut_nets(revision, data):
            driver = revision.driver.get(net)
            if driver and driver[0] in revision.cell_registers and driver[0] not in new_instances:
                candidates.append((f"{plain_name(driver[0])}/{driver[1]}", revision.net_value(net)))
        cone = revision.cone(join_nets[key])
        affected = sorted(cone_points(revision, revision_by_net, join_nets[key]))
        best = None
        for label, pattern in candidates:
            values = revision.resimulate({net: pattern for net in join_nets[key]}, cone)
            agree = sum(1 for point in affected
                        if layout.source_value(layout_points[point], layout.values, {}) == values[revision_points[point]])
            if best is None or agree > best[0]:
                best = (agree, label, pattern)
        projections[key] = best
        print(f"      join: {plain_name(instance)} stands for {best[1]} in the base, "
              f"{best[0]} of {len(affected)} endpoints in its fan-out agree so")

    # Each joined register's fan-out is searched, a few levels deep, for a
    # revision net whose base value the layout already computes. That layout
    # net's loads then take the revision net, built from the new register. The
    # substitution that leaves the fewest endpoints differing wins, and the
    # search repeats while it helps.
    moves = []
    for index, key in enumerate(joined):
        instance = revision.registers[key]
        agree, label, pattern = projections[key]
        later = {net: projections[other][2] for other in joined[index + 1:] for net in join_nets[other]}
        reference = revision.resimulate(later) if later else revision.values
        projected = revision.resimulate({**later, **{net: pattern for net in join_nets[key]}})
        points = set(cone_points(revision, revision_by_net, join_nets[key]))

        def wrong(values, checked):
            return [point for point in checked
                    if layout.source_value(layout_points[point], values, {}) != reference[revision_points[point]]]

        candidates, frontier = [], list(join_nets[key])
        for level in range(SEARCH_LEVELS):
            candidates += [(level, net) for net in frontier]
            following = []
            for net in frontier:
                for load, _ in revision.loads.get(net, []):
                    if not revision.is_cut(load):
                        following += list(output_nets(revision, load).values())
            frontier = sorted(set(following) - {net for _, net in candidates})

        current = len(wrong(layout.values, sorted(points)))
        for step in range(SEARCH_STEPS):
            best = None
            # Layout nets that new cells read, other than their own outputs. A
            # substitution that changes one of them would change what those
            # cells compute: on r51 the input stage's valid AND reused the
            # queue's push term, which then took the stage's own output.
            added_names = {name for name, *_ in cells_added}
            reused = sorted({target for target in built.values()
                             if target in layout.driver and layout.driver[target][0] not in added_names})
            for level, net in candidates:
                if projected[net] in (0, MASK):
                    continue
                for base_net in by_pattern.get(projected[net], []):
                    if base_net in layout.netlist.ports or base_net not in layout.loads:
                        continue
                    checked = sorted(points | cone_points(layout, layout_by_net, [base_net]))
                    values = layout.resimulate({base_net: reference[net]})
                    if any(layout.source_value(target, values, {}) != layout.source_value(target, layout.values, {})
                           for target in reused if target != base_net):
                        continue
                    missed = len(wrong(values, checked))
                    if best is None or (missed, level) < best[:2]:
                        best = (missed, level, net, base_net)
            if best is None or best[0] >= current:
                break
            missed, level, net, base_net = best
            new_net = build(net)
            layout.order()
            taken = 0
            added_names = {name for name, *_ in cells_added}
            for load, pin in list(layout.loads.get(base_net, [])):
                if pin in ("SCD", "SCE", "CLK") or load in added_names:
                    continue
                moves.append((load, pin, layout.move_pin(load, pin, new_net), new_net))
                taken += 1
            layout.order()
            layout.simulate()
            current = len(wrong(layout.values, sorted(points)))
            print(f"      join: {plain_name(base_net)} gives its {taken} loads to {plain_name(new_net)}, "
                  f"{level} levels after {plain_name(instance)}; {current} endpoints differ")

    # Endpoints that still differ take the revision's cone of their own,
    # built from the functions that the edited layout holds
    by_pattern.clear()
    for net in sorted(set(layout.driver) | {port for port, kind in layout.netlist.ports.items() if kind == "input"}):
        by_pattern.setdefault(layout.net_value(net), []).append(net)
    points_by_pin = layout.endpoint_pins()
    differ = mismatches(layout.values, common)
    rebuilt = 0
    for point in differ:
        if point not in points_by_pin:
            failures.append(f"{point} differs and is no pin that the edit can move")
            continue
        count = len(cells_added)
        net = build(revision_points[point])
        load, pin = points_by_pin[point]
        moves.append((load, pin, layout.move_pin(load, pin, net), net))
        layout_points[point] = net
        rebuilt += len(cells_added) - count
        print(f"      rebuilt: {point} takes {plain_name(net)}, {len(cells_added) - count} cells")
    layout.order()
    print(f"      {len(differ)} endpoints rebuilt with {rebuilt} cells")

    # Check with patterns of another seed
    SEED = "check"
    layout.simulate()
    revision.simulate()
    differ = mismatches(layout.values, common)
    print(f"      check: {len(differ)} of {len(common)} endpoints differ with fresh patterns")
    for point in differ[:10]:
        print(f"      differs: {point}")
    false_matches = [(net, target) for net, target in built.items()
                     if revision.net_value(net) != layout.net_value(target)]
    for net, target in false_matches[:10]:
        print(f"      false match: revision {plain_name(net)} and layout {plain_name(target)}")
    if differ:
        failures.append(f"{len(differ)} endpoints differ after the edit")

    write_edit(options.out, cells_added, moves, choices, layout)
    print(f"      {len(cells_added)} cells added, {len(moves)} pins moved, edit in {options.out}")
    if failures:
        for message in failures:
            print(f"FAIL  {message}")
        sys.exit(1)


def fan_in_cut_nets(design, net):
    """Nets at cut points in the combinational fan-in of a net."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or design.is_cut(source[0]):
            found.append(net)
            continue
        master, pins = design.netlist.instances[source[0]]
        for pin in design.cells[master].inputs:
            pending += pins.get(pin, [])
    return found


def tcl_word(text):
    return "{" + text + "}"


def write_edit(path, cells_added, moves, choices, layout):
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_difference.py\n\n")
        out.write("set eco_cells {\n")
        for name, master, pins, clock in cells_added:
            connections = " ".join(f"{{{pin} {tcl_word(net)}}}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {tcl_word(clock)} {{{connections}}}}}\n")
        out.write("}\n\n")
        out.write("set eco_moves {\n")
        for load, pin, old, net in moves:
            out.write(f"  {{{tcl_word(load)} {pin} {tcl_word(old)} {tcl_word(net)}}}\n")
        out.write("}\n\n")
        out.write("set eco_equal_nets {\n")
        for net, equal in sorted(choices.items()):
            out.write(f"  {tcl_word(net)} {{{' '.join(tcl_word(name) for name in equal)}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
