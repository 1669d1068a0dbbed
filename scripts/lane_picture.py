# Layout picture of a routed GDS, run by klayout -zz
# klayout -zz -rd gds=LAYOUT.gds -rd layers=PLATFORM.lyp -rd png=OUT.png -rd height=900 -r lane_picture.py
import pya

height = int(height)

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# Routing metals only: the wells and cell layers hide the wiring at this scale
metals = {20: 0x3060d0, 30: 0x20a040, 40: 0xd08020, 50: 0xc03030, 60: 0x8040c0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in metals and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = metals[properties.source_layer]
        properties.frame_color = metals[properties.source_layer]
        properties.dither_pattern = 0
        properties.transparent = False
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

box = view.active_cellview().cell.dbbox()
width = max(1, round(height * box.width() / box.height()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
