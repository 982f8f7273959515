"""Excerpt of a metal-only trial: the flow's trial lines, the slack of the changed paths on
placement estimates, the clock wire of the spare flop's leaf, the equivalence verdict, the
sign-off's frozen and structure checks, its slack at both grades, and the clone's clock arrival."""

import argparse
import json
import pathlib
import sys

SLACK_LABELS = [
    "setup through the inverter pair",
    "hold through the inverter pair",
    "setup into the clone's D",
    "hold into the clone's D",
    "setup from the clone's Q",
    "hold from the clone's Q",
]


def console_lines(path):
    console = pathlib.Path(path).read_text().splitlines()
    start = [index for index, line in enumerate(console) if line.startswith("signoff ")]
    return ["    " + line[:200] for line in console[start[0]:]] if start else []


def slack_table(report, grade):
    figures = report.get("figures", {})
    rows = []
    for mode in ("func", "shift"):
        for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"):
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                return []
            rows.append(f"    {grade:7s} {mode:5s} {corner:12s} {setup:8.3f} {hold:8.3f}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the trial's flow log")
    parser.add_argument("--signoff", required=True, help="the sign-off's console output at 80 MHz")
    parser.add_argument("--report", required=True, help="the sign-off's report.json at 80 MHz")
    parser.add_argument("--signoff-100", required=True, help="the sign-off's console output at 100 MHz")
    parser.add_argument("--report-100", required=True, help="the sign-off's report.json at 100 MHz")
    parser.add_argument("--clock-wire", required=True, help="the comparison of the leaf's wire")
    parser.add_argument("--clone", nargs="+", required=True, help="the clone's arrival and slack logs, one a corner")
    parser.add_argument("--equivalence", nargs=2, required=True,
                        help="the results of the final netlist against the RTL and of the trial's against the final one")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    inputs = [args.log, args.signoff, args.report, args.signoff_100, args.report_100, args.clock_wire] \
        + args.equivalence + args.clone
    for path in inputs:
        if not pathlib.Path(path).is_file():
            print(f"FAIL: trial excerpt: no file at {path}")
            return 1

    log = pathlib.Path(args.log).read_text().splitlines()
    trial = [line for line in log if "FLW-098" in line or "FLW-099" in line or "Number of violations =" in line
             or "ANT-000" in line]
    slacks = [line.strip() for line in log if "slack (" in line]
    report = json.loads(pathlib.Path(args.report).read_text())
    report_100 = json.loads(pathlib.Path(args.report_100).read_text())
    checks = report.get("checks", {})
    wire = [line for line in pathlib.Path(args.clock_wire).read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
    verdict = []
    for label, path in zip(("final netlist against the RTL", "trial netlist against the final one"), args.equivalence):
        verdict += [f"{label}: {line}" for line in pathlib.Path(path).read_text().splitlines() if line.strip()]
    arrivals = []
    for path in args.clone:
        arrivals += [line for line in pathlib.Path(path).read_text().splitlines()
                     if "clone minus register" in line or ", setup slack" in line]
    table = slack_table(report, "80 MHz") + slack_table(report_100, "100 MHz")
    sections = [trial, slacks, console_lines(args.signoff), console_lines(args.signoff_100), wire, verdict, arrivals]
    if (not all(sections) or len(slacks) != len(SLACK_LABELS) or "frozen" not in checks
            or len(verdict) != 2 or len(arrivals) != 3 * len(args.clone) or len(table) != 12):
        print("FAIL: trial excerpt: a log, a console output or a report lacks a section")
        return 1

    lines = [args.title, ""]
    lines += ["    " + line for line in trial]
    lines += ["", "worst slack of the changed paths, on placement estimates at the flow's 100 MHz grade", ""]
    lines += [f"    {slack:20s} {label}" for slack, label in zip(slacks, SLACK_LABELS)]
    lines += ["", "the clone's clock leaf against the final layout (DEF)", ""]
    lines += ["    " + line for line in wire]
    lines += ["", "equivalence with the RTL, in two steps", ""]
    lines += ["    " + line for line in verdict]
    lines += ["", "the sign-off's console output at 80 MHz", ""]
    lines += console_lines(args.signoff)
    lines += ["", "the sign-off's console output at 100 MHz", ""]
    lines += console_lines(args.signoff_100)
    lines += ["", "frozen items and figures (report.json, 80 MHz)", ""]
    frozen = checks["frozen"]
    lines += [f"    {item['name']:12s} {item['status']}  {item.get('text', '')[:300]}" for item in frozen.get("items", [])]
    lines.append("    " + ", ".join(f"{name} {figure['value']}" for name, figure in frozen.get("figures", {}).items()))
    lines += ["", "worst setup and hold slack (ns) by grade, mode and corner (report.json)", ""]
    lines += [f"    {'grade':7s} {'mode':5s} {'corner':12s} {'setup':>8s} {'hold':>8s}"] + table
    lines += ["", "the clone's clock arrival against its register's, and the clone's worst slack, on the sign-off's", "extraction of the trial at each corner, at 100 MHz", ""]
    lines += ["    " + line for line in arrivals]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
