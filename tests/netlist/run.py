#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Netlist simulations: scan shift, capture and reset
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import arrivals
from prepare import FIRST_STAGE

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CLOCKING = ROOT / "tests" / "clocking"
CELL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101"]
TIME_LIMIT = 1200
TIMED_TIME_LIMIT = 3600
FAILURES_SHOWN = 12
DOMAINS = ("core", "lnk", "pclk")
SCOPE = "dpoa_scan_tb.dut"

CELLTYPE = re.compile(r'(\(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t)_(L|SL)"')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
WIDTH = re.compile(r"\(WIDTH .*?\((posedge|negedge) (\w+)\)+ \(([-\d.]*):([-\d.]*):([-\d.]*)\)\)")
TRAIN = re.compile(r"^train (?P<point>\w+) capture (?P<pattern>\d/\d)(?: window (?P<window>\d+))?: "
                   r"(?P<pulses>\d+) pulses, high (?P<high>[\d.]+), low (?P<low>[\d.]+|-), period (?P<period>[\d.]+|-), "
                   r"gap before (?P<before>[\d.]+), after (?P<after>[\d.]+), insertion (?P<insertion>[-\d.]+) ps$")
WINDOW = re.compile(r"^window (\d+) capture (\d/\d) at (\d+) ps: scan_en falls (\d+) ps after core_clk, (\d+) ps after "
                    r"lnk_clk and (\d+) ps after scan_clk$")
PROBE = re.compile(r"^window (\d+) (core|lnk) first stage: D (rises|falls) ([-\d.]+) ps before CLK, planned ([-\d.]+)$")
SYNCHRONIZER_FIRST = re.compile(r"u_\w+_sync\.first_stage|u_\w+_occ\.u_switch\.functional_first")
JUDGED_FROM = re.compile(r"^timing checks judged from (\d+) ps$", re.M)
SCAN_EN_RISE = re.compile(r"^scan_en rises at (\d+) ps$", re.M)
PICK = {"min": 0, "typ": 1, "max": 2}


def fail(message):
    print(f"netlist sim: {message}")
    sys.exit(1)


def cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = [folder / f"asap7sc7p5t_{group}.v" for group in CELL_GROUPS]
    for model in models:
        if not model.is_file():
            fail(f"no kit cell model at {model}")
    return models


def macro_models():
    models = sorted((ROOT / "sim" / "macros").glob("*.sv"))
    if not models:
        fail("no macro models in sim/macros")
    return models


def bench_files():
    return [CLOCKING / "dpoa_clock_source.sv", CLOCKING / "dpoa_clock_monitor.sv"]


def prepare(netlist, chains, out, fault, start=False):
    command = [sys.executable, str(HERE / "prepare.py"), "--netlist", str(netlist), "--out", str(out)]
    if chains:
        command += ["--chains", str(chains)]
    if start:
        command += ["--exchange-start"]
    if fault:
        command += ["--fault", fault]
    if subprocess.run(command).returncode != 0:
        fail("the netlist could not be prepared")


def rtl_files(out, fault):
    files = [ROOT / "rtl" / "dpoa_pkg.sv"]
    files += [path for path in sorted((ROOT / "rtl").glob("dpoa*.sv")) if path.name != "dpoa_pkg.sv"]
    if fault != "ready-unknown":
        return files

    # The register file's ready flop loses its reset in a copy
    copy = out / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    source = ROOT / "rtl" / "dpoa_registers.sv"
    text = source.read_text()
    spoiled = text.replace("apb_ready <= apb_rst_next_n;", "apb_ready <= apb_ready;", 1)
    if spoiled == text:
        fail("the ready-unknown fault found no reset of apb_ready to remove")
    (copy / source.name).write_text(spoiled)
    return [copy / source.name if path == source else path for path in files]


def write_list(path, folders, files):
    lines = [f"+incdir+{folder}" for folder in folders] + [str(file) for file in files]
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timed runs
# ----------------------------------------------------------------------------

# The timer escapes brackets and dots in names, the netlist writes them plain
def unescaped(text):
    return re.sub(r"\\(.)", r"\1", text.strip())


def load_sinks(path):
    if not path.is_file():
        fail(f"no clock sink list at {path}")
    sinks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0] not in DOMAINS:
            fail(f"unreadable line in {path}: {line!r}")
        sinks[(unescaped(fields[1]), fields[2])] = fields[0]
    if set(sinks.values()) != set(DOMAINS):
        fail(f"{path} lacks sinks of {', '.join(sorted(set(DOMAINS) - set(sinks.values())))}")
    return sinks


# The cell models exist for RVT only, so the copy names the RVT twin of every
# cell, as the netlist copy does. Each domain's shortest high and low phase
# is the largest width check that the timer wrote for the clock pins below
# that domain's root, which it took from the cell libraries at the pin's slew.
# The delays of the paths into the switches' first stages are collected on
# the way.
def map_sdf(source, target, sinks, delays, collector):
    if not source.is_file():
        fail(f"no SDF at {source}")
    pick = PICK[delays]
    limits = {(domain, phase): 0.0 for domain in DOMAINS for phase in ("high", "low")}
    instance = None
    checks = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if "CELLTYPE" in line:
                line = CELLTYPE.sub(r'\1_R"', line)
            elif "INSTANCE" in line:
                match = INSTANCE.match(line)
                instance = unescaped(match.group(1)) if match else None
            elif "WIDTH" in line:
                match = WIDTH.search(line)
                if not match:
                    fail(f"unread width check in {source}: {line.strip()}")
                domain = sinks.get((instance, match.group(2)))
                if domain:
                    values = [float(value) if value else None for value in match.group(3, 4, 5)]
                    value = values[pick] if values[pick] is not None else max(v for v in values if v is not None)
                    phase = "high" if match.group(1) == "posedge" else "low"
                    limits[(domain, phase)] = max(limits[(domain, phase)], value)
                    checks += 1
            else:
                collector.feed(instance, line)
            writer.write(line)
    for key, value in limits.items():
        if value <= 0.0:
            fail(f"{source} gives no {key[1]} width check for the {key[0]} domain")
    return limits, checks


# ----------------------------------------------------------------------------
# Capture windows over start phases
# ----------------------------------------------------------------------------

# A phase is the time from a rising edge of the clock at its port to the
# fall of scan_en at its port, and the periods are the bench's.
BENCH_TEXT = (HERE / "dpoa_scan_tb.sv").read_text()
PERIODS = {domain: 2 * int(re.search(rf"localparam int {domain.upper()}_HALF\s*=\s*(\d+);", BENCH_TEXT).group(1))
           for domain in ("core", "lnk")}
SPREAD = 8
SPREAD_PULSES = [(2, 2), (1, 2), (2, 1), (1, 1), (2, 0), (0, 2), (2, 2), (1, 1)]
PROBE_PULSES = {"core": [(2, 2), (1, 2)], "lnk": [(2, 2), (2, 1)]}
PROBE_OTHER = {"core": [0.3, 0.8], "lnk": [0.55, 0.05]}
SIMULATOR_STEP = 1.0


# The paths from scan_en to the D pin of each switch's first stage and from
# the domain's clock port to its CLK pin
def first_stage_paths(netlist_file, liberty):
    if not liberty:
        fail("the timed run needs the cell libraries (--liberty) to follow paths through the SDF")
    try:
        arcs, outputs = arrivals.read_cells(liberty)
        netlist = arrivals.Netlist(netlist_file.read_text(), outputs)
        paths = {}
        for domain in PERIODS:
            first = netlist.find(FIRST_STAGE.format(domain=domain))
            paths[domain] = (first,
                             arrivals.Paths(netlist, arcs, "scan_en", (first, "D")),
                             arrivals.Paths(netlist, arcs, f"{domain}_clk", (first, "CLK")))
    except (arrivals.PathError, OSError) as error:
        fail(f"switch first stages: {error}")
    return netlist, arcs, paths


def first_stage_timing(corner, paths, collector):
    probes = {}
    for domain, (first, data, clock) in paths.items():
        try:
            data_at = arrivals.arrival(data, collector, (first, "D"), "fall")
            clock_at = arrivals.arrival(clock, collector, (first, "CLK"), "rise")["rise"]
        except arrivals.PathError as error:
            fail(f"{corner} corner, {domain} first stage: {error}")
        edges = [edge for edge, time in data_at.items() if time is not None]
        if len(edges) != 1 or clock_at is None:
            fail(f"{corner} corner, {domain} first stage: the scan_en fall reaches D as {edges or 'nothing'}")
        edge = edges[0]
        key = (first, "SETUP", "posedge" if edge == "rise" else "negedge", "D", "posedge", "CLK")
        if key not in collector.checks:
            fail(f"{corner} corner: the SDF has no setup check of D {edge} at {first}")
        probe = {"first": first, "edge": edge, "data": data_at[edge], "clock": clock_at,
                 "setup": collector.checks[key]}
        probe["phase"] = round(probe["clock"] - probe["setup"] - probe["data"]) % PERIODS[domain]
        print(f"netlist sim: {corner} corner, {first}: the scan_en fall reaches D ({edge}) at "
              f"{probe['data']:.1f} ps, the {domain}_clk rise reaches CLK at {probe['clock']:.1f} ps, setup "
              f"{probe['setup']:.2f} ps, so scan_en falls at phase {probe['phase']} ps for the setup edge")
        probes[domain] = probe
    return probes


# Margin of D ahead of the CLK edge that a phase gives, folded into one period
def margin(probe, phase, period):
    value = (probe["clock"] - probe["data"] - phase) % period
    return value - period if value > period / 2 else value


# Eight windows spread over both periods, the link's order shuffled against
# the core's, then for each domain one window with the first stage's D
# exactly at its setup limit and one half way into it. The bench makes the
# named domain's phase exact and moves the other by up to 4 ps, because both
# ports run on a 1 ps grid and the two periods share a factor of 8.
def plan_windows(probes):
    windows = []
    for index in range(SPREAD):
        core = round((index + 0.5) * PERIODS["core"] / SPREAD)
        lnk = round(((3 * index + 5) % SPREAD + 0.5) * PERIODS["lnk"] / SPREAD)
        windows.append({"core": core, "lnk": lnk, "pulses": SPREAD_PULSES[index], "exact": "core",
                        "probe": None, "margin": 0.0})
    for domain, probe in probes.items():
        other = "lnk" if domain == "core" else "core"
        for number, wanted in enumerate((probe["setup"], math.floor(probe["setup"] / 2))):
            phase = round(probe["clock"] - wanted - probe["data"]) % PERIODS[domain]
            windows.append({domain: phase, other: round(PROBE_OTHER[domain][number] * PERIODS[other]),
                            "pulses": PROBE_PULSES[domain][number], "exact": domain, "probe": domain,
                            "margin": margin(probe, phase, PERIODS[domain])})
    return windows


def svh_list(values):
    return "'{" + ", ".join(values) + "}"


# Limits of zero are left to the zero-delay bench, which takes its own
def timing_header(limits=None, windows=(), probes=None):
    lines = [f"localparam bit  TIMED           = 1'b{int(limits is not None)};"]
    for domain in DOMAINS:
        for phase in ("high", "low"):
            name = f"{domain.upper()}_{phase.upper()}_LIMIT"
            value = limits[(domain, phase)] if limits else 0.0
            lines.append(f"localparam real {name:<15} = {value:.2f};")

    # A zero-delay run has no windows, and its tables keep one idle entry
    table = list(windows) or [{"core": 0, "lnk": 0, "pulses": (0, 0), "exact": "core", "probe": None, "margin": 0.0}]
    size = len(table)
    probe_code = {None: "0", "core": "1", "lnk": "2"}
    margins = [f"{window['margin']:.2f}" for window in table]
    lines += [
        f"localparam int  WINDOWS = {len(windows)};",
        f"localparam int  WINDOW_CORE_PHASE  [{size}] = {svh_list(str(window['core']) for window in table)};",
        f"localparam int  WINDOW_LNK_PHASE   [{size}] = {svh_list(str(window['lnk']) for window in table)};",
        f"localparam int  WINDOW_CORE_PULSES [{size}] = {svh_list(str(window['pulses'][0]) for window in table)};",
        f"localparam int  WINDOW_LNK_PULSES  [{size}] = {svh_list(str(window['pulses'][1]) for window in table)};",
        f"localparam bit  WINDOW_LNK_EXACT   [{size}] = {svh_list(str(int(window['exact'] == 'lnk')) for window in table)};",
        f"localparam int  WINDOW_PROBE       [{size}] = {svh_list(probe_code[window['probe']] for window in table)};",
        f"localparam real WINDOW_MARGIN      [{size}] = {svh_list(margins)};",
    ]
    for domain in ("core", "lnk"):
        rises = probes[domain]["edge"] == "rise" if probes else True
        lines.append(f"localparam bit  {domain.upper()}_FIRST_D_RISES = 1'b{int(rises)};")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# One header line, then a row per violation with its time in ps first. Rows
# ahead of the bench's start time and rows at synchronizer first stages are
# allowed.
def violations(path, start):
    if not path.is_file():
        return None, []
    rows = [row for row in path.read_text().splitlines()[1:] if row.strip()]
    failing = []
    for row in rows:
        time = row.split("\t", 1)[0]
        if not re.fullmatch(r"[\d.]+", time):
            fail(f"unreadable timing-check row in {path}: {row!r}")
        if float(time) >= start and not SYNCHRONIZER_FIRST.search(row):
            failing.append(row)
    return rows, failing


# Arrival of the scan_en rise at the SE pin of each named instance that it
# reaches, from a second pass over the SDF copy
def scan_enable_arrivals(names, netlist, arcs, sdf, pick):
    paths = {}
    for name in names:
        if "SE" in netlist.pins.get(name, {}):
            try:
                paths[name] = arrivals.Paths(netlist, arcs, "scan_en", (name, "SE"))
            except arrivals.PathError:
                continue
    instances = set()
    for path in paths.values():
        instances |= path.instances()
    collector = arrivals.Delays(instances, pick, SIMULATOR_STEP)
    instance = None
    with open(sdf) as reader:
        for line in reader:
            if "INSTANCE" in line:
                match = INSTANCE.match(line)
                instance = unescaped(match.group(1)) if match else None
            else:
                collector.feed(instance, line)
    found = {}
    for name, path in paths.items():
        try:
            found[name] = arrivals.arrival(path, collector, (name, "SE"), "rise")["rise"]
        except arrivals.PathError as error:
            fail(f"scan_en to {name}: {error}")
    return found


# Violations by window of the run, cell and check, with the units that hold
# the cells. A mode-entry row whose data event is the scan_en rise reaching
# the cell's SE pin, to the simulator's step, is marked as such.
def group_violations(rows, start, scan_en_rise, netlist, arcs, sdf, pick):
    split = [row.split("\t") for row in rows]
    for fields in split:
        if len(fields) < 8 or not re.fullmatch(r"[\d.]+", fields[5]):
            fail(f"unreadable timing-check row: {fields!r}")
    entry = {fields[1].removeprefix(SCOPE + ".") for fields in split if float(fields[0]) < start}
    scan_enable = scan_enable_arrivals(entry, netlist, arcs, sdf, pick) if entry else {}
    groups = {}
    for fields in split:
        time = float(fields[0])
        name = fields[1].removeprefix(SCOPE + ".")
        source = "-"
        if time < start:
            when = "mode entry"
            arrival = scan_enable.get(name)
            if arrival is not None and abs(float(fields[5]) - scan_en_rise - arrival) <= SIMULATOR_STEP:
                source = "scan_en at SE"
        elif SYNCHRONIZER_FIRST.search(name):
            when = "first stage"
        else:
            when = "judged"
        key = (when, fields[2], fields[3], source)
        group = groups.setdefault(key, {"rows": 0, "first": time, "last": time, "units": {}})
        group["rows"] += 1
        group["first"] = min(group["first"], time)
        group["last"] = max(group["last"], time)
        unit = name.rsplit(".", 1)[0] if "." in name else "top"
        group["units"][unit] = group["units"].get(unit, 0) + 1
    return groups


def print_groups(corner, groups):
    print(f"netlist sim: {corner} corner, timing-check violations by cell and check")
    if not groups:
        print("  none")
        return
    print(f"  {'when':<12}{'cell':<22}{'check':<8}{'data event':<15}{'rows':>5}{'from ps':>11}{'to ps':>11}  units")
    for (when, cell, check, source), group in sorted(groups.items(), key=lambda item: (item[1]["first"], item[0])):
        units = sorted(group["units"].items(), key=lambda item: -item[1])
        shown = ", ".join(f"{unit} ({count})" for unit, count in units[:4])
        if len(units) > 4:
            shown += f" and {len(units) - 4} more"
        print(f"  {when:<12}{cell:<22}{check:<8}{source:<15}{group['rows']:>5}{group['first']:>11.0f}"
              f"{group['last']:>11.0f}  {shown}")


def trains(log):
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = TRAIN.match(line)
        if match:
            found.setdefault(match.group("point"), []).append(match.groupdict())
    return found


def summary(corner, limits, found):
    rows = []
    for point in ("core_root", "core_sink", "lnk_root", "lnk_sink"):
        if point not in found:
            continue
        domain = point.split("_")[0]
        entries = found[point]
        highs = [float(entry["high"]) for entry in entries]
        lows = [float(entry["low"]) for entry in entries if entry["low"] != "-"]
        befores = [float(entry["before"]) for entry in entries]
        afters = [float(entry["after"]) for entry in entries]
        insertions = [float(entry["insertion"]) for entry in entries]
        rows.append((corner, point, sum(int(entry["pulses"]) for entry in entries), min(highs), limits[(domain, "high")],
                     min(lows) if lows else None, limits[(domain, "low")], min(befores), min(afters),
                     sum(insertions) / len(insertions)))
    return rows


def print_summary(rows):
    print("netlist sim: capture pulses, shortest of every pattern and window (ps)")
    print(f"  {'corner':<7}{'point':<11}{'pulses':>7}{'high':>9}{'limit':>8}{'low':>9}{'limit':>8}"
          f"{'gap before':>12}{'gap after':>11}{'insertion':>11}")
    for corner, point, pulses, high, high_limit, low, low_limit, before, after, insertion in rows:
        low_text = f"{low:.1f}" if low is not None else "-"
        print(f"  {corner:<7}{point:<11}{pulses:>7}{high:>9.1f}{high_limit:>8.1f}{low_text:>9}{low_limit:>8.1f}"
              f"{before:>12.1f}{after:>11.1f}{insertion:>11.1f}")


# Narrowest high and low phase of each domain over roots and sinks, and the
# capture that gave it
def print_narrowest(corner, limits, found):
    print(f"netlist sim: {corner} corner, narrowest pulse of each domain (ps)")
    print(f"  {'domain':<8}{'high':>8}{'limit':>8}  {'where':<24}{'low':>8}{'limit':>8}  where")
    for domain in ("core", "lnk"):
        entries = [(point, entry) for point in (f"{domain}_root", f"{domain}_sink") for entry in found.get(point, [])]
        if not entries:
            print(f"  {domain:<8}{'-':>8}")
            continue

        def where(point, entry):
            return f"{point} {entry['pattern']}" + (f" window {entry['window']}" if entry["window"] else "")

        high = min(entries, key=lambda item: float(item[1]["high"]))
        lows = [item for item in entries if item[1]["low"] != "-"]
        low = min(lows, key=lambda item: float(item[1]["low"])) if lows else None
        low_text = f"{float(low[1]['low']):>8.1f}{limits[(domain, 'low')]:>8.1f}  {where(*low)}" if low else f"{'-':>8}"
        print(f"  {domain:<8}{float(high[1]['high']):>8.1f}{limits[(domain, 'high')]:>8.1f}  {where(*high):<24}{low_text}")


# Each window with its phases, its narrowest pulses, the first-stage margin
# where one was probed, and the timing checks that failed from its scan_en
# fall to the next window's
def print_windows(corner, log, found, rows):
    text = Path(log).read_text(errors="replace").splitlines()
    seen = [match for match in (WINDOW.match(line) for line in text) if match]
    probes = {int(match.group(1)): match for match in (PROBE.match(line) for line in text) if match}
    checks = {}
    falls = [(int(match.group(3)), int(match.group(1))) for match in seen]
    for row in rows or []:
        fields = row.split("\t")
        before = [number for fall, number in falls if fall <= float(fields[0])]
        if before:
            unit = fields[1].removeprefix(SCOPE + ".").rsplit(".", 1)[0]
            checks.setdefault(before[-1], []).append(f"{unit} {fields[3]}")
    print(f"netlist sim: {corner} corner, capture windows (phases in ps from the port's rising edge to the scan_en fall)")
    print(f"  {'window':<8}{'pulses':<8}{'core_clk':>9}{'lnk_clk':>9}{'scan_clk':>10}{'core high':>11}{'lnk high':>10}"
          f"  {'first stage D before CLK':<26}timing checks")
    for match in seen:
        number = int(match.group(1))
        highs = {}
        for domain in ("core", "lnk"):
            widths = [float(entry["high"]) for point in (f"{domain}_root", f"{domain}_sink")
                      for entry in found.get(point, []) if entry["window"] == str(number)]
            highs[domain] = f"{min(widths):.1f}" if widths else "-"
        probe = probes.get(number)
        note = f"{probe.group(2)} {probe.group(4)} (planned {probe.group(5)})" if probe else "-"
        print(f"  {number:<8}{match.group(2):<8}{match.group(4):>9}{match.group(5):>9}{match.group(6):>10}"
              f"{highs['core']:>11}{highs['lnk']:>10}  {note:<26}{', '.join(checks.get(number, [])) or '-'}")
    return len(seen)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Substitute the file list, top, seed and any timing words into the
# simulator's command line
def simulate(template, file_list, top, seed, extra, log, words=None, limit=TIME_LIMIT):
    command = template.replace("{list}", str(file_list)).replace("{top}", top).replace("{seed}", str(seed))
    for key, value in (words or {}).items():
        command = command.replace("{" + key + "}", str(value))
    command = f"{command} {extra}"
    print(f"netlist sim: {command}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=file_list.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    text = Path(log).read_text(errors="replace")
    failures = 0
    for line in text.splitlines():
        if line.startswith("check failed: "):
            failures += 1
            if failures > FAILURES_SHOWN:
                continue
        if line.startswith(("chain ", "capture ", "reset ", "train ", "window ", "check failed: ")) or "passed," in line:
            print(f"  {line}")
    if failures > FAILURES_SHOWN:
        print(f"  ... and {failures - FAILURES_SHOWN} more failed checks in {log}")
    if code == "timeout":
        return "broken", f"no end within {limit} s"
    lines = text.splitlines()
    if "BENCH PASS" in lines and "BENCH FAIL" not in lines and code == 0:
        return "pass", "BENCH PASS"
    if "BENCH FAIL" in lines or ("BENCH PASS" in lines and code != 0):
        return "fail", f"exit {code}"
    for line in lines[-5:]:
        print(f"  {line}")
    return "broken", f"exit {code} without a verdict"


def timed_runs(args, out, models):
    if not args.timed_simulator or not args.corner or not args.sinks:
        fail("the timed run needs --timed-simulator, --sinks and --corner for each corner")
    sinks = load_sinks(args.sinks)
    netlist, arcs, paths = first_stage_paths(out / "netlist.v", args.liberty)
    instances = set()
    for _, data, clock in paths.values():
        instances |= data.instances() | clock.instances()
    runs = []
    for entry in args.corner:
        corner, delays, sdf = entry.split(":", 2)
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)
        collector = arrivals.Delays(instances, PICK[delays], SIMULATOR_STEP)
        limits, checks = map_sdf(Path(sdf), folder / "netlist.sdf", sinks, delays, collector)
        print(f"netlist sim: {corner} corner, {delays} delays, limits from {checks} width checks: " +
              ", ".join(f"{domain} {limits[(domain, 'high')]:.1f}/{limits[(domain, 'low')]:.1f}" for domain in DOMAINS))
        probes = first_stage_timing(corner, paths, collector)
        windows = plan_windows(probes)
        (folder / "timing.svh").write_text(timing_header(limits, windows, probes))
        file_list = folder / "files.f"
        write_list(file_list, [CLOCKING, folder, out],
                   [HERE / "dpoa_scan_tb.sv"] + bench_files() + [out / "netlist.v"] + models)
        words = {"sdf": folder / "netlist.sdf", "delays": delays, "scope": SCOPE, "violations": folder / "violations.tsv"}
        runs.append((corner, delays, limits, windows, file_list, words))

    def one(run):
        corner, delays, limits, windows, file_list, words = run
        (file_list.parent / "violations.tsv").unlink(missing_ok=True)
        log = file_list.parent / "capture.log"
        verdict, reason = simulate(args.timed_simulator, file_list, "dpoa_scan_tb", args.seed,
                                   f"+test=capture {args.options}", log, words, TIMED_TIME_LIMIT)
        return corner, delays, limits, windows, log, verdict, reason

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(one, runs))

    verdicts = []
    rows = []
    insertion = {}
    reports = []
    for corner, delays, limits, windows, log, verdict, reason in results:
        found_trains = trains(log)
        rows += summary(corner, limits, found_trains)
        text = Path(log).read_text(errors="replace")
        start = JUDGED_FROM.search(text)
        rise = SCAN_EN_RISE.search(text)
        found, failing = violations(log.parent / "violations.tsv", float(start.group(1)) if start else 0.0)
        groups = {}
        if found is None or not start or not rise:
            verdict, reason = "broken", ("no timing-check report" if found is None else
                                         "no start of the judged checks" if not start else "no scan_en rise in the log")
        else:
            for row in failing[:10]:
                print(f"  timing check: {row}")
            if failing and verdict == "pass":
                verdict, reason = "fail", f"{len(failing)} timing-check violations after the mode entry, outside synchronizer first stages"
            groups = group_violations(found, float(start.group(1)), float(rise.group(1)), netlist, arcs,
                                      log.parent / "netlist.sdf", PICK[delays])
        print(f"netlist sim: timed capture at {corner}: {verdict} ({reason}), {len(found or [])} timing-check "
              f"violations of which {len(failing)} judged, log {log}")
        verdicts.append(verdict)
        insertion[corner] = {row[1]: row[9] for row in rows if row[0] == corner}
        reports.append((corner, limits, windows, log, found_trains, groups, found, verdict))
    print_summary(rows)

    for corner, limits, windows, log, found_trains, groups, found, verdict in reports:
        ran = print_windows(corner, log, found_trains, found)
        if ran != len(windows) and verdict == "pass":
            print(f"netlist sim: {corner} corner ran {ran} of {len(windows)} capture windows")
            verdicts.append("fail")
        print_narrowest(corner, limits, found_trains)
        print_groups(corner, groups)

    # The annotation must move the clock arrival at every sink: later at the
    # slow corner than at the fast one, and later than with zero delay.
    if "pass" in verdicts:
        for point in ("core_sink", "lnk_sink"):
            sink_arrivals = [insertion.get(corner, {}).get(point) for corner in ("slow", "fast")]
            if None in sink_arrivals or not sink_arrivals[0] > sink_arrivals[1] > 0.0:
                print(f"netlist sim: {point} arrivals {sink_arrivals} ps at the slow and fast corners do not show the annotation")
                verdicts.append("fail")
            else:
                print(f"netlist sim: {point} arrival {sink_arrivals[0]:.1f} ps at the slow corner, "
                      f"{sink_arrivals[1]:.1f} ps at the fast one")
    return verdicts



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True, choices=["shift", "capture", "timed", "reset"])
    parser.add_argument("--simulator", help="command line with {list}, {top} and {seed}")
    parser.add_argument("--timed-simulator",
                        help="command line with {list}, {top}, {seed}, {sdf}, {delays}, {scope} and {violations}")
    parser.add_argument("--corner", action="append",
                        help="NAME:DELAYS:SDF, with DELAYS min, typ or max")
    parser.add_argument("--sinks", type=Path, help="clock sinks by domain, as the timer lists them")
    parser.add_argument("--liberty", nargs="*", default=[], help="cell libraries, for the arcs that the SDF paths follow")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault")
    parser.add_argument("--options", default="")
    args = parser.parse_args()

    if args.test != "timed" and not args.simulator:
        fail(f"the {args.test} run needs --simulator")
    out = args.out.resolve() / (args.fault or "clean")
    out.mkdir(parents=True, exist_ok=True)
    models = cell_models() + macro_models()
    runs = []

    if args.test in ("shift", "capture", "timed"):
        if not args.chains:
            fail("the scan benches need the chain description")
        prepare(args.netlist, args.chains, out, args.fault)
    if args.test in ("shift", "capture"):
        (out / "timing.svh").write_text(timing_header())
        file_list = out / "files.f"
        write_list(file_list, [CLOCKING, out], [HERE / "dpoa_scan_tb.sv"] + bench_files() + [out / "netlist.v"] + models)
        runs.append((file_list, "dpoa_scan_tb", f"+test={args.test} {args.options}"))
    elif args.test == "reset":
        # The RTL and the netlist, each from unknown storage. The netlist's
        # exchange loop starts at seeded values, as the RTL's reset branch
        # leaves it known from unknown storage.
        prepare(args.netlist, None, out, args.fault, start=True)
        rtl_list = out / "rtl.f"
        write_list(rtl_list, [CLOCKING], [HERE / "dpoa_reset_tb.sv"] + bench_files() + rtl_files(out, args.fault) + models)
        netlist_list = out / "netlist.f"
        write_list(netlist_list, [CLOCKING], [HERE / "dpoa_reset_tb.sv"] + bench_files() + [out / "netlist.v"] +
                   [out / "exchange_start.sv"] + models)
        runs.append((rtl_list, "dpoa_reset_tb", args.options))
        runs.append((netlist_list, "dpoa_reset_tb", args.options))

    verdicts = []
    for number, (file_list, top, extra) in enumerate(runs):
        log = out / f"{args.test}.{number}.log"
        verdict, reason = simulate(args.simulator, file_list, top, args.seed, extra, log)
        print(f"netlist sim: {args.test} on {file_list.stem}: {verdict} ({reason}), log {log}")
        verdicts.append(verdict)
    if args.test == "timed":
        verdicts += timed_runs(args, out, models)

    if "broken" in verdicts:
        fail(f"{args.test}: a run did not reach its verdict")
    if args.fault:
        if "fail" not in verdicts:
            fail(f"{args.test}: fault {args.fault} was not caught")
        print(f"netlist sim: {args.test}: fault {args.fault} caught")
        return
    if any(verdict != "pass" for verdict in verdicts):
        fail(f"{args.test}: FAIL")
    print(f"netlist sim: {args.test}: PASS")


if __name__ == "__main__":
    main()
