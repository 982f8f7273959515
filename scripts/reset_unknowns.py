#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL: reset unknowns: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sources", required=True, help="the source list to write")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--log", required=True)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command given")

    # sources
    files = json.loads(pathlib.Path(args.design).read_text())["files"]
    for pair in args.replace:
        original, copy = pair.split("=", 1)
        if original not in files:
            fail(f"{original} is not a file of the design")
        if not pathlib.Path(copy).is_file():
            fail(f"no file {copy}")
        files[files.index(original)] = copy
    sources = pathlib.Path(args.sources)
    sources.parent.mkdir(parents=True, exist_ok=True)
    sources.write_text("\n".join([*files, *sorted(args.models), args.bench]) + "\n")

    # run
    log = pathlib.Path(args.log)
    start = time.monotonic()
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace",
                              timeout=args.minutes * 60)
        text, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as timeout:
        text, code = (timeout.stdout or b"").decode(errors="replace"), 124
    log.write_text(text)
    lines = text.splitlines()
    for line in lines:
        if re.match(r"(unknown|in reset|\d+ core_clk)", line):
            print(line)
    print(f"simulated in {time.monotonic() - start:.0f} s; log in {log}")
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL):", line)]
    if verdicts and verdicts[-1].startswith("FAIL"):
        print(verdicts[-1])
        sys.exit(1)
    if code or not verdicts:
        fail(f"no verdict from the simulation (exit {code}, see {log})")
    print(verdicts[-1])


if __name__ == "__main__":
    main()
