# ----------------------------------------------------------------------------
# arrivals.py
# Path arrival times from the SDF and the Liberty arcs
# ----------------------------------------------------------------------------

import gzip
import math
import re
from pathlib import Path

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\"()]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
INSTANCE_LINE = re.compile(r"^\s*(\S+?)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^()]*\))\s*(\([^()]*\))?")
IOPATH = re.compile(r"\(IOPATH\s+(\w+)\s+(\w+)\s+(\([^()]*\))\s*(\([^()]*\))?")
CHECK = re.compile(r"^\s*\((SETUP|HOLD)\s+\((posedge|negedge)\s+(\w+)\)\s+\((posedge|negedge)\s+(\w+)\)\s+(\([^()]*\))\)")
PIN_NAME = re.compile(r"^(.*[^\\])/(\w+)$")

EDGES = ("rise", "fall")


class PathError(Exception):
    pass


def base_cell(name):
    return VT_SUFFIX.sub("", name)


def unescaped(text):
    return re.sub(r"\\(.)", r"\1", text.strip())


def triple(text, pick):
    values = text.strip("()").split(":")
    if len(values) == 1:
        values = values * 3
    numbers = [float(value) if value else None for value in values]
    if numbers[pick] is not None:
        return numbers[pick]
    present = [number for number in numbers if number is not None]
    if not present:
        raise PathError(f"empty delay {text}")
    return max(present)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Combinational arcs and output pins of every cell, with the Vt suffix taken
# off the name. Sequential arcs are left out, so a path ends at a flop's
# output and passes a latch only from D.
def read_cells(files):
    arcs = {}
    outputs = {}
    for file in files:
        path = Path(file)
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = pin = None
        timing = {}
        with opener(path, "rt", errors="replace") as reader:
            for line in reader:
                group = GROUP.match(line)
                opened = line.count("{")
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    opened -= 1
                    if kind == "cell":
                        cell = base_cell(name.strip())
                        arcs.setdefault(cell, {})
                        outputs.setdefault(cell, set())
                    elif kind == "pin" and len(stack) == 3:
                        pin = name.strip()
                    elif kind == "timing":
                        timing = {}
                    line = line[group.end():]
                stack.extend(["group"] * opened)
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.groups()
                    if stack[-1] == "timing":
                        timing[key] = value.strip()
                    elif stack[-1] == "pin" and key == "direction" and value.strip() == "output":
                        outputs[cell].add(pin)
                for _ in range(line.count("}")):
                    if not stack:
                        break
                    kind = stack.pop()
                    if kind == "timing" and timing.get("timing_type", "combinational") == "combinational" \
                            and "timing_sense" in timing:
                        for related in timing.get("related_pin", "").split():
                            arcs[cell][(related, pin)] = timing["timing_sense"]
    return arcs, outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, text, outputs):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE_LINE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.strip().lstrip("\\")
            pins = dict(PIN.findall(body))
            self.cells[name] = base_cell(cell)
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in outputs.get(base_cell(cell), ()):
                    self.driver[net] = (name, pin)

    def find(self, pattern):
        names = [name for name in self.cells if re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise PathError(f"{len(names)} instances match {pattern}")
        return names[0]


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# The arcs of every path from a port to one pin, found from the pin backwards
class Paths:
    def __init__(self, netlist, arcs, port, target):
        self.netlist = netlist
        self.arcs = arcs
        self.port = port
        self.target = target
        self.used = set()
        self.reaches = {}
        if not self.net_reaches(netlist.pins[target[0]].get(target[1], "")):
            raise PathError(f"no path from {port} to {target[0]}/{target[1]}")

    def net_reaches(self, net):
        if net == self.port:
            return True
        if net in self.reaches:
            return self.reaches[net]
        self.reaches[net] = False
        found = False
        driver = self.netlist.driver.get(net)
        if driver:
            instance, output = driver
            pins = self.netlist.pins[instance]
            for (related, pin), sense in self.arcs.get(self.netlist.cells[instance], {}).items():
                if pin == output and related in pins and self.net_reaches(pins[related]):
                    self.used.add((instance, related, output, sense))
                    found = True
        self.reaches[net] = found
        return found

    def instances(self):
        return {arc[0] for arc in self.used} | {self.target[0]}


# The delays that the paths need, taken line by line from the SDF as the
# copy is written. Each value is rounded to the simulator's time step, as
# the simulator does before it sums them along a path.
class Delays:
    def __init__(self, instances, pick, step):
        self.instances = instances
        self.pick = pick
        self.step = step
        self.wires = {}
        self.paths = {}
        self.checks = {}

    def feed(self, instance, line):
        if "INTERCONNECT" in line:
            match = INTERCONNECT.search(line)
            if not match:
                return
            load = PIN_NAME.match(match.group(2))
            if not load or unescaped(load.group(1)) not in self.instances:
                return
            source = PIN_NAME.match(match.group(1))
            driver = (unescaped(source.group(1)), source.group(2)) if source else (unescaped(match.group(1)), None)
            rise = self.value(match.group(3))
            fall = self.value(match.group(4)) if match.group(4) else rise
            self.wires[(unescaped(load.group(1)), load.group(2))] = (driver, {"rise": rise, "fall": fall})
        elif instance in self.instances:
            match = IOPATH.search(line)
            if match:
                rise = self.value(match.group(3))
                fall = self.value(match.group(4)) if match.group(4) else rise
                key = (instance, match.group(1), match.group(2))
                known = self.paths.get(key)
                if known:
                    choose = max if self.pick == 2 else min
                    rise, fall = choose(rise, known["rise"]), choose(fall, known["fall"])
                self.paths[key] = {"rise": rise, "fall": fall}
                return
            match = CHECK.match(line)
            if match:
                kind, data_edge, data, clock_edge, clock, value = match.groups()
                self.checks[(instance, kind, data_edge, data, clock_edge, clock)] = self.value(value)

    def value(self, text):
        return math.floor(triple(text, self.pick) / self.step + 0.5) * self.step


def flipped(edge):
    return "fall" if edge == "rise" else "rise"


# Latest arrival of each edge at a pin after the port's edge at time 0
def arrival(paths, delays, pin, port_edge):
    memo = {}

    def at_pin(instance, name, edge):
        key = (instance, name, edge)
        if key in memo:
            return memo[key]
        memo[key] = None
        net = paths.netlist.pins[instance].get(name)
        driver = (net, None) if net == paths.port else paths.netlist.driver.get(net)
        wire = delays.wires.get((instance, name))
        if wire and wire[0] != driver:
            raise PathError(f"the SDF drives {instance}/{name} from {wire[0]}, the netlist from {driver}")
        wire_delay = wire[1][edge] if wire else 0.0
        if net == paths.port:
            result = wire_delay if edge == port_edge else None
        else:
            before = at_output(driver[0], driver[1], edge) if driver else None
            result = before + wire_delay if before is not None else None
        memo[key] = result
        return result

    def at_output(instance, output, edge):
        best = None
        for used, related, pin, sense in paths.used:
            if used != instance or pin != output:
                continue
            delay = delays.paths.get((instance, related, output))
            if delay is None:
                raise PathError(f"no IOPATH {related} {output} of {instance} in the SDF")
            if sense == "positive_unate":
                inputs = [edge]
            elif sense == "negative_unate":
                inputs = [flipped(edge)]
            else:
                inputs = list(EDGES)
            for input_edge in inputs:
                before = at_pin(instance, related, input_edge)
                if before is not None and (best is None or before + delay[edge] > best):
                    best = before + delay[edge]
        return best

    return {edge: at_pin(pin[0], pin[1], edge) for edge in EDGES}
