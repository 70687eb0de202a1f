# Layout picture from a DEF, drawn by KLayout
# Run: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd lefs=A.lef,B.lef -rd png=OUT.png -rd width=800

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

# load the placed design
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()

# draw it at the given width, height by aspect
box = view.active_cellview().cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
print(f"layout_picture: wrote {png} ({width} x {height})")
