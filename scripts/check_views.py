#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the netlist and each other
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
failures = 0


def report(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {item:<22} {detail}")
    if not ok:
        failures += 1


def item(name, body):
    try:
        body()
    except Exception as error:
        report(name, False, f"cannot be checked: {error}")


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# ----------------------------------------------------------------------------
# Parsers
# ----------------------------------------------------------------------------

def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(rf"^module {top} \(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(0), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"no ports in module {top}")
    return ports


def lef_macro(path, top):
    text = read_text(path)
    match = re.search(rf"^MACRO {top}\s*$(.*?)^END {top}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {top} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
    return (float(size.group(1)), float(size.group(2))), pins


def liberty_cell(path, top):
    text = read_text(path)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    start = text.find(f'cell ("{top}")')
    if start < 0:
        start = text.find(f"cell ({top})")
    if start < 0:
        raise ValueError(f"no cell {top} in {path}")
    cell = text[start:]
    pins = {}
    clock_to_output = []
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', cell):
        name = match.group(1)
        body_start = match.end()
        depth = 1
        position = body_start
        while depth and position < len(cell):
            if cell[position] == "{":
                depth += 1
            elif cell[position] == "}":
                depth -= 1
            position += 1
        body = cell[body_start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = direction.group(1) if direction else "none"
        if pins[name] == "output":
            delays = [float(v) for v in re.findall(
                r'timing_type\s*:\s*rising_edge;.*?cell_rise\([^)]*\)\s*\{\s*values\("([\d.eE+-]+)', body, re.S)]
            if delays:
                clock_to_output.append(min(delays))
    if not pins:
        raise ValueError(f"no pins in cell {top}")
    return (unit.group(1) if unit else None), pins, clock_to_output


def spef_ports(path, design):
    ports = {}
    name = None
    in_ports = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                name = line.split('"')[1]
            elif line.startswith("*PORTS"):
                in_ports = True
            elif in_ports:
                if not line.strip():
                    continue
                if line.startswith("*"):
                    break
                fields = line.split()
                if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    ports[fields[0]] = fields[1]
                else:
                    break
    if name != design:
        raise ValueError(f"*DESIGN is {name}, not {design}")
    return ports


def sdc_clocks(path):
    clocks = {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", read_text(path)):
        clocks[name] = float(period)
    for period, name in re.findall(r"create_clock\s+-period\s+([\d.]+)\s+-name\s+(\S+)", read_text(path)):
        clocks[name] = float(period)
    return clocks


def die_size(config):
    match = re.search(r"^export DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                      read_text(config), re.M)
    if not match:
        raise ValueError(f"no DIE_AREA in {config}")
    x0, y0, x1, y1 = (float(v) for v in match.groups())
    return x1 - x0, y1 - y0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare_ports(item_name, found, ports, direction_map):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    wrong = sorted(p for p in set(ports) & set(found) if direction_map.get(found[p], found[p]) != ports[p])
    ok = not missing and not extra and not wrong
    detail = f"{len(found)} pins against {len(ports)} ports"
    if not ok:
        detail += f", missing {missing[:3]}, extra {extra[:3]}, direction {wrong[:3]}"
    report(item_name, ok, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="pbs_shredder")
    parser.add_argument("--config", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--no-gds", action="store_true")
    args = parser.parse_args()
    views = Path(args.views)
    top = args.top

    try:
        ports = netlist_ports(views / f"{top}.v", top)
    except Exception as error:
        print(f"input: {error}")
        print("VIEWS FAIL")
        return 1
    report("netlist", True, f"{len(ports)} port bits")

    def lef():
        size, pins = lef_macro(views / f"{top}.lef", top)
        die = die_size(args.config)
        ok = all(abs(a - b) < 0.001 for a, b in zip(size, die))
        report("lef_size", ok, f"{size[0]:.3f} x {size[1]:.3f} um against the die {die[0]:.3f} x {die[1]:.3f}")
        compare_ports("lef_pins", pins, ports, {})
    item("lef", lef)

    delays = {}
    for corner in CORNERS:
        def liberty(corner=corner):
            unit, pins, clock_to_output = liberty_cell(views / f"{top}_{corner}.lib", top)
            report(f"liberty_{corner}_unit", unit == "1ps", f"time unit {unit}")
            compare_ports(f"liberty_{corner}_pins", pins, ports, {})
            if not clock_to_output:
                raise ValueError("no clock-to-output arc")
            delays[corner] = sum(clock_to_output) / len(clock_to_output)
        item(f"liberty_{corner}", liberty)

    # A model written with several corners loaded carries the slow corner's
    # delays, so the corners must come out in order.
    def order():
        if len(delays) != len(CORNERS):
            raise ValueError("a model is missing")
        values = [delays[c] for c in CORNERS]
        ok = all(a > b * 1.05 for a, b in zip(values, values[1:]))
        report("liberty_corners", ok, "mean clock to output " +
               ", ".join(f"{c} {delays[c]:.1f} ps" for c in CORNERS))
    item("liberty_corners", order)

    def spef():
        found = spef_ports(views / f"{top}.spef", top)
        compare_ports("spef_ports", found, ports, {"I": "input", "O": "output", "B": "inout"})
    item("spef_ports", spef)

    for mode in ("func", "shift"):
        def sdc(mode=mode):
            wanted = sdc_clocks(Path(args.constraints) / f"{top}_{mode}.sdc")
            written = sdc_clocks(views / f"{top}_{mode}.sdc")
            ok = bool(wanted) and wanted == written
            report(f"sdc_{mode}", ok, "clocks " + ", ".join(f"{k} {v:g}" for k, v in sorted(written.items())))
        item(f"sdc_{mode}", sdc)

    if args.no_gds:
        report("gds", False, "not read (--no-gds)")
    else:
        def gds():
            import klayout.db as db
            layout = db.Layout()
            layout.read(str(views / f"{top}.gds"))
            tops = [cell.name for cell in layout.top_cells()]
            box = layout.top_cells()[0].dbbox() if tops else None
            die = die_size(args.config)
            ok = tops == [top] and box is not None and \
                abs(box.width() - die[0]) < 0.01 and abs(box.height() - die[1]) < 0.01
            detail = f"top cells {tops}"
            if box is not None:
                detail += f", {box.width():.3f} x {box.height():.3f} um"
            report("gds", ok, detail)
        item("gds", gds)

    print(f"VIEWS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
