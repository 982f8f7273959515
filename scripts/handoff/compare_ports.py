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
        fail(f"{args.netlist} has no ports")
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


def fail(message):
    print(f"FAIL: compare: {message}")
    sys.exit(1)


# The timer writes INF, Inf or -Inf where a port has no check. Anything else that is not a number
# is a fault of the run.
def number(text, where):
    if text.strip().lower() in ("inf", "-inf"):
        return math.copysign(math.inf, -1 if text.strip().startswith("-") else 1)
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where} holds {text!r}, which is no number")
    return value if abs(value) < 1e20 else math.copysign(math.inf, value)


COLUMNS = ("port", "direction", "setup", "hold", "latest", "earliest")


def read_ports(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no port timing at {path}")
    ports = {}
    with path.open() as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            fail(f"{path} lacks the columns {', '.join(COLUMNS)}")
        for line, row in enumerate(reader, 2):
            if any(row.get(column) is None for column in COLUMNS):
                fail(f"line {line} of {path} is cut short")
            if row["direction"] in ("power", "ground"):
                continue
            for column in COLUMNS[2:]:
                row[column] = number(row[column], f"line {line} of {path}, column {column},")
            ports[row["port"]] = row
    if not ports:
        fail(f"{path} holds no port")
    return ports


# Recovery and removal of each reset against each clock edge, as constraints at the port: a slack S
# makes a recovery of one period less S and a removal of -S.
def read_resets(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no reset checks at {path}")
    constraints = {}
    with path.open() as file:
        for line, row in enumerate(csv.DictReader(file, delimiter="\t"), 2):
            if row["check"] not in ("recovery", "removal"):
                continue
            slack = number(row["slack"], f"line {line} of {path}, column slack,")
            value = number(row["period"], f"line {line} of {path}, column period,") - slack if row["check"] == "recovery" else -slack
            edge = "rising" if row["edge"] == "rise" else "falling"
            key = (f"{row['port']} to {row['clock']} {edge}", row["check"])
            constraints[key] = max(constraints.get(key, -math.inf), value)
    if not constraints:
        fail(f"{path} holds no recovery or removal")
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
                figures[column] = min(figures.get(column, math.inf), row[column])
        else:
            figures["latest"] = max(figures.get("latest", -math.inf), row["latest"])
            figures["earliest"] = min(figures.get("earliest", math.inf), row["earliest"])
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
    ports = {}
    resets = {}
    for mode in args.modes:
        for corner in args.corners:
            paths = {kind: pattern.replace("MODE", mode).replace("CORNER", corner) for kind, pattern in kinds}
            ports[mode, corner] = {kind: read_ports(path) for kind, path in paths.items()}
            runs = {kind: worst(timing) for kind, timing in ports[mode, corner].items()}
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
                checks = resets[mode, corner] = {kind: read_resets(pathlib.Path(path).with_suffix(".resets.tsv")) for kind, path in paths.items()}
                for name, column in sorted(checks[kinds[0][0]]):
                    figures[mode, corner, name, column] = [checks[kind].get((name, column), math.inf) for kind, _ in kinds]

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

    if args.limit is not None:
        verdict = judge(args, kinds[0][0], kinds[1][0], ports, resets)
        text += f"\nPort by port, {kinds[1][0]} against {kinds[0][0]}, the figure that gives the most slack beyond it:\n\n" + verdict["table"]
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

    if args.limit is not None:
        for line in verdict["lines"]:
            print(line)
        if verdict["faults"]:
            sys.exit(1)


# Slack that the judged run gives beyond the reference, in ns: more setup, hold, recovery or removal
# slack at an input, and at an output an earlier latest or a later earliest clock to output, which
# give the chip's flops more slack. None where neither run times the figure.
def excess(column, judged, reference):
    if math.isinf(judged) and math.isinf(reference) and (judged > 0) == (reference > 0):
        return None
    if column in ("setup", "hold", "earliest"):
        return judged - reference
    return reference - judged


def describe(column, difference):
    if column == "earliest":
        return f"{1000 * difference:.0f} ps later than the sign-off"
    if column == "latest":
        return f"{1000 * difference:.0f} ps earlier than the sign-off"
    return f"{1000 * difference:.0f} ps more slack than the sign-off"


# Every port of every mode and corner against the limit. The bounded inputs and the clock ports are
# listed with their figures and not judged.
def judge(args, reference_name, judged_name, ports, resets):
    limit = args.limit / 1000
    lines = []
    faults = 0
    count = 0
    untimed = 0
    largest = {}
    over = {}
    bounded = {}
    clocks = set()

    def record(mode, corner, name, column, judged, reference):
        nonlocal faults, count, untimed
        difference = excess(column, judged, reference)
        if difference is None:
            untimed += 1
            return
        count += 1
        key = (mode, corner)
        if key not in largest or difference > largest[key][0]:
            largest[key] = (difference, name, column)
        if difference > limit:
            faults += 1
            over[key] = over.get(key, 0) + 1
            if math.isinf(difference):
                lines.append(f"FAIL: compare: {name}, mode {mode}, {corner}, {LABELS[column]}: the {judged_name} run has no such check, "
                             f"the {reference_name} run gives {reference:.3f} ns")
            else:
                lines.append(f"FAIL: compare: {name}, mode {mode}, {corner}, {LABELS[column]}: {judged_name} {judged:.3f} ns, "
                             f"{reference_name} {reference:.3f} ns, {describe(column, difference)}")

    for (mode, corner), runs in ports.items():
        reference, judged = runs[reference_name], runs[judged_name]
        for name in sorted(set(reference) ^ set(judged)):
            lines.append(f"FAIL: compare: {name}, mode {mode}, {corner}: timed in one of the {reference_name} and {judged_name} runs alone")
            faults += 1
        for name, row in reference.items():
            if name not in judged:
                continue
            if name in args.clocks:
                clocks.add(name)
                continue
            kind = group(name, row["direction"])
            if kind is None:
                lines.append(f"FAIL: compare: {name}, mode {mode}, {corner}: a port of no known group")
                faults += 1
                continue
            columns = ("setup", "hold") if row["direction"] == "input" else ("latest", "earliest")
            for column in columns:
                if kind in BOUNDED:
                    difference = excess(column, judged[name][column], row[column])
                    bounded.setdefault((name, mode), {}).setdefault(column, []).append((corner, difference))
                    continue
                record(mode, corner, name, column, judged[name][column], row[column])
        if (mode, corner) in resets:
            checks = resets[mode, corner]
            for key in sorted(set(checks[reference_name]) | set(checks[judged_name])):
                if key not in checks[reference_name] or key not in checks[judged_name]:
                    lines.append(f"FAIL: compare: {key[0]}, mode {mode}, {corner}, {key[1]}: "
                                 f"in one of the {reference_name} and {judged_name} runs alone")
                    faults += 1
                    continue
                record(mode, corner, key[0], key[1], checks[judged_name][key], checks[reference_name][key])

    # Their constraints are maximum delays from the port with the clock latency left out, which no
    # Liberty arc can state, so the models' figures count the latency as slack.
    for (name, mode), columns in bounded.items():
        parts = []
        for column, differences in columns.items():
            if all(difference is None for _, difference in differences):
                parts.append(f"{LABELS[column]} untimed in both runs")
                continue
            figures = ", ".join("untimed" if difference is None else f"{1000 * difference:+.0f} ps" for _, difference in differences)
            parts.append(f"{LABELS[column]} {judged_name} less {reference_name} {figures} at {', '.join(corner for corner, _ in differences)}")
        lines.append(f"BOUNDED: {name}, mode {mode}, not judged: " + "; ".join(parts))
    if clocks:
        lines.append(f"CLOCK: {' '.join(sorted(clocks))}, not judged: their slack is that of the paths they clock, "
                     f"which no model holds")

    rows = []
    for (mode, corner), (difference, name, column) in largest.items():
        rows.append([mode, corner, f"{1000 * difference:+.0f}", name, LABELS[column], str(over.get((mode, corner), 0))])
    header = ["Mode", "Corner", f"{judged_name} less {reference_name} (ps)", "Port", "Figure", f"figures over {args.limit:g} ps"]
    if faults:
        lines.append(f"FAIL: compare: {faults} of {count} figures of the {judged_name} runs give more than {args.limit:g} ps "
                     f"beyond the {reference_name}")
    else:
        lines.append(f"PASS: compare: {count} figures of the {judged_name} runs within {args.limit:g} ps of the {reference_name} "
                     f"or below it, {untimed} untimed in both, {len(bounded)} bounded inputs by mode and {len(clocks)} clock ports listed")
    return {"lines": lines, "faults": faults, "table": rst(header, rows)}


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
    two.add_argument("--limit", type=float, help="ps of slack that the second run may give beyond the first, port by port")
    two.add_argument("--clocks", nargs="*", default=[], help="clock ports, listed and not judged")
    args = parser.parse_args()
    {"wrapper": wrapper, "table": table}[args.command](args)


if __name__ == "__main__":
    main()
