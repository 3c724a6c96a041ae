#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv.py
# Equivalence job of a layout netlist against the RTL
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job runs in the real folder with its inputs in in/.
BUDGET_WALL_S = 900


def remove_output(netlist, port):
    """Copy of the netlist in which an output port becomes an inner wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", netlist, re.S)
    if not header:
        raise SystemExit("equiv: no module header in the netlist")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"equiv: the netlist has no port {port}")
    ports.remove(port)
    netlist = netlist[:header.start(1)] + ",\n    ".join(ports) + netlist[header.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    if not declaration.search(netlist):
        raise SystemExit(f"equiv: no output declaration of {port}")
    return declaration.sub(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", netlist, count=1)


def main():
    parser = argparse.ArgumentParser(description="Proves a layout netlist equal to the RTL with scan shift off.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True, help="RTL files, space separated")
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--stages", help="stage folder of the synthesis run")
    parser.add_argument("--clocks", required=True, help="clock ports, space separated")
    parser.add_argument("--resets", required=True, help="reset ports with their active level, as port=0")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--threads", default="8")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.libs.split()]

    # Reference from the RTL, without the scan outputs
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "--remove-port", args.scan_out,
               "--findings", os.path.join(inputs, "findings.txt"), "--threads", args.threads, "-o", reference]
    for lib in libs:
        command += ["--lib", lib]
    command += [os.path.realpath(f) for f in args.rtl.split()]
    print(" ".join(command), flush=True)
    if subprocess.run(command).returncode != 0:
        print("equiv: the reference could not be written")
        return 4

    with open(args.netlist) as source:
        netlist = remove_output(source.read(), args.scan_out)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    hints = []
    if args.stages and os.path.isdir(args.stages):
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Where the reference leaves a value open (x, undriven, full_case or
    # parallel_case), an x of the RTL may take any value. The pass line
    # names this.
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    with open(os.path.join(inputs, "findings.txt")) as findings:
        open_values = [line.strip() for line in findings if line.split()[:1] and line.split()[0] in open_kinds]
    for line in open_values:
        print(f"equiv: the reference leaves a value open: {line}")
    golden_x = "dont_care" if open_values else "free"

    # Both designs start from the resets held for a few clocks. Registers
    # that no reset sets, such as data words, may take any value there.
    clocks = ", ".join(args.clocks.split())
    resets = ", ".join(": ".join(pair.split("=")) for pair in args.resets.split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "coarse_cells: true",
        f"golden_x: {golden_x}",
        f"clock: [{clocks}]",
        f"reset: {{{resets}}}",
        f"reset_cycles: {args.reset_cycles}",
        "unset_registers: chosen_after_reset",
        "control_rule: off",
        f"constants: {{{args.scan_enable}: 0}}",
        f"budget_wall_s: {BUDGET_WALL_S}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if hints:
        job.append("hints: [" + ", ".join(f"'{h}'" for h in hints) + "]")
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write("\n".join(job) + "\n")

    # Only exit 0 is a pass; 2 means no answer, which fails too.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equiv: eqcheck exit {result.returncode}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
