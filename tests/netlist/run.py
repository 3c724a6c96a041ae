#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Netlist simulations: scan shift, capture and reset
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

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
TRAIN = re.compile(r"^train (\w+) capture (\d/\d): (\d+) pulses, high ([\d.]+), low ([\d.]+|-), "
                   r"period ([\d.]+|-), gap before ([\d.]+), after ([\d.]+), insertion ([-\d.]+) ps$")
SYNCHRONIZER_FIRST = re.compile(r"u_\w+_sync\.first_stage")
JUDGED_FROM = re.compile(r"^timing checks judged from (\d+) ps$", re.M)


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


def prepare(netlist, chains, out, fault):
    command = [sys.executable, str(HERE / "prepare.py"), "--netlist", str(netlist), "--out", str(out)]
    if chains:
        command += ["--chains", str(chains)]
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
def map_sdf(source, target, sinks, delays):
    if not source.is_file():
        fail(f"no SDF at {source}")
    pick = {"min": 0, "typ": 1, "max": 2}[delays]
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
            writer.write(line)
    for key, value in limits.items():
        if value <= 0.0:
            fail(f"{source} gives no {key[1]} width check for the {key[0]} domain")
    return limits, checks


# Limits of zero are left to the zero-delay bench, which takes its own
def timing_header(limits=None):
    lines = [f"localparam bit  TIMED           = 1'b{int(limits is not None)};"]
    for domain in DOMAINS:
        for phase in ("high", "low"):
            name = f"{domain.upper()}_{phase.upper()}_LIMIT"
            value = limits[(domain, phase)] if limits else 0.0
            lines.append(f"localparam real {name:<15} = {value:.2f};")
    return "\n".join(lines) + "\n"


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


def trains(log):
    found = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = TRAIN.match(line)
        if match:
            found.setdefault(match.group(1), []).append(match.groups())
    return found


def summary(corner, limits, found):
    rows = []
    for point in ("core_root", "core_sink", "lnk_root", "lnk_sink"):
        if point not in found:
            continue
        domain = point.split("_")[0]
        entries = found[point]
        highs = [float(entry[3]) for entry in entries]
        lows = [float(entry[4]) for entry in entries if entry[4] != "-"]
        befores = [float(entry[6]) for entry in entries]
        afters = [float(entry[7]) for entry in entries]
        insertions = [float(entry[8]) for entry in entries]
        rows.append((corner, point, sum(int(entry[2]) for entry in entries), min(highs), limits[(domain, "high")],
                     min(lows) if lows else None, limits[(domain, "low")], min(befores), min(afters),
                     sum(insertions) / len(insertions)))
    return rows


def print_summary(rows):
    print("netlist sim: capture pulses, shortest of every pattern (ps)")
    print(f"  {'corner':<7}{'point':<11}{'pulses':>7}{'high':>9}{'limit':>8}{'low':>9}{'limit':>8}"
          f"{'gap before':>12}{'gap after':>11}{'insertion':>11}")
    for corner, point, pulses, high, high_limit, low, low_limit, before, after, insertion in rows:
        low_text = f"{low:.1f}" if low is not None else "-"
        print(f"  {corner:<7}{point:<11}{pulses:>7}{high:>9.1f}{high_limit:>8.1f}{low_text:>9}{low_limit:>8.1f}"
              f"{before:>12.1f}{after:>11.1f}{insertion:>11.1f}")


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
        if line.startswith(("chain ", "capture ", "reset ", "train ", "check failed: ")) or "passed," in line:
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
    runs = []
    for entry in args.corner:
        corner, delays, sdf = entry.split(":", 2)
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)
        limits, checks = map_sdf(Path(sdf), folder / "netlist.sdf", sinks, delays)
        print(f"netlist sim: {corner} corner, {delays} delays, limits from {checks} width checks: " +
              ", ".join(f"{domain} {limits[(domain, 'high')]:.1f}/{limits[(domain, 'low')]:.1f}" for domain in DOMAINS))
        (folder / "timing.svh").write_text(timing_header(limits))
        file_list = folder / "files.f"
        write_list(file_list, [CLOCKING, folder, out],
                   [HERE / "dpoa_scan_tb.sv"] + bench_files() + [out / "netlist.v"] + models)
        words = {"sdf": folder / "netlist.sdf", "delays": delays, "scope": SCOPE, "violations": folder / "violations.tsv"}
        runs.append((corner, limits, file_list, words))

    def one(run):
        corner, limits, file_list, words = run
        (file_list.parent / "violations.tsv").unlink(missing_ok=True)
        log = file_list.parent / "capture.log"
        verdict, reason = simulate(args.timed_simulator, file_list, "dpoa_scan_tb", args.seed,
                                   f"+test=capture {args.options}", log, words, TIMED_TIME_LIMIT)
        return corner, limits, log, verdict, reason

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        results = list(pool.map(one, runs))

    verdicts = []
    rows = []
    insertion = {}
    for corner, limits, log, verdict, reason in results:
        rows += summary(corner, limits, trains(log))
        start = JUDGED_FROM.search(Path(log).read_text(errors="replace"))
        found, failing = violations(log.parent / "violations.tsv", float(start.group(1)) if start else 0.0)
        if found is None or not start:
            verdict, reason = "broken", "no timing-check report" if found is None else "no start of the judged checks"
        else:
            for row in failing[:10]:
                print(f"  timing check: {row}")
            if failing and verdict == "pass":
                verdict, reason = "fail", f"{len(failing)} timing-check violations after the mode entry, outside synchronizer first stages"
        print(f"netlist sim: timed capture at {corner}: {verdict} ({reason}), {len(found or [])} timing-check "
              f"violations of which {len(failing)} judged, log {log}")
        verdicts.append(verdict)
        insertion[corner] = {row[1]: row[9] for row in rows if row[0] == corner}
    print_summary(rows)

    # The annotation must move the clock arrival at every sink: later at the
    # slow corner than at the fast one, and later than with zero delay.
    if "pass" in verdicts:
        for point in ("core_sink", "lnk_sink"):
            arrivals = [insertion.get(corner, {}).get(point) for corner in ("slow", "fast")]
            if None in arrivals or not arrivals[0] > arrivals[1] > 0.0:
                print(f"netlist sim: {point} arrivals {arrivals} ps at the slow and fast corners do not show the annotation")
                verdicts.append("fail")
            else:
                print(f"netlist sim: {point} arrival {arrivals[0]:.1f} ps at the slow corner, {arrivals[1]:.1f} ps at the fast one")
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
        # The RTL and the netlist, each from unknown storage
        prepare(args.netlist, None, out, args.fault)
        rtl_list = out / "rtl.f"
        write_list(rtl_list, [CLOCKING], [HERE / "dpoa_reset_tb.sv"] + bench_files() + rtl_files(out, args.fault) + models)
        netlist_list = out / "netlist.f"
        write_list(netlist_list, [CLOCKING], [HERE / "dpoa_reset_tb.sv"] + bench_files() + [out / "netlist.v"] + models)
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
