"""Spare cells of the final layout against the floorplan's plan: places, ties and reach."""

import argparse
import math
import pathlib
import re
import sys

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)|^sky130_ef_sc_hd__(fill|decap)|^sky130_sram")
failures = []


def check(condition, message):
    print(("PASS: " if condition else "FAIL: ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    sizes = {}
    outputs = {}
    inputs = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
                inputs[macro] = set()
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "DIRECTION" and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, inputs


def read_def(path):
    components = {}
    nets = {}
    section = None
    pending = ""
    component = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000
    connections = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            pending += line.strip() + " "
            if pending.rstrip().endswith(";"):
                match = component.match(pending)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
                pending = ""
        elif section == "nets":
            # Connections come first in a net's statement, ahead of its first '+'.
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                nets[net] = []
                connections = True
            if connections:
                head = stripped.split("+")[0].split(";")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((inst.replace("\\", ""), pin))
                if "+" in stripped or ";" in stripped:
                    connections = False
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=160.0, help="largest distance in um from a logic cell to a cluster")
    args = parser.parse_args()
    for path in [args.plan, args.layout, *args.lef]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL: spare cells: no file at {path}")
            return 1

    sizes, outputs, inputs = read_lef(args.lef)
    units, components, nets = read_def(args.layout)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net

    # places
    plan = {}
    clocks = {}
    for line in open(args.plan):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            print(f"FAIL: spare cells: unreadable plan line {line.strip()}")
            return 1
        name, master, x, y, orient = fields[:5]
        ties = dict(field.split("=", 1) for field in fields[5:] if "=" in field)
        plan[name] = (master, int(x), int(y), ORIENTS.get(orient, orient), ties)
        clocks.update({(name, pin): root.replace("\\", "") for pin, root in (field.split("@", 1) for field in fields[5:] if "@" in field)})
    check(len(plan) > 0, f"the plan holds {len(plan)} spare cells")
    missing = sorted(name for name in plan if name not in components)
    check(not missing, f"every planned spare cell is in the layout ({len(missing)} missing{', ' + missing[0] if missing else ''})")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in plan)
    check(not extra, f"the layout holds no spare cell outside the plan ({len(extra)}{', ' + extra[0] if extra else ''})")
    changed = []
    for name, (master, x, y, orient, _) in plan.items():
        if name in components:
            placed = components[name]
            if placed[0] != master or placed[1] != "FIXED" or (placed[2], placed[3], placed[4]) != (x, y, orient):
                changed.append(f"{name} is {placed[0]} {placed[1]} at ({placed[2]} {placed[3]}) {placed[4]}")
    check(not changed, f"every spare cell keeps its master, fixed place and orientation ({len(changed)} changed{', ' + changed[0] if changed else ''})")

    # ties
    # Each input stays on its cluster's tie net, each tie net reaches only its own cluster, and no
    # output drives a net.
    wrong = []
    for name, (master, _, _, _, ties) in plan.items():
        if name not in components:
            continue
        for pin, net in ties.items():
            if pins_of.get((name, pin)) != net:
                wrong.append(f"{name}/{pin} is on {pins_of.get((name, pin), 'no net')}, not {net}")
        for pin in outputs.get(master, ()):
            if (name, pin) in pins_of and not master.endswith("conb_1"):
                wrong.append(f"{name}/{pin} drives {pins_of[(name, pin)]}")
    tie_nets = {net for _, _, _, _, ties in plan.values() for net in ties.values()}
    for net in sorted(tie_nets):
        cluster = net.rsplit("_tie_", 1)[0] + "_"
        strangers = [f"{inst}/{pin}" for inst, pin in nets.get(net, []) if not inst.startswith(cluster)]
        if strangers:
            wrong.append(f"{net} reaches {strangers[0]}")
        if net not in nets:
            wrong.append(f"{net} is missing")
    check(not wrong, f"every spare input is tied within its cluster and every output is open ({len(wrong)} wrong{', ' + wrong[0] if wrong else ''})")

    # clocks
    # A spare flop's clock pin stays on the tree of the clock that the plan gives it, traced back
    # through the tree's buffers and delay cells to its clock gate or its port.
    driver_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                driver_of.setdefault(net, ("PIN", pin))
            elif inst in components and pin in outputs.get(components[inst][0], ()):
                driver_of[net] = (inst, pin)

    def root_of(net):
        for _ in range(64):
            inst, pin = driver_of.get(net, (None, None))
            if inst is None:
                return f"no driver of {net}"
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if "clkp_" in master:
                return inst
            signal_inputs = [name for name in inputs.get(master, ()) if name not in ("VPWR", "VGND", "VPB", "VNB")]
            if len(signal_inputs) != 1 or (inst, signal_inputs[0]) not in pins_of:
                return f"{inst} ({master})"
            net = pins_of[(inst, signal_inputs[0])]
        return f"a loop at {net}"

    strays = []
    for (name, pin), root in sorted(clocks.items()):
        if name not in components:
            continue
        net = pins_of.get((name, pin))
        found = root_of(net) if net else "no net"
        if found != root:
            strays.append(f"{name}/{pin} reaches {found}, not {root}")
    check(clocks and not strays, f"every spare flop is clocked by its planned tree ({len(clocks)} flops, {len(strays)} wrong{', ' + strays[0] if strays else ''})")

    # reach and area
    clusters = {}
    for name, (master, x, y, _, _) in plan.items():
        width, height = sizes.get(master, (0.0, 0.0))
        clusters.setdefault(name.split("_")[1], []).append((x / units + width / 2, y / units + height / 2))
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in clusters.values()]
    worst = (0.0, "")
    logic_area = 0.0
    for name, (master, _, x, y, _) in components.items():
        if name.startswith("spare_") or PHYSICAL.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        logic_area += width * height
        cx = x / units + width / 2
        cy = y / units + height / 2
        distance = min(math.hypot(cx - px, cy - py) for px, py in centres)
        if distance > worst[0]:
            worst = (distance, name)
    spare_area = sum(sizes.get(master, (0.0, 0.0))[0] * sizes.get(master, (0.0, 0.0))[1] for master, *_ in plan.values())
    check(worst[0] <= args.reach, f"every logic cell lies within {args.reach:.0f} um of a cluster (farthest {worst[0]:.1f} um, {worst[1]})")
    print(f"spare cells: {len(plan)} in {len(clusters)} clusters, {spare_area:.0f} um2, "
          f"{100 * spare_area / logic_area:.2f}% of the {logic_area:.0f} um2 of logic cells")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
