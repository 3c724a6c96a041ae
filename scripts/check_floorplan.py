#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed design and flow settings against floorplan targets
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# The outline is derived at 56.0 % from the synthesized cells, their scan
# growth, the taps and the macros. Snapping it to the 0.432 x 2.16 um grid
# and estimating the taps move that by under 0.2 point. Global placement then
# adds port buffers and timing repair, 1.3 points on the block's first
# netlist, so the band allows 0.5 point below and 2.0 above.
UTILIZATION = 56.0
UTILIZATION_BELOW = 0.5
UTILIZATION_ABOVE = 2.0
ASPECT = (1.0, 1.3)
HALO = 2.0
CHANNEL = 12.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_PIN_LAYER = "M9"
ALLOWED_ORIENTS = {"N", "FN", "FS"}

EDGES = {
    "west": ("M4", ["ing_*", "core_clk", "core_rst_n"]),
    "east": ("M4", ["phy_*", "lnk_clk", "lnk_rst_n"]),
    "north": ("M5", ["apb_*", "pclk", "apb_rst_n", "irq", "scan_*"]),
}

CHAINS = {"core": 12, "lnk": 2, "pclk": 2}
ROOTS = {"u_core_occ": "core", "u_lnk_occ": "lnk", "u_pclk_mux": "pclk"}
PLAIN = ("u_registers.core_pulses", "u_registers.lnk_pulses")
CLOCK_PORTS = {"core_clk": "core", "lnk_clk": "lnk", "pclk": "pclk"}

STREAM_MACRO = "fakeram_256x64"
DESC_MACRO = "fakeram7_256x32"
CROSSING_MACRO = "fakeregfile_128x64"


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r.groups())
                         for r in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": " ".join(g for g in kind.groups() if g) if kind else "CORE",
                "pins": pins,
            }
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            macros.setdefault(match.group(1), {"width": float(size.group(1)), "height": float(size.group(2)),
                                               "class": "SITE", "pins": {}})
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "scale": scale}

    rows = [(m.group(1), int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5)))
            for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise Unreadable("the DEF has no rows")
    design["rows"] = [(site, x / scale, y / scale, (x + n * step) / scale) for site, x, y, n, step in rows]

    design["tracks"] = defaultdict(dict)
    for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        design["tracks"][m.group(5)][m.group(1)] = (int(m.group(2)), int(m.group(4)))

    components = {}
    for entry in section(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS"):
        words = entry.split()
        name = unescape(words[1])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(net.group(1)) if net else None,
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "layers": layers,
        }
    design["pins"] = pins

    nets = {}
    wires = defaultdict(set)
    for entry in section(text, "NETS"):
        words = entry.split()
        name = unescape(words[1])
        # Connections come before the first property; routed wires after it
        # hold points in the same parentheses.
        connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", entry):
            wires[name].add(layer)
    design["nets"] = nets
    design["wires"] = wires
    return design


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read settings {path}: {error}")
    settings = {}
    position = 0
    pattern = re.compile(r"^set (\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, target, measured, passed):
        self.rows.append((name, target, measured, passed))

    def failures(self):
        return [row for row in self.rows if not row[3]]

    def write(self):
        width = max(len(row[0]) for row in self.rows)
        for name, target, measured, passed in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {target:<24}  {measured}")


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def edge_of(port):
    for edge, (layer, patterns) in EDGES.items():
        for pattern in patterns:
            base = port.split("[")[0]
            if pattern.endswith("*") and base.startswith(pattern[:-1]) or base == pattern:
                return edge
    return None


def check_settings(settings, report):
    def value(name):
        if name not in settings:
            raise Unreadable(f"the settings have no {name}")
        return settings[name]

    report.check("settings utilization", f"{UTILIZATION:.1f} %", value("CORE_UTILIZATION"),
                 float(value("CORE_UTILIZATION")) == UTILIZATION)
    aspect = float(value("CORE_ASPECT"))
    report.check("settings aspect", f"{ASPECT[0]} to {ASPECT[1]}", f"{aspect}", ASPECT[0] <= aspect <= ASPECT[1])
    report.check("settings halo", f">= {HALO} um", value("MACRO_HALO"), float(value("MACRO_HALO")) >= HALO)
    report.check("settings channel", f"{CHANNEL} um", value("CHANNEL_WIDTH"), float(value("CHANNEL_WIDTH")) == CHANNEL)
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = value(key).split("-")
        inside = layer_index(low) >= layer_index(SIGNAL_LAYERS[0]) and \
            0 <= layer_index(high) <= layer_index(SIGNAL_LAYERS[1])
        report.check(f"settings {key.lower()}", "within M2-M7", value(key), inside)
    for edge, key in (("west", "PIN_LAYER_WEST"), ("east", "PIN_LAYER_EAST"), ("north", "PIN_LAYER_NORTH")):
        report.check(f"settings {edge} pin layer", EDGES[edge][0], value(key), value(key) == EDGES[edge][0])
    for edge, key in (("west", "PINS_WEST"), ("east", "PINS_EAST"),
                      ("north", "PINS_NORTH_TEST"), ("north", "PINS_NORTH_APB")):
        strays = [name for name in value(key).split() if edge_of(name) != edge]
        report.check(f"settings {key.lower()}", f"{edge} ports only", " ".join(strays) or "all", not strays)
    words = value("SCAN_CHAINS").split()
    chains = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    report.check("settings scan chains", str(CHAINS), str(chains), chains == CHAINS)


def check_outline(design, lef, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    report.check("aspect ratio", f"{ASPECT[0]} to {ASPECT[1]}", f"{aspect:.3f} ({width:.3f} x {height:.3f} um)",
                 ASPECT[0] <= aspect <= ASPECT[1])

    rows = design["rows"]
    site = lef.get(rows[0][0])
    if site is None:
        raise Unreadable(f"no LEF for site {rows[0][0]}")
    core_x0 = min(r[1] for r in rows)
    core_y0 = min(r[2] for r in rows)
    core_x1 = max(r[3] for r in rows)
    core_y1 = max(r[2] for r in rows) + site["height"]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    used = 0.0
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        if "SPACER" not in master["class"]:
            used += master["width"] * master["height"]
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION - UTILIZATION_BELOW, UTILIZATION + UTILIZATION_ABOVE
    report.check("utilization", f"{low:.1f} to {high:.1f} %", f"{utilization:.2f} % of {core_area:.0f} um2",
                 low <= utilization <= high)


def macro_box(component, master):
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def pin_edge(component, master):
    """Side of the placed macro that holds its signal pins."""
    xs = [(r[0] + r[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not xs:
        return None
    left = sum(x < master["width"] / 2 for x in xs) >= len(xs) / 2
    if component["orient"] in ("FN", "S"):
        left = not left
    return "west" if left else "east"


def check_macros(design, lef, report):
    components = design["components"]
    macros = {name: c for name, c in components.items() if lef[c["master"]]["class"].startswith("BLOCK")}
    report.check("macros", "12", str(len(macros)), len(macros) == 12)

    bad = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ALLOWED_ORIENTS]
    report.check("macro orientation", "never rotated", "; ".join(bad) or "all N, FN or FS", not bad)
    loose = [name for name, c in macros.items() if c["status"] != "FIXED"]
    report.check("macros fixed", "FIXED", "; ".join(loose) or "all", not loose)

    # Signal pins of each macro on the horizontal tracks of their layer
    off_track = []
    for name, component in macros.items():
        master = lef[component["master"]]
        for pin_name, pin in master["pins"].items():
            if pin["use"] != "SIGNAL" or not pin["rects"]:
                continue
            rect = pin["rects"][0]
            centre = component["y"] + (rect[1] + rect[3]) / 2
            if component["orient"] == "FS":
                centre = component["y"] + master["height"] - (rect[1] + rect[3]) / 2
            start, step = design["tracks"]["M4"].get("Y", (0, 1))
            offset = round(centre * design["scale"]) - start
            if offset % step:
                off_track.append(f"{name}/{pin_name}")
                break
    report.check("macro pins on M4 tracks", "all", "; ".join(off_track) or "all", not off_track)

    # Keep-out: no standard cell within the halo, and no macro nearer than
    # the halo unless the two abut
    boxes = {name: macro_box(c, lef[c["master"]]) for name, c in macros.items()}
    near = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            if gap < 0:
                near.append(f"{first} overlaps {second}")
            elif 0.0005 < gap < HALO - 0.0005:
                near.append(f"{first} {gap:.3f} um from {second}")
    report.check("macro spacing", f"0 or >= {HALO} um", "; ".join(near[:4]) or "all", not near)

    # The keep-out is the absence of rows in the halo. Cells are judged too
    # once they stand legally on rows, which global placement does not do.
    row_height = lef[design["rows"][0][0]]["height"]
    rows_inside = 0
    for site, x0, y0, x1 in design["rows"]:
        for m in boxes.values():
            if x0 < m[2] + HALO - 0.0005 and m[0] - HALO + 0.0005 < x1 and \
               y0 < m[3] + HALO - 0.0005 and m[1] - HALO + 0.0005 < y0 + row_height:
                rows_inside += 1
                break
    row_ys = {round(r[2], 3) for r in design["rows"]}
    cells = [(name, c) for name, c in components.items()
             if not lef[c["master"]]["class"].startswith("BLOCK") and c["x"] is not None]
    legal = all(round(c["y"], 3) in row_ys for name, c in cells)
    intruders = []
    if legal:
        for name, component in cells:
            master = lef[component["master"]]
            box = (component["x"], component["y"], component["x"] + master["width"],
                   component["y"] + master["height"])
            for macro, m in boxes.items():
                if box[0] < m[2] + HALO - 0.0005 and m[0] - HALO + 0.0005 < box[2] and \
                   box[1] < m[3] + HALO - 0.0005 and m[1] - HALO + 0.0005 < box[3]:
                    intruders.append(f"{name} by {macro}")
                    break
    measured = f"{rows_inside} rows, " + (f"{len(intruders)} cells inside" if legal else "cells not yet legal")
    if intruders:
        measured += f", such as {intruders[0]}"
    report.check("macro halos", f"{HALO} um free", measured, rows_inside == 0 and not intruders)

    # Data-flow orientation: stream-buffer pins face each other across a
    # channel, descriptor pins face each other, crossing-buffer pins face east
    facing = []
    streams = {n: c for n, c in macros.items() if c["master"] == STREAM_MACRO}
    descs = {n: c for n, c in macros.items() if c["master"] == DESC_MACRO}
    for group, label in ((streams, "stream"), (descs, "descriptor")):
        for name, component in group.items():
            box = boxes[name]
            side = pin_edge(component, lef[component["master"]])
            partner = None
            for other, other_component in group.items():
                ob = boxes[other]
                overlap = min(box[3], ob[3]) - max(box[1], ob[1])
                if other == name or overlap <= 0:
                    continue
                other_side = pin_edge(other_component, lef[other_component["master"]])
                if side == "east" and other_side == "west" and abs(ob[0] - box[2] - CHANNEL) < 0.5:
                    partner = other
                if side == "west" and other_side == "east" and abs(box[0] - ob[2] - CHANNEL) < 0.5:
                    partner = other
            if partner is None:
                facing.append(f"{label} {name}")
    for name, component in macros.items():
        if component["master"] == CROSSING_MACRO and pin_edge(component, lef[component["master"]]) != "east":
            facing.append(f"crossing {name}")
    report.check("macro pins face their logic", "channels and east", "; ".join(facing) or "all", not facing)


def check_pins(design, report):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    order = defaultdict(list)
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        edge = edge_of(name)
        if edge is None:
            wrong.append(f"{name} has no edge")
            continue
        layer = EDGES[edge][0]
        if not pin["placed"]:
            wrong.append(f"{name} unplaced")
            continue
        position = {"west": abs(pin["x"] - x0), "east": abs(pin["x"] - x1), "north": abs(pin["y"] - y1)}[edge]
        if position > 0.1 or pin["layers"] != [layer]:
            wrong.append(f"{name} at {pin['x']:.2f} {pin['y']:.2f} on {','.join(pin['layers'])}")
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            along = pin["x"] if edge == "north" else pin["y"]
            order[match.group(1)].append((int(match.group(2)), along))
    report.check("pin sides and layers", "W M4, E M4, N M5", "; ".join(wrong[:4]) or "all", not wrong)
    unordered = [bus for bus, bits in order.items()
                 if [b[1] for b in sorted(bits)] != sorted(b[1] for b in bits)]
    report.check("pins in bit order", "every bus", " ".join(unordered) or "all", not unordered)

    supply = [name for name in ("VDD", "VSS")
              if name not in design["pins"] or set(design["pins"][name]["layers"]) != {SUPPLY_PIN_LAYER}]
    report.check("supply pins", f"on {SUPPLY_PIN_LAYER}", " ".join(supply) or "VDD VSS", not supply)


def check_routing(design, report):
    high = [f"{net} on {','.join(sorted(layers))}" for net, layers in design["wires"].items()
            if any(layer_index(l) > layer_index(SIGNAL_LAYERS[1]) for l in layers)]
    report.check("signal wires", "M2-M7", "; ".join(high[:4]) or "none above M7", not high)


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, lef):
        self.components = design["components"]
        self.lef = lef
        self.driver = {}
        self.pins_of = defaultdict(dict)
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins_of[inst][pin] = net
                master = lef.get(self.components[inst]["master"]) if inst in self.components else None
                if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.domains = {}

    def has(self, inst, pin):
        master = self.lef.get(self.components[inst]["master"], {"pins": {}})
        return pin in master["pins"]

    def inputs(self, inst):
        master = self.lef[self.components[inst]["master"]]
        return [p for p, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and p in self.pins_of[inst]]

    def clock_domain(self, net):
        if net in self.domains:
            return self.domains[net]
        found = set()
        queue, seen = deque([net]), {net}
        while queue:
            current = queue.popleft()
            source = self.driver.get(current)
            if source is None:
                continue
            inst, pin = source
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    found.add(CLOCK_PORTS[pin])
                continue
            root = next((r for r in ROOTS if inst.startswith(r + ".")), None)
            if root:
                found.add(ROOTS[root])
                continue
            if self.lef[self.components[inst]["master"]]["class"].startswith("BLOCK"):
                continue
            if self.has(inst, "CLK"):
                if not self.has(inst, "GCLK"):
                    continue
                passes = ["CLK"]
            else:
                passes = self.inputs(inst)
            for p in passes:
                following = self.pins_of[inst].get(p)
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
        domain = found.pop() if len(found) == 1 else None
        self.domains[net] = domain
        return domain

    def flop_domain(self, inst):
        clock = self.pins_of[inst].get("CLK")
        return self.clock_domain(clock) if clock else None

    def first_stage(self, inst, domain):
        net = self.pins_of[inst].get("D")
        for _ in range(8):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return False
            other = source[0]
            if self.has(other, "CLK"):
                other_domain = self.flop_domain(other)
                return other_domain is not None and other_domain != domain
            inputs = self.inputs(other)
            if len(inputs) != 1:
                return False
            net = self.pins_of[other][inputs[0]]
        return False


def read_pin_table(path):
    """Name, edge, layer and centre of each pin in a committed pin order table."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read pin table {path}: {error}")
    table = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
        table.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
    if not table:
        raise Unreadable(f"{path} lists no pins")
    return table


def check_pin_table(def_path, table_path, report):
    """Pins of the layout against a committed table: the same pins, edges, layers and centres, in the same order."""
    table = read_pin_table(table_path)
    try:
        pins, scale = pin_order.read_pins(def_path)
    except pin_order.Unreadable as error:
        raise Unreadable(str(error))
    placed = {name: (edge, layer, x / scale, y / scale) for name, edge, layer, x, y in pins}
    moved = []
    for name, edge, layer, x, y in table:
        found = placed.get(name)
        if found is None:
            moved.append(f"{name} missing")
        elif found[:2] != (edge, layer) or abs(found[2] - x) > 0.0005 or abs(found[3] - y) > 0.0005:
            moved.append(f"{name} at {found[2]:.3f} {found[3]:.3f} on {found[1]}")
    extra = sorted(set(placed) - {row[0] for row in table})
    moved += [f"{name} not in the table" for name in extra]
    report.check("pins as in the pin table", Path(table_path).name, "; ".join(moved[:4]) or f"all {len(table)}",
                 not moved)


def check_chains(design, lef, chains_path, report, spare_prefix):
    netlist = Netlist(design, lef)
    readers = defaultdict(list)
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            readers[net].append((inst, pin))
    spare_flops = {name for name in design["components"]
                   if name.startswith(spare_prefix) and netlist.has(name, "SI") and netlist.has(name, "SE")}
    scan_flops = {name for name in design["components"]
                  if netlist.has(name, "SI") and netlist.has(name, "SE")} - spare_flops

    def output(inst):
        master = lef[design["components"][inst]["master"]]
        return next((p for p, info in master["pins"].items() if info["direction"] == "OUTPUT"), None)

    def loads(net):
        """Readers of a net, looking through buffers and inverters."""
        found, queue, seen = [], deque([net]), {net}
        while queue:
            for inst, pin in readers.get(queue.popleft(), []):
                if inst != "PIN" and not netlist.has(inst, "CLK") and len(netlist.inputs(inst)) == 1:
                    following = netlist.pins_of[inst].get(output(inst))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                else:
                    found.append((inst, pin))
        return found

    chains = []
    problems = []
    for index in range(sum(CHAINS.values())):
        port = f"scan_in[{index}]"
        if port not in design["pins"] or not design["pins"][port]["net"]:
            problems.append(f"{port} is not connected")
            continue
        gates = [inst for inst, pin in loads(design["pins"][port]["net"]) if inst != "PIN"]
        if len(gates) != 1:
            problems.append(f"{port} has {len(gates)} loads")
            continue
        net = netlist.pins_of[gates[0]].get(output(gates[0]))
        flops = []
        while True:
            following = [inst for inst, pin in loads(net) if pin == "SI"]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in flops:
                problems.append(f"chain {index} loops at {flop}")
                break
            flops.append(flop)
            net = netlist.pins_of[flop].get("QN")
        ends = set()
        for inst, pin in loads(net):
            if inst != "PIN" and inst not in scan_flops:
                ends.update(p for i, p in loads(netlist.pins_of[inst].get(output(inst))) if i == "PIN")
        if f"scan_out[{index}]" not in ends:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        chains.append((index, flops))

    report.check("chains traced", f"{sum(CHAINS.values())} from scan_in to scan_out",
                 "; ".join(problems[:4]) or f"{len(chains)}", not problems)

    counts = defaultdict(int)
    mixed = []
    lengths = defaultdict(list)
    tails = []
    for index, flops in chains:
        domains = {netlist.flop_domain(f) for f in flops}
        if len(domains) != 1 or None in domains:
            mixed.append(f"chain {index}: {sorted(str(d) for d in domains)}")
            continue
        domain = domains.pop()
        counts[domain] += 1
        lengths[domain].append(len(flops))
        if flops and netlist.first_stage(flops[-1], domain):
            tails.append(f"chain {index} ends on {flops[-1]}")
    report.check("chains per domain", str(CHAINS), str(dict(counts)), dict(counts) == CHAINS)
    report.check("chains within one domain", "all", "; ".join(mixed[:4]) or "all", not mixed)
    spread = {d: max(v) - min(v) for d, v in lengths.items()}
    report.check("chains balanced", "lengths within 1 per domain",
                 ", ".join(f"{d} {min(lengths[d])}-{max(lengths[d])}" for d in sorted(lengths)),
                 all(s <= 1 for s in spread.values()))
    report.check("chain tails", "no synchronizer first stage", "; ".join(tails) or "none", not tails)
    stitched = {f for _, flops in chains for f in flops}
    loose = scan_flops - stitched
    report.check("scan flops stitched", "all", f"{len(stitched)} of {len(scan_flops)}", not loose)

    # The spare flops stay off the chains, with SI and SE held by a tie cell
    def tied(inst, pin):
        source = netlist.driver.get(netlist.pins_of[inst].get(pin))
        return source is not None and source[0] != "PIN" and \
            design["components"][source[0]]["master"].startswith("TIE")
    chained = sorted(spare_flops & stitched)
    untied = sorted(name for name in spare_flops if not (tied(name, "SI") and tied(name, "SE")))
    report.check("spare flops off the chains", "SI and SE tied",
                 "; ".join((chained + untied)[:4]) or f"all {len(spare_flops)}", not chained and not untied)

    # Full scan: plain flops stand only inside the clock roots or among the
    # pulse-count registers, or hold an asynchronous reset as the reset
    # synchronizers' stages do
    plain = [name for name in design["components"]
             if netlist.has(name, "CLK") and not netlist.has(name, "GCLK") and name not in scan_flops
             and name not in spare_flops and not netlist.has(name, "RESETN") and not netlist.has(name, "SETN")
             and not any(name.startswith(root + ".") for root in ROOTS)
             and not name.startswith(PLAIN)]
    report.check("full scan", "no plain flop outside the roots", "; ".join(plain[:4]) or "none", not plain)

    try:
        described = json.load(open(chains_path))["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read chain description {chains_path}: {error}")
    differ = [c["index"] for c in described
              if c["index"] >= len(chains) or chains[c["index"]][1] != c["flops"]]
    report.check("chain description", "matches the layout",
                 f"chains {differ} differ" if differ else "same order", not differ and len(described) == len(chains))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed design against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-only", action="store_true",
                        help="check the scan chains alone, as on a routed layout after they were ordered again")
    parser.add_argument("--pins", help="committed pin order table that the pins must match")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        if not args.chains_only:
            check_settings(settings, report)
            check_outline(design, lef, report)
            check_macros(design, lef, report)
            check_pins(design, report)
            if args.pins:
                check_pin_table(args.def_file, args.pins, report)
            check_routing(design, report)
        check_chains(design, lef, args.chains, report, settings.get("SPARE_PREFIX", "spare_"))
    except Unreadable as error:
        if report.rows:
            report.write()
        print(f"FAIL  {error}")
        return 2
    report.write()
    failures = report.failures()
    print(f"{len(report.rows) - len(failures)} of {len(report.rows)} checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
