#!/usr/bin/env python3

import argparse
import math
import pathlib
import re
import sys

from compare_ports import read_ports, rst
from model_arcs import TIMING

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
VALUES = re.compile(r'(values\(")([^;]*)("\);)', re.S)
NUMBER = re.compile(r"-?\d+\.?\d*(?:e-?\d+)?")


def fail(message):
    print(f"FAIL: model margins: {message}")
    sys.exit(1)


def timing(path):
    if not pathlib.Path(path).is_file():
        fail(f"no port timing at {path}")
    return read_ports(path)


# Setup and hold slack that the model in its wrapper gives beyond the block on the same parasitics
# and constraints, port by port. The slack is rounded up to 10 fs, the resolution of the tables.
def margins(block, model, skipped, faults):
    found = {}
    for name, row in block.items():
        if row["direction"] != "input" or name in skipped:
            continue
        if name not in model:
            faults.append(f"{name} is not in the model's timing")
            continue
        for check in ("setup", "hold"):
            reference, judged = row[check], model[name][check]
            if math.isinf(reference) and math.isinf(judged):
                continue
            if math.isinf(judged):
                faults.append(f"the model has no {check} check on {name}, where the block has {reference:.3f} ns")
                continue
            excess = judged - reference
            if excess > 0:
                found[name, check] = math.ceil(excess * 1e5) / 1e5
    return found


def shift_values(match, amount):
    numbers = NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.5f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


# Every setup or hold table of the pin moves by the port's margin, whatever the clock and edge.
def raise_arcs(text, found, faults):
    pins = {}
    for (name, check), amount in found.items():
        pins.setdefault(name, {})[check] = amount

    def edit(match):
        name, body = match.group(1), match.group(2)
        if name not in pins:
            return match.group(0)
        wanted = pins.pop(name)
        raised = set()

        def group(timing_match):
            block = timing_match.group(0)
            kind = re.search(r"timing_type : (setup|hold)_(rising|falling);", block)
            if not kind or kind.group(1) not in wanted:
                return block
            raised.add(kind.group(1))
            return VALUES.sub(lambda values: shift_values(values, wanted[kind.group(1)]), block)

        body = TIMING.sub(group, body)
        for check in sorted(set(wanted) - raised):
            faults.append(f"{name} needs {1000 * wanted[check]:.1f} ps on its {check} arcs and has none")
        return f'    pin("{name}") {{\n{body}    }}\n'

    text = PIN.sub(edit, text)
    for name in pins:
        faults.append(f"the model has no pin {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the model with its reset arcs")
    parser.add_argument("--block", required=True, help="port timing of the routed block")
    parser.add_argument("--model", required=True, help="port timing of the model in its wrapper")
    parser.add_argument("--bounded", nargs="*", default=[], help="inputs bounded without clock latency")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    path = pathlib.Path(args.liberty)
    if not path.is_file():
        fail(f"no timing model at {path}")

    faults = []
    found = margins(timing(args.block), timing(args.model), set(args.bounded) | set(args.clocks), faults)
    text = raise_arcs(path.read_text(), found, faults)
    if faults:
        for fault in faults:
            print(f"FAIL: model margins: {fault}")
        sys.exit(1)

    pathlib.Path(args.out).write_text(text)
    parts = []
    for check in ("hold", "setup"):
        amounts = sorted(((amount, name) for (name, kind), amount in found.items() if kind == check), reverse=True)
        if amounts:
            parts.append(f"{check} arcs of {len(amounts)} ports by up to {1000 * amounts[0][0]:.1f} ps ({amounts[0][1]})")
    if args.table:
        rows = [[name, f"{1000 * found.get((name, 'setup'), 0):.2f}", f"{1000 * found.get((name, 'hold'), 0):.2f}"]
                for name in sorted({name for name, _ in found}, key=lambda name: -max(found.get((name, check), 0) for check in ("setup", "hold")))]
        pathlib.Path(args.table).write_text(rst(["Port", "setup margin (ps)", "hold margin (ps)"], rows) if rows else "No margin.\n")
    print(f"PASS: model margins: " + (", ".join(parts) if parts else "no arc gives more slack than the block") + f", written to {args.out}")


if __name__ == "__main__":
    main()
