# ----------------------------------------------------------------------------
# pending.py
# Failed runs against the pending list
# ----------------------------------------------------------------------------

import pathlib


# Rows of the pending list under KEY/, only those whose last field names one
# of RUNS where RUNS is given
def listed_misses(path, key, runs=None):
    rows = set()
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words and words[0].startswith(key + "/"):
                rows.add(words[0])
    if runs:
        rows = {row for row in rows if row.split("/")[-1] in runs}
    return rows


# A listed failure is open. An unlisted failure, or a listed row that passes,
# fails the runner, whose exit status this returns.
def report_misses(failed, listed):
    for key in sorted(failed & listed):
        print(f"OPEN  {key} (listed as pending)")
    for key in sorted(failed - listed):
        print(f"FAIL  {key} (not listed as pending)")
    for key in sorted(listed - failed):
        print(f"FAIL  {key} is listed as pending, but passes")
    return 1 if failed ^ listed else 0
