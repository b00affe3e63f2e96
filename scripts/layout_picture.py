"""Draws a PNG of a streamed layout with the kit's layer colours."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, 0)
view.load_layer_props(args.layers)
view.max_hier()
view.set_config("grid-visible", "false")

# SIZE
# The picture keeps the aspect of the top cell.
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"layout_picture: wrote {args.out}, {args.width} x {height} pixels")
