# Floorplan picture of the top from its routed DEF, cells coloured by unit
#
# klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd out=PNG [-rd width=1200] [-rd lef=A.lef,B.lef]
import glob
import os
import re

import pya

def_file = layout  # noqa: F821 (set by -rd)
picture_file = out  # noqa: F821 (set by -rd)
width = int(globals().get("width", "1200"))
cell_growth = 0.6

if "lef" in globals():
    lef_files = lef.split(",")  # noqa: F821 (set by -rd)
else:
    lef_files = glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef"))
    lef_files.append(os.path.join(os.path.dirname(def_file), "../eid_tile/views/eid_tile.lef"))

# macro sizes and signal pins
macros = {}
for lef_file in lef_files:
    macro = pin = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro_name = words[1]
            macro = macros.setdefault(macro_name, {"size": None, "pins": []})
        elif macro is None:
            continue
        elif words == ["END", macro_name]:
            macro = None
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = []
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            pin = None
        elif words[0] == "RECT" and pin is not None:
            pin.append(pya.DBox(*map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != "PORT":
            macro["pins"] += pin
            pin = None

# placed components
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270",
                "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}
component = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
placements = []
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / def_units for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(*numbers[:4])
        elif line.startswith("END COMPONENTS"):
            break
        match = component.match(line)
        if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
            name, master, x, y, orientation = match.groups()
            size = macros[master]["size"]
            rotation = pya.DTrans.from_s(ORIENTATIONS[orientation])
            shape = rotation * pya.DBox(0, 0, *size)
            place = pya.DTrans(float(x) / def_units - shape.left, float(y) / def_units - shape.bottom) * rotation
            placements.append((name.replace("\\", ""), master, place))

# picture layers, drawn in this order
STYLES = [
    ("die", 0x404040, 0xffffff, 1),
    ("tile", 0x5a6f8c, 0xd9e2ef, 1),
    ("buffers", 0xc4c4c4, 0xc4c4c4, 0),
    ("shared", 0x8050b0, 0x8050b0, 0),
    ("weights", 0xe08a1e, 0xe08a1e, 0),
    ("strip even", 0x1f8a4c, 0x1f8a4c, 0),
    ("strip odd", 0x6fd06f, 0x6fd06f, 0),
    ("sram", 0x303030, 0xa0a0a0, 1),
    ("pins", 0xe01010, 0xe01010, 0),
    ("text", 0x000000, 0x000000, 0),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("eid_top")
layers = {name: picture.layer(number, 0) for number, (name, *_) in enumerate(STYLES)}
regions = {name: pya.Region() for name in layers}


def add_box(layer, box):
    regions[layer].insert(pya.DCplxTrans(1 / picture.dbu) * box)


def add_text(string, height, position, vertical=False, left=False):
    generator = pya.TextGenerator.default_generator()
    glyphs = generator.text(string, picture.dbu, height / generator.dheight())
    if vertical:
        glyphs.transform(pya.Trans.R90)
    target = pya.Point(round(position.x / picture.dbu), round(position.y / picture.dbu))
    anchor = glyphs.bbox().center()
    if left:
        anchor.x = glyphs.bbox().left
    glyphs.move(target - anchor)
    regions["text"].insert(glyphs)
    return glyphs.bbox().to_dtype(picture.dbu)


def index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def unit(name):
    if name.startswith("g_strip["):
        return "strip even" if index(name) % 2 == 0 else "strip odd"
    if name.startswith("g_weights["):
        return "weights"
    if re.match(r"(dispatch|feeder|seed_fifo|collector|apb_regs|west_bus_stage|east_bus_stage"
                r"|clk_reset_sync|pclk_reset_sync|_\d+_|tile_et_bound|g_tile\[)", name):
        return "shared"
    return "buffers"


# die, macros and cells
add_box("die", die)
for name, master, place in placements:
    outline = place * pya.DBox(0, 0, *macros[master]["size"])
    if master == "eid_tile":
        add_box("tile", outline)
        add_text(f"tile {index(name)}", 8.0, outline.center())
    elif master.startswith("fakeram"):
        add_box("sram", outline)
        pins = pya.DBox()
        for rectangle in macros[master]["pins"]:
            pins += place * rectangle
        # Widen the pin span into the macro because every pin is far thinner than a pixel.
        centre = outline.center()
        bar = pins.enlarged(1.5, 0).moved(1.5 if pins.center().x < centre.x else -1.5, 0)
        add_box("pins", bar)
        kind = "weight" if name.startswith("g_weights") else "window"
        add_text(f"{kind} {index(name)}", 7.0, centre, vertical=True)
    else:
        add_box(unit(name), outline)

# channel marks between the tiles
tiles = sorted(place * pya.DBox(0, 0, *macros[master]["size"])
               for name, master, place in placements if master == "eid_tile")
for left, right in zip(tiles, tiles[1:]):
    add_text(f"{right.left - left.right:g} um", 6.0,
             pya.DPoint((left.right + right.left) / 2, left.center().y), vertical=True)

# legend below the die
LEGEND = [(["tile"], "tile"), (["sram"], "SRAM"), (["pins"], "SRAM pins"),
          (["strip even", "strip odd"], "tile strips"), (["weights"], "weight servers"),
          (["shared"], "shared logic"), (["buffers"], "buffers, clock tree")]
x = die.left
y = die.bottom - 14
for swatches, caption in LEGEND:
    for layer in swatches:
        add_box(layer, pya.DBox(x, y - 4, x + 8, y + 4))
        x += 10
    x = add_text(caption, 8.0, pya.DPoint(x + 2, y), left=True).right + 14

# Grow the cells to show where each unit is placed, as most are far below a pixel wide.
for name in ("strip even", "strip odd", "weights", "shared", "buffers"):
    regions[name] = regions[name].sized(round(cell_growth / picture.dbu))
for name, layer in layers.items():
    canvas.shapes(layer).insert(regions[name].merged())

# render
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.clear_layers()
for number, (name, frame, fill, frame_width) in enumerate(STYLES):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = frame
    props.fill_color = fill
    props.width = frame_width
    props.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), props)

box = canvas.dbbox().enlarged(4, 4)
view.zoom_box(box)
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture_file, width, height)
print(f"wrote {picture_file} ({width} x {height}, {len(placements)} cells and macros)")
