#!/usr/bin/env python3

import argparse
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from scan_shift import BUFFER, read_netlist  # noqa: E402

FLOP = re.compile(r"^  lane (\d) (\S+)\s+data (\S+) ns clock (\S+) ns difference (\S+) ns$")
SPREAD = re.compile(r"^(PASS|FAIL): lane (\d) capture skew (\S+) ns at (\S+) over (\d+) flops, limit (\S+) ns$")


def fail(message):
    print(f"FAIL: capture skew report: {message}")
    sys.exit(1)


# The lane pin behind a capture flop, through the input buffers.
def pin_of(flop, cells, driver):
    name = flop if flop in cells else "\\" + flop
    if name not in cells:
        fail(f"{flop} is not in the netlist")
    net = cells[name][1].get("D", "")
    for _ in range(20):
        if re.fullmatch(r"rx_\w+(\[\d+\])?", net) and net not in driver:
            return net
        if net not in driver or not BUFFER.match(cells[driver[net][0]][0]):
            fail(f"the D input of {flop} comes from net {net}, not through buffers from a lane pin")
        net = cells[driver[net][0]][1].get("A", "")
    fail(f"the D input of {flop} passes more than 20 buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", nargs="+", required=True, help="CORNER=LOG of the capture-skew check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    cells, driver = read_netlist(pathlib.Path(args.netlist))

    rows = []
    for item in args.log:
        corner, path = item.split("=", 1)
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"no log at {path}")
        flops = {}
        spreads = {}
        for line in path.read_text().splitlines():
            match = FLOP.match(line)
            if match:
                flops.setdefault(int(match.group(1)), []).append((match.group(2), float(match.group(5))))
            match = SPREAD.match(line)
            if match:
                spreads[int(match.group(2))] = (match.group(1), float(match.group(3)), int(match.group(5)))
        if sorted(spreads) != [0, 1, 2, 3] or sorted(flops) != [0, 1, 2, 3]:
            fail(f"{path} does not give all four lanes")
        for lane in range(4):
            verdict, spread, count = spreads[lane]
            figures = flops[lane]
            if len(figures) != count:
                fail(f"{path} lists {len(figures)} flops of lane {lane} and counts {count}")
            middle = statistics.median(figure for _, figure in figures)
            flop, figure = max(figures, key=lambda item: abs(item[1] - middle))
            rows.append((str(lane), corner, f"{spread:.3f}", str(count), pin_of(flop, cells, driver),
                         f"{figure - middle:+.3f}", verdict))

    header = ("Lane", "Corner", "Spread (ns)", "Flops", "Worst pin", "From median (ns)", "Limit 0.6 ns")
    corners = [item.split("=", 1)[0] for item in args.log]
    table = [header] + sorted(rows, key=lambda row: (row[0], corners.index(row[1])))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Per-lane capture skew of rae from the sign-off's extraction (make handoff)", "",
             "The spread is taken over the lane's rise and fall capture flops of pin-to-D delay less clock-pin-to-CK "
             "delay. The worst pin is the one whose capture flop lies farthest from the lane's median.", "", rule]
    for number, row in enumerate(table):
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"capture skew report of {len(rows)} lanes and corners written to {args.out}")
    if any(row[-1] != "PASS" for row in rows):
        fail("a lane is over its limit")


if __name__ == "__main__":
    main()
