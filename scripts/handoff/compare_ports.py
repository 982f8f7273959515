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


def table(args):
    kinds = [item.split("=", 1) for item in args.runs]
    rows = []
    order = ["rx lane 0", "rx lane 1", "rx lane 2", "rx lane 3", "bm_in", "bm_out", "reg_* inputs", "reg_* outputs",
             "det", "trk", "scan_in", "scan_en", "scan_out"]
    largest = 0.0
    for corner in args.corners:
        runs = {kind: worst(read_ports(pattern.replace("CORNER", corner))) for kind, pattern in kinds}
        reference = runs[kinds[0][0]]
        for name in order:
            if name not in reference:
                continue
            columns = ("setup", "hold") if reference[name]["direction"] == "input" else ("latest", "earliest")
            for column in columns:
                values = [runs[kind][name].get(column, math.inf) for kind, _ in kinds]
                differences = [value - values[0] for value in values[1:]]
                largest = max([largest] + [abs(value) for value in differences if math.isfinite(value)])
                label = {"setup": "setup slack", "hold": "hold slack", "latest": "clock to output, late",
                         "earliest": "clock to output, early"}[column]
                rows.append([corner, name, label] + [f"{value:.3f}" for value in values] +
                            [f"{1000 * value:+.0f}" for value in differences])
    header = ["Corner", "Ports", "Figure (ns)"] + [kind for kind, _ in kinds] + [f"{kind} less {kinds[0][0]} (ps)" for kind, _ in kinds[1:]]
    lines = []
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    for number_, row in enumerate([header] + rows):
        lines.append(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if number_ == 0:
            lines.append(rule)
    lines.append(rule)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"comparison of {len(rows)} figures written to {args.out}, largest difference {1000 * largest:.0f} ps")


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
    args = parser.parse_args()
    {"wrapper": wrapper, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
