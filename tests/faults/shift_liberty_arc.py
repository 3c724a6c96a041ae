#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shift_liberty_arc.py
# Deliberate test bug: one arc of a Liberty view moved
# -----------------------------------------------------------------------------

# A deliberate test bug for the faults of sign-off. It adds a fixed time to
# every value of one timing group of one pin, in place, so that the view
# check must find the view apart from the block.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("library", help="Liberty file, changed in place")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="time added, in the library's unit")
    args = parser.parse_args()

    with open(args.library) as handle:
        text = handle.read()
    pin = text.find(f'pin("{args.pin}")')
    if pin < 0:
        sys.exit(f"no pin {args.pin} in {args.library}")
    group = text.find(f"timing_type : {args.timing_type};", pin)
    end = text.find("timing()", group)
    if group < 0 or text.find('pin("', pin + 1) < group:
        sys.exit(f"pin {args.pin} has no {args.timing_type} group")
    end = len(text) if end < 0 else end

    def shift(match):
        values = [f"{float(value) + args.shift:g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    body = re.sub(r'"([-0-9.e,]+)"', shift, text[group:end])
    with open(args.library, "w") as handle:
        handle.write(text[:group] + body + text[end:])
    print(f"moved {args.timing_type} of {args.pin} by {args.shift} in {args.library}")


if __name__ == "__main__":
    main()
