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
    if re.fullmatch(r"(core|buf)_rst_n|rx_rst_n\d", name):
        return "resets"
    if name == "test_mode":
        return name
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


# Recovery and removal of each reset against each clock edge, as constraints at the port: a slack S
# makes a recovery of one period less S and a removal of -S.
def read_resets(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"FAIL: compare: no reset checks at {path}")
    constraints = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["check"] not in ("recovery", "removal"):
                continue
            slack = float(row["slack"])
            value = float(row["period"]) - slack if row["check"] == "recovery" else -slack
            edge = "rising" if row["edge"] == "rise" else "falling"
            key = (f"{row['port']} to {row['clock']} {edge}", row["check"])
            constraints[key] = max(constraints.get(key, -math.inf), value)
    if not constraints:
        sys.exit(f"FAIL: compare: {path} holds no recovery or removal")
    return constraints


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


LABELS = {"setup": "setup slack", "hold": "hold slack", "latest": "clock to output, late", "earliest": "clock to output, early",
          "recovery": "recovery", "removal": "removal"}
ORDER = ["rx lane 0", "rx lane 1", "rx lane 2", "rx lane 3", "bm_in", "bm_out", "reg_* inputs", "reg_* outputs",
         "det", "trk", "scan_in", "scan_en", "scan_out", "test_mode", "resets"]
# Inputs that the constraints bound by a maximum delay without the clock latency, which no timing
# model can hold, since its arcs count from the clock pin.
BOUNDED = ("resets", "test_mode", "scan_en")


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


def category(name, column):
    if column in ("recovery", "removal"):
        return "recovery and removal"
    return "bounded inputs" if name in BOUNDED else "ports on a clock"


def table(args):
    kinds = [item.split("=", 1) for item in args.runs]
    figures = {}
    for mode in args.modes:
        for corner in args.corners:
            paths = {kind: pattern.replace("MODE", mode).replace("CORNER", corner) for kind, pattern in kinds}
            runs = {kind: worst(read_ports(path)) for kind, path in paths.items()}
            reference = runs[kinds[0][0]]
            for name in ORDER:
                if name not in reference:
                    continue
                columns = ("setup", "hold") if reference[name]["direction"] == "input" else ("latest", "earliest")
                for column in columns:
                    values = [runs[kind][name].get(column, math.inf) for kind, _ in kinds]
                    # scan_en and test_mode are constant in mode func, so none of the runs times them
                    if all(math.isinf(value) for value in values):
                        continue
                    figures[mode, corner, name, column] = values
            if mode in args.reset_modes:
                resets = {kind: read_resets(pathlib.Path(path).with_suffix(".resets.tsv")) for kind, path in paths.items()}
                for name, column in sorted(resets[kinds[0][0]]):
                    figures[mode, corner, name, column] = [resets[kind].get((name, column), math.inf) for kind, _ in kinds]

    # every run against the first, corner by corner
    header = ["Mode", "Corner", "Ports", "Figure (ns)"] + [kind for kind, _ in kinds] + [f"{kind} less {kinds[0][0]} (ps)" for kind, _ in kinds[1:]]
    rows = []
    for (mode, corner, name, column), values in figures.items():
        rows.append([mode, corner, name, LABELS[column]] + [f"{value:.3f}" for value in values] +
                    [f"{1000 * (value - values[0]):+.0f}" for value in values[1:]])
    pathlib.Path(args.out).write_text(rst(header, rows))

    # the largest difference of the second run from the first, by mode, corner and kind of port
    classes = ("ports on a clock", "bounded inputs", "recovery and removal")
    header = ["Mode", "Corner"]
    for name in classes:
        header += [f"{name} (ps)", "largest at"]
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            row = [mode, corner]
            for name in classes:
                spread = [(abs(values[1] - values[0]), key) for key, values in figures.items()
                          if key[:2] == (mode, corner) and category(*key[2:]) == name]
                if not spread:
                    row += ["", ""]
                    continue
                difference, key = max(spread)
                row += [f"{1000 * difference:.0f}", f"{key[2]}, {LABELS[key[3]]}"]
            rows.append(row)
    text = rst(header, rows)

    # the second run against the first, with the corners side by side
    for mode in args.modes:
        header = ["Ports", "Figure"]
        for corner in args.corners:
            header += [f"{corner} (ns)", "difference (ps)"]
        rows = []
        names = dict.fromkeys(key[2:] for key in figures if key[0] == mode)
        for name, column in names:
            if (mode, args.corners[0], name, column) not in figures:
                continue
            row = [name, LABELS[column]]
            for corner in args.corners:
                values = figures.get((mode, corner, name, column), [math.nan, math.nan])
                row += [f"{values[0]:.3f}", f"{1000 * (values[1] - values[0]):+.0f}"]
            rows.append(row)
        text += f"\nMode {mode}, {kinds[1][0]} against {kinds[0][0]}:\n\n" + rst(header, rows)
    pathlib.Path(args.summary).write_text(text)

    pairs = [(index, 0) for index in range(1, len(kinds))] + ([(1, 2)] if len(kinds) > 2 else [])
    for mode in args.modes:
        for first, second in pairs:
            parts = []
            for name in classes:
                spread = [abs(values[first] - values[second]) for key, values in figures.items()
                          if key[0] == mode and category(*key[2:]) == name]
                if spread:
                    parts.append(f"{1000 * max(spread):.0f} ps on {name}")
            print(f"{mode}: {kinds[first][0]} less {kinds[second][0]}: at most " + ", ".join(parts))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("wrapper")
    one.add_argument("--netlist", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("table")
    two.add_argument("--modes", nargs="+", required=True)
    two.add_argument("--reset-modes", nargs="*", default=[], help="modes whose runs also wrote reset checks")
    two.add_argument("--corners", nargs="+", required=True)
    two.add_argument("--runs", nargs="+", required=True, help="NAME=PATH with MODE and CORNER in the path, the reference first")
    two.add_argument("--out", required=True)
    two.add_argument("--summary", required=True)
    args = parser.parse_args()
    {"wrapper": wrapper, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
