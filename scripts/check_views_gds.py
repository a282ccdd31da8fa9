import sys

import klayout.db as db

# sky130 layer numbers: drawing, pin and label purposes
LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL = 16, 5
SPACING = {"li1": 0.17, "met1": 0.14, "met2": 0.14, "met3": 0.3, "met4": 0.3, "met5": 1.6}
BOUNDARY = (235, 4)

failures = 0


def verdict(passed, item, detail):
    global failures
    print("%s  %-34s %s" % ("PASS" if passed else "FAIL", item, detail))
    if not passed:
        failures += 1


def stop(detail):
    verdict(False, "setup", detail)
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: check_views_gds.py GDS PINS")
gds_path, pins_path = sys.argv[1:]
for path in (gds_path, pins_path):
    try:
        open(path).close()
    except OSError as error:
        stop(str(error))

layout = db.Layout()
try:
    layout.read(gds_path)
except Exception as error:
    stop("%s: %s" % (gds_path, error))
top = layout.cell("cobarin_wrp")
if top is None:
    stop("%s holds no cobarin_wrp" % gds_path)
dbu = layout.dbu


# the block's own pins and boundary are in the top cell; the cells' pins below
# it are left out
def region(number, purpose):
    index = layout.find_layer(number, purpose)
    if index is None:
        return db.Region()
    return db.Region(top.shapes(index))


def labels(number):
    found = []
    index = layout.find_layer(number, LABEL)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                found.append((shape.text.string, shape.text.trans.disp))
    return found


label_sets = {name: labels(number) for name, number in LAYERS.items()}


def box(fields):
    return db.Box(*[int(round(float(value) / dbu)) for value in fields])


# the abstract as OpenROAD read it
size = None
pins = {}
obstructions = {}
with open(pins_path) as lines:
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin" and len(fields) == 8:
            pins.setdefault(fields[1], {"use": fields[2], "shapes": []})["shapes"].append((fields[3], box(fields[4:])))
        elif fields[0] == "obs" and len(fields) == 6:
            obstructions.setdefault(fields[1], db.Region()).insert(box(fields[2:]))
        else:
            stop("%s: unread line %s" % (pins_path, line.strip()))
if size is None or not pins:
    stop("%s holds no size or pins" % pins_path)

# outline
boundary = region(*BOUNDARY)
if boundary.is_empty():
    stop("%s has no boundary on %d/%d" % (gds_path, *BOUNDARY))
outline = boundary.bbox()
width, height = outline.width() * dbu, outline.height() * dbu
verdict(outline.left == 0 and outline.bottom == 0 and abs(width - size[0]) < dbu and abs(height - size[1]) < dbu,
        "lef size against gds", "lef %.3f x %.3f, gds %.3f x %.3f at (%.3f, %.3f)"
        % (size[0], size[1], width, height, outline.left * dbu, outline.bottom * dbu))


def on_edge(shape):
    return shape.left <= outline.left or shape.bottom <= outline.bottom \
        or shape.right >= outline.right or shape.top >= outline.top


# signal pins: each shape is a pin shape of the GDS on the same layer and
# edge, with a label of the pin's name on it
pin_regions = {name: region(number, PIN) for name, number in LAYERS.items()}
gds_names = set()
for name, number in LAYERS.items():
    for text, point in label_sets[name]:
        gds_names.add((text, name))
moved = []
for name, pin in sorted(pins.items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for layer, shape in pin["shapes"]:
        matches = [polygon for polygon in pin_regions.get(layer, db.Region()).interacting(db.Region(shape)).each()
                   if polygon.bbox() == shape]
        labelled = any(text == name and shape.contains(point) for text, point in label_sets.get(layer, []))
        if not matches or not labelled or not on_edge(shape):
            moved.append("%s %s (%.3f, %.3f)" % (name, layer, shape.left * dbu, shape.bottom * dbu))
signal_pins = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
verdict(not moved, "lef pins against gds",
        "%d signal pins on their edges%s" % (len(signal_pins), ", off: " + "; ".join(moved[:8]) if moved else ""))
extra = sorted(text for text, layer in gds_names if text not in pins)
verdict(not extra, "gds labels in lef", "%d labels%s" % (len(gds_names), ", not in lef: " + " ".join(extra[:8]) if extra else ""))

# supply pins: met5 at the west and east edges, inside the GDS met5 pins
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = pins.get(name)
    if pin is None or pin["use"] != use:
        verdict(False, "supply pin %s" % name, "missing or not %s in the lef" % use)
        continue
    layers = {layer for layer, shape in pin["shapes"]}
    sides = {"west" if shape.left <= outline.left else "east" if shape.right >= outline.right else "inside"
             for layer, shape in pin["shapes"]}
    covered = all((db.Region(shape) - pin_regions.get(layer, db.Region())).is_empty() for layer, shape in pin["shapes"])
    labelled = any(text == name for text, point in label_sets["met5"])
    verdict(layers == {"met5"} and sides == {"west", "east"} and covered and labelled, "supply pin %s" % name,
            "%d shapes on %s at the %s edges%s" % (len(pin["shapes"]), " ".join(sorted(layers)),
                                                   " and ".join(sorted(sides)), "" if labelled else ", no gds label"))

# obstructions: every routing layer covered but for a gap of the layer's
# spacing around each pin, and no pin shape under an obstruction
whole = db.Region(outline)
for name in LAYERS:
    blocked = obstructions.get(name, db.Region())
    shapes = db.Region()
    for pin in pins.values():
        for layer, shape in pin["shapes"]:
            if layer == name:
                shapes.insert(shape)
    open_area = (whole - blocked) - shapes.sized(int(round(SPACING[name] / dbu)) + 1)
    buried = shapes & blocked
    outside = blocked - whole
    verdict(open_area.is_empty() and buried.is_empty() and outside.is_empty(), "lef obstruction %s" % name,
            "%.1f%% of the outline, %.3f um2 open away from pins, %.3f um2 of pins covered, %.3f um2 outside"
            % (100.0 * blocked.area() / whole.area(), open_area.area() * dbu * dbu, buried.area() * dbu * dbu,
               outside.area() * dbu * dbu))

print("VIEWS GDS %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
