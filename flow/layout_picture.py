# Layout picture
#
# Run as: klayout -zz -r flow/layout_picture.py -rd gds_file=G -rd layer_file=P -rd output=PNG -rd size=1000

import sys

import klayout.db as db
import klayout.lay as lay

for name in ("gds_file", "layer_file", "output", "size"):
    if name not in globals():
        print(f"layout_picture: FAIL missing -rd {name}")
        sys.exit(1)

# Draw the top cell with the kit's layer colours, cells shown to their shapes
view = lay.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(output, int(size), int(size))
print(f"layout_picture: wrote {output}")
