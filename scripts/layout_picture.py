import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

KINDS = {"cell": (1, 0x7f8fa6), "macro": (2, 0xc0392b), "block": (3, 0x1f4e9c), "die": (4, 0x000000)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    return die, components


def draw(layout, top, definition, sizes, blocks, origin, macros):
    die, components = read_def(definition)
    box = db.DBox(origin[0] + die[0], origin[1] + die[1], origin[0] + die[2], origin[1] + die[3])
    top.shapes(layout.layer(KINDS["die"][0], 0)).insert(box)
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = origin[0] + x
        bottom = origin[1] + y
        if master in blocks:
            top.shapes(layout.layer(KINDS["block"][0], 0)).insert(db.DBox(left, bottom, left + width, bottom + height))
            draw(layout, top, blocks[master], sizes, {}, (left, bottom), macros)
            continue
        kind = "macro" if master in macros else "cell"
        top.shapes(layout.layer(KINDS[kind][0], 0)).insert(db.DBox(left, bottom, left + width, bottom + height))


parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("image")
parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a placed partition")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--pixels", type=int, default=800)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
cell_lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*.lef"))
macro_lefs = glob.glob(os.path.join(platform, "fake*.lef"))
sizes = lef_sizes(cell_lefs + macro_lefs + arguments.lef)
macros = set(lef_sizes(macro_lefs))
blocks = dict(entry.split("=", 1) for entry in arguments.block)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
draw(layout, top, arguments.definition, sizes, blocks, (0.0, 0.0), macros)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, color) in KINDS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind in ("block", "die") else 0
    properties.width = 2 if kind in ("block", "die") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.image, arguments.pixels, arguments.pixels)
