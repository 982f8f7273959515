#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

TRAILER = re.compile(r"^(- |FIGURE |\s*$)")
TROUBLE = re.compile(r"%Error|%Fatal|\$readmem file not found|[Aa]ssertion failed|^\S+:\d+: error|^error:", re.M)


def runs(design):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    for entry in bench["plusargs"]:
        words = entry.split()
        name = ",".join(word.lstrip("+") for word in words)
        yield name, [*words, f"+period_ns={period:g}"]


def verdict(text, code):
    body = [line for line in text.split("\n") if not TRAILER.match(line)]
    if "BENCH FAIL" in text:
        first = next((line for line in body if line.startswith("mismatch:")), "")
        return re.search(r"BENCH FAIL.*", text)[0] + (f" ({first})" if first else "")
    if trouble := TROUBLE.search(text):
        return text[trouble.start():].split("\n")[0]
    if code:
        return f"exit code {code}"
    if not body or body[-1].strip() != "BENCH PASS":
        return f"last line is {body[-1].strip()!r}" if body else "no verdict"
    return None


def one(name, argv, logs, minutes):
    log = logs / (re.sub(r"[^\w.-]+", "_", name) + ".log")
    start = time.monotonic()
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace",
                              timeout=minutes * 60)
        text, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as timeout:
        text, code = (timeout.stdout or b"").decode(errors="replace") + "\nno verdict within the time limit\n", 124
    seconds = time.monotonic() - start
    log.write_text(text)
    figures = " ".join(line[7:] for line in text.split("\n") if line.startswith("FIGURE "))
    return name, verdict(text, code), seconds, figures, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--only", default="", help="comma-separated run names")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    design = json.loads(pathlib.Path(args.design).read_text())
    chosen = [(name, words) for name, words in runs(design) if not args.only or name in args.only.split(",")]
    if not chosen:
        sys.exit("no bench run to do")

    failed, total = 0, 0.0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(one, name, [*command, *words], logs, args.minutes) for name, words in chosen]
        for job in jobs:
            name, trouble, seconds, figures, log = job.result()
            total += seconds
            failed += bool(trouble)
            state = f"FAIL  {trouble}" if trouble else "PASS"
            print(f"{name:24} {seconds:7.1f} s  {state}{'  ' + figures if figures and not trouble else ''}")
    print(f"{len(chosen) - failed} passed, {failed} failed, {total:.1f} s in all; logs in {logs}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
