#!/usr/bin/env python3

import argparse
import csv
import pathlib
import re
import sys

from compare_ports import rst

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S)
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)", re.M)
TOLERANCE = 0.001


def fail(message):
    print(f"FAIL: model arcs: {message}")
    sys.exit(1)


def read_path(path, what):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no {what} at {path}")
    return path


def read(path, what):
    return read_path(path, what).read_text()


# The pulse width that each clock's port must give, so that every pin that the clock reaches gets
# what its cell asks for: the port's own width less the worst slack, per clock and polarity. The
# period that each clock's cells and macros ask for, worst per clock.
def read_clock_checks(path):
    text = read(path, "clock check report")
    widths = {}
    clock_of = {}
    periods = []
    for block in re.split(r"^Pin: ", text, flags=re.M)[1:]:
        pin = block.split("\n", 1)[0].strip()
        required = re.search(r"^\s*(-?[\d.]+)\s+required pulse width \((high|low)\)", block, re.M)
        minimum = re.search(r"^\s*(-?[\d.]+)\s+min period$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if required and slack:
            edges = EDGE.findall(block)
            if len(edges) != 2 or edges[0][2] != edges[1][2]:
                fail(f"the pulse width check of {pin} names no open and close edge of one clock")
            clock = edges[0][2]
            clock_of[pin] = clock
            nominal = float(edges[1][1]) - float(edges[0][1])
            key = (clock, required.group(2))
            need = nominal - float(slack.group(1))
            if key not in widths or need > widths[key][0]:
                widths[key] = (need, pin, float(required.group(1)))
        elif minimum:
            periods.append((pin, abs(float(minimum.group(1)))))
    if not widths:
        fail(f"{path} holds no pulse width check")
    macro_periods = {}
    for pin, period in periods:
        if pin not in clock_of:
            fail(f"the period check of {pin} has no pulse width check that names its clock")
        clock = clock_of[pin]
        if clock not in macro_periods or period > macro_periods[clock][0]:
            macro_periods[clock] = (period, pin)
    return widths, macro_periods


def timing_groups(body):
    groups = []
    for match in TIMING.finditer(body):
        text = match.group(0)
        related = re.search(r'related_pin : "([^"]+)";', text)
        kind = re.search(r"timing_type : (\w+);", text)
        values = {}
        for direction in ("rise", "fall"):
            table = re.search(direction + r"_constraint\(\w+\) \{\s*values\(([^;]*)\);", text, re.S)
            if table:
                values[direction] = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
        groups.append((match.start(), match.end(), related.group(1) if related else "", kind.group(1) if kind else "", values))
    return groups


def check_clocks(text, widths, macro_periods, faults):
    rows = []
    for name, body in PIN.findall(text):
        if "clock : true;" not in body:
            continue
        groups = timing_groups(body)
        pulse = [values for _, _, related, kind, values in groups if kind == "min_pulse_width" and related == name]
        period = [values for _, _, related, kind, values in groups if kind == "minimum_period" and related == name]
        row = [name]
        for polarity, direction in (("high", "rise"), ("low", "fall")):
            need = widths.get((name, polarity))
            model = pulse[0].get(direction, [None])[0] if pulse else None
            if need is None:
                faults.append(f"no pin that {name} reaches has a {polarity} pulse width check")
            elif model is None:
                faults.append(f"{name} has no {polarity} pulse width in the model")
            elif model < need[0] - TOLERANCE:
                faults.append(f"{name} asks for a {polarity} pulse of {model:.3f} ns in the model, "
                              f"less than the {need[0]:.3f} ns that {need[1]} needs")
            row += [f"{need[0]:.3f}" if need else "", f"{model:.3f}" if model is not None else ""]
        model = period[0].get("rise", [None])[0] if period else None
        macro = macro_periods.get(name)
        if model is None:
            faults.append(f"{name} has no minimum period in the model")
        elif macro and model < macro[0] - TOLERANCE:
            faults.append(f"{name} has a minimum period of {model:.3f} ns in the model, less than the {macro[0]:.3f} ns of {macro[1]}")
        row += [f"{macro[0]:.3f}" if macro else "none", f"{model:.3f}" if model is not None else ""]
        rows.append(row)
    if not rows:
        faults.append("the model has no clock pin")
    return rows


# Each check's value by the transition of the port and the slew at the clock pin.
def read_resets(path):
    with open(read_path(path, "reset checks")) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no reset check")
    checks = {}
    slews = sorted({float(row["clock_slew"]) for row in rows})
    for row in rows:
        period = float(row["period"])
        slack = float(row["slack"])
        # The chip's timer adds the delay of its own driver into the pin, so the arcs start at the pin.
        arrival = float(row["arrival"])
        value = period - slack - arrival if row["check"] in ("recovery", "setup") else arrival - slack
        # An arc of half a period or more counts from the wrong clock edge.
        if abs(value) >= period / 2:
            fail(f"the {row['check']} of {row['port']} against {row['clock']} comes to {value:.3f} ns, half its period or more")
        key = (row["check"], row["port"], row["clock"], row["edge"])
        entry = checks.setdefault(key, {}).setdefault(row["transition"], {})
        slew = float(row["clock_slew"])
        if slew not in entry or value > entry[slew][0]:
            entry[slew] = (value, row["endpoint"])
    for (check, port, clock, edge), entries in checks.items():
        for transition, entry in entries.items():
            if sorted(entry) != slews:
                fail(f"the {check} of {port} against {clock} ({edge}) lacks some of the clock slews {slews}")
    return checks, slews


TEMPLATE = "reset_template"


def table_group(clock, kind, values):
    lines = ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
    for direction in ("rise", "fall"):
        if direction in values:
            row = ",".join(f"{value:.5f}" for _, (value, _) in sorted(values[direction].items()))
            lines += [f"        {direction}_constraint({TEMPLATE}) {{", f' values("{row}");', "        }"]
    return "\n".join(lines + ["      }"]) + "\n"


# The arcs' tables run over the slew at the clock pin, the related pin.
def add_template(text, slews):
    templates = list(re.finditer(r"^  lu_table_template\(\w+\) \{\n.*?^  \}\n", text, re.M | re.S))
    if not templates:
        fail("the model has no table template")
    index = ",".join(f"{slew:g}" for slew in slews)
    template = f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : related_pin_transition;\n    index_1(\"{index}\");\n  }}\n"
    end = templates[-1].end()
    return text[:end] + template + text[end:]


# Recovery and removal arcs on the reset pins in place of the setup arcs into which the model writer
# folds them. A setup arc stays where the same port also reaches a data pin of that clock edge, such
# as a synchronizer's input.
def add_reset_arcs(text, checks, resets, faults):
    rows = []
    for port in resets:
        match = re.search(r'^    pin\("' + re.escape(port) + r'"\) \{\n(.*?)^    \}\n', text, re.M | re.S)
        if not match:
            faults.append(f"the model has no pin {port}")
            continue
        body = match.group(1)
        recoveries = {(clock, edge): values for (check, name, clock, edge), values in checks.items() if check == "recovery" and name == port}
        if not recoveries:
            faults.append(f"no recovery check starts at {port}")
            continue
        pieces = []
        position = 0
        for start, end, related, kind, values in timing_groups(body):
            pieces.append(body[position:start])
            position = end
            folded = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            edge = "rise" if folded and folded.group(2) == "rising" else "fall"
            data = folded and any(check == folded.group(1) and name == port and (clock, edge_name) == (related, edge)
                                  for check, name, clock, edge_name in checks)
            if folded and (related, edge) in recoveries and not data:
                rows.append((port, related, edge, kind, values.get("rise", [None])[0]))
                continue
            pieces.append(body[start:end])
        for (clock, edge), values in sorted(recoveries.items()):
            suffix = "rising" if edge == "rise" else "falling"
            removal = checks.get(("removal", port, clock, edge))
            if not removal:
                faults.append(f"{port} has a recovery check against {clock} ({edge}) but no removal check")
                continue
            pieces.append(table_group(clock, f"recovery_{suffix}", values))
            pieces.append(table_group(clock, f"removal_{suffix}", removal))
        pieces.append(body[position:])
        text = text[:match.start(1)] + "".join(pieces) + text[match.end(1):]
    return text, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the model as written")
    parser.add_argument("--clocks", required=True, help="the timer's pulse width and period checks")
    parser.add_argument("--resets", help="the timer's reset checks; adds recovery and removal arcs")
    parser.add_argument("--reset-ports", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    text = read(args.liberty, "timing model")
    widths, macro_periods = read_clock_checks(args.clocks)
    faults = []
    clock_rows = check_clocks(text, widths, macro_periods, faults)

    reset_rows = []
    if args.resets:
        checks, slews = read_resets(args.resets)
        text, replaced = add_reset_arcs(add_template(text, slews), checks, args.reset_ports, faults)
        folded = {(port, clock, edge): value for port, clock, edge, kind, value in replaced if kind.startswith("setup")}
        # the figures at an ideal clock edge, the first point of each table
        for (check, port, clock, edge), values in sorted(checks.items()):
            if check != "recovery":
                continue
            removal = checks.get(("removal", port, clock, edge), {})
            recovery = max(entry[slews[0]] for entry in values.values())
            release = max(entry[slews[0]] for entry in removal.values()) if removal else None
            writer = folded.get((port, clock, edge))
            reset_rows.append([port, clock, "rising" if edge == "rise" else "falling", f"{recovery[0]:.3f}",
                               f"{release[0]:.3f}" if release else "", f"{writer:.3f}" if writer is not None else "",
                               recovery[1], release[1] if release else ""])
    if faults:
        for fault in faults:
            print(f"FAIL: model arcs: {fault}")
        sys.exit(1)

    pathlib.Path(args.out).write_text(text)
    if args.table:
        table = rst(["Clock", "high, timer (ns)", "high, model (ns)", "low, timer (ns)", "low, model (ns)",
                     "period, macros (ns)", "period, model (ns)"], clock_rows)
        if reset_rows:
            table += "\n" + rst(["Reset", "Clock", "Edge", "recovery (ns)", "removal (ns)", "writer's setup (ns)",
                                 "recovery set by", "removal set by"], reset_rows)
        pathlib.Path(args.table).write_text(table)
    print(f"PASS: model arcs: {len(clock_rows)} clock pins hold the timer's pulse widths and the macros' periods"
          + (f", {len(reset_rows)} recovery and removal pairs added" if reset_rows else "") + f", written to {args.out}")


if __name__ == "__main__":
    main()
