"""Excerpt of a sign-off run for its run record: the command's check lines from its console
output, and the items of the slack, electrical and constrained checks from its report.json."""

import argparse
import json
import pathlib
import re
import sys

CHECKS = ["slack", "electrical", "constrained"]
LINE = re.compile(r"^(PASS|FAIL|N/A|ERROR|OPEN|SIGNOFF) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--console", required=True, help="the command's console output")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--name", required=True, help="the configuration's name, as the console output gives it")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.console, args.report):
        if not pathlib.Path(path).is_file():
            print(f"FAIL: release excerpt: no file at {path}")
            return 1

    lines = [line.rstrip("\n") for line in open(args.console)]
    starts = [index for index, line in enumerate(lines) if line.startswith("signoff ") and f": {args.name} (" in line]
    if not starts:
        print(f"FAIL: release excerpt: no run of {args.name} starts in {args.console}")
        return 1
    following = [index for index, line in enumerate(lines) if index > starts[-1] and line.startswith("signoff 1.")]
    run = lines[starts[-1]:following[0] if following else len(lines)]
    console = [line for line in run if LINE.match(line) or line.startswith("        note:")]
    verdicts = [line for line in console if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1:
        print(f"FAIL: release excerpt: {len(verdicts)} verdict lines in the run of {args.name} in {args.console}")
        return 1
    console = console[:console.index(verdicts[0]) + 1]

    checks = json.load(open(args.report)).get("checks", {})
    text = [args.title, "", "check lines", ""]
    text += ["    " + line[:220] for line in console]
    for name in CHECKS:
        check = checks.get(name)
        if not check or not check.get("items"):
            print(f"FAIL: release excerpt: no items of the {name} check in {args.report}")
            return 1
        text += ["", f"{name}: {check['status']}, {len(check['items'])} items (report.json)", ""]
        text += [f"    {item['name']:32s} {item['status']:5s} {item.get('text', '')[:170]}" for item in check["items"]]
        text += [f"    note: {note}" for note in check.get("notes", [])]
    pathlib.Path(args.out).write_text("\n".join(text) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
