# Layout picture of the final GDS

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(layout, True)
view.load_layer_props(properties)

# M8 and M9 straps would cover everything below them, and the outlines of
# half a million filler cells cover the whole core, so the picture shows the
# die and the routing metals M2 to M7 only.
shown = {"M2", "M3", "M4", "M5", "M6", "M7", "DIEAREA"}
names = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 100: "BOUNDARY", 235: "DIEAREA"}
# Solid colours, one a layer, lower layers first
colors = {"M2": 0x4060C0, "M3": 0x40A040, "M4": 0xE09020, "M5": 0xC03030, "M6": 0x9040B0,
          "M7": 0x20A0B0, "DIEAREA": 0x000000}
node = view.begin_layers()
while not node.at_end():
    properties_node = node.current()
    source = properties_node.source_layer
    name = names.get(source)
    properties_node.visible = name in shown and properties_node.source_datatype == 0
    if properties_node.visible and name in colors:
        properties_node.fill_color = colors[name]
        properties_node.frame_color = colors[name]
        properties_node.dither_pattern = 1 if name == "DIEAREA" else 0
        properties_node.width = 2 if name == "DIEAREA" else 0
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(output, 2000, 1000)
print(f"picture: {output}")
