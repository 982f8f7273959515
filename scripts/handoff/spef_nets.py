#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

from compare_ports import rst

CLASSES = {"wide": "nets under a non-default rule", "clock": "other clock nets", "other": "other nets"}


def fail(message):
    print(f"FAIL: spef nets: {message}")
    sys.exit(1)


# the nets that the DEF routes under a non-default rule
def wide_nets(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no DEF at {path}")
    nets = set()
    inside = False
    name = None
    with path.open() as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    name = start.group(1).replace("\\", "")
                if "+ NONDEFAULTRULE" in line:
                    nets.add(name)
    if not nets:
        fail(f"{path} routes no net under a non-default rule")
    return nets


# Total and coupling capacitance in fF and the summed segment resistance in ohms of the named nets,
# and the total capacitance of each class of nets.
def read_spef(path, wanted, wide):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no SPEF at {path}")
    names = {}
    nets = {}
    totals = dict.fromkeys(CLASSES, 0.0)
    section = None
    current = None
    with path.open() as file:
        for line in file:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"{path} gives capacitance in {' '.join(line.split()[1:])}, not 1 PF")
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = None
                continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                name = names.get(key, key)
                plain = name.replace("\\", "")
                kind = "wide" if plain in wide else "clock" if plain.startswith("clknet_") else "other"
                totals[kind] += 1000 * float(total)
                current = None
                if plain in wanted:
                    current = nets[plain] = {"total": 1000 * float(total), "coupling": 0.0, "resistance": 0.0}
                section = None
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                continue
            if current is None:
                continue
            if line.startswith(("*CAP", "*RES", "*CONN")):
                section = line.split()[0]
                continue
            if line.startswith("*END"):
                current = None
                continue
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                current["coupling"] += 1000 * float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                current["resistance"] += float(fields[3])
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{path} has no net {', '.join(missing)}")
    empty = [kind for kind, total in totals.items() if not total]
    if empty:
        fail(f"{path} has no {CLASSES[empty[0]]}")
    return nets, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="NAME=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    files = [item.split("=", 1) for item in args.spef]
    wide = wide_nets(args.layout)
    figures = {name: read_spef(path, args.nets, wide) for name, path in files}

    header = ["Net", "Figure"] + [name for name, _ in files]
    rows = []
    for net in args.nets:
        for key, label in (("total", "total (fF)"), ("coupling", "coupling (fF)"), ("resistance", "resistance (ohm)")):
            rows.append([net, label] + [f"{figures[name][0][net][key]:.2f}" for name, _ in files])
    for key, label in CLASSES.items():
        rows.append([label, "total (fF)"] + [f"{figures[name][1][key]:.0f}" for name, _ in files])
    table = rst(header, rows)
    pathlib.Path(args.out).write_text(table)
    print(table, end="")


if __name__ == "__main__":
    main()
