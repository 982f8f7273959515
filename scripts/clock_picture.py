import os
import re
import sys
from collections import deque

import pya

# Runs in KLayout: klayout -zz -r clock_picture.py -rd def=FILE -rd lefs="FILES" -rd out=PNG
# (-rd width=PIXELS, -rd branch=REGEX). QT_QPA_PLATFORM=offscreen serves without a display.
def_file = globals().get("def")
lef_files = globals().get("lefs", "").split()
out_file = globals().get("out")
width = int(globals().get("width", "1200"))
branch = re.compile(globals().get("branch", r"^(bank_clock_|clock_delay_bank_)"))

if not def_file or not out_file or not os.path.exists(def_file):
    print(f"FAIL: no DEF to draw ({def_file})")
    sys.exit(1)
for lef in lef_files:
    if not os.path.exists(lef):
        print(f"FAIL: no LEF to read ({lef})")
        sys.exit(1)

# cell sizes, wire widths and macro clock pins
sizes = {}
wire_widths = {}
clock_pins = {}
for lef in lef_files:
    macro = None
    layer = None
    pin = None
    with open(lef) as file:
        for line in file:
            found = re.match(r"LAYER\s+(\S+)\s*$", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if found and layer and layer not in wire_widths:
                wire_widths[layer] = float(found.group(1))
            if layer and line.startswith(f"END {layer}"):
                layer = None
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
            found = re.match(r"\s*PIN\s+(clk\d*)\s*$", line)
            if found and macro:
                pin = found.group(1)
            found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if found and pin and (macro, pin) not in clock_pins:
                clock_pins[(macro, pin)] = pya.DBox(*(float(value) for value in found.groups()))
            if re.match(r"\s*END\s+clk", line):
                pin = None

orientations = {
    "N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}

output_pins = {"X", "Y", "GCLK", "Q"}
clock_name = re.compile(r"^(clknet_|bank_clock_|core_clk)")
clock_cell = re.compile(r"^(clkbuf_|core_clk_|clock_delay_|bank_clock_)")

units = 1000.0
die = None
rules = {}
rule = None
placements = {}
macros = []
nets = {}
driven = {}
section = None
complete = False


def is_clock(net):
    if net["use"] == "CLOCK" or clock_name.match(net["name"]) or branch.search(net["name"]):
        return True
    driver = net["driver"]
    if not driver or driver[0] == "PIN":
        return False
    return driver[1] == "GCLK" or bool(clock_cell.match(driver[0]) or branch.search(driver[0]))


def read_net(net, tokens, index):
    while index < len(tokens):
        token = tokens[index]
        state = net["state"]
        if token == ";":
            return "done"
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword == "USE":
                net["use"] = tokens[index]
                index += 1
            elif keyword == "NONDEFAULTRULE":
                net["rule"] = tokens[index]
                index += 1
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if not is_clock(net):
                    return "skip"
                net["state"] = "layer"
            else:
                net["state"] = "other"
            continue
        if state == "pins" and token == "(":
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance == "PIN":
                net["driver"] = ("PIN", pin)
            elif pin in output_pins and net["driver"] is None:
                net["driver"] = (instance, pin)
            else:
                net["sinks"].append((instance, pin))
            index = tokens.index(")", index) + 1
            continue
        if state in ("layer", "points") and token == "NEW":
            net["state"] = "layer"
        elif state == "layer":
            net["layer"] = token
            net["taper"] = False
            net["last"] = None
            net["state"] = "points"
        elif state == "points":
            if token in ("(", "RECT"):
                closing = tokens.index(")", index)
                if token == "(":
                    last = net["last"]
                    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                    if last is not None and (x, y) != last:
                        net["wires"].append((net["layer"], net["taper"], last, (x, y)))
                    net["last"] = (x, y)
                index = closing + 1
                continue
            if token == "VIRTUAL":
                net["last"] = None
            elif token == "TAPER":
                net["taper"] = True
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
        index += 1
    return None


# one pass over the DEF
# Only the clock nets keep their pins and wires. Every other net is skipped up to its closing
# semicolon, so that a routed DEF of 150 MB is read in about 15 s.
with open(def_file) as file:
    net = None
    skipping = False
    for line in file:
        if section == "nets":
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END":
                section = None
                continue
            index = 0
            if tokens[0] == "-":
                net = {"name": tokens[1], "driver": None, "sinks": [], "use": None, "rule": None,
                       "wires": [], "state": "pins", "layer": None, "taper": False, "last": None}
                index = 2
            if net is None:
                continue
            result = read_net(net, tokens, index)
            if result == "skip":
                skipping = not line.rstrip().endswith(";")
                net = None
            elif result == "done":
                if is_clock(net):
                    for key in ("state", "layer", "taper", "last"):
                        del net[key]
                    nets[net["name"]] = net
                    driver = net["driver"]
                    if driver:
                        key = "PIN " + driver[1] if driver[0] == "PIN" else driver[0]
                        driven.setdefault(key, []).append(net["name"])
                net = None
            continue

        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = pya.DBox(*(int(value) / units for value in found.groups()))
        if line.startswith("NONDEFAULTRULES"):
            section = "rules"
            continue
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            complete = complete or line.startswith("END DESIGN")
            continue
        if section == "rules":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                rule = rules.setdefault(found.group(1), {})
            found = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
            if found and rule is not None:
                rule[found.group(1)] = int(found.group(2)) / units
        if section != "components":
            continue
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orient = found.groups()
        if re.search(r"(tapvpwrvgnd|fill|decap)", master):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        placements[name] = (master, x, y, orient)
        if master.startswith("sky130_sram"):
            macros.append(pya.DBox(x, y, x + w, y + h))

if die is None or not placements:
    print(f"FAIL: no placed cells in {def_file}")
    sys.exit(1)
if not complete:
    print(f"FAIL: {def_file} ends before END DESIGN")
    sys.exit(1)
if not macros:
    print(f"FAIL: no SRAM macros placed in {def_file} with the LEFs given")
    sys.exit(1)

# classes down the tree from the core_clk port
# The class of a net is that of its driver, and a cell takes the class of its input net unless
# its name starts a class of its own.
gate = re.compile(r"^g_engine\\\[(\d+)\\\]\.u_gate\.u_cell$")
gate_driver = re.compile(r"^core_clk_gate_driver_(\d+)$")
tap = re.compile(r"^core_clk_tap_")


def class_of(instance, above):
    if branch.search(instance):
        return "branch"
    found = gate.match(instance) or gate_driver.match(instance)
    if found:
        return f"engine {found.group(1)}"
    if tap.match(instance):
        return "tap"
    return above


net_class = {}
cell_class = {}
queue = deque()
for name in driven.get("PIN core_clk", []):
    net_class[name] = "trunk"
    queue.append(name)
while queue:
    name = queue.popleft()
    for instance, pin in nets[name]["sinks"]:
        if instance in cell_class or instance not in driven:
            continue
        cell_class[instance] = class_of(instance, net_class[name])
        for below in driven[instance]:
            if below not in net_class:
                net_class[below] = "branch" if branch.search(below) else cell_class[instance]
                queue.append(below)

styles = [
    ("faint", 0xd8d8e8, 1),
    ("tap", 0x909090, 1),
    ("engine 0", 0xe04040, 1),
    ("engine 1", 0xe09020, 1),
    ("engine 2", 0x40a040, 1),
    ("engine 3", 0x2080e0, 1),
    ("trunk", 0x000000, 2),
    ("branch", 0xe000c8, 4),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
wire_layers = {}
cell_layers = {}
for number, (name, color, line) in enumerate(styles):
    wire_layers[name] = layout.layer(number + 1, 0)
    cell_layers[name] = layout.layer(number + 1, 1)

top.shapes(die_layer).insert(die)
for box in macros:
    top.shapes(macro_layer).insert(box)

# wires
drawn = 0
for name, net in nets.items():
    group = net_class.get(name, "faint")
    widths = {} if net["rule"] is None else rules.get(net["rule"], {})
    shapes = top.shapes(wire_layers[group])
    for layer, taper, start, end in net["wires"]:
        wire = wire_widths.get(layer, 0.14)
        if not taper:
            wire = widths.get(layer, wire)
        points = [pya.DPoint(start[0] / units, start[1] / units),
                  pya.DPoint(end[0] / units, end[1] / units)]
        shapes.insert(pya.DPath(points, wire, wire / 2, wire / 2))
    if net["wires"] and group != "faint":
        drawn += 1

if drawn == 0:
    print(f"FAIL: no routed clock net of core_clk in {def_file}")
    sys.exit(1)

# clock cells, and the macro clock pins in the class of their nets
# Cells are drawn at least 6 um across, because most clock buffers are under 3 pixels wide.
cells = 0
for instance, group in cell_class.items():
    if instance not in placements:
        continue
    master, x, y, orient = placements[instance]
    if master.startswith("sky130_sram"):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.DBox(x, y, x + w, y + h)
    grow = max(0.0, (6.0 - box.width()) / 2), max(0.0, (6.0 - box.height()) / 2)
    top.shapes(cell_layers[group]).insert(box.enlarged(*grow))
    cells += 1

# spare cells
# A spare flop is drawn 12 um across in the class of its clock net, and framed, so that its leaf
# wire shows where it joins the tree. A flop on buf_clk or an rx_clk tree is drawn faint.
spare_layer = layout.layer(102, 0)
frame_layer = layout.layer(103, 0)
clock_of = {}
for name, net in nets.items():
    for instance, pin in net["sinks"]:
        if instance.startswith("spare_") and pin == "CLK":
            clock_of[instance] = name
spares = 0
spare_flops = 0
for instance, (master, x, y, orient) in placements.items():
    if not instance.startswith("spare_"):
        continue
    w, h = sizes[master]
    box = pya.DBox(x, y, x + w, y + h)
    spares += 1
    if instance in clock_of:
        marker = pya.DBox(box.center(), box.center()).enlarged(6, 6)
        top.shapes(cell_layers[net_class.get(clock_of[instance], "faint")]).insert(marker)
        top.shapes(frame_layer).insert(marker)
        spare_flops += 1
    else:
        top.shapes(spare_layer).insert(box.enlarged(max(0.0, (6.0 - w) / 2), max(0.0, (6.0 - h) / 2)))

pins = 0
for name, group in net_class.items():
    for instance, pin in nets[name]["sinks"]:
        placed = placements.get(instance)
        if not placed or (placed[0], pin) not in clock_pins:
            continue
        master, x, y, orient = placed
        turned = pya.DTrans(orientations.get(orient, pya.DTrans.R0), 0, 0)
        outline = turned * pya.DBox(0, 0, *sizes[master])
        place = pya.DTrans(x - outline.left, y - outline.bottom)
        centre = (place * turned * clock_pins[(master, pin)]).center()
        top.shapes(cell_layers[group]).insert(pya.DBox(centre, centre).enlarged(8, 8))
        pins += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(source, fill, frame, line, dither=0):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


show("100/0", 0xffffff, 0x000000, 1, 1)
show("101/0", 0xc8c8d0, 0xc8c8d0, 0)
show("102/0", 0xc0a000, 0xc0a000, 1)
for number, (name, color, line) in enumerate(styles):
    show(f"{number + 1}/0", color, color, line)
    show(f"{number + 1}/1", color, color, 1)

show("103/0", 0xffffff, 0x000000, 1, 1)

box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(5, 5))
view.max_hier()
view.save_image(out_file, width, height)
if not os.path.exists(out_file) or os.path.getsize(out_file) == 0:
    print(f"FAIL: no picture written to {out_file}")
    sys.exit(1)
tally = {}
for group in net_class.values():
    tally[group] = tally.get(group, 0) + 1
summary = ", ".join(f"{group} {tally[group]}" for group, color, line in styles if group in tally)
others = len(nets) - len(net_class)
print(f"wrote {out_file}, {width} x {height} pixels, {drawn} routed core_clk nets ({summary}), "
      f"{cells} clock cells, {pins} macro clock pins, {others} other clock nets, {spares} spare cells, {spare_flops} of them flops on a clock")
