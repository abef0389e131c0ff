#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LEF = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
PENDING = ROOT / "signoff" / "pending"

MAX_CHAIN_FLOPS = 2000
MAX_ASPECT = 1.3
MAX_CHANNEL_UM = 10.0
EDGE_TOLERANCE_UM = 1.0
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx")
# the clk_axi divider, left off the chains so that the scan enable does not make it a port register
UNSCANNED = re.compile(r"^\\?u_clock\.phase_q\b")

LEVELS = {
    "tl1_bank": {
        "top_layer": "M6",
        "utilization": {"base": 54.0, "final": 58.0},
        "sides": {"north": ("ps_", "gr_", "wr_"), "south": ("tx_",)},
    },
    "tl1_tag": {
        "top_layer": "M6",
        "utilization": {"base": 64.0},
        "sides": {},
    },
    "tl1": {
        "top_layer": "M7",
        "sides": {"north": ("req_",), "south": ("tex_",), "west": ("fill_", "miss_"), "east": ("s_axi_",)},
        "aspect": MAX_ASPECT,
        "channel_um": MAX_CHANNEL_UM,
    },
}
DESIGNS = ["tl1_bank-base", "tl1_bank-final", "tl1_tag", "tl1-base", "tl1-final"]
BUILD = ROOT / "build"


SLVT_LIMIT = 28.0


def level_and_rev(design):
    level, _, rev = design.partition("-")
    return level, rev or "base"


def level_dir(level, rev):
    return BUILD / ("common" if level == "tl1_tag" else rev) / level


class CannotJudge(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# lef

class Master:
    def __init__(self, name, kind, width, height, pins):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.pins = pins

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_cell(self):
        return self.kind.startswith("CORE") and "SPACER" not in self.kind

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", path.read_text(errors="replace"))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M) and name not in self.routing_layers:
                self.routing_layers.append(name)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size[1]), float(size[2]))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "", use[1] if use else "SIGNAL")
            self.masters[name] = Master(name, " ".join(kind[1].split()) if kind else "", float(size[1]) if size else 0.0,
                                        float(size[2]) if size else 0.0, pins)


# def

class Component:
    def __init__(self, name, master, status, x, y, orient, halo):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.halo = halo


class Pin:
    def __init__(self, name, net, direction, layer, x, y, status):
        self.name = name
        self.net = net
        self.direction = direction
        self.layer = layer
        self.x = x
        self.y = y
        self.status = status
        self.supply = False


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        raise CannotJudge(f"{path} has no {name} section")
    return found[1]


def point_after(tokens, index):
    if index + 3 < len(tokens) and tokens[index] == "(":
        return int(tokens[index + 1]), int(tokens[index + 2])
    raise CannotJudge(f"malformed point near {' '.join(tokens[index:index + 4])}")


class Layout:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise CannotJudge(f"{shown(path)} does not exist")
        text = path.read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
        if not units or not die:
            raise CannotJudge(f"{shown(path)} has no UNITS or DIEAREA")
        self.dbu = int(units[1])
        self.die_points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
        self.rows = [(site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0), int(step_y or 0))
                     for site, x, y, count_x, count_y, step_x, step_y in re.findall(
                         r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)]
        self.components = {}
        for tokens in statements(section(text, "COMPONENTS", path.name)):
            status, x, y, orient, halo = "UNPLACED", 0, 0, "N", None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and index + 5 < len(tokens) and tokens[index - 1] == "+":
                    status = token
                    x, y = point_after(tokens, index + 1)
                    orient = tokens[index + 5]
                if token == "HALO" and tokens[index - 1] == "+":
                    numbers = [word for word in tokens[index + 1:index + 6] if re.fullmatch(r"-?\d+", word)][:4]
                    halo = tuple(int(word) for word in numbers) if len(numbers) == 4 else None
            self.components[tokens[0]] = Component(tokens[0], tokens[1], status, x, y, orient, halo)
        self.pins = {}
        for tokens in statements(section(text, "PINS", path.name)):
            pin = Pin(tokens[0], None, None, None, None, None, "UNPLACED")
            for index, token in enumerate(tokens[:-1]):
                if tokens[index - 1] != "+":
                    continue
                if token == "NET":
                    pin.net = tokens[index + 1]
                elif token == "DIRECTION":
                    pin.direction = tokens[index + 1]
                elif token == "USE":
                    pin.supply = tokens[index + 1] in ("POWER", "GROUND")
                elif token == "LAYER" and pin.layer is None:
                    pin.layer = tokens[index + 1]
                elif token in ("PLACED", "FIXED", "COVER") and pin.x is None:
                    pin.status = token
                    pin.x, pin.y = point_after(tokens, index + 1)
            self.pins[pin.name] = pin
        self.nets = {}
        for tokens in statements(section(text, "NETS", path.name)):
            name, pins = tokens[0], []
            index = 1
            while index + 3 < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            self.nets[name] = pins
        self.blockages = []
        found = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES\b", text, re.M | re.S)
        for tokens in statements(found[1] if found else ""):
            if tokens[0] != "PLACEMENT" or "SOFT" in tokens or "PARTIAL" in tokens:
                continue
            words = " ".join(tokens)
            for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", words):
                self.blockages.append(tuple(map(int, (x1, y1, x2, y2))))

    def um(self, value):
        return value / self.dbu

    def die(self):
        if len(self.die_points) == 2:
            (x1, y1), (x2, y2) = self.die_points
            return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
        xs = sorted({x for x, _ in self.die_points})
        ys = sorted({y for _, y in self.die_points})
        if len(self.die_points) == 4 and len(xs) == 2 and len(ys) == 2:
            return xs[0], ys[0], xs[1], ys[1]
        return None

    def core(self, library):
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in library.sites:
                raise CannotJudge(f"row site {site} is in no LEF")
            width, height = (round(value * self.dbu) for value in library.sites[site])
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        if not boxes:
            raise CannotJudge(f"{self.path.name} has no rows")
        return min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes)

    def box(self, component, library):
        master = library.masters[component.master]
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height


def overlap(one, two):
    width = min(one[2], two[2]) - max(one[0], two[0])
    height = min(one[3], two[3]) - max(one[1], two[1])
    return width * height if width > 0 and height > 0 else 0


# flow settings

def flow_settings(level):
    values = {}
    for path in sorted((ROOT / "flow").glob("*.tcl")) + sorted((ROOT / "flow" / level).glob("*.tcl")):
        text = path.read_text(errors="replace")
        for name, value in re.findall(r"^[ \t]*set[ \t]+(\w+)[ \t]+(\{[^}\n]*\}|[^\s;]+)[ \t]*$", text, re.M):
            values[name] = (value.strip("{}").split(), path.relative_to(ROOT))
        for low, high in re.findall(r"^[ \t]*set_routing_layers\b[^\n]*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", text, re.M):
            values["signal_layers"] = ([low, high], path.relative_to(ROOT))
    if "signal_layers" in values and len(values["signal_layers"][0]) == 1:
        words, path = values["signal_layers"]
        values["signal_layers"] = (words[0].split("-"), path)
    return values


def number(settings, name):
    words, path = settings[name]
    try:
        return [float(word) for word in words], path
    except ValueError:
        raise CannotJudge(f"{path} sets {name} to {' '.join(words)}, not a number") from None


# items

class Report:
    def __init__(self, design):
        self.design = design
        self.items = []

    def item(self, name, passed, text):
        self.items.append((f"floorplan/{self.design}/{name}", bool(passed), text))


def package_counts():
    text = (ROOT / "rtl" / "tl1_pkg.sv").read_text()
    counts = {}
    for name in ("SCAN_CHAINS_TOP", "SCAN_CHAINS_TAG", "SCAN_CHAINS_BANK", "PARTITIONS"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise CannotJudge(f"rtl/tl1_pkg.sv gives no {name}")
        counts[name] = int(found[1])
    return counts


def partition_chains(counts):
    # instance: (its first chain at the top, its chains)
    first = counts["SCAN_CHAINS_TOP"]
    found = {"u_tag": (first, counts["SCAN_CHAINS_TAG"])}
    first += counts["SCAN_CHAINS_TAG"]
    for index in range(counts["PARTITIONS"]):
        found[f"u_bank{index}"] = (first + index * counts["SCAN_CHAINS_BANK"], counts["SCAN_CHAINS_BANK"])
    return found


def bit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def check_outline(report, layout, level, settings):
    die = layout.die()
    report.item("outline/rectangle", die is not None, "the die is a rectangle" if die else f"the die outline has {len(layout.die_points)} points")
    if die is None:
        return None
    width, height = layout.um(die[2] - die[0]), layout.um(die[3] - die[1])
    if "die_width" not in settings or "die_height" not in settings:
        raise CannotJudge(f"flow/{level}/ sets no die_width and die_height")
    (stated_width,), path = number(settings, "die_width")
    (stated_height,), _ = number(settings, "die_height")
    same = abs(stated_width - width) < 0.001 and abs(stated_height - height) < 0.001
    report.item("outline/settings", same, f"{path} gives {stated_width:g} x {stated_height:g} um"
                + (", as placed" if same else f", the placed die is {width:.3f} x {height:.3f} um"))
    limit = LEVELS[level].get("aspect")
    if limit:
        aspect = max(width, height) / min(width, height)
        report.item("outline/aspect", aspect <= limit, f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} against at most {limit}")
    return die


def check_layers(report, level, settings):
    limit = LEVELS[level]["top_layer"]
    ordinal = lambda layer: int(re.sub(r"\D", "", layer) or 99)
    for name in ("supply_pin_layer", "strap_layers"):
        if name not in settings:
            raise CannotJudge(f"flow/{level}/ sets no {name}")
    (pin_layer,), path = settings["supply_pin_layer"]
    straps, _ = settings["strap_layers"]
    highest = max(straps, key=ordinal)
    report.item("layers/supply", pin_layer == limit and ordinal(highest) <= ordinal(limit),
                f"{path} puts the supply pins on {pin_layer} and straps on {' '.join(straps)}, against supply pins on {limit}")
    if "signal_layers" not in settings:
        raise CannotJudge(f"no set_routing_layers -signal in flow/*.tcl or flow/{level}/*.tcl")
    (low, high), path = settings["signal_layers"]
    report.item("layers/signal", ordinal(high) <= ordinal(limit), f"{path} routes signals on {low} to {high}, against M1 to {limit}")


def check_utilization(report, layout, library, level, rev):
    targets = LEVELS[level].get("utilization")
    if not targets:
        return
    target = targets.get(rev, targets.get("base"))
    core = layout.core(library)
    macro_area = cell_area = 0
    for component in layout.components.values():
        master = library.masters[component.master]
        box = layout.box(component, library)
        if master.is_block():
            macro_area += overlap(box, core)
        elif master.is_cell():
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - macro_area
    if free <= 0:
        report.item("utilization", False, "the macros leave no free area in the core")
        return
    share = 100.0 * cell_area / free
    square = layout.dbu ** 2
    report.item("utilization", share >= target,
                f"standard cells {cell_area / square:.0f} um2 in a free area of {free / square:.0f} um2 "
                f"(core {core_area / square:.0f} um2 less macros {macro_area / square:.0f} um2): {share:.1f}% against {target:g}%")


def check_slvt(report, layout, library):
    cells = [component.master for component in layout.components.values() if library.masters[component.master].is_cell()]
    logic = [master for master in cells if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
             and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if not logic:
        raise CannotJudge("no standard cell of a known threshold")
    slvt = sum(1 for master in logic if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(logic)
    report.item("slvt", share <= SLVT_LIMIT, f"{slvt} of {len(logic)} standard cells are SLVT: {share:.1f}% against at most {SLVT_LIMIT:g}%")


def check_macros(report, layout, library):
    macros = [component for component in layout.components.values() if library.masters[component.master].is_block()]
    wrong = [f"{component.name} {component.orient}" for component in macros if component.orient not in ORIENTATIONS]
    loose = [component.name for component in macros if component.status not in ("PLACED", "FIXED")]
    report.item("macros/orientation", not wrong,
                f"{len(macros)} macros in {', '.join(sorted({ORIENTATIONS.get(c.orient, c.orient) for c in macros})) or 'no orientation'}"
                if not wrong else f"orientation not R0, MY, MX or R180: {', '.join(wrong[:8])}")
    report.item("macros/placed", not loose, f"{len(macros)} macros placed" if not loose else f"not placed: {', '.join(loose[:8])}")
    return macros


def check_keepouts(report, layout, library, macros, level, settings):
    cells = [(component.name, layout.box(component, library)) for component in layout.components.values()
             if library.masters[component.master].is_cell()]
    halo = (0, 0)
    if "macro_halo" in settings:
        values, _ = number(settings, "macro_halo")
        halo = tuple(round(value * layout.dbu) for value in (values * 2)[:2])
    zones = []
    for macro in macros:
        box = layout.box(macro, library)
        zones.append((macro.name, box))
        left, bottom, right, top = macro.halo or (halo[0], halo[1], halo[0], halo[1])
        if any((left, bottom, right, top)):
            zones.append((f"{macro.name} halo", (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    zones += [(f"blockage {index}", box) for index, box in enumerate(layout.blockages)]
    inside = []
    for zone, box in zones:
        for name, cell in cells:
            if overlap(box, cell):
                inside.append(f"{name} in {zone}")
    report.item("keepouts/cells", not inside,
                f"no standard cell in {len(zones)} macro footprints, halos and placement blockages" if not inside
                else f"{len(inside)} cells in keep-outs: {', '.join(inside[:6])}")
    if level != "tl1":
        bare = []
        for macro in macros:
            box = layout.box(macro, library)
            fenced = any(macro.halo or halo) or any(overlap((box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1), block) for block in layout.blockages)
            if not fenced:
                bare.append(macro.name)
        report.item("keepouts/macros", not bare, f"every macro of {len(macros)} has a halo or a placement blockage" if not bare
                    else f"{len(bare)} macros have no halo or placement blockage: {', '.join(bare[:6])}")


def side_of(layout, die, pin):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    side = min(distances, key=distances.get)
    return side, layout.um(distances[side])


def check_pins(report, layout, library, die, level):
    limit = LEVELS[level]["top_layer"]
    order = library.routing_layers
    unplaced = [pin.name for pin in layout.pins.values() if pin.x is None]
    report.item("pins/placed", not unplaced, f"{len(layout.pins)} pins placed" if not unplaced else f"{len(unplaced)} pins not placed: {', '.join(unplaced[:6])}")
    if limit not in order:
        raise CannotJudge(f"layer {limit} is not a routing layer of the technology LEF")
    high = [f"{pin.name} on {pin.layer}" for pin in layout.pins.values() if pin.layer not in order[:order.index(limit) + 1]]
    report.item("layers/pins", not high, f"every pin on M1 to {limit}" if not high else f"{len(high)} pins off M1 to {limit}: {', '.join(high[:6])}")
    if die is None:
        return
    off_edge, wrong, counted = [], [], {}
    # supply pins are straps over the core
    for pin in layout.pins.values():
        if pin.x is None or pin.supply:
            continue
        side, distance = side_of(layout, die, pin)
        if distance > EDGE_TOLERANCE_UM:
            off_edge.append(pin.name)
        for wanted, prefixes in LEVELS[level]["sides"].items():
            if pin.name.startswith(prefixes):
                counted[wanted] = counted.get(wanted, 0) + 1
                if side != wanted:
                    wrong.append(f"{pin.name} on the {side} edge, not {wanted}")
    report.item("pins/edge", not off_edge, "every signal pin on the die edge" if not off_edge else f"{len(off_edge)} pins off the die edge: {', '.join(off_edge[:6])}")
    if LEVELS[level]["sides"]:
        missing = [side for side in LEVELS[level]["sides"] if not counted.get(side)]
        text = ", ".join(f"{counted.get(side, 0)} {side}" for side in LEVELS[level]["sides"])
        report.item("pins/sides", not wrong and not missing,
                    f"pins by edge as planned: {text}" if not wrong and not missing
                    else "; ".join([f"{len(wrong)} pin{'s' * (len(wrong) > 1)} on another edge: {', '.join(wrong[:4])}"] * bool(wrong)
                                   + [f"no {'/'.join(LEVELS[level]['sides'][side])} pin found for the {side} edge" for side in missing]))


def check_channels(report, layout, library, macros, level):
    limit = LEVELS[level].get("channel_um")
    if not limit:
        return
    blocks = [(macro.name, layout.box(macro, library)) for macro in macros if macro.name.startswith(("u_tag", "u_bank"))]
    if len(blocks) < 2:
        report.item("channels", False, f"{len(blocks)} partitions placed; the channels need them all")
        return
    gaps, crowded = [], []
    for name, box in blocks:
        for axis, (low, high, across_low, across_high) in (("x", (0, 2, 1, 3)), ("y", (1, 3, 0, 2))):
            facing = [(other[low] - box[high], other_name) for other_name, other in blocks if other_name != name
                      and min(box[across_high], other[across_high]) > max(box[across_low], other[across_low]) and other[low] >= box[high]]
            if facing:
                gap, other_name = min(facing)
                gaps.append((layout.um(gap), f"{name} to {other_name}"))
        for other_name, other in blocks:
            if other_name > name and overlap(box, other):
                crowded.append(f"{name} overlaps {other_name}")
    wide = [f"{where} {gap:.2f} um" for gap, where in gaps if gap > limit]
    widest = max(gaps)[0] if gaps else 0.0
    report.item("channels", not wide and not crowded,
                f"{len(gaps)} channels between partitions, widest {widest:.2f} um against at most {limit:g} um" if not wide and not crowded
                else "; ".join(crowded + wide))


def check_scan(report, layout, library, level, counts):
    own = {"tl1_bank": counts["SCAN_CHAINS_BANK"], "tl1_tag": counts["SCAN_CHAINS_TAG"], "tl1": counts["SCAN_CHAINS_TOP"]}[level]
    width = own if level != "tl1" else own + counts["SCAN_CHAINS_TAG"] + counts["PARTITIONS"] * counts["SCAN_CHAINS_BANK"]
    ports = {name: pin for name, pin in layout.pins.items() if bit(name)[0] in ("scan_in", "scan_out")}
    inputs = sorted((bit(name)[1], pin) for name, pin in ports.items() if bit(name)[0] == "scan_in")
    outputs = {bit(name)[1]: pin for name, pin in ports.items() if bit(name)[0] == "scan_out"}
    report.item("scan/ports", len(inputs) == width and len(outputs) == width,
                f"scan_in and scan_out have {len(inputs)} and {len(outputs)} bits, against {width}")

    drivers, sinks = {}, {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            sinks.setdefault(net, [])
            if instance == "PIN":
                port = layout.pins.get(pin)
                if port and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))
                continue
            component = layout.components.get(instance)
            master = library.masters.get(component.master) if component else None
            if master is None:
                continue
            direction = master.pins.get(pin, ("", ""))[0]
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                sinks[net].append((instance, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net

    def master_of(instance):
        return library.masters[layout.components[instance].master]

    def next_stop(net):
        # through buffers, inverters and lockup latches
        found, waiting, seen = [], [(net, 0)], set()
        while waiting:
            current, depth = waiting.pop()
            if current in seen or depth > 16:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                if instance == "PIN":
                    if bit(pin)[0] == "scan_out":
                        found.append(("out", pin))
                    continue
                master = master_of(instance)
                if master.is_block():
                    if bit(pin)[0] == "scan_in":
                        found.append(("block", (instance, pin)))
                elif SCAN_FLOP.match(master.name):
                    if pin == "SI":
                        found.append(("flop", instance))
                elif LATCH.match(master.name) and pin == "D" or master.is_cell() and len(master.inputs()) == 1 and len(master.outputs()) == 1:
                    for output in master.outputs():
                        if (instance, output) in net_of:
                            waiting.append((net_of[(instance, output)], depth + 1))
        return found

    on_chain, lengths, broken, ends = set(), [], [], {}
    blocks = partition_chains(counts) if level == "tl1" else {}
    for index, port in inputs:
        net = port.net or net_of.get(("PIN", port.name))
        flops, place = 0, port.name
        while True:
            stops = next_stop(net) if net else []
            if len(stops) != 1:
                broken.append(f"chain {index} after {place}: " + ("no next scan element" if not stops else f"{len(stops)} next elements"))
                break
            kind, what = stops[0]
            if kind == "out":
                ends[index] = bit(what)[1]
                break
            if kind == "block":
                instance, pin = what
                expected = blocks.get(instance)
                local = bit(pin)[1]
                if expected is None or index != expected[0] + local:
                    broken.append(f"chain {index} enters {instance}/{pin}, which belongs to another top-level chain")
                    break
                net = net_of.get((instance, f"scan_out[{local}]"))
                place = f"{instance}/scan_out[{local}]"
                continue
            if what in on_chain:
                broken.append(f"chain {index} loops back to {what}")
                break
            on_chain.add(what)
            flops += 1
            place = what
            outputs_of = [pin for pin in master_of(what).outputs() if (what, pin) in net_of]
            net = net_of[(what, outputs_of[0])] if outputs_of else None
        lengths.append(flops)
    report.item("scan/chains", not broken, f"{len(inputs)} chains traced from scan_in to scan_out" if not broken else "; ".join(broken[:6]))
    longest = max(lengths, default=0)
    report.item("scan/length", longest <= MAX_CHAIN_FLOPS,
                f"{sum(lengths)} flip-flops on {len(lengths)} chains, longest {longest} against at most {MAX_CHAIN_FLOPS}")
    paired = sorted(ends.values())
    if level == "tl1":
        crossed = [f"scan_in[{start}] to scan_out[{end}]" for start, end in ends.items() if start != end]
        report.item("scan/ends", not crossed and len(ends) == len(inputs),
                    "every chain ends at the scan_out bit of its scan_in bit" if not crossed and len(ends) == len(inputs)
                    else "; ".join(crossed[:6]) or f"{len(inputs) - len(ends)} chains reach no scan_out")
    else:
        report.item("scan/ends", len(set(paired)) == len(paired) == len(inputs),
                    "each scan_out ends one chain" if len(set(paired)) == len(paired) == len(inputs)
                    else f"{len(paired)} chains end on {len(set(paired))} scan_out bits, of {len(inputs)}")
    flops = {name for name, component in layout.components.items()
             if (SCAN_FLOP.match(component.master) or PLAIN_FLOP.match(component.master)) and not UNSCANNED.match(name)}
    plain = sorted(name for name in flops if PLAIN_FLOP.match(layout.components[name].master))
    off = sorted(flops - on_chain)
    unscanned = sorted(name for name in layout.components if UNSCANNED.match(name))
    aside = f", the clk_axi divider {', '.join(unscanned)} aside" if unscanned else ""
    report.item("scan/coverage", not off,
                f"all {len(flops)} flip-flops are scan flip-flops on a chain{aside}" if not off
                else f"{len(off)} of {len(flops)} flip-flops on no chain ({len(plain)} not scan flip-flops): {', '.join(off[:4])}")


def check_revisions(report, layout, library, level):
    base_path = level_dir(level, "base") / "3_place.def"
    base = Layout(base_path)
    report.item("revisions/outline", base.die_points == layout.die_points,
                "the die equals the base revision's" if base.die_points == layout.die_points else f"die {layout.die_points} against the base revision's {base.die_points}")
    moved = [name for name, pin in layout.pins.items()
             if name not in base.pins or (pin.x, pin.y, pin.layer) != (base.pins[name].x, base.pins[name].y, base.pins[name].layer)]
    moved += [name for name in base.pins if name not in layout.pins]
    report.item("revisions/pins", not moved, f"all {len(layout.pins)} pins as in the base revision" if not moved
                else f"{len(moved)} pins differ from the base revision: {', '.join(moved[:6])}")
    if level == "tl1":
        names = [name for name, component in layout.components.items() if library.masters[component.master].is_block()]
        shifted = [name for name in names if name not in base.components
                   or (layout.components[name].x, layout.components[name].y, layout.components[name].orient)
                   != (base.components[name].x, base.components[name].y, base.components[name].orient)]
        report.item("revisions/partitions", not shifted, f"{len(names)} partitions placed as in the base revision" if not shifted
                    else f"placed otherwise than in the base revision: {', '.join(shifted)}")


def lef_files(level, rev):
    files = [KIT_LEF / "asap7_tech_1x_201209.lef"] + sorted(KIT_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    files += sorted(KIT_LEF.glob("fakeram*.lef")) + sorted(KIT_LEF.glob("fakeregfile*.lef"))
    if level == "tl1":
        files += [level_dir("tl1_tag", "base") / "tl1_tag.lef", level_dir("tl1_bank", rev) / "tl1_bank.lef"]
    missing = [shown(path) for path in files if not path.is_file()]
    if missing:
        raise CannotJudge(f"missing LEF: {', '.join(missing)}")
    return files


def judge(design):
    report = Report(design)
    level, rev = level_and_rev(design)
    try:
        counts = package_counts()
        library = Library(lef_files(level, rev))
        layout = Layout(level_dir(level, rev) / "3_place.def")
        unknown = sorted({component.master for component in layout.components.values() if component.master not in library.masters})
        if unknown:
            raise CannotJudge(f"masters in no LEF: {', '.join(unknown[:6])}")
        report.item("def", True, f"{shown(layout.path)}: {len(layout.components)} instances, {len(layout.pins)} pins, {len(layout.nets)} nets")
    except (CannotJudge, OSError) as error:
        report.item("def", False, f"can't be judged: {error}")
        return report
    results = {}
    settings = flow_settings(level)
    steps = [
        ("outline", lambda: check_outline(report, layout, level, settings)),
        ("layers", lambda: check_layers(report, level, settings)),
        ("utilization", lambda: check_utilization(report, layout, library, level, rev)),
        ("macros", lambda: check_macros(report, layout, library)),
        ("slvt", lambda: check_slvt(report, layout, library)),
        ("keepouts", lambda: check_keepouts(report, layout, library, results["macros"], level, settings)),
        ("pins", lambda: check_pins(report, layout, library, results["outline"], level)),
        ("channels", lambda: check_channels(report, layout, library, results["macros"], level)),
        ("scan", lambda: check_scan(report, layout, library, level, counts)),
    ]
    if rev == "final" and level != "tl1_tag":
        steps.append(("revisions", lambda: check_revisions(report, layout, library, level)))
    for name, step in steps:
        try:
            results[name] = step()
        except (CannotJudge, OSError, KeyError) as error:
            report.item(name, False, f"can't be judged: {error}")
            results.setdefault(name, [] if name == "macros" else None)
    return report


def pending_rows():
    rows = {}
    if PENDING.is_file():
        for line in PENDING.read_text().split("\n"):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith("floorplan/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed levels")
    parser.add_argument("designs", nargs="*", metavar="DESIGN", help=f"one of {', '.join(DESIGNS)}; all by default")
    parser.add_argument("--build", default="build", help="the build folder to read")
    args = parser.parse_args()
    global BUILD
    BUILD = ROOT / args.build
    designs = args.designs or DESIGNS
    unknown = [design for design in designs if design not in DESIGNS]
    if unknown:
        parser.error(f"unknown design {unknown[0]}; the designs are {', '.join(DESIGNS)}")
    rows = pending_rows()
    used, counts = set(), {"pass": 0, "open": 0, "fail": 0}
    for design in designs:
        for name, passed, text in judge(design).items:
            listed = [key for key in rows if matches(key, name)]
            if passed:
                state = "pass"
            elif listed:
                state = "open"
                used.update(listed)
                text += f" [open: {rows[listed[0]]}]"
            else:
                state = "fail"
            counts[state] += 1
            print(f"{state.upper():<5} {name}: {text}")
    for key, reason in rows.items():
        checked = any(key.split("/")[1:2] == [design] or matches(key.split("/")[1], design) for design in designs if "/" in key)
        if checked and key not in used:
            counts["fail"] += 1
            print(f"FAIL  {key}: nothing fails under this pending row; remove it")
        elif checked and len(reason.split()) < 3:
            counts["fail"] += 1
            print(f"FAIL  {key}: a pending row needs its figure and cause")
    verdict = "FAIL" if counts["fail"] else "OPEN" if counts["open"] else "PASS"
    print(f"FLOORPLAN {verdict}: {counts['pass']} passed, {counts['open']} open, {counts['fail']} failed")
    return 1 if counts["fail"] else 0


if __name__ == "__main__":
    sys.exit(main())
