#!/usr/bin/env python3
# ============================================================================
# cell_mix.py
# SLVT share of the placed logic cells
# ============================================================================
import argparse
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Class and size (um) of every macro and site in the LEF files."""
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        name = None
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "site": words[0] == "SITE"}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read SIZE of {name}")
                elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
    if not masters:
        raise InputError("no macros in the LEF files")
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise InputError(f"LEF macro {name} has no CLASS or no SIZE")
    return masters


def read_def(path):
    """Die area, rows, units and components of a DEF file."""
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = {"units": None, "die": None, "rows": [], "components": [], "declared": None}
    section = None
    pending = ""
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending = f"{pending} {text}".strip()
                if not pending.endswith(";"):
                    continue
                design["components"].append(parse_component(pending, path, number))
                pending = ""
            elif text.startswith("COMPONENTS"):
                section = "COMPONENTS"
                design["declared"] = int(text.split()[1])
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if len(points) != 2:
                    raise InputError(f"{path}:{number}: only a rectangular DIEAREA is read")
                design["die"] = tuple(int(value) for point in points for value in point)
            elif text.startswith("ROW "):
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read {text}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    if design["units"] is None or design["die"] is None or design["declared"] is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if section is not None or pending:
        raise InputError(f"{path}: COMPONENTS section is cut off")
    if len(design["components"]) != design["declared"]:
        raise InputError(f"{path}: {len(design['components'])} components read, {design['declared']} declared")
    return design


def parse_component(text, path, number):
    match = re.match(r"- (\S+) (\S+)(.*);$", text)
    if not match:
        raise InputError(f"{path}:{number}: cannot read component '{text[:80]}'")
    name, master, rest = match.groups()
    status = "UNPLACED"
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if placed:
        status = placed.group(1)
    elif "UNPLACED" not in rest:
        raise InputError(f"{path}:{number}: component {name} has no placement")
    location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
    return {"name": name, "master": master, "status": status, "location": location}


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def kind_of(master_class):
    """Counting class of a LEF CLASS value."""
    if master_class.startswith("BLOCK"):
        return "macro"
    if master_class == "CORE WELLTAP":
        return "tap"
    if master_class == "CORE SPACER":
        return "filler"
    if master_class.startswith("CORE"):
        return "logic"
    return "other"


def classify(design, masters):
    """Counts and areas by kind and threshold voltage."""
    counts = {}
    areas = {}
    unplaced = 0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["site"]:
            raise InputError(f"{component['name']}: master {component['master']} is in no LEF")
        kind = kind_of(master["class"])
        if kind == "filler":
            kind = "decap" if component["master"].startswith("DECAP") else "fill"
        if kind == "logic":
            if component["status"] not in PLACED:
                unplaced += 1
                continue
            vt = VT_SUFFIX.search(component["master"])
            if not vt:
                raise InputError(f"{component['name']}: no threshold voltage in {component['master']}")
            kind = f"logic {VT_NAMES[vt.group(1)]}"
        width, height = master["size"]
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + width * height
    return counts, areas, unplaced


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed logic cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        counts, areas, unplaced = classify(design, masters)
    except InputError as error:
        print(f"input: {error}")
        print("CELL_MIX FAIL")
        return 1

    logic = sorted(kind for kind in counts if kind.startswith("logic"))
    logic_cells = sum(counts[kind] for kind in logic)
    logic_area = sum(areas[kind] for kind in logic)
    slvt_cells = counts.get("logic SLVT", 0)
    slvt_area = areas.get("logic SLVT", 0.0)
    if logic_cells == 0:
        print(f"input: {args.def_file} has no placed logic cells")
        print("CELL_MIX FAIL")
        return 1

    print(f"Cell mix of {args.def_file}")
    print("Placed logic cells are counted, ties, clock buffers and clock gates")
    print("included. Macros, tap, fill and decap cells are listed but not counted.")
    print()
    print(f"{'Group':<16}{'Cells':>10}{'Area um2':>14}{'Counted':>10}")
    print("-" * 50)
    for kind in logic + ["tap", "fill", "decap", "macro", "other"]:
        if kind in counts or kind in ("tap", "fill", "decap", "macro"):
            counted = "yes" if kind.startswith("logic") else "no"
            print(f"{kind:<16}{counts.get(kind, 0):>10,}{areas.get(kind, 0.0):>14,.1f}{counted:>10}")
    print("-" * 50)
    print(f"{'logic total':<16}{logic_cells:>10,}{logic_area:>14,.1f}")
    if unplaced:
        print(f"{'unplaced logic':<16}{unplaced:>10,}{'':>14}{'no':>10}")
    print()

    share = 100.0 * slvt_cells / logic_cells
    area_share = 100.0 * slvt_area / logic_area if logic_area else 0.0
    passed = share <= args.limit
    print(f"{'SLVT share of cells':<24}{share:>8.2f} %   limit {args.limit:.2f} %   {'PASS' if passed else 'FAIL'}")
    print(f"{'SLVT share of area':<24}{area_share:>8.2f} %   (not judged)")
    print(f"CELL_MIX {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
