# Placement picture of a DEF, drawn by klayout -zz with -rd design=, png=, lefs=
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
source = pya.Layout()
source.read(design, options)
top = source.top_cell()

# Cell outlines by class, power straps and pins on the top layer
classes = {
    "flop": "#3060c0",
    "icg": "#e02020",
    "buffer": "#20a040",
    "logic": "#b8b8b8",
    "physical": "#606060",
    "macro": "#8040a0",
    "straps": "#f0a000",
    "pins": "#000000",
}
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(classes)}


def cell_class(cell):
    name = cell.name
    if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")):
        return "macro"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "icg"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("TAPCELL", "FILL", "DECAP")):
        return "physical"
    return "logic"


for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        canvas.shapes(layers[cell_class(instance.cell)]).insert(instance.bbox())

metals = [info.name for info in source.layer_infos() if info.name[1:].isdigit()]
top_metal = max(metals, key=lambda name: int(name[1:]))
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) * source.dbu < 0.1:
                canvas.shapes(layers["pins"]).insert(box)
    elif name == top_metal:
        canvas.shapes(layers["straps"]).insert(top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.clear_layers()
for name, color in classes.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(layers[name]).layer}/0"
    node.fill_color = 0xFF000000 | int(color[1:], 16)
    node.frame_color = 0xFF000000 | int(color[1:], 16)
    node.dither_pattern = 5 if name == "straps" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png, 1000, int(1000 * box.height() / box.width()))
