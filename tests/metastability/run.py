#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py
# Bench runs with late-resolving synchronizer stages
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

from pending import listed_misses, report_misses

ROOT = pathlib.Path(__file__).resolve().parents[2]
TIMEOUT_S = 600


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON whose bench and runs are taken")
    parser.add_argument("--model", required=True, help="file that binds the model into the synchronizers")
    parser.add_argument("--models", default="", help="cell and macro models, separated by spaces")
    parser.add_argument("--simulator", required=True,
                        help="command line with {list}, {top} and {plusargs} in place of a file list, top and plusargs")
    parser.add_argument("--out", required=True, help="folder for the file list and logs")
    parser.add_argument("--seeds", default="1", help="model seeds, separated by spaces")
    parser.add_argument("--key", default="metastability", help="name of this check in the pending list")
    parser.add_argument("--pending", help="pending list whose rows KEY/RUN/seedN are open misses")
    parser.add_argument("--runs", help="only these runs, by test name, separated by spaces; "
                        "a name that the bench list lacks runs as +test=NAME")
    parser.add_argument("--add-runs", default="",
                        help="runs outside the sign-off bench's list, by test name, run as +test=NAME beside it")
    parser.add_argument("plusargs", nargs="*", help="added to every run, such as +metastability_seed=2")
    return parser.parse_args()


# Sources, with the model after its package
def file_list(design, model, models):
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    package = next((i for i, name in enumerate(bench) if name.endswith("dpoa_metastability_pkg.sv")), None)
    if package is None:
        sys.exit("metastability: the bench lists no dpoa_metastability_pkg.sv")
    bench.insert(package + 1, str((ROOT / model).resolve()))
    rtl = [str(ROOT / name) for name in design["files"]]
    return models + rtl + bench


# A run passes on a last printed line of BENCH PASS and a summary with late
# resolutions, with no failed assertion of the design. The simulator's own
# messages go to the error stream, but it reports a failed assertion among
# the bench's lines, so both are searched.
def judge(output, messages):
    lines = [line for line in output.splitlines() if line.strip()]
    summary = [line for line in lines if line.startswith("METASTABILITY")]
    failed = [line.strip() for line in (messages + output).splitlines() if "assertion failed" in line.lower()]
    if failed:
        return "FAIL", f"{len(failed)} failed assertions, first: {failed[0]}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", next(line for line in lines if line.startswith("BENCH FAIL"))
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL", "no BENCH PASS at the end: " + (lines[-1] if lines else "empty log")
    if not summary or not summary[-1].startswith("METASTABILITY seed"):
        return "FAIL", "the model did not act: " + (summary[-1] if summary else "no summary line")
    return "PASS", summary[-1]


def main():
    arguments = parse_arguments()
    design = json.loads((ROOT / arguments.design).read_text())
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    models = arguments.models.split()
    sources = file_list(design, arguments.model, models)
    for name in sources:
        if not pathlib.Path(name).is_file():
            sys.exit(f"metastability: missing source {name}")
    listing = out / "bench.f"
    listing.write_text("\n".join(sources) + "\n")

    # Every run of the bench, or those asked for, for each seed. A run kept out
    # of the sign-off bench's list can be asked for by name.
    wanted = arguments.runs.split() if arguments.runs else None
    entries = list(design["bench"]["plusargs"])
    listed_runs = [entry.split()[0].lstrip("+").removeprefix("test=") for entry in entries]
    added = arguments.add_runs.split() + (wanted or [])
    entries += [f"+test={run}" for run in dict.fromkeys(added) if run not in listed_runs]
    failed = set()
    ran = set()
    total = 0
    for seed in arguments.seeds.split():
        for entry in entries:
            run = entry.split()[0].lstrip("+").removeprefix("test=")
            if wanted is not None and run not in wanted:
                continue
            ran.add(run)
            name = entry.lstrip("+").replace(" +", ",")
            plusargs = " ".join([entry, f"+metastability_seed={seed}"] + arguments.plusargs)
            command = arguments.simulator.format(list=shlex.quote(str(listing)), top=design["bench"]["top"],
                                                 plusargs=plusargs)
            log_path = out / f"{name},seed{seed}.log"
            try:
                result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True,
                                        timeout=TIMEOUT_S)
                output = result.stdout
                messages = result.stderr
            except subprocess.TimeoutExpired as expired:
                output = expired.stdout or ""
                if isinstance(output, bytes):
                    output = output.decode(errors="replace")
                output += f"timed out after {TIMEOUT_S} s\n"
                messages = ""
            log_path.write_text(messages + output)
            verdict, text = judge(output, messages)
            total += 1
            if verdict != "PASS":
                failed.add(f"{arguments.key}/{run}/seed{seed}")
            print(f"{verdict}  seed {seed:<3} {name:<58} {text}")

    # Misses listed as open, by the keys of the pending list
    listed = listed_misses(arguments.pending, arguments.key)
    # Only rows of the runs and seeds that ran are judged
    seeds = {f"seed{seed}" for seed in arguments.seeds.split()}
    listed = {key for key in listed if key.split("/")[1] in ran and key.split("/")[-1] in seeds}
    print(f"{arguments.key}: {total - len(failed)} of {total} runs passed over seeds {arguments.seeds}")
    return report_misses(failed, listed)


if __name__ == "__main__":
    sys.exit(main())
