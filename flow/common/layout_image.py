# Picture of a level (the tile or the top) from its DEF, run as klayout -zz -r with -rd settings
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
# Supply wires on a datatype of their own, so that the picture can leave
# them out
options.lefdef_config.special_routing_datatype = 5
# Instance names, for the spare cells' markers
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = "name"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instance outlines by kind
kinds = {
    "fill": ("#f4f4f4", "#f4f4f4"),
    "tile": ("#b8c7dc", "#3a5a8c"),
    "flop": ("#e4572e", "#e4572e"),
    "tie": ("#29a35a", "#29a35a"),
    "tap": ("#c8c8c8", "#c8c8c8"),
    "logic": ("#f2a93b", "#f2a93b"),
    "spare": ("#d000d0", "#6a006a"),
}
layers = {kind: layout.layer(1000 + index, 0) for index, kind in enumerate(kinds)}
show_spares = globals().get("spares") == "1"
spare_sets = {}
for instance in top.each_inst():
    name = instance.cell.name
    instance_name = str(instance.property("name") or "")
    if show_spares and instance_name.startswith("spare_"):
        key = instance_name.split("_")[1]
        spare_sets[key] = spare_sets.get(key, pya.Box()) + instance.bbox()
        continue
    if name == "stc_tile":
        kind = "tile"
    elif "_ASAP7_75t_" not in name:
        continue
    elif name.startswith("SDFH") or name.startswith("DFF"):
        kind = "flop"
    elif name.startswith("TIE"):
        kind = "tie"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif name.startswith("FILLER") or name.startswith("DECAP"):
        kind = "fill"
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(instance.bbox())

# Each spare set as a square marker of spare_marker_um around its cells
marker = int(float(globals().get("spare_marker_um", "3")) / layout.dbu / 2)
for box in spare_sets.values():
    centre = box.center()
    top.shapes(layers["spare"]).insert(pya.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
if show_spares and not spare_sets:
    raise RuntimeError(f"no spare cells in {def_file}")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Instances
for kind, (fill, frame) in kinds.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{1000 + list(kinds).index(kind)}/0@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Signal and clock wires of the routed top, over the instances
wire_colors = {"M2": "#7f7f7f", "M3": "#9467bd", "M4": "#2ca02c", "M5": "#1f77b4", "M6": "#d62728", "M7": "#17becf"}
if globals().get("wires") == "1":
    for info in layout.layer_infos():
        if info.name in wire_colors and info.datatype == 0:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = int(wire_colors[info.name][1:], 16)
            node.frame_color = int(wire_colors[info.name][1:], 16)
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(int(width) * box.height() / box.width()) + 40
view.save_image(image_file, int(width), height)
