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
from eco_patch import Netlist, read_liberty, scope_cells  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--released-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scope", default="u_framer.")
    parser.add_argument("--limit", type=int, default=300, help="cells added, resized or moved")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    released, regions = read_def(args.released_def)
    eco, _ = read_def(args.eco_def)
    released_owned = scope_cells(Netlist(args.released_netlist, cells), cells, args.scope)
    eco_owned = scope_cells(Netlist(args.eco_netlist, cells), cells, args.scope)

    # Framer region
    # The box around the released cells named under the scope. Logic that
    # synthesis left unnamed is not taken into it, because it can sit far
    # out on the nets that leave the module.
    points = [location[:2] for name, (master, location) in released.items()
              if name.startswith(args.scope) and location]
    if not points:
        sys.exit(f"{args.released_def}: no placed cell under {args.scope}")
    region = (min(p[0] for p in points), min(p[1] for p in points),
              max(p[0] for p in points), max(p[1] for p in points))

    # Changes by kind
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, (master, location) in eco.items():
        if name not in released:
            changes["added"].append(name)
            continue
        old_master, old_location = released[name]
        if master != old_master:
            changes["resized"].append(name)
        if location != old_location:
            changes["moved"].append(name)
    changes["removed"] = [name for name in released if name not in eco]

    # Every change by module and place
    outside = []
    fill = dict.fromkeys(changes, 0)
    in_regions = dict.fromkeys(regions, 0)
    for kind, names in changes.items():
        owned = released_owned if kind == "removed" else eco_owned
        table = released if kind == "removed" else eco
        for name in names:
            master, location = table[name]
            if PHYSICAL.match(master):
                fill[kind] += 1
            elif name not in owned:
                outside.append((kind, name, master, f"not under {args.scope.rstrip('.')}"))
            if not inside(region, location):
                outside.append((kind, name, master, "outside the framer region"))
            for region_name, box in regions.items():
                if not PHYSICAL.match(master) and inside(box, location):
                    in_regions[region_name] += 1

    logic = {kind: len(names) - fill[kind] for kind, names in changes.items()}
    counted = logic["added"] + logic["resized"] + len(set(changes["moved"]) - set(changes["resized"]))

    print("ECO cell changes against the released layout")
    print(f"input: {args.released_def}")
    print(f"input: {args.eco_def}")
    print(f"Framer region: ({region[0]} {region[1]}) ({region[2]} {region[3]}) in DEF units")
    print()
    print(f"{'Change':10s} {'Logic':>7s} {'Fill':>7s}")
    for kind in changes:
        print(f"{kind:10s} {logic[kind]:7d} {fill[kind]:7d}")
    for region_name, count in in_regions.items():
        print(f"{count} changed logic cells in {region_name}")
    print()
    for kind, name, master, reason in outside:
        print(f"outside: {kind} {name} ({master}), {reason}")

    verdicts = [
        ("module", not outside, f"{len(outside)} changes outside {args.scope.rstrip('.')} or its region"),
        ("count", counted <= args.limit, f"{counted} logic cells added, resized or moved, limit {args.limit}"),
    ]
    for item, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {item:8s} {text}")
    passed = all(verdict[1] for verdict in verdicts)
    print(f"ECO_REGION {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
