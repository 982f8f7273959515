#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
REGISTER = re.compile(r"^(\\?)(.*?)((?:\[\d+\])*)\$_[A-Z0-9]+_[A-Z0-9]+_(\s?)$")


def fail(message):
    print(f"FAIL: powered netlist: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


# The supply pins of every master, as POWER or GROUND.
def supply_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] in (pin, macro):
                pin = None if words[1] == pin else pin
                macro = None if words[1] == macro else macro
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                pins.setdefault(macro, {})[pin] = words[1]
    return pins


def bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{} \n").split(",")]
    return [expression]


# Connections written out pin by pin: .PIN(net), .BUS({net, net}), or .PIN() when open.
def connections(text):
    found = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        opening = text.index("(", start)
        closing = text.index(")", opening)
        pin = text[start + 1:opening].strip()
        nets = bits(text[opening + 1:closing])
        for index, net in enumerate(nets):
            found[f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin] = plain(net)
        position = closing + 1


def read_netlist(path, rename):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no netlist at {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    ports = {}
    instances = {}
    for statement in module.group(3).split(";"):
        if not statement.strip():
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, name = declared.groups()
            if kind != "wire":
                names = [f"{plain(name)}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [plain(name)]
                ports.update(dict.fromkeys(names, kind))
            continue
        placed = INSTANCE.match(statement)
        if not placed:
            fail(f"{path} has a statement that this check can't read: {statement.strip()[:80]}")
        master, name, body = placed.groups()
        if rename:
            name = REGISTER.sub(r"\1\2_reg\3\4", name)
        name = plain(name)
        if name in instances:
            fail(f"{path} has two instances named {name}")
        instances[name] = (master, connections(body))
    return module.group(1), ports, instances


# Each net as the set of its terminals, so that the comparison does not rest on net names.
def nets_of(ports, instances):
    nets = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            nets.setdefault(net, set()).add((name, pin))
    for port in ports:
        nets.setdefault(port, set()).add(("port", port))
    return {net: frozenset(terminals) for net, terminals in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the hand-off netlist with supply pins")
    parser.add_argument("--reference", required=True, help="the netlist that the sign-off's LVS compared the GDS with")
    parser.add_argument("--report", required=True, help="the sign-off's report, whose inputs name the layout")
    parser.add_argument("--layout", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    layout = pathlib.Path(args.layout)
    report = pathlib.Path(args.report)
    if not layout.is_file() or not report.is_file():
        fail(f"no layout at {layout} or no sign-off report at {report}")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    if digest not in json.loads(report.read_text()).get("inputs", {}).values():
        fail(f"the sign-off of {report} did not read {layout}, so its netlist is of another layout")

    supplies = supply_pins(args.lef)
    top, ports, instances = read_netlist(args.netlist, rename=False)
    reference_top, reference_ports, reference_instances = read_netlist(args.reference, rename=True)
    faults = []

    # cells and ports
    if top != reference_top:
        faults.append(f"the module is {top}, the sign-off's is {reference_top}")
    if ports != reference_ports:
        differ = sorted(set(ports.items()) ^ set(reference_ports.items()))
        faults.append(f"{len(differ)} port declarations differ, first {differ[0]}")
    missing = sorted(set(reference_instances) - set(instances))
    extra = sorted(set(instances) - set(reference_instances))
    if missing:
        faults.append(f"{len(missing)} cells of the sign-off's netlist are missing, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} cells are not in the sign-off's netlist, first {extra[0]}")
    masters = [name for name in set(instances) & set(reference_instances) if instances[name][0] != reference_instances[name][0]]
    if masters:
        name = sorted(masters)[0]
        faults.append(f"{len(masters)} cells are of another master, first {name} ({instances[name][0]}, "
                      f"the sign-off's {reference_instances[name][0]})")

    # connections
    nets = nets_of(ports, instances)
    reference_nets = nets_of(reference_ports, reference_instances)
    net_of = {terminal: net for net, terminals in nets.items() for terminal in terminals}
    reference_net_of = {terminal: net for net, terminals in reference_nets.items() for terminal in terminals}
    matched = set(nets.values()) & set(reference_nets.values())
    differ = sorted({terminal for side in (nets, reference_nets) for terminals in side.values() if terminals not in matched
                     for terminal in terminals})
    if differ:
        moved = [terminal for terminal in differ if net_of.get(terminal) != reference_net_of.get(terminal)]
        first = (moved or differ)[0]
        faults.append(f"{len(differ)} pins are joined otherwise than in the sign-off's netlist, first {'/'.join(first)} "
                      f"on {net_of.get(first, 'nothing')}, the sign-off's {reference_net_of.get(first, 'nothing')}")

    # supply pins
    unsupplied = []
    for name, (master, pins) in sorted(instances.items()):
        wanted = supplies.get(master)
        if not wanted:
            faults.append(f"{master} of {name} has no supply pin in the LEF")
            continue
        for pin, use in wanted.items():
            net = args.power if use == "POWER" else args.ground
            if pins.get(pin) != net:
                unsupplied.append(f"{name}/{pin} is on {pins.get(pin) or 'nothing'}, not {net}")
    if unsupplied:
        faults.append(f"{len(unsupplied)} supply pins are not on their supply, first {unsupplied[0]}")

    if faults:
        for fault in faults:
            print(f"FAIL: powered netlist: {fault}")
        sys.exit(1)
    print(f"PASS: powered netlist: {len(instances)} cells, {len(nets)} nets and {len(ports)} ports joined as in "
          f"{args.reference}, every supply pin on {args.power} or {args.ground}")


if __name__ == "__main__":
    main()
