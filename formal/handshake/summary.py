#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# summary.py
# One line per property of the handshake check
# -----------------------------------------------------------------------------

"""Print the result of every assertion and cover of the handshake check.

The names are read from the check's source, so a property that a run left
undecided, or never reached, is printed as such and fails. The exit status is
0 only when every assertion is proved and every cover is reached.
"""

import argparse
import csv
import io
import os
import re
import subprocess
import sys


def expected(source):
    names = {"assert": [], "cover": []}
    with open(source) as text:
        for line in text:
            match = re.match(r"\s*(\w+)\s*:\s*(assert|cover)\s*\(", line)
            if match:
                names[match.group(2)].append(match.group(1))
    return names


def statuses(folder):
    result = subprocess.run(["sby", "--statusfmt", "csv", folder],
                            capture_output=True, text=True)
    found = {}
    for row in csv.DictReader(io.StringIO(result.stdout)):
        name = row["name"].split(".")[-1]
        # Rows come in the order of the database, so the last one counts
        found[name] = row
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--prove", action="append", required=True)
    parser.add_argument("--cover", required=True)
    arguments = parser.parse_args()

    names = expected(arguments.source)
    proved = {}
    for folder in arguments.prove:
        if os.path.isdir(folder):
            proved.update(statuses(folder))
    reached = statuses(arguments.cover) if os.path.isdir(arguments.cover) else {}
    failed = 0

    for name in names["assert"]:
        row = proved.get(name)
        if row is None or row["status"] not in ("PASS", "FAIL"):
            print(f"UNDECIDED  {name}: no result")
            failed += 1
        elif row["status"] == "PASS":
            print(f"PASS       {name}: proved")
        else:
            print(f"FAIL       {name}: counterexample of {row['depth']} steps, {row['trace']}")
            failed += 1

    for name in names["cover"]:
        row = reached.get(name)
        if row is not None and row["status"] == "PASS":
            print(f"PASS       {name}: reached at step {row['depth']}")
        else:
            depth = f" in {row['depth']} steps" if row is not None and row["depth"] else ""
            print(f"FAIL       {name}: not reached{depth}")
            failed += 1

    total = len(names["assert"]) + len(names["cover"])
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed or total == 0 else 0)


if __name__ == "__main__":
    main()
