"""Excerpt of a metal-only trial: the flow's trial lines, the slack through the pair and the
sign-off's frozen and structure checks."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the trial's flow log")
    parser.add_argument("--signoff", required=True, help="the sign-off's console output")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.log, args.signoff, args.report):
        if not pathlib.Path(path).is_file():
            print(f"FAIL: trial excerpt: no file at {path}")
            return 1

    log = open(args.log).read().splitlines()
    trial = [line for line in log if "FLW-098" in line or "Number of violations =" in line or "ANT-000" in line]
    slacks = [line.strip() for line in log if "slack (" in line]
    console = open(args.signoff).read().splitlines()
    start = [index for index, line in enumerate(console) if line.startswith("signoff ")]
    checks = json.load(open(args.report)).get("checks", {})
    if not trial or len(slacks) != 2 or not start or "frozen" not in checks:
        print("FAIL: trial excerpt: the log, the console output or the report lacks a section")
        return 1

    lines = [args.title, ""]
    lines += ["    " + line for line in trial]
    lines += ["", "worst setup and hold through the pair, on placement estimates", ""]
    lines += ["    " + line for line in slacks]
    lines += ["", "the sign-off's console output", ""]
    lines += ["    " + line[:200] for line in console[start[0]:]]
    lines += ["", "frozen items and figures (report.json)", ""]
    frozen = checks["frozen"]
    lines += [f"    {item['name']:12s} {item['status']}  {item.get('text', '')}" for item in frozen.get("items", [])]
    lines.append("    " + ", ".join(f"{name} {figure['value']}" for name, figure in frozen.get("figures", {}).items()))
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
