#!/usr/bin/env python3
# ============================================================================
# eco_region.py
# ECO cell changes confined to the framer
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, read_liberty  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = ("added", "removed", "resized", "moved", "rewired")


def read_def(path):
    components = {}
    regions = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("REGIONS"):
                for line in lines:
                    if line.startswith("END REGIONS"):
                        break
                    match = re.match(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        regions[match.group(1)] = tuple(int(v) for v in match.groups()[1:])
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        text = []
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line.strip())
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if match is None:
            sys.exit(f"{path}: cannot parse component: {statement[:100]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[name.replace("\\", "")] = (master, location)
    if len(components) != declared:
        sys.exit(f"{path}: {len(components)} components, the header says {declared}")
    return components, regions


def inside(box, location):
    return location is not None and box[0] <= location[0] <= box[2] and box[1] <= location[1] <= box[3]


# A unit path is the instance path ahead of the cell's own name. Cells that
# layout added, and the top's own gates, have none.
def unit_of(name):
    head, dot, _ = name.rpartition(".")
    return head if dot else ""


# Nets that reach a clock pin through buffers, inverters and clock gates
def clock_nets(netlist, cells):
    found = set()
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            if pin == "clk" or (pin == "CLK" and cell.sequential):
                found.update(nets)
    queue = list(found)
    while queue:
        net = queue.pop()
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        master, pins = netlist.instances[name]
        cell = cells[master]
        if master.startswith("ICG"):
            inputs = ["CLK"]
        elif not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            inputs = cell.inputs
        else:
            continue
        for pin in inputs:
            for source in pins.get(pin, []):
                if source not in found:
                    found.add(source)
                    queue.append(source)
    return found


def is_register(master, cells):
    return cells[master].sequential and not master.startswith("ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--released-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True, help="netlist of the repaired database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scope", default="u_framer.")
    parser.add_argument("--limit", type=int, default=300, help="cells added, resized or moved")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    released, regions = read_def(args.released_def)
    eco, _ = read_def(args.eco_def)
    released_netlist = Netlist(args.released_netlist, cells)
    eco_netlist = Netlist(args.eco_netlist, cells)
    released_pins = {name: pins for name, (_, pins) in released_netlist.instances.items()}
    eco_pins = {name: pins for name, (_, pins) in eco_netlist.instances.items()}
    released_clocks = clock_nets(released_netlist, cells)
    eco_clocks = clock_nets(eco_netlist, cells)

    # Both netlists must be those of the layouts compared
    for netlist, components, path in ((released_pins, released, args.released_netlist),
                                      (eco_pins, eco, args.eco_netlist)):
        logic = {name for name, (master, _) in components.items() if not PHYSICAL.match(master)}
        stray = sorted(set(netlist) ^ logic)
        if stray:
            sys.exit(f"{path}: {len(stray)} cells differ from the DEF's logic cells, such as {stray[:5]}")

    # Framer region
    # The box around the released cells named under the scope
    points = [location[:2] for name, (master, location) in released.items()
              if name.startswith(args.scope) and location]
    if not points:
        sys.exit(f"{args.released_def}: no placed cell under {args.scope}")
    region = (min(p[0] for p in points), min(p[1] for p in points),
              max(p[0] for p in points), max(p[1] for p in points))

    # Changes by kind
    changes = {kind: [] for kind in KINDS}
    for name, (master, location) in eco.items():
        if name not in released:
            changes["added"].append(name)
            continue
        old_master, old_location = released[name]
        if master != old_master:
            changes["resized"].append(name)
        if location != old_location:
            changes["moved"].append(name)
        if name in eco_pins and eco_pins[name] != released_pins[name]:
            changes["rewired"].append(name)
    changes["removed"] = [name for name in released if name not in eco]

    # Every change by unit and place
    outside = []
    fill = dict.fromkeys(changes, 0)
    in_regions = dict.fromkeys(regions, 0)
    for kind, names in changes.items():
        table = released if kind == "removed" else eco
        for name in names:
            master, location = table[name]
            if PHYSICAL.match(master):
                fill[kind] += 1
                continue
            if not name.startswith(args.scope):
                unit = unit_of(name)
                reason = f"in {unit}" if unit else "unattributed, no unit path"
                outside.append((kind, name, master, reason))
            if not inside(region, location):
                outside.append((kind, name, master, "outside the framer region"))
            for region_name, box in regions.items():
                if inside(box, location):
                    in_regions[region_name] += 1

    # Clock tree
    # An added register may join an existing clock net at its clock pin. A
    # released cell may change only pins off the clock nets, in place and
    # with its own cell.
    on_clock = []
    changed = set(changes["added"]) | set(changes["resized"]) | set(changes["moved"]) | set(changes["rewired"])
    for name in sorted(changed & set(eco_pins)):
        master = eco[name][0]
        for pin, nets in eco_pins[name].items():
            for net in nets:
                if net not in eco_clocks:
                    continue
                if pin == "CLK" and is_register(master, cells) and name in changes["added"] \
                        and net in released_clocks:
                    continue
                kept = name in released_pins and released_pins[name].get(pin) == nets
                if kept and name not in changes["moved"] and name not in changes["resized"]:
                    continue
                on_clock.append((name, master, pin, net))

    logic = {kind: len(names) - fill[kind] for kind, names in changes.items()}
    counted = logic["added"] + logic["resized"] + len(set(changes["moved"]) - set(changes["resized"]))
    unattributed = sum(1 for item in outside if item[3].startswith("unattributed"))
    foreign = sum(1 for item in outside if item[3].startswith("in "))

    print("ECO cell changes against the released layout")
    print(f"input: {args.released_def}")
    print(f"input: {args.released_netlist}")
    print(f"input: {args.eco_def}")
    print(f"input: {args.eco_netlist}")
    print(f"Framer region: ({region[0]} {region[1]}) ({region[2]} {region[3]}) in DEF units")
    print()
    print(f"{'Change':10s} {'Logic':>7s} {'Fill':>7s}")
    for kind in changes:
        print(f"{kind:10s} {logic[kind]:7d} {fill[kind]:7d}")
    for region_name, count in in_regions.items():
        print(f"{count} changed logic cells in {region_name}")
    print(f"{foreign} changed cells in other units, {unattributed} unattributed")
    print()
    for kind, name, master, reason in outside:
        print(f"outside: {kind} {name} ({master}), {reason}")
    for name, master, pin, net in on_clock:
        print(f"clock: {name} ({master}) pin {pin} on clock net {net}")

    verdicts = [
        ("module", not outside, f"{len(outside)} changes outside {args.scope.rstrip('.')} or its region"),
        ("clock", not on_clock, f"{len(on_clock)} changed cell pins on clock nets, "
                  f"{len(released_clocks)} clock nets released, {len(eco_clocks)} after the ECO"),
        ("count", counted <= args.limit, f"{counted} logic cells added, resized or moved, limit {args.limit}"),
    ]
    for item, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {item:8s} {text}")
    passed = all(verdict[1] for verdict in verdicts)
    print(f"ECO_REGION {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
