#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Hand-off views read back against the routed block
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# A view slack may differ from the block's by this much. The block is timed
# with the view's own constraints moved onto the clock ports, so only the
# view's table interpolation is left, under 0.5 ps on this block.
TOLERANCE_PS = 3.0
EDGES = {"West": "ing_", "East": "phy_"}
SIDES = {"max": "setup", "min": "hold"}


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")


# -----------------------------------------------------------------------------
# Pins of the LEF and the DEF
# -----------------------------------------------------------------------------

def lef_pins(path, top):
    text = read(path)
    macro = re.search(rf"^MACRO {top}\s*$(.*?)^END {top}\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path} has no MACRO {top}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        raise Unreadable(f"{path} gives no SIZE for {top}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        shapes = set()
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value) * 1000) for value in words[1:5])))
        pins[pin.group(1)] = (direction.group(1) if direction else None, shapes)
    return pins, tuple(round(float(value) * 1000) for value in size.groups())


def def_pins(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1)) / 1000
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    pins = {}
    for entry in section.group(2).split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = set()
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place or place.group(3) != "N":
                raise Unreadable(f"pin {name} is not placed in orientation N")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                left, bottom, right, top = (int(value) for value in box)
                shapes.add((layer, round((x + left - x0) / scale), round((y + bottom - y0) / scale),
                            round((x + right - x0) / scale), round((y + top - y0) / scale)))
        pins[name] = (direction.group(1) if direction else None, shapes)
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path} lists {len(pins)} of {section.group(1)} pins")
    return pins, (round((x1 - x0) / scale), round((y1 - y0) / scale))


def compare_pins(lef, routed, failures):
    (lef_set, lef_size), (def_set, def_size) = lef, routed
    missing = sorted(set(def_set) - set(lef_set))
    extra = sorted(set(lef_set) - set(def_set))
    moved = sorted(name for name in set(lef_set) & set(def_set) if lef_set[name][1] != def_set[name][1])
    turned = sorted(name for name in set(lef_set) & set(def_set) if lef_set[name][0] != def_set[name][0])
    rows = [
        ("outline (um)", f"{lef_size[0] / 1000:.3f} x {lef_size[1] / 1000:.3f}",
         f"{def_size[0] / 1000:.3f} x {def_size[1] / 1000:.3f}", lef_size == def_size),
        ("pins", str(len(lef_set)), str(len(def_set)), not missing and not extra),
        ("directions", "", "", not turned),
        ("layers and shapes", "", "", not moved),
    ]
    print(f"{'LEF against DEF':<20} {'LEF':>18} {'DEF':>18}  result")
    for name, left, right, passed in rows:
        print(f"{name:<20} {left:>18} {right:>18}  {'ok' if passed else 'FAIL'}")
    for label, names in (("missing from the LEF", missing), ("only in the LEF", extra),
                         ("with another direction in the LEF", turned),
                         ("with other layers or shapes in the LEF", moved)):
        if names:
            failures.append(f"{len(names)} pins {label}, such as {', '.join(names[:3])}")
    if lef_size != def_size:
        failures.append("the LEF outline differs from the DEF die area")


# -----------------------------------------------------------------------------
# Port timing of the views and the block
# -----------------------------------------------------------------------------

def port_timing(path):
    timing = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 3 and words[2] == "none":
            timing[(words[0], words[1])] = None
        elif len(words) == 4:
            timing[(words[0], words[1])] = (float(words[2]), float(words[3]))
        elif words:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
    if not timing:
        raise Unreadable(f"{path} holds no ports")
    return timing


def compare_timing(folder, corners, failures):
    print()
    print(f"{'corner':<7} {'edge':<5} {'check':<6} {'ports':>5} {'block (ps)':>11} {'CRPR (ps)':>10} "
          f"{'view (ps)':>10} {'difference':>11}  {'at':<16} result")
    for corner in corners:
        block = port_timing(f"{folder}/block_{corner}.txt")
        view = port_timing(f"{folder}/view_{corner}.txt")
        if set(block) != set(view):
            failures.append(f"{corner}: the view session timed other ports than the block session")
        groups = defaultdict(list)
        for (port, side), figures in sorted(block.items()):
            edge = next((name for name, prefix in EDGES.items() if port.startswith(prefix)), None)
            if edge is None:
                failures.append(f"{corner}: port {port} is neither West nor East")
                continue
            seen = view.get((port, side))
            if figures is None or seen is None:
                failures.append(f"{corner}: {port} has no {SIDES[side]} path in the "
                                f"{'block' if figures is None else 'view'}")
                continue
            slack, crpr = figures
            groups[(edge, side)].append((port, slack, crpr, seen[0], seen[0] - (slack - crpr)))
        for edge in EDGES:
            for side in SIDES:
                rows = groups.get((edge, side))
                if not rows:
                    failures.append(f"{corner}: no {edge} port has a {SIDES[side]} path")
                    continue
                worst_block = min(rows, key=lambda row: row[1])
                worst_view = min(rows, key=lambda row: row[3])
                largest = max(rows, key=lambda row: abs(row[4]))
                passed = abs(largest[4]) <= TOLERANCE_PS
                print(f"{corner:<7} {edge:<5} {SIDES[side]:<6} {len(rows):>5} {worst_block[1]:>11.2f} "
                      f"{worst_block[2]:>10.2f} {worst_view[3]:>10.2f} {largest[4]:>+11.2f}  {largest[0]:<16} "
                      f"{'ok' if passed else 'FAIL'}")
                for port, slack, crpr, seen, difference in rows:
                    if abs(difference) > TOLERANCE_PS:
                        failures.append(f"{corner}: the {SIDES[side]} slack of the view at {port} ({seen:.2f} ps) "
                                        f"differs from the block by {difference:+.2f} ps "
                                        f"(block {slack:.2f} ps less {crpr:.2f} ps of CRPR)")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="design name")
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--timing", required=True, help="folder of the timing sessions")
    parser.add_argument("--corners", nargs="+", required=True, help="corners with a Liberty view")
    args = parser.parse_args()

    failures = []
    try:
        compare_pins(lef_pins(args.lef, args.top), def_pins(args.def_file), failures)
        compare_timing(args.timing, args.corners, failures)
    except Unreadable as error:
        print(f"check_views: {error}")
        return 1
    for failure in failures[:20]:
        print(f"check_views: {failure}")
    if len(failures) > 20:
        print(f"check_views: {len(failures) - 20} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'}, views within {TOLERANCE_PS} ps of the block")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
