# ============================================================================
# fill_picture.py : picture of a window of the filled GDS
# ============================================================================
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--layers", nargs="+", required=True, help="LAYER/DATATYPE shown")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.lyp)

# Only the listed layers, drawn and fill alike
shown = {tuple(int(part) for part in text.split("/")) for text in args.layers}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    iterator.next()

view.max_hier()
x0, y0, x1, y1 = args.window
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = round(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.out, args.width, height)
