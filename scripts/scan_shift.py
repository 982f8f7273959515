#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUTS = {"Q", "Q_N", "X", "Y"}
CHAINS = 16


def fail(message):
    print(f"FAIL: scan shift: {message}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    driver = {}
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin in OUTPUTS & pins.keys():
            driver[pins[pin]] = (name, pin)
    return cells, driver


# Each chain is followed from its scan_out back to its scan_in, through the buffers and inverters
# between its cells.
def trace(chain, cells, driver):
    net = f"scan_out[{chain}]"
    members = []
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if re.fullmatch(r"scan_in\[\d+\]", net):
            fail(f"chain {chain} starts at {net}")
        if net not in driver:
            fail(f"chain {chain} is cut at net {net}, which nothing drives")
        name, pin = driver[net]
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            if name in seen:
                fail(f"chain {chain} runs in a loop through {name}")
            seen.add(name)
            members.append(name)
            inverted ^= pin == "Q_N"
            net = pins.get("SCD", "")
        elif BUFFER.match(cell):
            net = pins.get("A", "")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pins.get("A", "")
        else:
            fail(f"chain {chain} is cut at {cell} {name}, which drives net {net}")
    return members[::-1], inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="the macros' models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sources", required=True, help="the source list to write")
    parser.add_argument("--minutes", type=float, default=20)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command given")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")

    # chains
    start = time.monotonic()
    cells, driver = read_netlist(netlist)
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    plain_flops = sorted(name for name, (cell, _) in cells.items() if PLAIN_FLOP.match(cell))
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan input, {plain_flops[0]} among them")
    chains = [trace(chain, cells, driver) for chain in range(CHAINS)]
    owner = {}
    for chain, (members, _) in enumerate(chains):
        for name in members:
            if name in owner:
                fail(f"{name} lies on chains {owner[name]} and {chain}")
            owner[name] = chain
    stranded = sorted(scan_flops - owner.keys())
    if stranded:
        fail(f"{len(stranded)} scan flops lie on no chain, {stranded[0]} among them")
    chained_spares = sorted(spare_flops & owner.keys())
    if chained_spares:
        fail(f"{len(chained_spares)} spare flops lie on a chain, {chained_spares[0]} among them")
    seconds = time.monotonic() - start
    print(f"{len(cells)} cells, {len(scan_flops)} scan flops in {CHAINS} chains, traced in {seconds:.1f} s")
    print(f"{len(spare_flops)} spare flops on no chain")
    print("chain lengths:", " ".join(str(len(members)) for members, _ in chains))
    for chain, (members, inverted) in enumerate(chains):
        if inverted:
            print(f"chain {chain} inverts its data")
    plusargs = [f"+length{chain}={len(members)}" for chain, (members, _) in enumerate(chains)]
    plusargs += [f"+inverted{chain}={int(inverted)}" for chain, (_, inverted) in enumerate(chains)]

    # simulation
    cell_models = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = pathlib.Path(args.sources)
    sources.parent.mkdir(parents=True, exist_ok=True)
    sources.write_text("\n".join([args.bench, str(netlist), *args.models, str(cell_models / "primitives.v"),
                                  str(cell_models / "sky130_fd_sc_hd.v")]) + "\n")
    start = time.monotonic()
    simulation_log = work / "simulation.log"
    try:
        done = subprocess.run([*command, *plusargs], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace", timeout=args.minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"the simulation did not end within {args.minutes} minutes")
    simulation_log.write_text(done.stdout)
    lines = done.stdout.splitlines()
    for line in lines:
        if line.startswith("mismatch"):
            print(line)
    print(f"simulated in {time.monotonic() - start:.0f} s; log in {simulation_log}")
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL):", line)]
    verdict = verdicts[-1] if verdicts else ""
    if verdict.startswith("FAIL"):
        print(verdict)
        sys.exit(1)
    if done.returncode or not verdict.startswith("PASS"):
        fail(f"no verdict from the simulation (exit {done.returncode}, see {simulation_log})")
    print(verdict)


if __name__ == "__main__":
    main()
