# Layout picture of a DEF

import sys

import klayout.db as db
import klayout.lay as lay

flow_home, def_path, png_path = sys.argv[1:4]

# read the DEF with the technology, cell and macro LEFs
lef_dir = f"{flow_home}/platforms/asap7/lef"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeregfile_32x46.lef",
]
options.lefdef_config.read_lef_with_def = False
print(f"layout_picture: reading {def_path}")

# draw every level, without the top power straps (M8, M9 and their vias), which
# cover two thirds of the block and hide the cells and signal wires below
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
hidden = ("M8", "M9", "V7", "V8", "V9", "Pad")
it = view.begin_layers()
while not it.at_end():
    props = it.current()
    if props.source_name.split(".")[0] in hidden or props.name.split(".")[0] in hidden:
        props.visible = False
    it.next()
view.save_image(png_path, 900, 580)
print(f"layout_picture: wrote {png_path}")
