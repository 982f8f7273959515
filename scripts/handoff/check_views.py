#!/usr/bin/env python3

import argparse
import pathlib
import re
import statistics
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
CORNER = re.compile(r"_(n?\d+)C_(\d)v(\d+)$")
SIDE_LAYER = {"south": "met2", "north": "met2", "west": "met3", "east": "met3"}


def expected_side(name):
    if name.startswith("rx_") and not name.startswith("rx_rst_n"):
        return "south"
    if name.startswith("bm_in_"):
        return "west"
    if name.startswith("bm_out_"):
        return "east"
    return "north"


def netlist_ports(path):
    ports = {}
    for direction, high, low, name in PORT.findall(path.read_text()):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rectangles in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body):
            for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rectangles):
                shapes.append((layer, tuple(float(value) for value in box)))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "", shapes)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        for layer, rectangles in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", block.group(1)):
            obstructions[layer] = [tuple(float(value) for value in box)
                                   for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rectangles)]
    return text, (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, touches in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-3),
                                        ("south", y0 == 0), ("north", abs(y1 - height) < 1e-3)) if touches]
    return sides[0] if len(sides) == 1 else None


class Checks:
    def __init__(self):
        self.faults = []

    def expect(self, condition, text):
        if not condition:
            self.faults.append(text)
            print(f"FAIL: views: {text}")


def check_lef(checks, path, ports):
    text, size, pins, obstructions = read_lef(path)
    checks.expect(text.startswith("#") and "make views" in text.splitlines()[0], f"{path.name} does not name its make target first")
    checks.expect(re.search(r"^MACRO rae$", text, re.M) and "CLASS BLOCK ;" in text, f"{path.name} holds no block rae")
    if not size:
        checks.expect(False, f"{path.name} has no SIZE")
        return pins, None
    width, height = size
    for name, direction in ports.items():
        if name not in pins:
            checks.expect(False, f"port {name} has no pin in {path.name}")
            continue
        pin_direction, use, shapes = pins[name]
        checks.expect(pin_direction.lower() == direction, f"pin {name} is {pin_direction}, the netlist has {direction}")
        checks.expect(use == "SIGNAL", f"pin {name} is USE {use}")
        checks.expect(len(shapes) == 1, f"pin {name} has {len(shapes)} shapes")
        if len(shapes) != 1:
            continue
        layer, box = shapes[0]
        side = side_of(box, width, height)
        checks.expect(side == expected_side(name),
                      f"pin {name} lies on {f'the {side} edge' if side else 'no edge'}, not on the {expected_side(name)} edge")
        checks.expect(side is None or layer == SIDE_LAYER[side], f"pin {name} on the {side} edge is on {layer}")
    for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
        checks.expect(False, f"pin {name} of {path.name} is no port of the netlist")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        direction, pin_use, shapes = pins.get(name, ("", "", []))
        checks.expect(pin_use == use, f"{name} is not a {use.lower()} pin")
        checks.expect(shapes and all(layer == "met5" for layer, _ in shapes), f"{name} has shapes off met5 or none")
    for layer in ("met1", "met2", "met3", "met4"):
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3
                    for box in obstructions.get(layer, []))
        checks.expect(whole, f"{path.name} does not obstruct {layer} over the whole block")
    checks.expect("met5" not in obstructions, f"{path.name} obstructs met5, where the supply pins lie")
    return pins, size


def output_delay(path, outputs):
    text = path.read_text()
    values = []
    for name in outputs:
        body = re.search(r'pin\("' + re.escape(name) + r'"\) \{(.*?)\n    \}', text, re.S)
        if not body:
            continue
        for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\((.*?)\);", body.group(1), re.S):
            values += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
    return statistics.mean(values) if values else None


def arcs(text, name):
    body = re.search(r'pin\("' + re.escape(name) + r'"\) \{(.*?)\n    \}', text, re.S)
    return set(re.findall(r"timing_type : (\w+);", body.group(1))) if body else set()


def check_liberty(checks, paths, ports, mode, resets):
    delays = {}
    outputs = [name for name, direction in ports.items() if direction == "output"]
    for corner, path in paths:
        text = path.read_text()
        library = f"rae_{corner}" if mode == "func" else f"rae_{mode}_{corner}"
        first = text.splitlines()[0] if text else ""
        checks.expect(text.startswith("/*") and "make views" in first and f"mode {mode}" in first,
                      f"{path.name} does not name its make target and mode {mode} first")
        checks.expect(f"library ({library})" in text, f"{path.name} is not the library {library}")
        match = CORNER.search(corner)
        temperature = re.search(r"nom_temperature : (\S+);", text)
        voltage = re.search(r"nom_voltage : (\S+);", text)
        if match and temperature and voltage:
            expected_temperature = float(match.group(1).replace("n", "-"))
            expected_voltage = float(f"{match.group(2)}.{match.group(3)}")
            checks.expect(float(temperature.group(1)) == expected_temperature and float(voltage.group(1)) == expected_voltage,
                          f"{path.name} was timed at {temperature.group(1)} C and {voltage.group(1)} V")
        else:
            checks.expect(False, f"{path.name} gives no temperature and voltage, or {corner} names none")
        pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
        checks.expect(pins == set(ports), f"{path.name} has {len(pins)} pins for {len(ports)} ports")
        delays[corner] = output_delay(path, outputs)
        checks.expect(delays[corner] is not None, f"{path.name} has no clock-to-output arcs")
        clocks = re.findall(r'^\s*pin\("([^"]+)"\) \{\n[^}]*?clock : true;', text, re.M)
        checks.expect(clocks, f"{path.name} has no clock pin")
        for clock in clocks:
            missing = {"min_pulse_width", "minimum_period"} - arcs(text, clock)
            checks.expect(not missing, f"{path.name} gives {clock} no {' and no '.join(sorted(missing))}")
        # The resets act on the flops directly only in test_mode, where the synchronizers are bypassed.
        for reset in resets:
            found = arcs(text, reset) & {"recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
            if mode == "shift":
                checks.expect(any(kind.startswith("recovery") for kind in found), f"{path.name} has no recovery arc on {reset}")
                checks.expect(any(kind.startswith("removal") for kind in found), f"{path.name} has no removal arc on {reset}")
            else:
                checks.expect(not found, f"{path.name} has recovery or removal arcs on {reset} in mode {mode}")
    # With several corners loaded in one session every view would get the slow clock-to-output.
    ranked = [corner for corner, _ in paths]
    if all(delays.get(corner) for corner in ranked):
        checks.expect(all(delays[slower] > 1.05 * delays[faster] for slower, faster in zip(ranked, ranked[1:])),
                      f"clock-to-output of mode {mode} does not fall from corner to corner: " +
                      ", ".join(f"{corner} {delays[corner]:.3f} ns" for corner in ranked))
    return delays


def write_table(path, pins, size):
    width, height = size
    groups = {}
    for name, (_, use, shapes) in pins.items():
        if use != "SIGNAL" or len(shapes) != 1:
            continue
        layer, box = shapes[0]
        side = side_of(box, width, height)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        base, bit = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        groups.setdefault((side, base), []).append((int(bit) if bit else None, along, layer))
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows = []
    for (side, base), bits in sorted(groups.items(), key=lambda item: (order.get(item[0][0], 9), min(along for _, along, _ in item[1]))):
        if side == "south":
            continue
        bits.sort(key=lambda bit: (bit[0] is None, bit[0]))
        layer = bits[0][2]
        axis = "x" if side in ("north", "south") else "y"
        if bits[0][0] is None:
            rows.append((side, base, layer, f"{axis} = {bits[0][1]:.2f}", ""))
            continue
        low, high = bits[0], bits[-1]
        steps = {round(abs(second[1] - first[1]), 2) for first, second in zip(bits, bits[1:])}
        pitch = f"{steps.pop():.2f}" if len(steps) == 1 else ""
        rows.append((side, f"{base}[{high[0]}:{low[0]}]", layer,
                     f"{axis} = {low[1]:.2f} (bit {low[0]}) to {high[1]:.2f} (bit {high[0]})", pitch))
    header = ("Edge", "Pins", "Layer", "Position (um)", "Pitch (um)")
    text = rst_table(header, rows)

    # Each lane's pins in their order along the south edge, with runs of a bus joined.
    lanes = {}
    for name, (_, use, shapes) in pins.items():
        lane = re.fullmatch(r"rx_(?:data|frame|clk|servo)(\d)(?:\[\d+\])?", name)
        if use == "SIGNAL" and lane and len(shapes) == 1:
            box = shapes[0][1]
            lanes.setdefault(lane.group(1), []).append(((box[0] + box[2]) / 2, name))
    rows = []
    for lane, placed in sorted(lanes.items()):
        placed.sort()
        names = []
        for _, name in placed:
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            last = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", names[-1]) if names else None
            if bit and last and last.group(1) == bit.group(1) and int(last.group(3) or last.group(2)) - 1 == int(bit.group(2)):
                names[-1] = f"{bit.group(1)}[{last.group(2)}:{bit.group(2)}]"
            else:
                names.append(name)
        steps = {round(second[0] - first[0], 2) for first, second in zip(placed, placed[1:])}
        rows.append((lane, ", ".join(names), f"x = {placed[0][0]:.2f} to {placed[-1][0]:.2f}",
                     f"{steps.pop():.2f}" if len(steps) == 1 else ""))
    text += "\n" + rst_table(("Lane", "Pins, west to east", "Position (um)", "Pitch (um)"), rows)
    pathlib.Path(path).write_text(text)


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate([header] + rows):
        lines.append(" ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE of mode func, slowest first")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="CORNER=FILE of mode shift, slowest first")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"FAIL: views: no netlist at {netlist}")
    ports = netlist_ports(netlist)
    if not ports:
        sys.exit(f"FAIL: views: {netlist} has no ports")
    checks = Checks()
    lef = pathlib.Path(args.lef)
    models = {mode: [(item.split("=", 1)[0], pathlib.Path(item.split("=", 1)[1])) for item in items]
              for mode, items in (("func", args.liberty), ("shift", args.shift_liberty))}
    for path in [lef] + [path for paths in models.values() for _, path in paths]:
        if not path.is_file():
            sys.exit(f"FAIL: views: no view at {path}")
    pins, size = check_lef(checks, lef, ports)
    delays = {mode: check_liberty(checks, paths, ports, mode, args.resets) for mode, paths in models.items()}
    if checks.faults:
        sys.exit(f"FAIL: views: {len(checks.faults)} faults")
    if args.table:
        write_table(args.table, pins, size)
    print(f"PASS: views: {len(ports)} signal pins on their edges and layers, supply pins on met5, met1 to met4 "
          f"obstructed; pulse width and period on every clock pin; recovery and removal on {len(args.resets)} resets "
          f"in mode shift alone; clock-to-output " +
          "; ".join(f"{mode} " + ", ".join(f"{corner} {delays[mode][corner]:.3f} ns" for corner, _ in paths)
                    for mode, paths in models.items()))


if __name__ == "__main__":
    main()
