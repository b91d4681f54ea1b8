#!/usr/bin/env python3
# ============================================================================
# outline.py
# Die, core, aspect ratio and utilization of a layout
# ============================================================================
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_mix import InputError, classify, read_def, read_lefs  # noqa: E402


def read_outline(path):
    """DIE_AREA and CORE_AREA (um) of the layout settings."""
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    found = {}
    with stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(DIE_AREA|CORE_AREA)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values = match.group(2).split()
                if len(values) != 4:
                    raise InputError(f"{path}: {match.group(1)} is not four numbers")
                found[match.group(1)] = tuple(float(value) for value in values)
    for name in ("DIE_AREA", "CORE_AREA"):
        if name not in found:
            raise InputError(f"{path}: no {name}")
    return found["DIE_AREA"], found["CORE_AREA"]


def core_of(design, masters):
    """Bounding box of the rows, in um."""
    if not design["rows"]:
        raise InputError("the DEF has no rows")
    units = design["units"]
    x0 = y0 = x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in masters or not masters[site]["site"]:
            raise InputError(f"row site {site} is in no LEF")
        width, height = masters[site]["size"]
        right = x + (count_x - 1) * step_x + round(width * units)
        top = y + (count_y - 1) * step_y + round(height * units)
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return tuple(value / units for value in (x0, y0, x1, y1))


def size(box):
    return box[2] - box[0], box[3] - box[1]


def main():
    parser = argparse.ArgumentParser(description="Die, core, aspect ratio and utilization")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="layout settings with DIE_AREA and CORE_AREA")
    parser.add_argument("--aspect", type=float, required=True, help="planned width to height ratio")
    parser.add_argument("--start", type=float, required=True, help="planned starting utilization, percent")
    parser.add_argument("--max-utilization", type=float, required=True, help="bound, percent")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        counts, areas, unplaced = classify(design, masters)
        planned_die, planned_core = read_outline(args.config)
        core = core_of(design, masters)
    except InputError as error:
        print(f"input: {error}")
        print("OUTLINE FAIL")
        return 1

    units = design["units"]
    die = tuple(value / units for value in design["die"])
    die_w, die_h = size(die)
    core_w, core_h = size(core)
    core_area = core_w * core_h
    logic_area = sum(area for kind, area in areas.items() if kind.startswith("logic"))
    used = logic_area + areas.get("tap", 0.0) + areas.get("macro", 0.0)
    utilization = 100.0 * used / core_area
    with_fill = 100.0 * (used + areas.get("fill", 0.0) + areas.get("decap", 0.0)) / core_area

    def box_text(box):
        return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)

    def same(first, second):
        return all(abs(a - b) < 0.0005 for a, b in zip(first, second))

    print(f"Outline of {args.def_file}")
    print("Utilization counts logic cells, taps and macros over the core (the row")
    print("area). Fill and decap cells are left out and listed alone.")
    print()
    print(f"{'Figure':<26}{'Layout':>36}{'Plan or settings':>36}")
    print("-" * 98)
    print(f"{'Die (um)':<26}{box_text(die):>36}{box_text(planned_die):>36}"
          f"  {'same' if same(die, planned_die) else 'differs'}")
    print(f"{'Core (um)':<26}{box_text(core):>36}{box_text(planned_core):>36}"
          f"  {'same' if same(core, planned_core) else 'differs'}")
    print(f"{'Die size (um)':<26}{f'{die_w:.3f} x {die_h:.3f}':>36}")
    print(f"{'Core size (um)':<26}{f'{core_w:.3f} x {core_h:.3f}':>36}")
    print(f"{'Aspect ratio (core)':<26}{f'{core_w / core_h:.3f}':>36}{f'{args.aspect:.3f}':>36}")
    print(f"{'Core area (um2)':<26}{core_area:>36,.1f}")
    print(f"{'Logic cells (um2)':<26}{logic_area:>36,.1f}")
    print(f"{'Taps (um2)':<26}{areas.get('tap', 0.0):>36,.1f}")
    print(f"{'Macros (um2)':<26}{areas.get('macro', 0.0):>36,.1f}")
    print(f"{'Fill and decap (um2)':<26}{areas.get('fill', 0.0) + areas.get('decap', 0.0):>36,.1f}")
    print(f"{'Utilization (%)':<26}{utilization:>36.2f}{f'{args.start:.2f} start':>36}")
    print(f"{'With fill and decap (%)':<26}{with_fill:>36.2f}")
    if unplaced:
        print(f"{'Unplaced logic cells':<26}{unplaced:>36,}")
    print("-" * 98)

    passed = utilization <= args.max_utilization
    print(f"Utilization {utilization:.2f} % against the bound of {args.max_utilization:.2f} %: "
          f"{'PASS' if passed else 'FAIL'}")
    print(f"OUTLINE {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
