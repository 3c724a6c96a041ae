#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_targets.py
# Utilization, aspect ratio and SLVT share of the layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# The floorplan derives the core at 56.0 % and snaps it to the row and site
# grid, which moves it by under 0.2 point.
UTILIZATION = 56.0
UTILIZATION_BAND = 0.5
ASPECT = (1.0, 1.3)
SLVT_MAX_PCT = 25.0

# Physical cells that are not counted as standard cells
PHYSICAL = re.compile(r"^(TAPCELL|DECAP|FILLER)")
MACRO = re.compile(r"^fake")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_floorplan(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    utilization = re.search(r"^utilization\s+([0-9.]+)\s*%", text, re.M)
    core = re.search(r"^core\s+([0-9.]+)\s*x\s*([0-9.]+)\s*um", text, re.M)
    if not utilization or not core:
        raise Unreadable(f"{path} has no utilization or core line")
    width, height = float(core.group(1)), float(core.group(2))
    return float(utilization.group(1)), width, height


def read_masters(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path} lists {len(masters)} of {section.group(1)} components")
    return masters


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan report")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    args = parser.parse_args()

    try:
        utilization, width, height = read_floorplan(args.floorplan)
        masters = read_masters(args.def_file)
    except Unreadable as error:
        print(f"layout_targets: {error}", file=sys.stderr)
        return 1

    cells = [name for name in masters if not PHYSICAL.match(name) and not MACRO.match(name)]
    if not cells:
        print(f"layout_targets: {args.def_file} has no standard cells", file=sys.stderr)
        return 1
    slvt = sum(1 for name in cells if SLVT.search(name))
    slvt_pct = 100.0 * slvt / len(cells)
    aspect = max(width, height) / min(width, height)

    results = [
        ("utilization at the floorplan (%)", f"{utilization:.2f}",
         f"{UTILIZATION} +/- {UTILIZATION_BAND}", abs(utilization - UTILIZATION) <= UTILIZATION_BAND),
        ("aspect ratio", f"{aspect:.3f}",
         f"{ASPECT[0]} to {ASPECT[1]}", ASPECT[0] <= aspect <= ASPECT[1]),
        ("SLVT share of standard cells (%)", f"{slvt_pct:.1f} ({slvt} of {len(cells)})",
         f"at most {SLVT_MAX_PCT}", slvt_pct <= SLVT_MAX_PCT),
    ]
    print(f"{'target':34} {'measured':22} {'limit':16} result")
    for name, measured, limit, passed in results:
        print(f"{name:34} {measured:22} {limit:16} {'ok' if passed else 'MISS'}")
    return 0 if all(result[3] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
