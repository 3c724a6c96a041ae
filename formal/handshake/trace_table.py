#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trace_table.py
# Key signals of a handshake trace by step
# -----------------------------------------------------------------------------

"""Print chosen signals of a solver trace, one row per step.

Each signal is named by its path below the check's top module, optionally
followed by =HEADING. Rows are printed for the steps at which a column
changes, or for every step with --all.
"""

import argparse
import sys


def read_vcd(path):
    codes = {}
    scope = []
    changes = []
    values = {}
    step = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if step is not None:
                    changes.append((step, dict(values)))
            elif words[0].startswith("b"):
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
                if "smt_step" in codes.get(words[1], []):
                    step = int(words[0][1:], 2)
            elif words[0][0] in "01xz":
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
    if step is not None:
        changes.append((step, dict(values)))
    rows = {}
    for step, state in changes:
        rows[step] = state
    return [rows[step] for step in sorted(rows)]


def value_of(bits):
    if bits is None:
        return "-"
    if "x" in bits or "z" in bits:
        return "x"
    return str(int(bits, 2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("signals", nargs="+")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--from-step", type=int, default=0)
    arguments = parser.parse_args()

    columns = []
    for signal in arguments.signals:
        name, _, heading = signal.partition("=")
        columns.append((name, heading or name.split(".")[-1]))

    steps = read_vcd(arguments.trace)
    # Logic that the checked property does not need is left out of the trace
    missing = [name for name, _ in columns if steps and name not in steps[0]]
    if missing:
        print("not in the trace: " + ", ".join(missing), file=sys.stderr)

    widths = [max(len(heading), 2) for _, heading in columns]
    print("step  " + "  ".join(heading.rjust(width) for (_, heading), width in zip(columns, widths)))
    before = None
    for step, state in enumerate(steps):
        row = [value_of(state.get(name)) for name, _ in columns]
        if step >= arguments.from_step and (arguments.all or row != before):
            print(f"{step:4d}  " + "  ".join(value.rjust(width) for value, width in zip(row, widths)))
        before = row


if __name__ == "__main__":
    main()
