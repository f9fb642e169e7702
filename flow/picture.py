import os
import re
from collections import Counter, defaultdict

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["SRAM_LEFS"].split()
overview = globals().get("style") == "overview"

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
# the kit's LEF names GDS cells as FOREIGN, which would leave every cell empty
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (236/0)"
if overview:
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(def_path, options, technology.name)
view.set_config("background-color", "#ffffff")
view.max_hier()
layout = view.cellview(index).layout()


def read_def(path):
    """Masters by instance, and pins and attributes by net, with DEF escapes removed."""
    masters, nets, clock_nets, trunk_nets = {}, {}, set(), set()
    section, name, text = None, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and line.startswith("    - "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
                continue
            if section != "NETS":
                continue
            if line.startswith("    - "):
                name, text = line.split()[1].replace("\\", ""), []
            if name is None:
                continue
            text.append(line)
            if "+" not in line and ";" not in line:
                continue
            statement = " ".join(text)
            head = re.split(r" \+ |;", statement)[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            if "+ USE CLOCK" in statement:
                clock_nets.add(name)
            if "NONDEFAULTRULE clock_trunk" in statement:
                trunk_nets.add(name)
            name = None
    return masters, nets, clock_nets, trunk_nets


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    # u_front only wraps the front-end units, so its cells go by their second component
    if parts[0] == "u_front" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def macro_label(name):
    parts = [part for part in name.split(".") if part not in ("u_front", "u_macro")]
    words = [re.sub(r"^u_", "", part) for part in parts]
    return " ".join(re.sub(r"^ram_", "", word) for word in words)


def add_layer(number, name, color, pattern, width=1):
    layer = layout.layer(number, 0, name)
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
    return layer


def add_text(layer, text, x, y, size, rotation=0, centred=False):
    label = pya.DText(text, pya.DTrans(rotation, False, x, y))
    label.size = size
    label.font = 2
    if centred:
        label.halign = 1
        label.valign = 1
    top.shapes(layer).insert(label)


if overview:
    masters, nets, clock_nets, trunk_nets = read_def(def_path)
    sram_masters = set(os.environ["SRAM_MASTERS"].split())
    clock_port = globals().get("clock_port", "clk")

    # connections by instance
    pins_of = defaultdict(dict)
    nets_of = defaultdict(set)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of[inst][pin] = net
                nets_of[inst].add(net)

    # The trunk runs from the clock port through every level of buffers and inverters that
    # drives a further such level, so the leaf nets stay out.
    starts = [net for net, pins in nets.items() if ("PIN", clock_port) in pins]
    frontier, seen = list(starts), set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = [inst for inst, pin in nets[net] if pin == "A" and set(pins_of[inst]) == {"A", "Y"}]
        if loads or net in starts:
            trunk_nets.add(net)
            frontier += [pins_of[inst]["Y"] for inst in loads]
    if not trunk_nets:
        raise RuntimeError(f"no clock trunk from port {clock_port} in {def_path}")

    # units: named cells from their instance path, the tree's buffers, dummy loads and the
    # zone gates as clock cells, and every other cell from the cells it connects to
    clock = "clock cells"
    zone_gate = re.compile(r"u_zone_\w+_gate$")
    labels = {}
    for inst in nets_of:
        if masters.get(inst) in sram_masters:
            continue
        if nets_of[inst] <= clock_nets or zone_gate.match(unit_of(inst) or ""):
            labels[inst] = clock
        elif unit_of(inst):
            labels[inst] = unit_of(inst)
    signal_nets = [pins for net, pins in nets.items() if net not in clock_nets and len(pins) <= 32]
    while True:
        votes = defaultdict(Counter)
        for pins in signal_nets:
            found = Counter(labels[inst] for inst, _ in pins if labels.get(inst) not in (None, clock))
            if not found:
                continue
            for inst, _ in pins:
                if inst not in labels and inst in nets_of and masters.get(inst) not in sram_masters:
                    votes[inst].update(found)
        if not votes:
            break
        for inst, counter in votes.items():
            labels[inst] = counter.most_common(1)[0][0]

    # cell and macro boxes from the layout
    top = layout.top_cell()
    regions = defaultdict(pya.Region)
    macros = []
    for inst in top.each_inst():
        name = str(inst.property(1) or "").replace("\\", "")
        if masters.get(name) in sram_masters:
            macros.append((name, inst.dbbox()))
        elif name in nets_of:
            regions[labels.get(name, "unassigned")].insert(inst.bbox())

    # trunk wires, widened so that they show at the picture's scale
    trunk = pya.Region()
    for layer in layout.layer_indexes():
        if not re.fullmatch(r"M\d+", layout.get_info(layer).name or ""):
            continue
        for shape in top.shapes(layer).each():
            if str(shape.property(1)).replace("\\", "") in trunk_nets:
                trunk.insert(shape.polygon)
    trunk = trunk.sized(int(0.3 / layout.dbu))

    view.clear_layers()
    palette = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0xb07aa1, 0x76b7b2, 0xedc948, 0xff9da7,
               0x9c755f, 0x8cd17d, 0x6b3fa0, 0x17becf]
    units = sorted((unit for unit in regions if unit not in (clock, "unassigned")),
                   key=lambda unit: -regions[unit].count())
    if len(units) > len(palette):
        raise RuntimeError(f"{len(units)} units and {len(palette)} colours")
    colors = dict(zip(units, palette))
    colors[clock] = 0x505050
    colors["unassigned"] = 0xd8d8d8
    legend = [unit for unit in units + [clock, "unassigned"] if unit in regions]

    die = top.dbbox()
    die_layer = add_layer(1000, "DIE", 0x000000, 1, 2)
    unit_layers = {}
    for number, unit in enumerate(legend):
        unit_layers[unit] = add_layer(1001 + number, unit, colors[unit], 0)
        top.shapes(unit_layers[unit]).insert(regions[unit].merged())
    macro_layer = add_layer(1100, "MACRO", 0x000000, 1, 3)
    trunk_layer = add_layer(1101, "TRUNK", 0xc00000, 0)
    text_layer = add_layer(1102, "TEXT", 0x000000, 0, 0)
    top.shapes(die_layer).insert(die)
    top.shapes(trunk_layer).insert(trunk)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        add_text(text_layer, macro_label(name), box.center().x, box.center().y, 2.6, 1, True)

    # legend under the die, in three columns
    entries = legend + ["clock trunk"]
    rows = (len(entries) + 2) // 3
    column = die.width() / 3
    for number, entry in enumerate(entries):
        x = die.left + (number // rows) * column
        y = die.bottom - 12.0 - (number % rows) * 8.0
        if entry == "clock trunk":
            top.shapes(trunk_layer).insert(pya.DBox(x, y + 2.0, x + 5.0, y + 3.0))
        else:
            top.shapes(unit_layers[entry]).insert(pya.DBox(x, y, x + 5.0, y + 5.0))
        add_text(text_layer, entry, x + 8.0, y + 0.4, 4.0)

    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    frame = pya.DBox(die.left - 3.0, die.bottom - 12.0 - rows * 8.0, die.right + 3.0, die.top + 3.0)
    view.zoom_box(frame)
    width = int(globals().get("width", 1200))
    view.save_image(picture_path, width, int(width * frame.height() / frame.width()))
else:
    # placed: cell outlines, blockages, SRAMs, M7 straps and pins, leaving out the rails and
    # vias that would hide the cells; routed: the signal layers over the cell outlines
    styles = {
        "DIEAREA": (0x000000, 1),
        "OUTLINE": (0x3060c0, 1),
        "M4": (0x208020, 1),
        "PLACEMENT_BLK": (0xd04040, 2),
        "M7": (0xc0a020, 1),
        "M4.PIN": (0x000000, 0),
        "M5.PIN": (0x000000, 0),
    }
    if globals().get("style") == "routed":
        styles = {
            "DIEAREA": (0x000000, 1),
            "OUTLINE": (0xb0b0b0, 1),
            "M2": (0x4060d0, 1),
            "M3": (0x40a040, 1),
            "M4": (0xd08030, 1),
            "M5": (0xa040a0, 1),
            "M6": (0x40a0a0, 1),
            "M7": (0xc0a020, 1),
        }
    view.clear_layers()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name not in styles:
            continue
        color, pattern = styles[info.name]
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.name = info.name
        node.frame_color = color
        node.fill_color = color
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.zoom_fit()
    view.save_image(picture_path, 1600, 1000)
