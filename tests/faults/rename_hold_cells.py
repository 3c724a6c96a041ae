#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rename_hold_cells.py
# Deliberate test bug: buffers renamed as hold cells
# -----------------------------------------------------------------------------

# A deliberate test bug for the faults of sign-off. It gives repair buffers
# (rebuffer<N>, load_slew<N>) that drive a register's D or SI input directly,
# as hold cells do, the names that hold repair gives its cells, at every
# occurrence in the routed DEF and in its SPEF, so that the layout stays
# consistent and only the count of hold cells grows.

import argparse
import re
import sys

BUFFER = re.compile(r"(?<![\w.$\\/\[\]])((?:rebuffer|load_slew)\d+)(?!\w)")
COMPONENT = re.compile(r"^\s*- (\S+) ", re.MULTILINE)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


# Instances whose Y output drives a D or SI pin on the same net
def register_drivers(layout):
    start = layout.find("\nNETS ")
    end = layout.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("no NETS section in the DEF")
    drivers = set()
    for entry in re.split(r"\n\s*- ", layout[start:end])[1:]:
        connections = CONNECTION.findall(re.split(r"\s\+\s", entry, maxsplit=1)[0])
        if any(pin in ("D", "SI") for _, pin in connections):
            drivers.update(inst for inst, pin in connections if pin == "Y")
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF, changed in place")
    parser.add_argument("spef_file", help="its parasitics, changed in place")
    parser.add_argument("--count", type=int, required=True, help="buffers to rename")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        layout = handle.read()
    start = layout.find("\nCOMPONENTS ")
    end = layout.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"no COMPONENTS section in {args.def_file}")
    names = COMPONENT.findall(layout, start, end)
    drivers = register_drivers(layout)
    buffers = sorted((name for name in names if BUFFER.fullmatch(name) and name in drivers),
                     key=lambda name: (name.rstrip("0123456789"), int(re.search(r"\d+$", name).group())))
    if len(buffers) < args.count:
        sys.exit(f"{args.def_file} has {len(buffers)} repair buffers, fewer than {args.count}")
    first = 1 + max((int(name[4:]) for name in names if re.fullmatch(r"hold\d+", name)), default=0)
    new_names = {name: f"hold{first + index}" for index, name in enumerate(buffers[:args.count])}

    def rename(match):
        return new_names.get(match.group(1), match.group(1))

    for path, text in ((args.def_file, layout), (args.spef_file, None)):
        if text is None:
            with open(path) as handle:
                text = handle.read()
        changed = BUFFER.sub(rename, text)
        with open(path, "w") as handle:
            handle.write(changed)
    print(f"renamed {args.count} buffers to hold{first} to hold{first + args.count - 1} "
          f"in {args.def_file} and {args.spef_file}")


if __name__ == "__main__":
    main()
