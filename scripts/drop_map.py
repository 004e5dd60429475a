"""Draws the static drop of both rails from sign-off's voltage files (klayout -zz -r, with -rd ir=, out=)."""
import csv
import os

import pya

SUPPLY = 0.7
BIN = 3.0
LIMIT_PCT = 3.0
BANDS = 12

# blue at no drop through green and yellow to red at the 3% limit
palette = []
for band in range(BANDS):
    share = band / (BANDS - 1)
    red = int(255 * min(1.0, 2 * share))
    green = int(255 * min(1.0, 2 * (1 - share)))
    blue = int(255 * max(0.0, 1 - 3 * share))
    palette.append((red << 16) | (green << 8) | blue)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("drop")
band_layers = [layout.layer(band + 1, 0) for band in range(BANDS)]
frame_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

offset = 0.0
worst = {}
for rail in ("VDD", "VSS"):
    path = os.path.join(ir, f"{rail}.voltage.csv")  # noqa: F821  (set by klayout -rd)
    if not os.path.exists(path):
        raise SystemExit(f"drop map: {path} does not exist")
    bins = {}
    width = height = 0.0
    with open(path) as listing:
        for row in csv.DictReader(listing):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = voltage if rail == "VSS" else SUPPLY - voltage
            key = (int(x // BIN), int(y // BIN))
            bins[key] = max(bins.get(key, 0.0), drop)
            width = max(width, x)
            height = max(height, y)
    if not bins:
        raise SystemExit(f"drop map: {path} has no points")
    worst[rail] = max(bins.values())
    for (column, row), drop in bins.items():
        percent = 100.0 * drop / SUPPLY
        band = min(BANDS - 1, int(percent / LIMIT_PCT * (BANDS - 1) + 0.5))
        box = pya.DBox(offset + column * BIN, row * BIN, offset + (column + 1) * BIN, (row + 1) * BIN)
        top.shapes(band_layers[band]).insert(box)
    top.shapes(frame_layer).insert(pya.DPath([pya.DPoint(offset, 0), pya.DPoint(offset + width, 0),
                                              pya.DPoint(offset + width, height), pya.DPoint(offset, height),
                                              pya.DPoint(offset, 0)], 0.6))
    label = f"{rail} worst {100.0 * worst[rail] / SUPPLY:.2f}%"
    text = pya.DText(label, pya.DTrans(pya.DVector(offset + 2, height + 4)))
    text.size = 10.0
    top.shapes(text_layer).insert(text)
    offset += width + 20.0

legend = pya.DText(f"largest drop in each {BIN:.0f} um square, blue at 0 to red at {LIMIT_PCT:.0f}% or more", pya.DTrans(pya.DVector(0, -14)))
legend.size = 8.0
top.shapes(text_layer).insert(legend)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "10")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for band, layer in enumerate(band_layers):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{band + 1}/0@1"
    properties.fill_color = palette[band]
    properties.frame_color = palette[band]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((100, 0x000000), (101, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.text_color = colour
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 620)  # noqa: F821
print(" ".join(f"{rail} {100.0 * drop / SUPPLY:.2f}%" for rail, drop in worst.items()))
