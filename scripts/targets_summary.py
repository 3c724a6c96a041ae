#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# targets_summary.py
# Worst figure of each target, over modes and corners
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "SS", "fast": "FF"}
DOMAIN_CLOCKS = {"core": "core_clk", "lnk": "lnk_clk", "pclk": "pclk"}
CORE_INSERTION = 350.0
WEST_LEAD = (42.0, 65.0)

TREE_HEADER = "mode corner domain clock sinks min (ps) mean (ps) max (ps) skew (ps) insertion result"
SLEW_HEADER = "mode corner clock pins worst (ps) result worst pin"
LAYOUT_HEADER = "target measured limit result"
HOLD_HEADER = "class hold cells endpoints worst slack (ps)"
HOLD_CLASSES = [
    "scan hop inside one clock-net group",
    "scan hop between clock-net groups",
    "D input inside a domain",
    "D input on a crossing timed in shift",
    "West port input",
    "other port input",
    "SRAM input",
    "other",
    "no hold check in this mode",
    "total",
]


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_clock_report(path, mode, corner):
    """Tree rows and slew rows of one clock target report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    trees, slews, table = [], [], None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if " ".join(words) == TREE_HEADER:
            table = trees
            continue
        if " ".join(words) == SLEW_HEADER:
            table = slews
            continue
        if table is None or words[:2] != [mode, corner]:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
        try:
            if table is trees and len(words) >= 11:
                table.append({"mode": mode, "corner": corner, "domain": words[2], "clock": words[3],
                              "sinks": int(words[4]), "min": float(words[5]), "mean": float(words[6]),
                              "max": float(words[7]), "skew": float(words[8]), "insertion": words[9],
                              "result": " ".join(words[10:])})
            elif table is slews and len(words) >= 6:
                table.append({"mode": mode, "corner": corner, "clock": words[2], "pins": int(words[3]),
                              "worst": float(words[4]), "result": words[5], "pin": " ".join(words[6:])})
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: cannot read the line '{line}'")
    if not trees or not slews:
        raise Unreadable(f"{path} lacks its tree or its slew table")
    return trees, slews


def read_layout_report(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or " ".join(lines[0].split()) != LAYOUT_HEADER:
        raise Unreadable(f"{path} has no table of layout targets")
    rows = []
    for line in lines[1:]:
        fields = [line[0:35].strip(), line[35:58].strip(), line[58:75].strip(), line[75:].strip()]
        if not all(fields) or fields[3] not in ("ok", "MISS"):
            raise Unreadable(f"{path}: cannot read the line '{line}'")
        rows.append(fields)
    return rows


def read_hold_report(path, mode):
    """Cells and endpoints of each class, and the verdict, of one hold cell report."""
    try:
        lines = [line for line in Path(path).read_text().splitlines() if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or not re.fullmatch(rf"Hold cells on \S+, mode {mode}, corner fast", lines[0]):
        raise Unreadable(f"{path} is no hold cell report of mode {mode}")
    classes, verdict, west = {}, None, None
    table = False
    for line in lines[1:]:
        if " ".join(line.split()) == HOLD_HEADER:
            table = True
            continue
        row = re.fullmatch(r"(\S.*?)\s+(\d+)\s+(\d+)\s+(-?[0-9.]+|-)", line)
        if table and row and row.group(1) in HOLD_CLASSES:
            classes[row.group(1)] = (int(row.group(2)), int(row.group(3)))
            continue
        result = re.fullmatch(r"hold cells (\d+), limit (\d+): (ok|MISS)", line)
        if result:
            verdict = (int(result.group(1)), int(result.group(2)), result.group(3))
            continue
        result = re.fullmatch(r"West port input hold cells (\d+), limit (\d+): (ok|MISS)", line)
        if result:
            west = (int(result.group(1)), int(result.group(2)), result.group(3))
            continue
        if re.fullmatch(r"other endpoints: .*\s\d+|hold cells on none of the \d+ worst paths to each endpoint: \d+", line):
            continue
        raise Unreadable(f"{path}: cannot read the line '{line}'")
    if list(classes) != HOLD_CLASSES or verdict is None or west is None:
        raise Unreadable(f"{path} lacks a class or a verdict")
    if west[0] != classes["West port input"][0]:
        raise Unreadable(f"{path}: the West verdict counts {west[0]} hold cells, the table {classes['West port input'][0]}")
    if sum(cells for name, (cells, _) in classes.items() if name != "total") != classes["total"][0]:
        raise Unreadable(f"{path}: the classes do not add up to the total of hold cells")
    if verdict[0] != classes["total"][0]:
        raise Unreadable(f"{path}: the verdict counts {verdict[0]} hold cells, the table {classes['total'][0]}")
    return classes, verdict, west


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def place(row):
    return [row["mode"], CORNERS[row["corner"]]]


def verdict(rows, miss=None):
    """met, MISSED where a row names the miss (any miss if none is given), or
    open where every such miss stands in the pending list."""
    if miss is None:
        return "met" if all(row["result"] == "ok" for row in rows) else "MISSED"
    missed = [row for row in rows if miss in row["result"]]
    if not missed:
        return "met"
    if all(row["result"].startswith("OPEN") for row in missed):
        return "missed, open in signoff/pending"
    return "MISSED"


def summary_rows(trees, slews, layout):
    rows = []

    worst = max(trees, key=lambda row: row["skew"])
    rows.append(["Skew within a domain", "<= 80 ps", f"{worst['skew']:.1f} ps",
                 f"{worst['domain']} ({worst['clock']})", *place(worst), verdict(trees, "skew over")])

    core = [row for row in trees if row["insertion"].startswith("350")]
    if not core:
        raise Unreadable("no report judges the core_clk insertion at SS")
    worst = max(core, key=lambda row: abs(row["mean"] - CORE_INSERTION))
    rows.append(["core_clk insertion at SS", "350 +/- 25 ps", f"{worst['mean']:.1f} ps",
                 "core (core_clk)", *place(worst), verdict(core, "insertion")])

    for domain in ("lnk", "pclk"):
        judged = [row for row in trees if row["domain"] == domain and row["insertion"].startswith("<=")]
        if not judged:
            raise Unreadable(f"no report judges the {DOMAIN_CLOCKS[domain]} insertion")
        worst = max(judged, key=lambda row: row["mean"])
        rows.append([f"{DOMAIN_CLOCKS[domain]} insertion", "<= 350 ps", f"{worst['mean']:.1f} ps",
                     f"{domain} ({worst['clock']})", *place(worst), verdict(judged, "insertion")])

    reported = [row for row in trees if row["insertion"] == "reported"]
    if not reported:
        raise Unreadable("no report gives the core_clk insertion at FF")
    low = min(reported, key=lambda row: row["mean"])
    high = max(reported, key=lambda row: row["mean"])
    rows.append(["core_clk insertion at FF", "reported", f"{low['mean']:.1f} to {high['mean']:.1f} ps",
                 "core (core_clk)", ", ".join(sorted({row["mode"] for row in reported}, key=MODES.index)),
                 "FF", "reported"])

    west = [row for row in trees if row["domain"] == "west" and row["corner"] == "fast"]
    if not west:
        raise Unreadable("no report gives the West branch at FF")
    low = min(west, key=lambda row: float(row["insertion"].split(":")[1]))
    high = max(west, key=lambda row: float(row["insertion"].split(":")[1]))
    rows.append(["West branch lead on the core mean at FF", f"{WEST_LEAD[0]:.0f} to {WEST_LEAD[1]:.0f} ps",
                 f"{low['insertion'].split(':')[1]} to {high['insertion'].split(':')[1]} ps", "core (West registers)",
                 ", ".join(sorted({row["mode"] for row in west}, key=MODES.index)), "FF", verdict(west, "lead outside")])

    worst = max(slews, key=lambda row: row["worst"])
    rows.append(["Clock-tree slew", "the timer's limits", f"{worst['worst']:.1f} ps",
                 worst["clock"], *place(worst), verdict(slews)])

    for name, measured, limit, result in layout:
        rows.append([name[0].upper() + name[1:], limit, measured, "", "", "", "met" if result == "ok" else "MISSED"])
    return rows


def revision(root):
    try:
        done = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], cwd=root,
                              capture_output=True, text=True, check=True)
        return done.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the target reports")
    parser.add_argument("--layout", required=True, help="final layout database, named in the summary")
    parser.add_argument("--out", required=True, help="summary to write (reStructuredText)")
    args = parser.parse_args()

    trees, slews = [], []
    try:
        for mode in MODES:
            for corner in CORNERS:
                tree_rows, slew_rows = read_clock_report(f"{args.reports}/clock_targets_{mode}_{corner}.rpt",
                                                         mode, corner)
                trees += tree_rows
                slews += slew_rows
        layout = read_layout_report(f"{args.reports}/layout_targets.rpt")
        rows = summary_rows(trees, slews, layout)
        holds = {mode: read_hold_report(f"{args.reports}/hold_cells_{mode}_fast.rpt", mode) for mode in MODES}
    except Unreadable as error:
        print(f"targets_summary: {error}", file=sys.stderr)
        return 1

    layout_file = Path(args.layout)
    source = f"The figures were measured on {layout_file.name} at commit {revision(Path(__file__).resolve().parent)}"
    if layout_file.exists():
        stamp = subprocess.run(["date", "-u", "-r", str(layout_file), "+%Y-%m-%d %H:%M UTC"],
                               capture_output=True, text=True).stdout.strip()
        source += f", written {stamp}"
    header = ["Target", "Limit", "Worst", "Domain", "Mode", "Corner", "Result"]

    text = [
        "Targets against measured figures",
        "================================",
        "",
        f"{source}.",
        "Insertion is the mean arrival at the registers and SRAM clock pins of a",
        "domain, from its clock pin through the controller, and skew is the spread",
        "of those arrivals. The West-port registers hang on a branch of the core",
        "tree of their own and are clocked ahead of the others. The core row counts",
        "them in its skew and mean, and the west row gives the branch's own spread",
        "and its lead on the core mean.",
        "",
        "The worst figure of each target over the modes func, shift and capture",
        "at SS and FF is given below.",
        "",
        rst_table(header, rows),
        "",
        "Every tree of every mode and corner is given below.",
        "",
        rst_table(["Mode", "Corner", "Domain", "Clock", "Sinks", "Min (ps)", "Mean (ps)", "Max (ps)",
                   "Skew (ps)", "Insertion", "Result"],
                  [[row["mode"], CORNERS[row["corner"]], row["domain"], row["clock"], row["sinks"],
                    f"{row['min']:.1f}", f"{row['mean']:.1f}", f"{row['max']:.1f}", f"{row['skew']:.1f}",
                    row["insertion"], row["result"]] for row in trees]),
        "",
        "The slew at every pin that carries each clock is given below.",
        "",
        rst_table(["Mode", "Corner", "Clock", "Pins", "Worst (ps)", "Result", "Worst pin"],
                  [[row["mode"], CORNERS[row["corner"]], row["clock"], row["pins"], f"{row['worst']:.1f}",
                    row["result"], row["pin"]] for row in slews]),
        "",
        "The hold repair cells at FF are given below by the class of their worst endpoint, with the",
        f"endpoints of each class. The final layout may hold at most {holds[MODES[0]][1][1]} of these cells,",
        f"and at most {holds[MODES[0]][2][1]} on the West inputs.",
        "",
        rst_table(["Class"] + [f"{mode} {column}" for mode in MODES for column in ("cells", "endpoints")],
                  [[name[0].upper() + name[1:]] + [count for mode in MODES for count in holds[mode][0][name]]
                   for name in HOLD_CLASSES]),
        "",
    ]

    # The same small table in the README's own format
    markdown = [f"| {' | '.join(header)} |", f"|{'---|' * len(header)}"]
    markdown += [f"| {' | '.join(str(cell) for cell in row)} |" for row in rows]
    Path(args.out).with_suffix(".md").write_text("\n".join(markdown) + "\n")
    Path(args.out).write_text("\n".join(text))
    print(rst_table(header, rows))
    missed = [row[0] for row in rows if row[-1] == "MISSED"]
    missed += [f"hold cells in {mode}" for mode in MODES if holds[mode][1][2] == "MISS"]
    missed += [f"West input hold cells in {mode}" for mode in MODES if holds[mode][2][2] == "MISS"]
    if missed:
        print(f"targets_summary: missed {', '.join(missed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
