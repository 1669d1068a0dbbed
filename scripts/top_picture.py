# Picture of the routed top, run by klayout -zz
# klayout -zz -rd gds=LAYOUT.gds -rd layers=PLATFORM.lyp -rd png=OUT.png -rd height=700 -r top_picture.py
import pya

height = int(height)

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The M8 and M9 mesh covers most of the die, so it and its vias are hidden
# to show the lanes, the band and the keep-out below.
hidden = {75, 80, 85, 90}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
width = max(1, round(height * box.width() / box.height()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"{png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
