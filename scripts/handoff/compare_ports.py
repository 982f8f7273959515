#!/usr/bin/env python3

import argparse
import csv
import math
import pathlib
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def wrapper(args):
    ports = PORT.findall(pathlib.Path(args.netlist).read_text())
    if not ports:
        sys.exit(f"FAIL: compare: {args.netlist} has no ports")
    lines = [f"module rae_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append("  rae u_rae (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


def group(name, direction):
    lane = re.match(r"rx_(data|frame|servo)(\d)", name)
    if lane:
        return f"rx lane {lane.group(2)}"
    for prefix in ("bm_in_", "bm_out_", "det_", "trk_", "scan_in", "scan_out", "scan_en"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    if name.startswith("reg_"):
        return f"reg_* {direction}s"
    return None


def number(text):
    try:
        value = float(text)
    except ValueError:
        return math.inf
    return value if abs(value) < 1e20 else math.inf


def read_ports(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"FAIL: compare: no port timing at {path}")
    with path.open() as file:
        return {row["port"]: row for row in csv.DictReader(file, delimiter="\t")}


# The worst figure of each group: least slack, latest and earliest arrival.
def worst(ports):
    groups = {}
    for name, row in ports.items():
        key = group(name, row["direction"])
        if key is None:
            continue
        figures = groups.setdefault(key, {"direction": row["direction"]})
        if row["direction"] == "input":
            for column in ("setup", "hold"):
                figures[column] = min(figures.get(column, math.inf), number(row[column]))
        else:
            figures["latest"] = max(figures.get("latest", -math.inf), number(row["latest"]))
            figures["earliest"] = min(figures.get("earliest", math.inf), number(row["earliest"]))
    return groups


LABELS = {"setup": "setup slack", "hold": "hold slack", "latest": "clock to output, late", "earliest": "clock to output, early"}
ORDER = ["rx lane 0", "rx lane 1", "rx lane 2", "rx lane 3", "bm_in", "bm_out", "reg_* inputs", "reg_* outputs",
         "det", "trk", "scan_in", "scan_en", "scan_out"]


def rst(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate([header] + rows):
        lines.append(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def table(args):
    kinds = [item.split("=", 1) for item in args.runs]
    figures = {}
    for corner in args.corners:
        runs = {kind: worst(read_ports(pattern.replace("CORNER", corner))) for kind, pattern in kinds}
        reference = runs[kinds[0][0]]
        for name in ORDER:
            if name not in reference:
                continue
            columns = ("setup", "hold") if reference[name]["direction"] == "input" else ("latest", "earliest")
            for column in columns:
                figures[corner, name, column] = [runs[kind][name].get(column, math.inf) for kind, _ in kinds]

    # every run against the first, corner by corner
    header = ["Corner", "Ports", "Figure (ns)"] + [kind for kind, _ in kinds] + [f"{kind} less {kinds[0][0]} (ps)" for kind, _ in kinds[1:]]
    rows = []
    for (corner, name, column), values in figures.items():
        rows.append([corner, name, LABELS[column]] + [f"{value:.3f}" for value in values] +
                    [f"{1000 * (value - values[0]):+.0f}" for value in values[1:]])
    pathlib.Path(args.out).write_text(rst(header, rows))

    # the second run against the first, with the corners side by side
    header = ["Ports", "Figure"]
    for corner in args.corners:
        header += [f"{corner} (ns)", "difference (ps)"]
    rows = []
    for name in ORDER:
        for column in LABELS:
            if (args.corners[0], name, column) not in figures:
                continue
            row = [name, LABELS[column]]
            for corner in args.corners:
                values = figures[corner, name, column]
                row += [f"{values[0]:.3f}", f"{1000 * (values[1] - values[0]):+.0f}"]
            rows.append(row)
    pathlib.Path(args.summary).write_text(rst(header, rows))

    pairs = [(index, 0) for index in range(1, len(kinds))] + ([(1, 2)] if len(kinds) > 2 else [])
    for first, second in pairs:
        spread = [abs(values[first] - values[second]) for values in figures.values()]
        others = [abs(values[first] - values[second]) for (corner, name, column), values in figures.items()
                  if not (name == "scan_en" and column == "setup")]
        print(f"{kinds[first][0]} less {kinds[second][0]}: at most {1000 * max(spread):.0f} ps, "
              f"{1000 * max(others):.0f} ps without the setup of scan_en")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("wrapper")
    one.add_argument("--netlist", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("table")
    two.add_argument("--corners", nargs="+", required=True)
    two.add_argument("--runs", nargs="+", required=True, help="NAME=PATH with CORNER in the path, the reference first")
    two.add_argument("--out", required=True)
    two.add_argument("--summary", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
