"""Picture of a GDS file with the kit's layer colours, run by klayout -zz."""

import os

import pya

lyp = os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp")
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.bbox()
pixels_x = int(width)
pixels_y = int(round(pixels_x * box.height() / box.width()))
view.save_image(image, pixels_x, pixels_y)
print(f"gds_picture: {image}, {pixels_x} x {pixels_y} px")
