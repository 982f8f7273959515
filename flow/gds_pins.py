import sys

import pya

# Runs in KLayout: klayout -zz -r gds_pins.py -rd gds=FILE -rd top=CELL
# The flow streams the block's pin shapes on the pin datatype (16) alone. A copy on the drawing
# datatype (20) lets the wires of the next level, which end on the pins, join the block's metal.
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"no cell {top} in {gds}")
    sys.exit(1)

copied = 0
for number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in cell.shapes(pin).each():
        cell.shapes(drawing).insert(shape)
        copied += 1

if copied == 0:
    print(f"no pin shapes in {top}")
    sys.exit(1)
layout.write(gds)
print(f"copied {copied} pin shapes of {top} to datatype 20")
