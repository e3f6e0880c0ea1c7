# Layout picture of a placed or routed level, drawn by KLayout from its DEF.
# Generates doc/layout_top_placed.png through 'make picture'.
import os
import klayout.db as db
import klayout.lay as lay

definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
lefs = os.environ["PICTURE_LEFS"].split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(definition, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.add_layout(layout, True) if hasattr(view, "add_layout") else view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 960, 900)
