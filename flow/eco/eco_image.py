# Picture of the ECO region, run as klayout -zz -r with -rd settings: the
# used spares boxed, the changed nets' wires in colour over the rest in grey
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.special_routing_datatype = 5
options.lefdef_config.produce_instance_names = True
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.net_property_name = "net"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

with open(changed_file) as stream:
    changed = {line.strip().replace("\\", "") for line in stream if line.strip()}
used = set()
with open(spares_file) as stream:
    for line in stream:
        if line.strip() and not line.startswith("#"):
            used.add(line.split()[0])

# Instances: used spares, other cells
cells = layout.layer(1000, 0)
spares = layout.layer(1001, 0)
found = 0
region = pya.Box()
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    if name in used:
        top.shapes(spares).insert(instance.bbox())
        region += instance.bbox()
        found += 1
    elif "_ASAP7_75t_" in instance.cell.name and not instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        top.shapes(cells).insert(instance.bbox())
if found != len(used):
    raise RuntimeError(f"{found} of {len(used)} used spares found in {def_file}")

# Wires: the changed nets' shapes move to layers of their own
wire_colors = {"M1": "#8c564b", "M2": "#7f7f7f", "M3": "#9467bd", "M4": "#2ca02c", "M5": "#1f77b4",
               "M6": "#d62728", "M7": "#17becf"}
new_layers = {}
old_layers = {}
for info in layout.layer_infos():
    if info.name in wire_colors and info.datatype == 0:
        source = layout.layer(info)
        target = layout.layer(2000 + int(info.name[1:]), 0)
        moved = []
        for shape in top.shapes(source).each():
            net = str(shape.property("net") or "").replace("\\", "")
            if net in changed:
                moved.append(shape)
        for shape in moved:
            top.shapes(target).insert(shape)
            region += shape.bbox()
            top.shapes(source).erase(shape)
        new_layers[info.name] = target
        old_layers[info.name] = source
if region.empty():
    raise RuntimeError("no changed wire found")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(layer, fill, frame, dither=0, width=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(cells, "#eeeeee", "#c0c0c0")
for name in wire_colors:
    if name in old_layers:
        show(old_layers[name], "#dddddd", "#dddddd")
for name, color in wire_colors.items():
    if name in new_layers:
        show(new_layers[name], color, color)
show(spares, "#d000d0", "#6a006a", 1, 3)

margin = int(3 / dbu)
view.max_hier()
view.zoom_box(pya.DBox.from_ibox(region.enlarged(margin, margin)) * dbu)
height = int(int(width) * (region.height() + 2 * margin) / (region.width() + 2 * margin)) + 40
view.save_image(image_file, int(width), height)
