# Picture of a routed level's metal, drawn by KLayout from its GDS.
# Generates doc/layout_strip_routed.png through 'make picture-strip-routed'.
# PICTURE_LAYERS lists layer/datatype pairs with a colour each, drawn in
# that order (later ones on top).
import os
import sys
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE_PNG"]
entries = os.environ["PICTURE_LAYERS"].split()
if not os.path.exists(gds):
    sys.exit(f"gds_picture: {gds} is missing")
if len(entries) % 2 or not entries:
    sys.exit("gds_picture: PICTURE_LAYERS must hold layer/datatype and colour pairs")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
layout = view.cellview(0).layout()
view.clear_layers()
drawn = 0
for spec, colour in zip(entries[0::2], entries[1::2]):
    layer, datatype = (int(part) for part in spec.split("/"))
    if layout.find_layer(layer, datatype) is None:
        sys.exit(f"gds_picture: {gds} has no layer {spec}")
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = int(colour.lstrip("#"), 16)
    props.frame_color = int(colour.lstrip("#"), 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    drawn += 1
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 1000)
print(f"gds_picture: {picture} from {gds}, {drawn} layers")
