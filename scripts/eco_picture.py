#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_picture.py
# Picture of the cells that an ECO added
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_def(path):
    units = None
    die = None
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, _ = match.groups()
                cells[name] = (master, int(x), int(y))
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die area or components")
    return units, die, cells


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draws the outline, the macros and the cells that the ECO added.")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters to draw")
    parser.add_argument("--patch-prefix", default="eco_")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, cells = read_def(args.final)
    _, _, start = read_def(args.start)
    sizes = read_sizes(args.lef)
    fill = re.compile(r"^(FILLER|TAP)")

    added = {name: cell for name, cell in cells.items() if name not in start and not fill.match(name)}
    if not added:
        fail("the final DEF adds no cell to the start DEF")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    def pixel(x, y):
        return (round((x - die[0]) / units * args.scale), round((height - (y - die[1]) / units) * args.scale))

    draw = []
    for name, (master, x, y) in cells.items():
        if master in args.macros:
            if master not in sizes:
                fail(f"no LEF size for {master}")
            left, bottom = pixel(x, y)
            right = left + round(sizes[master][0] * args.scale)
            top = bottom - round(sizes[master][1] * args.scale)
            draw.append(f"fill #c8c8c8 stroke #808080 rectangle {left},{top} {right},{bottom}")
    counts = {"patch": 0, "repair": 0}
    for name, (master, x, y) in sorted(added.items()):
        kind = "patch" if name.startswith(args.patch_prefix) else "repair"
        counts[kind] += 1
        colour = "#d01010" if kind == "patch" else "#1040d0"
        cx, cy = pixel(x, y)
        draw.append(f"fill {colour} stroke none rectangle {cx - 2},{cy - 2} {cx + 2},{cy + 2}")

    size = f"{round(width * args.scale) + 1}x{round(height * args.scale) + 1}"
    command = ["convert", "-size", size, "xc:white", "-stroke", "black", "-fill", "none",
               "-draw", f"rectangle 0,0 {round(width * args.scale)},{round(height * args.scale)}"]
    for item in draw:
        command += ["-draw", item]
    label = f"added: {counts['patch']} patch cells (red), {counts['repair']} repair cells (blue)"
    command += ["-colors", "32", args.out]
    subprocess.run(command, check=True)
    print(f"eco_picture: {label}")


if __name__ == "__main__":
    main()
