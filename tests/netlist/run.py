#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Netlist simulations: scan shift, capture and reset
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
CLOCKING = ROOT / "tests" / "clocking"
CELL_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020",
               "SIMPLE_RVT_TT_201020", "SEQ_RVT_TT_220101"]
TIME_LIMIT = 1200
FAILURES_SHOWN = 12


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


# Substitute the file list, top and seed into the simulator's command line
def simulate(template, file_list, top, seed, extra, log):
    command = template.replace("{list}", str(file_list)).replace("{top}", top).replace("{seed}", str(seed))
    command = f"{command} {extra}"
    print(f"netlist sim: {command}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, cwd=file_list.parent, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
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
        if line.startswith(("chain ", "capture ", "reset ", "check failed: ")) or "passed," in line:
            print(f"  {line}")
    if failures > FAILURES_SHOWN:
        print(f"  ... and {failures - FAILURES_SHOWN} more failed checks in {log}")
    if code == "timeout":
        return "broken", f"no end within {TIME_LIMIT} s"
    lines = text.splitlines()
    if "BENCH PASS" in lines and "BENCH FAIL" not in lines and code == 0:
        return "pass", "BENCH PASS"
    if "BENCH FAIL" in lines or ("BENCH PASS" in lines and code != 0):
        return "fail", f"exit {code}"
    for line in lines[-5:]:
        print(f"  {line}")
    return "broken", f"exit {code} without a verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", required=True, choices=["shift", "capture", "reset"])
    parser.add_argument("--simulator", required=True,
                        help="command line with {list}, {top} and {seed}")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault")
    parser.add_argument("--options", default="")
    args = parser.parse_args()

    out = args.out.resolve() / (args.fault or "clean")
    out.mkdir(parents=True, exist_ok=True)
    models = cell_models() + macro_models()
    runs = []

    if args.test in ("shift", "capture"):
        if not args.chains:
            fail("the scan benches need the chain description")
        prepare(args.netlist, args.chains, out, args.fault)
        file_list = out / "files.f"
        write_list(file_list, [CLOCKING, out], [HERE / "dpoa_scan_tb.sv"] + bench_files() + [out / "netlist.v"] + models)
        runs.append((file_list, "dpoa_scan_tb", f"+test={args.test} {args.options}"))
    else:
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
