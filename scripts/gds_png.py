#!/usr/bin/env python3
# Picture of a GDS with its full hierarchy: gds_png.py GDS PICTURE

import sys
from pathlib import Path

import klayout.lay as lay

# TopMetal1 and TopMetal2 carry only the supply grid, which would cover the rest
HIDDEN_LAYERS = (126, 134)

if len(sys.argv) != 3:
    sys.exit("usage: gds_png.py GDS PICTURE")
gds = Path(sys.argv[1])
picture = Path(sys.argv[2])
if not gds.is_file():
    sys.exit(f"gds_png: {gds} is missing")

view = lay.LayoutView()
view.load_layout(str(gds), True)
view.max_hier()
view.zoom_fit()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    if properties.source_layer in HIDDEN_LAYERS:
        properties.visible = False
        view.set_layer_properties(layers, properties)
    layers.next()

picture.unlink(missing_ok=True)
view.save_image(str(picture), 1600, 1240)
if not picture.is_file():
    sys.exit(f"gds_png: no picture written for {gds}")
print(f"gds_png: {picture}")
