import re
import pya

# registers coloured by the unit of their name, banks in grey; synthesis flattens the
# logic, so only registers keep the unit in their names
palette = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6",
           "#bfef45", "#9a6324", "#469990", "#800000", "#000075", "#808000", "#e6beff"]
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]

layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("units")
layers = {}
for line in body.splitlines():
    match = component.match(line)
    if not match:
        continue
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if not master.startswith(("SDF", "DFF", "fakeram")):
        continue
    parts = name.replace("\\", "").split(".")
    unit = "bank" if master.startswith("fakeram") else parts[0] if len(parts) > 1 else "top"
    if re.match(r"g_lane\[\d\]$", unit):
        unit = parts[1] if len(parts) > 2 else "lane"
    if unit.startswith("u_") and unit.endswith(("_gate", "_reset", "_reset_core")):
        unit = "top"
    if unit not in layers:
        layers[unit] = layout.layer(len(layers) + 1, 0, unit)
    size = (16720, 42000) if unit == "bank" else (300, 270)
    width, height = (value * scale // 1000 for value in size)
    top.shapes(layers[unit]).insert(pya.Box(x, y, x + width, y + height))
top.shapes(layout.layer(100, 0, "die")).insert(pya.Box(*die))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
entry = view.begin_layers()
units = sorted(layers, key=lambda unit: -top.shapes(layers[unit]).size())
while not entry.at_end():
    properties = entry.current().dup()
    name = properties.source_name or properties.name
    info = layout.get_info(properties.source_layer_index) if properties.source_layer_index >= 0 else None
    label = info.name if info else name
    colour = "#a0a0a0" if label == "bank" else "#000000" if label == "die" else palette[units.index(label) % len(palette)] if label in units else "#ffffff"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if label == "die" else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out, int(width_px), int(height_px))
for unit in units:
    print(unit, top.shapes(layers[unit]).size(), palette[units.index(unit) % len(palette)] if unit != "bank" else "grey")
