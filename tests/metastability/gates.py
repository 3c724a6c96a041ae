#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gates.py
# Bench runs on netlists with late-resolving first stages
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from pending import listed_misses, report_misses
from run import judge

ROOT = pathlib.Path(__file__).resolve().parents[2]
PREPARE = ROOT / "tests" / "netlist" / "prepare.py"
# The saturation run, now in the released bench, counts every counter to
# 0xFFFF. On a synthesized netlist it passed in 4,605 s on two cores and
# stopped twice at an hour (run 36), so each run is given four hours.
TIMEOUT_S = 4 * 3600
CELL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101"]

# Cells that the model is bound into, and the register names it acts on
BOUND_CELLS = {"DFFHQNx1", "DFFHQNx2", "DFFHQNx3", "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "DFFASRHQNx1"}
FLOP = re.compile(r"^\s*((?:DFF|SDF)\w+?)_ASAP7_75t_\w+\s+\\(\S+)\s*\(", re.M)
FIRST_STAGE = re.compile(r"\.(first_stage(\[\d+\])?|functional_first|captured_n|first_n)\$")
SUMMARY = re.compile(r"^METASTABILITY seed \d+, (\d+) late resolutions on (\d+) stages")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON whose bench and runs are taken")
    parser.add_argument("--netlist", action="append", required=True, help="NAME=PATH, once for each netlist")
    parser.add_argument("--model", required=True, help="file that binds the model into the flop cells")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True,
                        help="command line with {list}, {top} and {plusargs} in place of a file list, top and plusargs")
    parser.add_argument("--out", required=True, help="folder for the netlist copies, file lists and logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--runs", help="only these runs, by test name, separated by spaces")
    parser.add_argument("--key", default="metastability-gates", help="name of this check in the pending list")
    parser.add_argument("--pending", help="pending list whose rows KEY/NETLIST/RUN are open misses")
    parser.add_argument("plusargs", nargs="*", help="added to every run, such as +metastability_seed=2")
    return parser.parse_args()


def fail(message):
    sys.exit(f"metastability gates: {message}")


# Flavour-mapped copy of the netlist, and the first stages that it holds
def prepare(name, netlist, out):
    folder = out / name
    if not netlist.is_file():
        fail(f"no {name} netlist at {netlist}")
    if subprocess.run([sys.executable, str(PREPARE), "--netlist", str(netlist), "--out", str(folder),
                       "--exchange-start"]).returncode:
        fail(f"the {name} netlist could not be prepared")
    stages = [(cell, register) for cell, register in FLOP.findall((folder / "netlist.v").read_text())
              if FIRST_STAGE.search(register)]
    unbound = sorted({cell for cell, _ in stages} - BOUND_CELLS)
    if unbound:
        fail(f"first stages of the {name} netlist are on cells without the model: {', '.join(unbound)}")
    if not stages:
        fail(f"no synchronizer first stage found in the {name} netlist")
    return folder / "netlist.v", len(stages)


def file_list(design, model, cells, netlist, listing):
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    package = next((i for i, name in enumerate(bench) if name.endswith("dpoa_metastability_pkg.sv")), None)
    if package is None:
        fail("the bench lists no dpoa_metastability_pkg.sv")
    bench.insert(package + 1, str((ROOT / model).resolve()))
    models = [str(cells / f"asap7sc7p5t_{group}.v") for group in CELL_GROUPS]
    models += [str(path) for path in sorted((ROOT / "sim" / "macros").glob("*.sv"))]

    # The reset exchange's loop starts at seeded values, as in the reset run
    sources = models + [str(netlist), str(netlist.parent / "exchange_start.sv")] + bench
    for name in sources:
        if not pathlib.Path(name).is_file():
            fail(f"missing source {name}")
    listing.write_text("\n".join(sources) + "\n")


# A run passes as on the RTL, and its summary must count every first stage
# of the netlist, so that a stage the model missed is seen.
def run_one(arguments, design, job):
    netlist_name, listing, stages, entry = job
    name = entry.lstrip("+").replace(" +", ",")
    plusargs = " ".join([entry] + arguments.plusargs)
    command = arguments.simulator.format(list=shlex.quote(str(listing)), top=design["bench"]["top"], plusargs=plusargs)
    log_path = listing.parent / f"{name}.log"
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                                   text=True, start_new_session=True)
        try:
            output, messages = process.communicate(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise subprocess.TimeoutExpired(command, TIMEOUT_S)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"timed out after {TIMEOUT_S} s\n"
        messages = ""
    seconds = time.monotonic() - start
    log_path.write_text(messages + output)

    verdict, text = judge(output, messages)
    late = "-"
    summary = [SUMMARY.match(line) for line in output.splitlines()]
    summary = [match for match in summary if match]
    if summary:
        late = summary[-1].group(1)
        if verdict == "PASS" and int(summary[-1].group(2)) != stages:
            verdict, text = "FAIL", f"the model holds {summary[-1].group(2)} stages, the netlist {stages}"
    return netlist_name, name, verdict, late, seconds, text


def main():
    arguments = parse_arguments()
    design = json.loads((ROOT / arguments.design).read_text())
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cells = pathlib.Path(arguments.cells)

    jobs = []
    for pair in arguments.netlist:
        if "=" not in pair:
            fail(f"--netlist takes NAME=PATH, not {pair}")
        netlist_name, path = pair.split("=", 1)
        netlist, stages = prepare(netlist_name, (ROOT / path).resolve(), out)
        listing = out / netlist_name / "bench.f"
        file_list(design, arguments.model, cells, netlist, listing)
        print(f"metastability gates: {netlist_name} netlist, {stages} first stages")
        wanted = arguments.runs.split() if arguments.runs else None
        jobs += [(netlist_name, listing, stages, entry) for entry in design["bench"]["plusargs"]
                 if wanted is None or entry.split()[0].removeprefix("+test=") in wanted]

    # Every run of the bench on every netlist
    failed = set()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for netlist_name, name, verdict, late, seconds, text in pool.map(lambda job: run_one(arguments, design, job), jobs):
            if verdict != "PASS":
                run = name.split(",")[0].removeprefix("test=")
                failed.add(f"{arguments.key}/{netlist_name}/{run}")
            print(f"{verdict}  {netlist_name:<6} {name:<52} late {late:>4}  {seconds:6.0f} s  {text}", flush=True)

    # Misses listed as open, by the keys of the pending list
    listed = listed_misses(arguments.pending, arguments.key, arguments.runs.split() if arguments.runs else None)
    print(f"metastability gates: {len(jobs) - len(failed)} of {len(jobs)} runs passed")
    return report_misses(failed, listed)


if __name__ == "__main__":
    sys.exit(main())
