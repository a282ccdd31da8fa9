# klayout -zz -r flow/picture.py -rd shapes=SHAPES.txt -rd png=OUT.png
import klayout.db as db
import klayout.lay as lay

styles = {
    "die": ("#ffffff", "#000000", 1),
    "core": ("#ffffff", "#808080", 1),
    "blockage": ("#f8cbad", "#f8cbad", 0),
    "cell": ("#2e75b6", "#2e75b6", 0),
    "macro": ("#d9d9d9", "#404040", 0),
    "macro_pin": ("#c00000", "#c00000", 0),
    "supply_pin": ("#7030a0", "#7030a0", 0),
    "pin": ("#00a050", "#00a050", 0),
    "clock": ("#ff8000", "#ff8000", 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
with open(shapes) as source:
    for line in source:
        kind, *corners = line.split()
        x1, y1, x2, y2 = map(int, corners)
        if kind == "supply_pin":
            for start in (x1, x2 - 20000):
                top.shapes(layers[kind]).insert(db.Box(start, y1 - 2000, start + 20000, y2 + 2000))
            continue
        if kind in ("pin", "macro_pin", "clock"):
            x1, y1, x2, y2 = x1 - 5000, y1 - 5000, x2 + 5000, y2 + 5000
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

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
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1000)), int(globals().get("height", 740)))
