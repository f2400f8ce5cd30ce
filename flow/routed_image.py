#!/usr/bin/env python3
# ----------------------------------------------------------------------
# routed_image.py    Picture of the routed layout's metal layers
# ----------------------------------------------------------------------

import argparse
import os
import sys

try:
    import klayout.lay as lay
except ImportError:
    # KLayout's module lives in the interpreter that PYTHON_EXE names
    os.execv(os.environ["PYTHON_EXE"], [os.environ["PYTHON_EXE"], __file__, *sys.argv[1:]])

# GDS layer numbers of M2 to M7 and their colours
METALS = {
    20: 0x3050A0,
    30: 0x30A050,
    40: 0xD0A020,
    50: 0xD04040,
    60: 0xA040D0,
    70: 0x40D0D0,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        color = METALS.get(properties.source_layer) if properties.source_datatype == 0 else None
        properties.visible = color is not None
        if color is not None:
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = 0
        view.set_layer_properties(layer, properties)
        layer.next()

    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.png, args.width, args.width // 2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
