import os
import re
import sys

import pya

# Runs in KLayout: klayout -zz -r layout_picture.py -rd def=FILE -rd lefs="FILES" -rd out=PNG
# (-rd width=PIXELS). QT_QPA_PLATFORM=offscreen serves without a display. Cells are drawn as
# boxes coloured by the part of the design that they belong to, over the die and the macros.
def_file = globals().get("def")
lef_files = globals().get("lefs", "").split()
out_file = globals().get("out")
width = int(globals().get("width", "1200"))

if not def_file or not out_file or not os.path.exists(def_file):
    print(f"FAIL: no DEF to draw ({def_file})")
    sys.exit(1)

sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as file:
        for line in file:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

groups = [
    ("macro", r"", 0x9090a0),
    ("engine 0", r"^g_engine\\\[0\\\]", 0xe04040),
    ("engine 1", r"^g_engine\\\[1\\\]", 0xe09020),
    ("engine 2", r"^g_engine\\\[2\\\]", 0x40a040),
    ("engine 3", r"^g_engine\\\[3\\\]", 0x2080e0),
    ("lanes", r"^g_lane", 0xa040c0),
    ("pass-through", r"^u_bm_pass", 0x20b0b0),
    ("clock tree", r"^(clkbuf|clkload|sram_clock|bank_clock|clock_delay)", 0x000000),
    ("spare cells", r"^spare_", 0xc0a000),
    ("other cells", r"", 0xb0b0b0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, pattern, color) in enumerate(groups)}
die_layer = layout.layer(100, 0)

units = 1000.0
section = None
placed = 0
with open(def_file) as file:
    for line in file:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            x1, y1, x2, y2 = (int(value) / units for value in found.groups())
            top.shapes(die_layer).insert(pya.DBox(x1, y1, x2, y2))
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            break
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
        if master.startswith("sky130_sram"):
            group = "macro"
        else:
            group = "other cells"
            for candidate, pattern, color in groups[1:-1]:
                if re.search(pattern, name):
                    group = candidate
                    break
        # Spare cells are drawn at least 6 um across, so that their clusters show.
        box = pya.DBox(x, y, x + w, y + h)
        if group == "spare cells":
            box = box.enlarged(max(0.0, (6.0 - w) / 2), max(0.0, (6.0 - h) / 2))
        top.shapes(layers[group]).insert(box)
        placed += 1

if placed == 0:
    print(f"FAIL: no placed cells in {def_file}")
    sys.exit(1)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
die = pya.LayerPropertiesNode()
die.source = "100/0"
die.frame_color = 0x000000
die.fill_color = 0xffffff
die.dither_pattern = 1
die.width = 1
view.insert_layer(view.end_layers(), die)
for number, (name, pattern, color) in enumerate(groups):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(5, 5))
view.max_hier()
view.save_image(out_file, width, height)
if not os.path.exists(out_file) or os.path.getsize(out_file) == 0:
    print(f"FAIL: no picture written to {out_file}")
    sys.exit(1)
print(f"wrote {out_file}, {width} x {height} pixels, {placed} cells of {box.width():.0f} x {box.height():.0f} um")
