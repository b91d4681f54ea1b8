#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional patch from a resynthesized netlist
# ============================================================================
import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.buses = {}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        bus = None
        depth = 0
        cell_depth = pin_depth = bus_depth = -1
        direction = function = None
        with open_text(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and depth <= 2:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                match = re.match(r"bus\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    bus = match.group(1)
                    bus_depth = depth
                    direction = None
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = None if bus is None else direction
                    function = None
                match = re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text)
                if match and cell is not None:
                    cell.sequential = True
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match:
                    direction = match.group(1)
                    if bus is not None and pin is None:
                        cell.buses[bus] = direction
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and pin is not None:
                    function = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if bus is None:
                        if direction == "output":
                            cell.outputs[pin] = function
                        elif direction == "input":
                            cell.inputs.append(pin)
                    pin = None
                if bus is not None and depth <= bus_depth:
                    bus = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, pins):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\)\s*(?=[v(~])", ") & ", expression)
    expression = re.sub(r"\]\s+(?=[v(~])", "] & ", expression)
    expression = re.sub(r"\b1\b", "M", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return eval(f"lambda v, M: ({expression}) & M")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        body = expression[1:-1]
        parts = re.findall(r"\\\S+\s|[^,\s]+", body)
        return [clean(part) for part in parts if part.strip()]
    return [clean(expression)] if expression else []


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in re.split(r";(?=\s)", body):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.read_port(head, statement)
                continue
            if head in ("wire", "reg"):
                continue
            if head == "assign":
                sys.exit(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                sys.exit(f"{path}: cannot parse: {statement[:120]}")
            master, name, pins_text = match.group(1), clean(match.group(2)), match.group(3)
            if master not in cells:
                if re.search(r"\.\w+\s*\(", pins_text):
                    sys.exit(f"{path}: cell {master} of {name} is in no Liberty file")
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins_text):
                pins[pin] = split_nets(expression)
            self.instances[name] = (master, pins)
            cell = cells[master]
            for pin, nets in pins.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    key = pin if width == 1 and pin in cell.inputs + list(cell.outputs) else f"{pin}[{width - 1 - index}]"
                    output = pin in cell.outputs or cell.buses.get(pin) == "output"
                    if output:
                        self.drivers[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))

    def read_port(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        names = [clean(n) for n in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Simulator:
    def __init__(self, netlist, cells, sources, mask, holds, seed=1):
        self.seed = seed
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.mask = mask
        self.holds = holds
        self.values = {}
        self.functions = {}

    # Half the patterns are uniform. A quarter have every source mostly 0
    # and a quarter mostly 1 (one bit in 16 flipped), so that equal counters
    # and wide gates, which uniform patterns seldom reach, are exercised.
    def source(self, key):
        if key not in self.sources:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            width = self.mask.bit_length()
            stream = random.Random(digest)
            uniform = stream.getrandbits(width)
            low = high = stream.getrandbits(width)
            for _ in range(3):
                extra = stream.getrandbits(width)
                low &= extra
                high |= extra
            quarter = width // 4
            low_mask = (1 << quarter) - 1
            high_mask = low_mask << quarter
            uniform_mask = self.mask ^ low_mask ^ high_mask
            self.sources[key] = (uniform & uniform_mask) | (low & low_mask) | (high & high_mask)
        return self.sources[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].outputs.get(pin)
            self.functions[key] = None if text is None else compile_function(text, self.cells[master].inputs)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.leaf(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            missing = [n for p in self.cells[master].inputs for n in pins.get(p, []) if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p][0]] if pins.get(p) else 0 for p in self.cells[master].inputs}
            self.values[current] = self.function(master, pin)(inputs, self.mask)
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.holds:
            return self.mask if self.holds[net] else 0
        if self.netlist.ports.get(net) == "input":
            return self.source(f"P:{net}")
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0
        name, pin = driver
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        if cell.sequential or pin not in cell.outputs or cell.outputs[pin] is None:
            return self.source(f"R:{name}/{pin}")
        return None


# ----------------------------------------------------------------------------
# Compare points
# ----------------------------------------------------------------------------

# Inferred clock gates are numbered anew by every synthesis, so a gate is
# known by the first register that it clocks.
def gate_names(netlist, cells):
    names = {}
    for name, (master, pins) in netlist.instances.items():
        if "GCLK" not in pins:
            continue
        sinks = []
        queue = list(pins["GCLK"])
        while queue:
            net = queue.pop()
            for load, pin in netlist.loads.get(net, []):
                load_master, load_pins = netlist.instances[load]
                if re.match(r"^(BUF|INV|CKINV|HB)", load_master):
                    queue.extend(n for p, ns in load_pins.items() if p not in cells[load_master].inputs for n in ns)
                else:
                    sinks.append(load)
        names[name] = f"gate[{min(sinks)}]" if sinks else name
    return names


def endpoints(netlist, cells):
    points = {}
    gates = gate_names(netlist, cells)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        macro = bool(cell.buses) or not cell.outputs
        if cell.sequential and not macro:
            for pin in cell.inputs:
                if pin in CLOCK_PINS or (pin in SCAN_PINS and master.startswith(("SDF", "ICG"))):
                    continue
                if pins.get(pin):
                    points[f"{gates.get(name, name)}/{pin}"] = (name, pins[pin][0])
        elif macro:
            for pin, nets in pins.items():
                if pin in cell.inputs or cell.buses.get(pin) == "input":
                    for index, net in enumerate(nets):
                        key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                        points[f"{name}/{key}"] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port/{port}"] = ("port", port)
    return points


# ----------------------------------------------------------------------------
# Patch search
# ----------------------------------------------------------------------------

def fanin_cone(netlist, cells, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        master, pins = netlist.instances[driver[0]]
        if cells[master].sequential or cells[master].buses:
            continue
        stack.extend(n for p in cells[master].inputs for n in pins.get(p, []))
    return seen


def is_logic(netlist, cells, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return False
    master = netlist.instances[driver[0]][0]
    return not cells[master].sequential and not cells[master].buses


class Patch:
    """Rewires the database netlist, a net at a time, until every compare
    point has the new netlist's function. Each step moves the loads of one
    net to a copy of a new-netlist net, built from existing functions where
    they exist. The copies tap nets that a cell under the scope drives, and
    the scope's inputs only for values that come from outside it. Only loads
    under the scope are moved, so every other cell keeps its connections."""

    def __init__(self, old, new, cells, old_sim, new_sim, new_points, old_points, mask, prefix, scope, inputs):
        self.old, self.new, self.cells = old, new, cells
        self.old_sim, self.new_sim = old_sim, new_sim
        self.new_points, self.old_points = new_points, old_points
        self.mask, self.prefix, self.scope = mask, prefix, scope
        self.enter_inputs = inputs
        self.outside_memo = {}
        self.refused = set()
        self.added, self.nets_made, self.reconnect, self.log = [], [], [], []
        self.removed_masters = {}
        self.counter = 0
        self.registers = []
        self.resubstitutes = {}
        self.expected = {point: new_sim.value(net) for point, (_, net) in new_points.items()}
        self.original_loads = {net: list(loads) for net, loads in old.loads.items()}
        for net in list(old.drivers):
            old_sim.value(net)
        self.index_values()

    # Current netlist views

    def point_net(self, point):
        instance, net = self.old_points[point]
        if instance == "port":
            return net
        pin = point.rsplit("/", 1)[1]
        name, key = pin.split("[")[0], pin
        pins = self.old.instances[instance][1]
        nets = pins[name]
        if len(nets) == 1:
            return nets[0]
        return nets[len(nets) - 1 - int(key.split("[")[1].rstrip("]"))]

    def owned_net(self, net):
        driver = self.old.drivers.get(net)
        if driver is not None and driver[0].startswith(self.scope):
            return True
        return (self.enter_inputs and net in self.original_loads
                and any(instance.startswith(self.scope) for instance, _ in self.original_loads[net])
                and self.from_outside(net))

    # An input is tapped only for a value that comes from a register or port
    # outside the scope. Logic outside that reads only registers of the
    # scope is built again inside it.
    def from_outside(self, net):
        if net not in self.outside_memo:
            leaves = []
            for cone_net in fanin_cone(self.old, self.cells, [net]):
                driver = self.old.drivers.get(cone_net)
                if driver is None:
                    leaves.append(cone_net)
                elif not is_logic(self.old, self.cells, cone_net):
                    leaves.append(driver[0])
            self.outside_memo[net] = any(not leaf.startswith(self.scope) and not leaf.startswith("1'")
                                         for leaf in leaves)
        return self.outside_memo[net]

    def index_values(self):
        self.by_value = {}
        for net, value in self.old_sim.values.items():
            if net.startswith("1'") or not self.owned_net(net):
                continue
            if value not in self.by_value or preferred(self.old, self.cells, net) < preferred(self.old, self.cells, self.by_value[value]):
                self.by_value[value] = net
        self.points_of = defaultdict(list)
        for point in self.old_points:
            self.points_of[self.point_net(point)].append(point)

    def wrong_points(self):
        return [p for p in self.new_points
                if p in self.old_points and self.old_sim.value(self.point_net(p)) != self.expected[p]]

    def fanout_closure(self, net):
        order, seen, stack = [], {net}, [net]
        while stack:
            current = stack.pop()
            order.append(current)
            for instance, pin in self.old.loads.get(current, []):
                master, pins = self.old.instances[instance]
                cell = self.cells[master]
                if cell.sequential or cell.buses:
                    continue
                for output in cell.outputs:
                    for out in pins.get(output, []):
                        if out not in seen:
                            seen.add(out)
                            stack.append(out)
        return order

    # Loads outside the scope stay on the target, so only the loads under
    # it are tried on the new value.
    def scope_loads(self, net):
        original = self.original_loads.get(net, [])
        return [load for load in self.old.loads.get(net, [])
                if load in original and load[0].startswith(self.scope)]

    def load_closure(self, loads):
        order, seen = [], set()
        for instance, _ in loads:
            for out in self.outputs_of(instance):
                for net in self.fanout_closure(out):
                    if net not in seen:
                        seen.add(net)
                        order.append(net)
        return order

    def load_points(self, net, loads):
        moved = set(loads)
        return [p for p in self.points_of.get(net, []) if (self.old_points[p][0], p.rsplit("/", 1)[1]) in moved]

    def set_pin(self, instance, pin, net):
        nets = self.old.instances[instance][1][pin.split("[")[0]]
        index = 0 if len(nets) == 1 else len(nets) - 1 - int(pin.split("[")[1].rstrip("]"))
        previous, nets[index] = nets[index], net
        return previous

    def trial_loads(self, target, value, closure, loads):
        wrong = sum(1 for p in self.load_points(target, loads) if value != self.expected[p])
        self.old_sim.values["\\trial"] = value
        previous = [self.set_pin(instance, pin, "\\trial") for instance, pin in loads]
        wrong += self.trial(None, None, closure)
        for (instance, pin), net in zip(loads, previous):
            self.set_pin(instance, pin, net)
        del self.old_sim.values["\\trial"]
        return wrong

    def trial(self, net, value, closure):
        saved = {n: self.old_sim.values.get(n) for n in closure}
        for n in closure:
            self.old_sim.values.pop(n, None)
        if net is not None:
            self.old_sim.values[net] = value
        wrong = 0
        for n in closure:
            for point in self.points_of.get(n, []):
                if self.old_sim.value(n) != self.expected[point]:
                    wrong += 1
        for n, v in saved.items():
            if v is None:
                self.old_sim.values.pop(n, None)
            else:
                self.old_sim.values[n] = v
        return wrong

    def cost(self, net, memo):
        if net in memo:
            return memo[net]
        value = self.new_sim.value(net)
        if value in self.by_value:
            memo[net] = 0
        elif (self.mask ^ value) in self.by_value:
            memo[net] = 1
        else:
            memo[net] = 1000
            driver = self.new.drivers.get(net)
            if driver is not None and not self.cells[self.new.instances[driver[0]][0]].sequential:
                master, pins = self.new.instances[driver[0]]
                memo[net] = 1 + sum(self.cost(n, memo) for p in self.cells[master].inputs for n in pins.get(p, []))
        return memo[net]

    # Search

    def search(self, candidates):
        step = 0
        while True:
            wrong = self.wrong_points()
            if not wrong:
                return
            step += 1
            old_cone = fanin_cone(self.old, self.cells, [self.point_net(p) for p in wrong])
            new_cone = fanin_cone(self.new, self.cells, [self.new_points[p][1] for p in wrong])
            memo, reach = {}, {}
            self.resubstitutes = {}
            replacements = [(n, self.new_sim.value(n)) for n in new_cone
                            if is_logic(self.new, self.cells, n) and self.can_make(n, reach)]
            best = None
            for target in sorted(old_cone):
                if not is_logic(self.old, self.cells, target) or self.old.ports.get(target):
                    continue
                loads = self.scope_loads(target)
                if not loads:
                    continue
                partial = len(loads) < len(self.old.loads.get(target, []))
                closure = self.load_closure(loads) if partial else self.fanout_closure(target)
                current = self.old_sim.values[target]
                before = sum(1 for n in closure for p in self.points_of.get(n, [])
                             if self.old_sim.value(n) != self.expected[p])
                if partial:
                    before += sum(1 for p in self.load_points(target, loads) if current != self.expected[p])
                if before == 0:
                    continue
                ranked = sorted(replacements, key=lambda item: (item[1] ^ current).bit_count())
                for net, value in ranked[:candidates]:
                    if value == current or (target, net) in self.refused:
                        continue
                    if partial:
                        after = self.trial_loads(target, value, closure, loads)
                    else:
                        after = self.trial(target, value, closure)
                    gain = before - after
                    if gain <= 0:
                        continue
                    key = (gain, -self.cost(net, memo), -len(self.old.loads.get(target, [])))
                    if best is None or key > best[0]:
                        best = (key, target, net)
            if best is None:
                self.log.append(f"step {step}: no substitution gains, {len(wrong)} points rebuilt at their pins")
                for point in wrong:
                    self.substitute_point(point)
                continue
            (gain, cost, _), target, net = best
            if not self.substitute(target, net):
                self.refused.add((target, net))
                continue
            self.log.append(f"step {step}: {len(wrong)} points wrong, net {target} takes new net {net} "
                            f"({gain} points right, {-cost} cells)")

    # Edits

    def name(self, kind):
        self.counter += 1
        return f"{self.prefix}{kind}{self.counter}"

    def add_cell(self, master, connections, name=None):
        name = name or self.name("cell")
        self.added.append((name, master, connections))
        pins = {pin: [net] for pin, net in connections.items()}
        self.old.instances[name] = (master, pins)
        for pin, net in connections.items():
            if pin in self.cells[master].outputs:
                self.old.drivers[net] = (name, pin)
            else:
                self.old.loads[net].append((name, pin))
        return name

    def build(self, net):
        made = self.make(net)
        if made is None:
            sys.exit(f"net {net} of the new netlist cannot be built from nets driven under {self.scope}")
        return made

    def made_net(self, value):
        out = self.name("net")
        self.nets_made.append(out)
        self.old_sim.values[out] = value
        self.by_value.setdefault(value, out)
        return out

    def literal(self, value):
        if value in self.by_value:
            return self.by_value[value]
        out = self.made_net(value)
        self.add_cell("INVx1_ASAP7_75t_L", {"A": self.by_value[self.mask ^ value], "Y": out})
        return out

    def buildable(self, net, memo):
        if net not in memo:
            memo[net] = False
            value = self.new_sim.value(net)
            if value in self.by_value or (self.mask ^ value) in self.by_value or value in (0, self.mask):
                memo[net] = True
            else:
                driver = self.new.drivers.get(net)
                if driver is not None:
                    master, pins = self.new.instances[driver[0]]
                    if not self.cells[master].sequential and not self.cells[master].buses:
                        inputs = [self.buildable(n, memo) for p in self.cells[master].inputs
                                  for n in pins.get(p, [])]
                        memo[net] = all(inputs) or self.cofactor_plan(net, memo) is not None
        return memo[net]

    def make(self, net, memo=None):
        memo = {} if memo is None else memo
        value = self.new_sim.value(net)
        if value in self.by_value or (self.mask ^ value) in self.by_value:
            return self.literal(value)

        # Tie cells of the layout have no unit path, so the patch makes its own.
        if value == 0 or value == self.mask:
            out = self.made_net(value)
            if value:
                self.add_cell("TIEHIx1_ASAP7_75t_L", {"H": out})
            else:
                self.add_cell("TIELOx1_ASAP7_75t_L", {"L": out})
            return out

        # A cone that reaches a register or port outside the scope is made
        # from two nets of the scope instead, where such a pair exists.
        if not self.buildable(net, memo):
            return self.resubstitute(value)
        plan = self.cofactor_plan(net, memo)
        if plan is not None:
            return self.cofactor(net, memo, plan)

        master, pins = self.new.instances[self.new.drivers[net][0]]
        connections = {}
        for pin in self.cells[master].inputs:
            if pins.get(pin):
                connections[pin] = self.make(pins[pin][0], memo)
                if connections[pin] is None:
                    return None
        for output in self.cells[master].outputs:
            if pins.get(output):
                output_value = self.new_sim.value(pins[output][0])
                out = self.name("net")
                self.nets_made.append(out)
                connections[output] = out
                self.old_sim.values[out] = output_value
                self.by_value.setdefault(output_value, out)
        self.add_cell(master, connections)
        return self.by_value[value]

    def can_make(self, net, memo):
        if self.buildable(net, memo):
            return True
        value = self.new_sim.value(net)
        if value not in self.resubstitutes:
            self.resubstitutes[value] = self.resubstitute(value, dry=True)
        return self.resubstitutes[value]

    # A gate whose inputs from outside the scope reach it only together:
    # the gate with those inputs tied, and then AND or OR with a net of the
    # scope that carries their joint value
    def cofactor_plan(self, net, memo):
        driver = self.new.drivers.get(net)
        if driver is None:
            return None
        master, pins = self.new.instances[driver[0]]
        cell = self.cells[master]
        outputs = [p for p in cell.outputs if pins.get(p)]
        if cell.sequential or cell.buses or len(outputs) != 1:
            return None
        inputs = [p for p in cell.inputs if pins.get(p)]
        outside = [p for p in inputs if not self.buildable(pins[p][0], memo)]
        if not outside or len(outside) == len(inputs):
            return None
        if "literals" not in memo:
            memo["literals"] = set(self.by_value) | {self.mask ^ v for v in self.by_value}
        value = self.new_sim.value(net)
        for tie, gate in ((self.mask, "AND2x2_ASAP7_75t_L"), (0, "OR2x2_ASAP7_75t_L")):
            values = {p: tie if p in outside else self.new_sim.value(pins[p][0]) for p in inputs}
            values.update({p: 0 for p in cell.inputs if p not in values})
            rest = self.new_sim.function(master, outputs[0])(values, self.mask)
            joint = tie
            for p in outside:
                joint = joint & self.new_sim.value(pins[p][0]) if tie else joint | self.new_sim.value(pins[p][0])
            if joint in memo["literals"] and (rest & joint if tie else rest | joint) == value:
                return master, pins, inputs, outside, outputs[0], tie, gate, rest, joint
        return None

    def cofactor(self, net, memo, plan):
        master, pins, inputs, outside, output, tie, gate, rest, joint = plan
        connections = {p: (self.make(self.tie_net(tie)) if p in outside else self.make(pins[p][0], memo))
                       for p in inputs}
        if any(net is None for net in connections.values()):
            return None
        connections[output] = self.made_net(rest)
        self.add_cell(master, connections)
        out = self.made_net(self.new_sim.value(net))
        self.add_cell(gate, {"A": connections[output], "B": self.literal(joint), "Y": out})
        self.log.append(f"{net}: {master} with {len(outside)} inputs from outside the scope tied, "
                        f"then {gate[:3]} with a net of the scope")
        return out

    def tie_net(self, value):
        return "1'b1" if value else "1'b0"

    def resubstitute(self, value, tries=64, dry=False):
        # value = a & b, or its complement as a | b, over nets of either
        # polarity that the scope already drives. A value that is rarely 0
        # or 1 can match a wrong pair on every pattern, so it is left out.
        ones = value.bit_count()
        if min(ones, self.mask.bit_length() - ones) < self.mask.bit_length() // 64:
            return False if dry else None
        literals = set(self.by_value) | {self.mask ^ v for v in self.by_value}
        for target, gate in ((value, "AND2x2_ASAP7_75t_L"), (self.mask ^ value, "OR2x2_ASAP7_75t_L")):
            covers = sorted((v for v in literals if v & target == target and v != self.mask),
                            key=lambda v: v.bit_count())[:tries]
            for index, first in enumerate(covers):
                for second in covers[index + 1:]:
                    if first & second != target:
                        continue
                    if dry:
                        return True
                    if gate.startswith("AND"):
                        inputs = (first, second)
                    else:
                        inputs = (self.mask ^ first, self.mask ^ second)
                    out = self.made_net(value)
                    self.add_cell(gate, {"A": self.literal(inputs[0]), "B": self.literal(inputs[1]), "Y": out})
                    self.log.append(f"net of {value.bit_count()} ones made as {gate[:3]} of two nets in scope")
                    return out
        return False if dry else None

    # New registers

    # The new registers are placed first with their outputs only, and their
    # inputs are built after the search, so that they take nets of the
    # patched logic in place of fresh copies of the new netlist's cones.
    def add_registers(self, names):
        for name in names:
            master, pins = self.new.instances[name]
            if set(pins) != {"D", "CLK", "QN"}:
                sys.exit(f"new register {name} ({master}) has pins {sorted(pins)}, not D, CLK and QN")
            out = self.name("net")
            self.nets_made.append(out)
            value = self.new_sim.value(pins["QN"][0])
            self.old_sim.values[out] = value
            self.add_cell(scan_twin(master), {"QN": out}, name)
            self.registers.append(name)
        self.index_values()

    def connect_registers(self):
        for name in self.registers:
            master, pins = self.new.instances[name]
            data = self.build(pins["D"][0])
            connections = next(item[2] for item in self.added if item[0] == name)
            connections["D"] = data
            self.old.instances[name][1]["D"] = [data]
            self.old.loads[data].append((name, "D"))
            self.old_points[f"{name}/D"] = (name, data)
            self.log.append(f"register {name} {self.old.instances[name][0]}, D from {data}")
        self.index_values()

    def move_load(self, instance, pin, old_net, new_net):
        if not instance.startswith(self.scope):
            sys.exit(f"refused: moving {instance}/{pin}, which lies outside {self.scope}")
        master, pins = self.old.instances[instance]
        base = pin.split("[")[0]
        nets = pins[base]
        if len(nets) == 1:
            nets[0] = new_net
        else:
            nets[len(nets) - 1 - int(pin.split("[")[1].rstrip("]"))] = new_net
        self.old.loads[old_net].remove((instance, pin))
        self.old.loads[new_net].append((instance, pin))
        self.reconnect.append(((instance, pin), old_net, new_net))

    def refresh(self, nets):
        closure = set()
        for net in nets:
            closure.update(self.fanout_closure(net))
        for net in closure:
            self.old_sim.values.pop(net, None)
        for net in closure:
            self.old_sim.value(net)
        self.index_values()

    # The copy is built only from nets outside the target's fan-out, so that
    # moving the target's loads onto it closes no loop.
    def substitute(self, target, net):
        closure = set(self.fanout_closure(target))
        saved = self.by_value
        self.by_value = {value: name for value, name in saved.items() if name not in closure}
        if not self.buildable(net, {}):
            self.by_value = saved
            return False
        replacement = self.build(net)
        loads = self.scope_loads(target)
        for instance, pin in loads:
            self.move_load(instance, pin, target, replacement)
        self.refresh([o for i, p in loads for o in self.outputs_of(i)])
        return True

    def substitute_point(self, point):
        instance, _ = self.old_points[point]
        if instance == "port":
            sys.exit(f"changed output port {point} is not handled")
        if not instance.startswith(self.scope):
            sys.exit(f"compare point {point} lies outside {self.scope}")
        replacement = self.build(self.new_points[point][1])
        pin = point.rsplit("/", 1)[1]
        self.move_load(instance, pin, self.point_net(point), replacement)
        self.refresh([replacement])

    def outputs_of(self, instance):
        master, pins = self.old.instances[instance]
        return [n for p in self.cells[master].outputs for n in pins.get(p, [])]

    def finish(self):
        self.index_values()

    # Gates left without loads

    def sweep(self):
        removed = []
        queue = [old_net for _, old_net, _ in self.reconnect]
        while queue:
            net = queue.pop()
            if self.old.ports.get(net) or net not in self.old.drivers or self.old.loads.get(net):
                continue
            instance, _ = self.old.drivers[net]
            if instance in self.removed_masters or instance not in self.old.instances:
                continue
            master, pins = self.old.instances[instance]
            cell = self.cells[master]
            if cell.sequential or cell.buses:
                continue
            if any(self.old.loads.get(n) for n in self.outputs_of(instance)):
                continue
            self.removed_masters[instance] = master
            removed.append(instance)
            for p in cell.inputs:
                for n in pins.get(p, []):
                    self.old.loads[n] = [load for load in self.old.loads[n] if load[0] != instance]
                    queue.append(n)
            for n in self.outputs_of(instance):
                del self.old.drivers[n]
            del self.old.instances[instance]
        # Cells added and then left without loads by a later step
        dropped = set(removed) & {name for name, _, _ in self.added}
        dead_nets = {net for name, _, connections in self.added if name in dropped
                     for pin, net in connections.items() if pin in self.cells[self.removed_masters[name]].outputs}
        self.added = [item for item in self.added if item[0] not in dropped]
        self.nets_made = [net for net in self.nets_made if net not in dead_nets]
        self.reconnect = [item for item in self.reconnect if item[0][0] not in dropped]
        return [name for name in removed if name not in dropped]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"],
                        help="inputs held as the equivalence check of sign-off holds them")
    parser.add_argument("--free-ports", nargs="*", default=["scan_out*"], help="outputs that scan drives")
    parser.add_argument("--scope", default="u_framer.", help="name prefix of the cells the patch may tap or rewire")
    parser.add_argument("--taps", choices=["scope", "inputs"], default="inputs",
                        help="nets the patch may read: driven under the scope, or also entering it")
    parser.add_argument("--prefix", default="u_framer.eco_", help="name prefix of added cells and nets")
    parser.add_argument("--patterns", type=int, default=32768)
    parser.add_argument("--check-patterns", type=int, default=65536)
    parser.add_argument("--candidates", type=int, default=6, help="replacements tried for each net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-offset", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--remove-unloaded", action="store_true",
                        help="remove the gates that the patch leaves without loads")
    args = parser.parse_args()

    mask = (1 << args.patterns) - 1
    holds = {k: int(v) for k, v in (item.split("=") for item in args.hold)}

    cells = read_liberty(args.lib)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    sources = {}
    new_sim = Simulator(new, cells, sources, mask, holds, args.seed)
    old_sim = Simulator(old, cells, sources, mask, holds, args.seed)

    new_points = endpoints(new, cells)
    old_points = endpoints(old, cells)
    for points in (new_points, old_points):
        for point in [p for p in points if p.startswith("port/")]:
            if any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in args.free_ports):
                del points[point]
    registers = new_registers(new, old, cells, args.scope)
    missing = sorted(p for p in set(new_points) - set(old_points) if p.rsplit("/", 1)[0] not in registers)
    if missing:
        sys.exit(f"compare points of the new netlist missing in the database: {missing[:10]}")

    # Changed compare points
    changed = []
    for point in sorted(set(new_points) & set(old_points)):
        if new_sim.value(new_points[point][1]) != old_sim.value(old_points[point][1]):
            changed.append(point)
    outside = [p for p in changed if not re.match(rf"^(gate\[)?{re.escape(args.scope)}", p)]
    if outside:
        sys.exit(f"changed compare points outside {args.scope}: {outside[:10]}")

    # Search for substitutions
    if not args.prefix.startswith(args.scope):
        sys.exit(f"prefix {args.prefix} of new cells is not under {args.scope}")
    patch = Patch(old, new, cells, old_sim, new_sim, new_points, old_points, mask, args.prefix, args.scope,
                  args.taps == "inputs")
    patch.add_registers(registers)
    patch.search(args.candidates)
    patch.connect_registers()
    patch.finish()
    added, nets_made, reconnect, removed = patch.added, patch.nets_made, patch.reconnect, patch.sweep()

    # Check on fresh patterns
    check_mask = (1 << args.check_patterns) - 1
    check_sources = {}
    check_new = Simulator(new, cells, check_sources, check_mask, holds, args.seed + args.check_offset)
    check_old = Simulator(old, cells, check_sources, check_mask, holds, args.seed + args.check_offset)
    wrong = [point for point in new_points
             if check_new.value(new_points[point][1]) != check_old.value(patch.point_net(point))]
    if wrong:
        sys.exit(f"the patched netlist differs at {len(wrong)} compare points: {wrong[:10]}")

    # Scope of the edits
    made = set(nets_made)
    taps = sorted({net for _, master, connections in added for pin, net in connections.items()
                   if pin not in cells[master].outputs and net not in made})
    foreign = [net for net in taps if not patch.owned_net(net)]
    entering = [net for net in taps if not (old.drivers.get(net) or ("",))[0].startswith(args.scope)]
    foreign += [f"{instance}/{pin}" for (instance, pin), _, _ in reconnect if not instance.startswith(args.scope)]
    foreign += [name for name, _, _ in added if not name.startswith(args.scope)]
    foreign += [net for net in nets_made if not net.startswith(args.scope)]
    if foreign:
        sys.exit(f"edits outside {args.scope}: {foreign[:10]}")

    # Database edits
    with open(args.tcl, "w") as stream:
        stream.write("# Generated by scripts/eco_patch.py\n")
        stream.write(f"# new netlist {args.new}\n# database netlist {args.old}\n\n")
        for net in nets_made:
            stream.write(f"eco_net {{{net}}}\n")
        for name, master, connections in added:
            stream.write(f"eco_cell {{{name}}} {master}\n")
            for pin, net in sorted(connections.items()):
                stream.write(f"eco_connect {{{name}}} {pin} {{{net}}}\n")
        for point, old_net, target in reconnect:
            instance, pin = point
            stream.write(f"eco_reconnect {{{instance}}} {pin} {{{target}}}\n")
        if args.remove_unloaded:
            for instance in removed:
                stream.write(f"eco_remove {{{instance}}}\n")
        for name in patch.registers:
            stream.write(f"eco_register {{{name}}}\n")

    with open(args.report, "w") as stream:
        stream.write(f"patterns      {args.patterns}\n")
        stream.write(f"compare       {len(new_points)}\n")
        stream.write(f"changed       {len(changed)}\n")
        stream.write(f"registers     {len(patch.registers)}\n")
        stream.write(f"cells added   {len(added)}\n")
        stream.write(f"nets tapped   {len(taps)}, {len(entering)} of them inputs of {args.scope} driven outside it\n")
        stream.write(f"pins moved    {len(reconnect)}, every one under {args.scope}\n")
        stream.write(f"cells {'removed' if args.remove_unloaded else 'unloaded'} {len(removed)}\n\n")
        for line in patch.log:
            stream.write(line + "\n")
        for net in entering:
            driver = old.drivers.get(net) or ("port", net)
            stream.write(f"input tapped {net} from {driver[0]}\n")
        for point, old_net, target in reconnect:
            stream.write(f"moved {point[0]}/{point[1]} {old_net} -> {target}\n")
        for name, master, connections in added:
            stream.write(f"added {name} {master}\n")
        for instance in removed:
            kind = "removed" if args.remove_unloaded else "unloaded"
            stream.write(f"{kind} {instance} {patch.removed_masters[instance]}\n")
    print(f"{len(changed)} changed compare points, {len(patch.registers)} new registers, {len(added)} cells added, "
          f"{len(removed)} {'removed' if args.remove_unloaded else 'left in place without loads'}")


# The released netlist has every flop swapped for its scan twin, whose QN
# equals that of the plain flop while SE is low.
def scan_twin(master):
    match = re.match(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$", master)
    if match is None:
        sys.exit(f"no scan twin for register cell {master}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def new_registers(new, old, cells, scope):
    names = []
    for name, (master, pins) in new.instances.items():
        cell = cells[master]
        if cell.sequential and not cell.buses and "GCLK" not in pins and name not in old.instances:
            if not name.startswith(scope):
                sys.exit(f"new register {name} outside {scope}")
            names.append(name)
    return sorted(names)


def preferred(netlist, cells, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return 0
    master = netlist.instances[driver[0]][0]
    return 2 if re.match(r"^(BUF|HB)", master) else 1


if __name__ == "__main__":
    main()
