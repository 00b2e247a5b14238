# GDS of a routed DEF with the kit's cell layouts, and a small picture of it
# (klayout -zz -r flow/gds.py -rd design=DEF -rd gds=GDS -rd picture=PNG -rd platform=FOLDER)

import glob
import os

import pya

platform = os.path.abspath(platform)
def_path = os.path.abspath(design)
gds_path = os.path.abspath(gds)
picture_path = os.path.abspath(picture)

# Technology
# The platform's .lyt gives the layer map and reader settings. Its LEF paths
# are relative, so the LEFs are named here in full, and the DEF is read from
# its own folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_folder = os.path.join(platform, "lef")
technology_lef = os.path.join(lef_folder, "asap7_tech_1x_201209.lef")
cell_lefs = sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
# Only the macros that the design holds, so that a layout without revision
# D's memories reads the same files as before
with open(def_path) as def_file:
    def_text = def_file.read()
macro_names = ("fakeram7_64x256", "fakeram7_256x32", "fakeram7_64x21", "fakeram7_256x34")
macro_lefs = [os.path.join(lef_folder, name + ".lef") for name in macro_names if f" {name} " in def_text]
config.lef_files = [technology_lef] + cell_lefs + macro_lefs
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cell layouts
# Standard cells come from the kit's GDS in place of their LEF views. A macro
# with a GDS in the platform gets it too; the fakeram macros have none.
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_layouts += sorted(glob.glob(os.path.join(platform, "gds", "fakeram*.gds")))
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0
options.lefdef_config = config

os.chdir(os.path.dirname(def_path))
layout = pya.Layout()
layout.read(os.path.basename(def_path), options)
top = layout.top_cell()

# Macros without a layout
# Their cells come out empty and take only the outline and pin names of their
# LEF, so that the macros stay black boxes. Drawn as metal, the abstract's pins
# break the deck's M4 spacing: the 256x32 has four signal pins 24 nm from a
# supply bar.
abstract_options = options.dup()
abstract_config = abstract_options.lefdef_config
abstract_config.lef_files = [technology_lef]
outline_layer = abstract_config.cell_outline_layer
abstract_options.lefdef_config = abstract_config
for lef in macro_lefs:
    abstract = pya.Layout()
    abstract.read(lef, abstract_options)
    for source in abstract.each_cell():
        target = layout.cell(source.name)
        if target is None or not target.is_empty():
            continue
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            outline = info.name == outline_layer
            for shape in source.shapes(index).each():
                if outline or shape.is_text():
                    target.shapes(layout.layer(info)).insert(shape)
        print(f"gds: {source.name} has no layout in the kit and keeps its LEF outline and pin names")

empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    print(f"gds: {len(empty)} cells without layout, such as {empty[0]}")
print(f"gds: top cell {top.name}, {layout.cells()} cells, {len(cell_layouts)} cell libraries")

layout.write(gds_path)
print(f"gds: wrote {gds_path}")

# Picture
# Only the drawn metal from M1 to M7 is shown: cell outlines, the M8 and M9
# mesh and the pin and label layers would cover the rest.
view = pya.LayoutView()
view.load_layout(gds_path, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
shown = {19, 20, 30, 40, 50, 60, 70}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 900, 560)
print(f"gds: wrote {picture_path}")
