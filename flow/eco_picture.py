# klayout -zz -r flow/eco_picture.py -rd shapes=SHAPES.txt -rd png=OUT.png
# the window of an ECO database that flow/eco_picture.tcl wrote
import klayout.db as db
import klayout.lay as lay

styles = {
    "window": ("#ffffff", "#808080", 1),
    "macro": ("#d9d9d9", "#404040", 0),
    "base": ("#bdd7ee", "#9dc3e6", 0),
    "new": ("#c00000", "#c00000", 0),
    "register": ("#ff8000", "#ff8000", 0),
    "tie": ("#00a050", "#00a050", 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
window = None
with open(shapes) as source:
    for line in source:
        kind, *corners = line.split()
        x1, y1, x2, y2 = map(int, corners)
        box = db.Box(x1, y1, x2, y2)
        if kind == "window":
            window = box
        else:
            box = box & window
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for kind, (fill, frame, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind) + 1}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
view.save_image(png, int(globals().get("width", 1200)), int(globals().get("height", 800)))
