#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_targets.py
# Utilization, aspect ratio and SLVT share of the layout
# -----------------------------------------------------------------------------

import argparse
import math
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

# Spare groups for a metal-only ECO: about 1 % of the placed cells, each
# group with a scan flop, and every point of the core within reach of a
# group's centre
SPARE = re.compile(r"^spare_(\d+)_")
SPARE_SHARE_PCT = (0.5, 1.5)
SPARE_REACH = 25.0
SPARE_FLOP = re.compile(r"^SDF")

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


def read_components(path):
    """Name, master and placed origin in um of every component, and the core's box from the rows."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        components.append((words[1].replace("\\", ""), words[2], origin))
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} lists {len(components)} of {section.group(1)} components")
    rows = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise Unreadable(f"{path} has no rows")
    step_y = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                 if b[1] > a[1])
    core = (min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
            max(r[0] + r[2] * r[3] for r in rows) / scale, (max(r[1] for r in rows) + step_y) / scale)
    return components, core


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable("no MACRO in the LEF files")
    return sizes


def spare_groups(components, sizes):
    """Centre, cell count and flop count of each spare group, by its index."""
    groups = {}
    for name, master, origin in components:
        match = SPARE.match(name)
        if not match:
            continue
        if origin is None or master not in sizes:
            raise Unreadable(f"spare cell {name} is unplaced or has no LEF")
        width, height = sizes[master]
        group = groups.setdefault(int(match.group(1)), {"box": [origin[0], origin[1], origin[0], origin[1]],
                                                          "cells": 0, "flops": 0})
        box = group["box"]
        box[0], box[1] = min(box[0], origin[0]), min(box[1], origin[1])
        box[2], box[3] = max(box[2], origin[0] + width), max(box[3], origin[1] + height)
        group["cells"] += 1
        group["flops"] += 1 if SPARE_FLOP.match(master) else 0
    for group in groups.values():
        box = group["box"]
        group["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return groups


def farthest_point(core, centres):
    """The core point on a 1 um grid farthest from every centre, and its distance."""
    x0, y0, x1, y1 = core
    worst, where = 0.0, None
    x = x0
    while x <= x1 + 1e-9:
        y = y0
        while y <= y1 + 1e-9:
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if nearest > worst:
                worst, where = nearest, (x, y)
            y += 1.0
        x += 1.0
    return worst, where


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan report")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    args = parser.parse_args()

    try:
        utilization, width, height = read_floorplan(args.floorplan)
        components, core = read_components(args.def_file)
        sizes = read_sizes(args.lef)
    except Unreadable as error:
        print(f"layout_targets: {error}", file=sys.stderr)
        return 1

    cells = [(name, master) for name, master, _ in components if not PHYSICAL.match(master) and not MACRO.match(master)]
    if not cells:
        print(f"layout_targets: {args.def_file} has no standard cells", file=sys.stderr)
        return 1
    slvt = sum(1 for _, master in cells if SLVT.search(master))
    slvt_pct = 100.0 * slvt / len(cells)
    aspect = max(width, height) / min(width, height)

    try:
        groups = spare_groups(components, sizes)
    except Unreadable as error:
        print(f"layout_targets: {error}", file=sys.stderr)
        return 1
    spares = sum(group["cells"] for group in groups.values())
    spare_pct = 100.0 * spares / len(cells)
    flopless = [index for index, group in groups.items() if group["flops"] != 1]
    if groups:
        reach, where = farthest_point(core, [group["centre"] for group in groups.values()])
        reach_text = f"{reach:.1f} at {where[0]:.0f},{where[1]:.0f}"
    else:
        reach, reach_text = float("inf"), "no groups"

    results = [
        ("utilization at the floorplan (%)", f"{utilization:.2f}",
         f"{UTILIZATION} +/- {UTILIZATION_BAND}", abs(utilization - UTILIZATION) <= UTILIZATION_BAND),
        ("aspect ratio", f"{aspect:.3f}",
         f"{ASPECT[0]} to {ASPECT[1]}", ASPECT[0] <= aspect <= ASPECT[1]),
        ("SLVT share of standard cells (%)", f"{slvt_pct:.1f} ({slvt} of {len(cells)})",
         f"at most {SLVT_MAX_PCT}", slvt_pct <= SLVT_MAX_PCT),
        ("function cells", f"{len(cells) - spares}", "reported", True),
        ("spare cells (% of placed cells)", f"{spares} ({spare_pct:.2f})",
         f"{SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]}", SPARE_SHARE_PCT[0] <= spare_pct <= SPARE_SHARE_PCT[1]),
        ("spare groups with one scan flop", f"{len(groups) - len(flopless)} of {len(groups)}",
         "every group", bool(groups) and not flopless),
        ("spare reach, farthest point (um)", reach_text, f"at most {SPARE_REACH}", reach <= SPARE_REACH),
    ]
    print(f"{'target':34} {'measured':22} {'limit':16} result")
    for name, measured, limit, passed in results:
        print(f"{name:34} {measured:22} {limit:16} {'ok' if passed else 'MISS'}")
    return 0 if all(result[3] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
