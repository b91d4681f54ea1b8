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

    def source(self, key):
        if key not in self.sources:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            self.sources[key] = random.Random(digest).getrandbits(self.mask.bit_length())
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
                if pin in CLOCK_PINS or (pin in SCAN_PINS and master.startswith("SDF")):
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
# Patch
# ----------------------------------------------------------------------------


# ----------------------------------------------------------------------------
# Framer cells
# ----------------------------------------------------------------------------

def scope_cells(netlist, cells, scope):
    """Cells of one module in a flat netlist: its registers, cells named
    under it, and logic whose every load is such a cell. Clock gates belong
    to it when every register they clock does, and nothing on a clock pin
    does."""
    gates = {}
    for name, (master, pins) in netlist.instances.items():
        if "GCLK" in pins:
            sinks, queue = [], list(pins["GCLK"])
            while queue:
                net = queue.pop()
                for load, pin in netlist.loads.get(net, []):
                    load_master, load_pins = netlist.instances[load]
                    if re.match(r"^(BUF|INV|CKINV|HB)", load_master):
                        queue.extend(n for p, ns in load_pins.items()
                                     if p not in cells[load_master].inputs for n in ns)
                    else:
                        sinks.append(load)
            gates[name] = bool(sinks) and all(sink.startswith(scope) for sink in sinks)
    owned = {}

    def decide(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in owned:
                stack.pop()
                continue
            master, pins = netlist.instances[current]
            cell = cells[master]
            if current.startswith(scope):
                owned[current] = True
            elif current in gates:
                owned[current] = gates[current]
            elif cell.sequential or cell.buses:
                owned[current] = False
            if current in owned:
                stack.pop()
                continue
            loads = [load for p in cell.outputs for n in pins.get(p, [])
                     for load in netlist.loads.get(n, [])]
            outputs_to_ports = any(netlist.ports.get(n) for p in cell.outputs for n in pins.get(p, []))
            if not loads or outputs_to_ports or any(pin in CLOCK_PINS for _, pin in loads):
                owned[current] = False
                stack.pop()
                continue
            todo = [load for load, _ in loads if load not in owned]
            if todo:
                stack.extend(todo)
                continue
            owned[current] = all(owned[load] for load, _ in loads)
            stack.pop()
        return owned[name]

    return {name for name in netlist.instances if decide(name)}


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
    they exist."""

    def __init__(self, old, new, cells, old_sim, new_sim, new_points, old_points, mask, prefix):
        self.old, self.new, self.cells = old, new, cells
        self.old_sim, self.new_sim = old_sim, new_sim
        self.new_points, self.old_points = new_points, old_points
        self.mask, self.prefix = mask, prefix
        self.added, self.nets_made, self.reconnect, self.log = [], [], [], []
        self.removed_masters = {}
        self.counter = 0
        self.built = {}
        self.registers = []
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

    def index_values(self):
        self.by_value = {}
        for net, value in self.old_sim.values.items():
            if net.startswith("1'"):
                continue
            if value not in self.by_value or preferred(self.old, self.cells, net) < preferred(self.old, self.cells, self.by_value[value]):
                self.by_value[value] = net
        self.points_of = defaultdict(list)
        for point in self.old_points:
            self.points_of[self.point_net(point)].append(point)

    def wrong_points(self):
        return [p for p in self.new_points if self.old_sim.value(self.point_net(p)) != self.expected[p]]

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

    def trial(self, net, value, closure):
        saved = {n: self.old_sim.values.get(n) for n in closure}
        for n in closure:
            self.old_sim.values.pop(n, None)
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
            master, pins = self.new.instances[self.new.drivers[net][0]]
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
            replacements = [(n, self.new_sim.value(n)) for n in new_cone if is_logic(self.new, self.cells, n)]
            memo = {}
            best = None
            for target in sorted(old_cone):
                if not is_logic(self.old, self.cells, target):
                    continue
                closure = self.fanout_closure(target)
                before = sum(1 for n in closure for p in self.points_of.get(n, [])
                             if self.old_sim.value(n) != self.expected[p])
                if before == 0:
                    continue
                current = self.old_sim.values[target]
                ranked = sorted(replacements, key=lambda item: (item[1] ^ current).bit_count())
                for net, value in ranked[:candidates]:
                    if value == current:
                        continue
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
            self.log.append(f"step {step}: {len(wrong)} points wrong, net {target} takes new net {net} "
                            f"({gain} points right, {-cost} cells)")
            self.substitute(target, net)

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
        stack = [net]
        while stack:
            current = stack[-1]
            value = self.new_sim.value(current)
            if value in self.by_value:
                self.built[current] = self.by_value[value]
                stack.pop()
                continue
            inverse = self.mask ^ value
            if inverse in self.by_value:
                out = self.name("net")
                self.nets_made.append(out)
                self.add_cell("INVx1_ASAP7_75t_L", {"A": self.by_value[inverse], "Y": out})
                self.old_sim.values[out] = value
                self.by_value[value] = out
                stack.pop()
                continue
            if value == 0 or value == self.mask:
                sys.exit(f"constant {current} has no tie net in the database")
            master, pins = self.new.instances[self.new.drivers[current][0]]
            pending = [n for p in self.cells[master].inputs for n in pins.get(p, [])
                       if self.new_sim.value(n) not in self.by_value]
            if pending:
                stack.extend(pending)
                continue
            connections = {p: self.by_value[self.new_sim.value(pins[p][0])]
                           for p in self.cells[master].inputs if pins.get(p)}
            for output in self.cells[master].outputs:
                if pins.get(output):
                    out = self.name("net")
                    self.nets_made.append(out)
                    connections[output] = out
                    output_value = self.new_sim.value(pins[output][0])
                    self.old_sim.values[out] = output_value
                    self.by_value.setdefault(output_value, out)
            self.add_cell(master, connections)
            stack.pop()
        return self.by_value[self.new_sim.value(net)]

    # New registers

    def add_registers(self, names):
        outputs = {}
        for name in names:
            master, pins = self.new.instances[name]
            if set(pins) != {"D", "CLK", "QN"}:
                sys.exit(f"new register {name} ({master}) has pins {sorted(pins)}, not D, CLK and QN")
            out = self.name("net")
            self.nets_made.append(out)
            value = self.new_sim.value(pins["QN"][0])
            self.old_sim.values[out] = value
            self.by_value.setdefault(value, out)
            outputs[name] = out
        for name in names:
            master, pins = self.new.instances[name]
            data = self.build(pins["D"][0])
            twin = scan_twin(master)
            self.add_cell(twin, {"D": data, "QN": outputs[name]}, name)
            self.old_points[f"{name}/D"] = (name, data)
            self.registers.append(name)
            self.log.append(f"register {name} {twin}, D from {data}")
        self.index_values()

    def move_load(self, instance, pin, old_net, new_net):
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

    def substitute(self, target, net):
        replacement = self.build(net)
        loads = [load for load in self.old.loads.get(target, []) if load in self.original_loads.get(target, [])]
        for instance, pin in loads:
            self.move_load(instance, pin, target, replacement)
        self.refresh([replacement] + [o for i, p in loads
                                      for o in self.outputs_of(i)])

    def substitute_point(self, point):
        instance, _ = self.old_points[point]
        if instance == "port":
            sys.exit(f"changed output port {point} is not handled")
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
    parser.add_argument("--hold", nargs="*", default=["test_mode=0", "scan_en=0"])
    parser.add_argument("--free-ports", nargs="*", default=["scan_out*"], help="outputs that scan drives")
    parser.add_argument("--scope", default="u_framer.", help="prefix of the registers the patch may change")
    parser.add_argument("--prefix", default="u_framer.eco_", help="name prefix of added cells and nets")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--check-patterns", type=int, default=32768)
    parser.add_argument("--candidates", type=int, default=6, help="replacements tried for each net")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-offset", type=int, default=1)
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--framer-cells", help="list of the patched netlist's cells under --scope")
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
    patch = Patch(old, new, cells, old_sim, new_sim, new_points, old_points, mask, args.prefix)
    patch.add_registers(registers)
    patch.search(args.candidates)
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

    if args.framer_cells:
        members = sorted(scope_cells(old, cells, args.scope))
        with open(args.framer_cells, "w") as stream:
            stream.write("".join(f"{name}\n" for name in members))

    with open(args.report, "w") as stream:
        stream.write(f"patterns      {args.patterns}\n")
        stream.write(f"compare       {len(new_points)}\n")
        stream.write(f"changed       {len(changed)}\n")
        stream.write(f"registers     {len(patch.registers)}\n")
        stream.write(f"cells added   {len(added)}\n")
        stream.write(f"cells {'removed' if args.remove_unloaded else 'unloaded'} {len(removed)}\n\n")
        for line in patch.log:
            stream.write(line + "\n")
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
