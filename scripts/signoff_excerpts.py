#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import sys

CLOCK_GROUPS = ["core_clk", "buf_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
OTHER_GROUPS = ["asynchronous", "path delay"]
EXCERPT_CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
CLOCK_FIGURES = ["clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps"]

# The data path keeps its first and last lines and drops the middle beyond this many, so that a
# path stays near 25 lines with its header and summary.
DATA_PATH_LINES = 15

# path row: fanout and capacitance, slew, delay, time, edge, description
ROW = re.compile(r"^\s*(?:\d+\s+-?\d+\.\d+\s+)?(?:-?\d+\.\d+\s+)?-?\d+\.\d+\s+-?\d+\.\d+\s+(?:[\^v]\s+)?([A-Za-z_\\].*?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ExcerptError(Exception):
    pass


def fail(text):
    raise ExcerptError(text)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def description(line):
    match = ROW.match(line)
    return match.group(1) if match else None


def split_paths(path):
    if not path.is_file():
        fail(f"no report {path}")
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"{path} holds no path")
    if any(line.strip() for line in lines[:starts[0]]):
        fail(f"{path}: line 1 is not the start of a path: {lines[0]}")
    ends = starts[1:] + [len(lines)]
    return [(first + 1, lines[first:end]) for first, end in zip(starts, ends)]


def parse_path(report, first_line, lines, path_type):
    where = f"{report}, path at line {first_line}"

    # header
    header = []
    points = {}
    index = 0
    for key in ("Startpoint:", "Endpoint:"):
        if index >= len(lines) or not lines[index].startswith(key) or len(lines[index].split()) < 2:
            fail(f"{where}: no '{key}' line")
        points[key] = lines[index].split()[1]
        header.append(lines[index])
        index += 1
        if index < len(lines) and lines[index].lstrip().startswith("("):
            header.append(lines[index])
            index += 1
    startpoint = points["Startpoint:"]
    group = None
    for key in ("Path Group:", "Path Type:"):
        if index >= len(lines) or not lines[index].startswith(key):
            fail(f"{where}: no '{key}' line")
        value = lines[index][len(key):].strip()
        if key == "Path Group:":
            group = value
        elif value != path_type:
            fail(f"{where}: path type {value}, expected {path_type}")
        header.append(lines[index])
        index += 1

    # launch side
    column_names = next((row for row in range(index, len(lines)) if lines[row].lstrip().startswith("Fanout")), None)
    arrival = next((row for row in range(index, len(lines)) if lines[row].rstrip().endswith("data arrival time")), None)
    if column_names is None or arrival is None or arrival < column_names + 2 or not lines[column_names + 1].startswith("---"):
        fail(f"{where}: no column header or data arrival line")
    launch = lines[column_names + 2:arrival]
    for line in launch:
        if description(line) is None:
            fail(f"{where}: a line that can't be parsed: {line.strip()}")
    names = [description(line) for line in launch]
    start = next((row for row, name in enumerate(names) if name == "input external delay"), None)
    if start is None:
        start = next((row for row, name in enumerate(names) if name.startswith(startpoint + "/")), None)
    if start is None:
        fail(f"{where}: the start point {startpoint} is not on the launch path")
    data_path = launch[start:]
    if len(data_path) > DATA_PATH_LINES:
        kept = DATA_PATH_LINES // 2
        data_path = data_path[:kept] + [f"    ... {len(data_path) - 2 * kept} lines of the data path left out"] + data_path[-kept:]

    # capture side and slack
    required = next((row for row in range(arrival + 1, len(lines)) if lines[row].rstrip().endswith("data required time")), None)
    slack = next((row for row in range(arrival + 1, len(lines)) if SLACK.match(lines[row])), None)
    if required is None or slack is None or slack < required:
        fail(f"{where}: no data required or slack line")
    for line in (lines[arrival], lines[required]):
        number(line.split()[0], where)
    value = number(SLACK.match(lines[slack]).group(1), where)
    for line in lines[slack + 1:]:
        if line.strip():
            fail(f"{where}: a line after the slack that can't be parsed: {line.strip()}")

    return {
        "group": group,
        "slack": value,
        "endpoint": points["Endpoint:"],
        "lines": header + [""] + lines[column_names:column_names + 1] + data_path + [lines[arrival], lines[required], lines[slack]],
    }


def worst_paths(report, path_type, required_groups):
    worst = {}
    for first_line, lines in split_paths(report):
        path = parse_path(report, first_line, lines, path_type)
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    for group in required_groups:
        if group not in worst:
            fail(f"no path group {group} in {report}")
    order = required_groups + OTHER_GROUPS
    return [worst[group] for group in sorted(worst, key=lambda name: (order.index(name) if name in order else len(order), name))]


def write_paths(args, target):
    checks = [("setup", "max", args.slow), ("hold", "min", args.fast)]
    excerpts = []
    rows = []
    for mode in args.modes:
        for check, path_type, corner in checks:
            report = args.signoff / "timing" / mode / corner / f"{check}.rpt"
            for path in worst_paths(report, path_type, CLOCK_GROUPS):
                title = f"{check}, mode {mode}, {corner}, path group {path['group']}: slack {path['slack']:+.4f} ns"
                excerpts.append("\n".join([title, ""] + path["lines"]))
                rows.append(f"{check:5}  {mode:5}  {corner:12}  {path['group']:12}  {path['slack']:+8.4f}  {path['endpoint']}")

    text = [
        f"Run {args.run}: worst setup path ({args.slow}) and worst hold path ({args.fast}) of each path group in each mode, "
        f"from the sign-off's timing reports ({target})",
        "",
        f"{'check':5}  {'mode':5}  {'corner':12}  {'path group':12}  {'slack ns':>8}  endpoint",
    ] + rows + [""] + ["\n\n".join(excerpts)]
    return "\n".join(text) + "\n"


def write_clocks(args, target):
    path = args.signoff / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} can't be parsed: {error}")
    check = report.get("checks", {}).get("clocks")
    figures = report.get("figures")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list) or not isinstance(figures, dict):
        fail(f"{path} has no clocks check with items, or no figures")

    # check items
    found = {}
    lines = []
    for item in check["items"]:
        name = item.get("name", "")
        parts = name.split("/")
        if parts[0] == "tree" and len(parts) == 2 or parts[0] == "slew" and len(parts) == 3:
            key = (parts[0], parts[1])
        elif parts[0] == "port_skew" and len(parts) == 4:
            key = (parts[0], parts[1], parts[2], parts[3])
            if parts[3] not in EXCERPT_CLOCKS:
                found[key] = item
                continue
        else:
            fail(f"{path}: clocks item '{name}' can't be parsed")
        if "status" not in item or "text" not in item:
            fail(f"{path}: clocks item '{name}' has no status or text")
        found[key] = item
        lines.append((item["status"].upper(), name, item["text"]))
    for mode in args.modes:
        expected = [("tree", mode), ("slew", mode)]
        expected += [("port_skew", mode, corner, clock) for corner in args.corners for clock in EXCERPT_CLOCKS]
        for key in expected:
            if key not in found:
                fail(f"{path}: no clocks item {'/'.join(key)}{'/...' if key[0] == 'slew' else ''}")

    # figures
    def figure(name):
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            fail(f"{path}: no figure {name}")
        return value

    arrivals = [f"{'clock':8}  {'mode':5}  " + "  ".join(f"{corner:>12}" for corner in args.corners)]
    for clock in CLOCK_GROUPS:
        for mode in args.modes:
            values = [figure(f"clock_arrival_{clock}_{mode}_{corner}_ns") for corner in args.corners]
            arrivals.append(f"{clock:8}  {mode:5}  " + "  ".join(f"{value:12.4f}" for value in values))
    others = [f"{name:18}  {figure(name):.4f}" for name in CLOCK_FIGURES]

    width = max(len(name) for _, name, _ in lines)
    text = [
        f"Run {args.run}: lines of the sign-off's clocks check for {', '.join(EXCERPT_CLOCKS)}, and its clock figures ({target})",
        "",
        f"clocks check: {check.get('status', 'no status').upper()}",
        "",
    ] + [f"{status:4}  {name:{width}}  {text}" for status, name, text in lines] + [
        "",
        "mean clock arrival at the registers, ns (clock_arrival_*)",
        "",
    ] + arrivals + [""] + others
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--fast", default="ff_n40C_1v95")
    args = parser.parse_args()
    target = f"make signoff-excerpts RUN={args.run}"

    try:
        paths = write_paths(args, target)
        clocks = write_clocks(args, target)
    except ExcerptError as error:
        print(f"FAIL: signoff excerpts: {error}")
        sys.exit(1)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / f"{args.run}-paths.txt").write_text(paths)
    (args.out / f"{args.run}-clocks.txt").write_text(clocks)
    print(f"PASS: signoff excerpts: {args.out}/{args.run}-paths.txt and {args.run}-clocks.txt")


if __name__ == "__main__":
    main()
