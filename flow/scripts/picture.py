import os

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
gds = os.environ["GDS"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "1400"))

# VIEW
# Cells are drawn one level deep, so the SRAMs show their outline and pins and not their arrays.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height}")
