import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('png')
parser.add_argument('--lef', action='append', required=True)
parser.add_argument('--layers', nargs='+', default=['M1', 'M2', 'M3', 'M4'])
parser.add_argument('--width', type=int, default=900)
parser.add_argument('--height', type=int, default=420)
args = parser.parse_args()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
if layout.top_cell() is None:
    raise SystemExit('layout_picture: nothing read from %s' % args.def_file)

view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('text-visible', 'false')
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = layout.top_cell()
view.add_missing_layers()

# only the chosen layers
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    words = properties.source.split()
    properties.visible = bool(words) and words[0] in args.layers
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
view.max_hier()
view.save_image(args.png, args.width, args.height)
print('layout_picture: wrote %s' % args.png)
