#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = pathlib.Path(args.sdc).read_text()

    # A driving cell on a clock port counts into every arc of the timing model, and the chip's
    # own tree drives that port anyway, so the views drive data ports alone.
    lines = text.splitlines(keepends=True)
    drivers = [number for number, line in enumerate(lines) if line.lstrip().startswith("set_driving_cell")]
    if not drivers:
        sys.exit(f"FAIL: views SDC: {args.sdc} has no set_driving_cell")
    for number in drivers:
        line = lines[number]
        if not re.search(r"\[all_inputs\]\s*$", line):
            sys.exit(f"FAIL: views SDC: line {number + 1} of {args.sdc} drives other ports than [all_inputs]: {line.strip()}")
        lines[number] = re.sub(r"\[all_inputs\]", "[all_inputs -no_clocks]", line)

    header = f"# {pathlib.Path(args.sdc).name} without driving cells on the clock ports: make views\n"
    pathlib.Path(args.out).write_text(header + "".join(lines))


if __name__ == "__main__":
    main()
