# Layout picture of a finished GDS, drawn by klayout -zz with -rd gds=, png=,
# and optionally width= (pixels), lowest= and metals= (the lowest and highest
# metal drawn, 1 and 7 by default). The metal layers of the kit's GDS map are drawn, each in a colour
# of its own, and the cells' own layers are hidden, so the routing shows.
# M8 and M9 hold only the top's power mesh, which would cover the rest.
import pya

width = int(globals().get("width", "2400"))
highest = int(globals().get("metals", "7"))
lowest = int(globals().get("lowest", "1"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.clear_layers()

# ASAP7 GDS numbers of the metals, each drawn in its own colour
metals = [
    ("M1", 15, "#808080"),
    ("M2", 20, "#4060ff"),
    ("M3", 30, "#20b040"),
    ("M4", 40, "#e04040"),
    ("M5", 50, "#c040c0"),
    ("M6", 60, "#20c0c0"),
    ("M7", 70, "#e0a000"),
    ("M8", 80, "#a06030"),
    ("M9", 90, "#404040"),
]
for name, number, colour in metals[lowest - 1:highest]:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png, width, height)
