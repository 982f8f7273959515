#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from scan_shift import BUFFER, CHAINS, INVERTER, read_netlist, trace  # noqa: E402

CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")


def fail(message):
    print(f"FAIL: scan chains: {message}")
    sys.exit(1)


# The clock port that drives a net, and whether the tree inverts it on the way.
def clock_source(net, cells, driver):
    inverted = False
    for _ in range(100):
        if net not in driver:
            return net, inverted
        name, pin = driver[net]
        cell, pins = cells[name]
        if BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pins.get("A", "")
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            net = pins.get("CLK", "")
        else:
            fail(f"the clock of net {net} passes {cell} {name}")
    fail(f"the clock of net {net} runs through more than 100 cells")


def edge(flop, cells, driver, clocks):
    cell, pins = cells[flop]
    falling = "CLK_N" in pins
    port, inverted = clock_source(pins.get("CLK_N") or pins.get("CLK", ""), cells, driver)
    if port not in clocks:
        fail(f"{flop} is clocked from net {port}, which is no clock port")
    return port, "falling" if falling ^ inverted else "rising"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells, driver = read_netlist(pathlib.Path(args.netlist))
    for name, (cell, pins) in cells.items():
        if CLOCK_GATE.match(cell) and "GCLK" in pins:
            driver[pins["GCLK"]] = (name, "GCLK")

    summary = []
    orders = []
    for chain in range(CHAINS):
        members, inverted = trace(chain, cells, driver)
        timing = [edge(flop, cells, driver, args.clocks) for flop in members]
        clocks = sorted({clock for clock, _ in timing})
        if len(clocks) != 1:
            fail(f"chain {chain} runs on {', '.join(clocks)}")
        edges = [transition for _, transition in timing]
        falling = edges.count("falling")
        if falling and edges[:falling] != ["falling"] * falling:
            fail(f"chain {chain} has falling-edge flops after rising-edge ones")
        if falling == len(edges):
            edge_text = "falling"
        elif falling:
            edge_text = f"falling for flops 1 to {falling}, then rising"
        else:
            edge_text = "rising"
        summary.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", clocks[0], edge_text, len(members),
                        "yes" if inverted else "no"))
        orders.append((chain, [member.lstrip("\\") for member in members], edges))

    lines = ["Scan chains of rae (make views)", "", "Flop 1 is the first flop after the chain's scan input, and the last flop drives its scan output.", ""]
    header = ("Chain", "Scan in", "Scan out", "Clock", "Edge", "Flops", "Inverts")
    rows = [header] + [tuple(str(field) for field in row) for row in summary]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    for number, row in enumerate(rows):
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    for chain, members, edges in orders:
        lines += ["", f"Chain {chain}: scan_in[{chain}] to scan_out[{chain}]", ""]
        lines += [f"{position:4d} {flop} {transition}" for position, (flop, transition) in enumerate(zip(members, edges), 1)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"PASS: scan chains: {CHAINS} chains, {sum(row[5] for row in summary)} flops, written to {args.out}")


if __name__ == "__main__":
    main()
