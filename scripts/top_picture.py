#!/usr/bin/env python3
# ============================================================================
# top_picture.py : placed or routed top drawn by unit as PNG
# ============================================================================
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

# ----------------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------------
# Physical cells are left out. Each logic cell is listed with the cells that
# its outputs drive and the cells that drive its data inputs.
DUMP_TCL = r"""
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

puts $out "units [$block getDbUnitsPerMicron]"
set box [$block getDieArea]
puts $out "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} continue
    set box [$obstruction getBBox]
    puts $out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match DECAP* [$master getName]]} continue
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$kind eq "macro"} continue

    set sinks {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    lappend sinks [[$other getInst] getName]
                }
            }
        } elseif {[$iterm isInputSignal] && ![$iterm isClocked]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName]
                }
            }
        }
    }
    puts $out "fanout [$inst getName] [join $sinks]"
    puts $out "fanin [$inst getName] [join $drivers]"
}
close $out
"""

# ----------------------------------------------------------------------------
# Classes and colours
# ----------------------------------------------------------------------------
CLASSES = [
    ("feed", "feed in/out", 0x4E79A7),
    ("delay", "delay buffer", 0xF28E2B),
    ("reduce", "reduction", 0xE15759),
    ("accum", "tap accumulators", 0x17BECF),
    ("distribute", "distribution", 0x59A14F),
    ("ring", "ring slave", 0xB07AA1),
    ("tile_registers", "per-tile registers", 0x000000),
    ("buffers", "repeaters and buffers", 0xB8B8B8),
    ("reset", "reset synchronizers", 0xB8860B),
    ("other", "other", 0xEDC948),
]
CLASS_INDEX = {key: index for index, (key, _, _) in enumerate(CLASSES)}

UNIT_PREFIXES = [
    ("u_feed_in.", "feed"),
    ("u_feed_out.", "feed"),
    ("u_delay_buffer.", "delay"),
    ("u_grad_reduce.", "reduce"),
    ("u_tap_accum.", "accum"),
    ("u_distribute.", "distribute"),
    ("u_ring_slave.", "ring"),
    ("u_smp_reset_sync.", "reset"),
    ("u_ring_reset_sync.", "reset"),
    ("smp_rst_n_sync_reg", "reset"),
]

# Registers that synthesis named after the top-level net that they drive
NET_REGISTERS = [
    ("lane_w1[", "feed"),
    ("out_data[", "feed"),
    ("out_valid_reg", "feed"),
    ("taps[", "accum"),
    ("tap_pending[", "ring"),
    ("tap_pending_value[", "ring"),
    ("ctrl_adapt_reg", "ring"),
    ("step[", "ring"),
    ("delay[", "ring"),
    ("ring_out_data[", "ring"),
    ("ring_out_frame_reg", "ring"),
]

# Per-tile registers by the unit that owns them
TILE_REGISTER_OWNERS = [
    ("tile_x", "feed"),
    ("tile_tap", "distribute"),
    ("tile_adapt", "distribute"),
    ("tile_g", "delay"),
]

# Cells that the flow inserted: port buffers, repeaters, hold buffers and
# the clock tree
BUFFER_NAMES = re.compile(r"^(hold|place|wire|input|output|load_slew|max_length|rebuffer|split|"
                          r"clkbuf|clkload|smp_clk_|ring_clk_|eco_)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
TILE_REGISTERS = [re.compile(pattern) for pattern in check_floorplan.TARGETS["nlc_top"]["per_tile_copies"]]


def seed_class(name):
    """Returns (class, unit) of a named cell, or None where it is decided by its neighbours."""
    if SYNTHESIS_NAME.match(name):
        return None
    if BUFFER_NAMES.match(name):
        return "buffers", None
    unit = None
    for prefix, key in UNIT_PREFIXES + NET_REGISTERS + TILE_REGISTER_OWNERS:
        if name.startswith(prefix):
            unit = key
            break
    if any(pattern.search(name) for pattern in TILE_REGISTERS):
        return "tile_registers", unit
    if unit is None:
        return "other", "other"
    return unit, unit


def spread(cells, edges, labels):
    """Labels unlabelled cells level by level from the labelled ones, along edges, by majority."""
    frontier = sorted(labels)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for neighbour in edges.get(name, ()):
                if neighbour in cells and neighbour not in labels:
                    votes[neighbour][labels[name]] += 1
        for name, counter in votes.items():
            labels[name] = min(counter, key=lambda key: (-counter[key], CLASS_INDEX[key]))
        frontier = sorted(votes)
    return labels


def classify(cells, fanout, fanin):
    # Logic takes the unit of the registers that it feeds, found by walking
    # back from them through other logic and inserted buffers. Logic that
    # feeds only a tile, a memory or a port takes the class of what drives it.
    seeds = {name: seed_class(name) for name in cells}
    open_cells = {name for name, seed in seeds.items() if seed is None or seed[0] == "buffers"}
    forward = {name: seed[1] for name, seed in seeds.items() if seed and seed[1]}
    spread(open_cells, fanin, forward)
    backward = {name: seed[0] for name, seed in seeds.items() if seed and seed[0] != "buffers"}
    spread(open_cells, fanout, backward)

    classes = {}
    for name, seed in seeds.items():
        if seed is not None:
            classes[name] = seed[0]
        else:
            classes[name] = forward.get(name) or backward.get(name) or "other"
    return classes


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_dump(path):
    layout = {"macros": [], "cells": {}, "blockages": [], "obstructions": [], "fanout": {}, "fanin": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.replace("\\", "").split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "units":
                layout["units"] = int(fields[1])
            elif kind == "die":
                layout["die"] = tuple(int(value) for value in fields[1:5])
            elif kind == "blockage":
                layout["blockages"].append(tuple(int(value) for value in fields[1:5]))
            elif kind == "obstruction":
                layout["obstructions"].append((fields[1], tuple(int(value) for value in fields[2:6])))
            elif kind == "macro":
                layout["macros"].append((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
            elif kind == "cell":
                layout["cells"][fields[1]] = (fields[2], tuple(int(value) for value in fields[3:7]))
            elif kind in ("fanout", "fanin"):
                layout[kind][fields[1]] = fields[2:]
            else:
                raise ValueError(f"unparsed line in the dump: {line.strip()}")
    return layout


def find_keepout(layout):
    """The keep-out is the hard placement blockage that M1 to M5 are obstructed over."""
    layers = check_floorplan.TARGETS["nlc_top"]["keepout_layers"]
    for box in layout["blockages"]:
        if all((layer, box) in layout["obstructions"] for layer in layers):
            return box
    raise ValueError("no placement blockage with obstructions on " + ", ".join(layers))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
class Canvas:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("nlc_top_picture")
        self.styles = []

    def layer(self, colour, dither=0, frame=None, width=1):
        """Layers are drawn in the order of creation, so the last one lies on top."""
        number = len(self.styles) + 1
        self.styles.append((f"{number}/0", colour, frame if frame is not None else colour, dither, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(db.Box(*box))

    def text(self, layer, string, x, y, height, centred=True):
        """Text as polygons, so that it scales with the picture."""
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height * self.layout.dbu / 0.7)
        bounds = region.bbox()
        if centred:
            region.move(int(x - bounds.center().x), int(y - bounds.center().y))
        else:
            region.move(int(x - bounds.left), int(y - bounds.bottom))
        self.cell.shapes(layer).insert(region)
        return region.bbox()

    def save(self, path, width, bounds):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.create_layout(True)
        view.active_cellview().layout().assign(self.layout)
        view.active_cellview().cell_name = self.cell.name
        for source, colour, frame, dither, line_width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        scale = self.layout.dbu
        target = db.DBox(bounds.left * scale, bounds.bottom * scale, bounds.right * scale, bounds.top * scale)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 3, 0, target, False)
        return height


def hatch(canvas, layer, box, pitch, line):
    stripes = db.Region()
    x0, y0, x1, y1 = box
    size = (x1 - x0) + (y1 - y0)
    for offset in range(0, size + pitch, pitch):
        start = x0 - (y1 - y0) + offset
        stripes.insert(db.Polygon([db.Point(start, y0), db.Point(start + line, y0),
                                   db.Point(start + line + (y1 - y0), y1), db.Point(start + (y1 - y0), y1)]))
    canvas.cell.shapes(layer).insert(stripes & db.Region(db.Box(*box)))


def draw(layout, classes, out_path, width):
    um = layout["units"]
    canvas = Canvas(um)

    # Layers, bottom first
    tile_layer = canvas.layer(0xEBEBEB, frame=0x606060, width=2)
    memory_layer = canvas.layer(0xC8C8C8, frame=0x202020, width=2)
    class_layers = {key: canvas.layer(colour) for key, _, colour in CLASSES}
    keepout_fill = canvas.layer(0xFFFFFF)
    keepout_hatch = canvas.layer(0xC0392B)
    keepout_frame = canvas.layer(0xC0392B, dither=1, width=2)
    die_layer = canvas.layer(0x000000, dither=1, width=1)
    label_layer = canvas.layer(0x202020)

    # Cells, with buffers drawn first so that the units stay visible
    order = sorted(classes, key=lambda name: (classes[name] != "buffers", name))
    counts = collections.Counter(classes.values())
    for name in order:
        canvas.box(class_layers[classes[name]], layout["cells"][name][1])

    # Tiles and memories
    tiles, memories = [], []
    for name, master, box in layout["macros"]:
        match = re.match(r"^g_tile\[(\d+)\]", name)
        if match:
            tiles.append((int(match.group(1)), box))
            continue
        match = re.search(r"g_bank\[(\d+)\]\.g_column\[(\d+)\]", name)
        if match:
            memories.append((4 * int(match.group(1)) + int(match.group(2)), box))
            continue
        raise ValueError(f"macro {name} ({master}) is neither a tile nor a memory")
    for index, box in sorted(tiles):
        canvas.box(tile_layer, box)
        canvas.text(label_layer, f"tile {index}", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 7 * um)
    for index, box in sorted(memories):
        canvas.box(memory_layer, box)
        canvas.text(label_layer, str(index), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 5 * um)

    # Keep-out and outline
    keepout = find_keepout(layout)
    canvas.box(keepout_fill, keepout)
    hatch(canvas, keepout_hatch, keepout, int(3.0 * um), int(0.9 * um))
    canvas.box(keepout_frame, keepout)
    die = layout["die"]
    canvas.box(die_layer, die)

    # Legend below the die, three entries a row
    entries = [(class_layers[key], text) for key, text, _ in CLASSES if counts[key]]
    entries += [(memory_layer, "memory"), (keepout_hatch, "keep-out")]
    columns = 3
    column_width = (die[2] - die[0]) / columns
    row_pitch = int(10 * um)
    swatch = int(6 * um)
    top = die[1] - int(6 * um)
    for position, (layer, text) in enumerate(entries):
        row, column = divmod(position, columns)
        x = int(die[0] + column * column_width + 2 * um)
        y = top - (row + 1) * row_pitch
        if layer == keepout_hatch:
            hatch(canvas, keepout_hatch, (x, y, x + swatch, y + swatch), int(2.0 * um), int(0.7 * um))
            canvas.box(keepout_frame, (x, y, x + swatch, y + swatch))
        else:
            canvas.box(layer, (x, y, x + swatch, y + swatch))
        if layer == memory_layer:
            canvas.box(die_layer, (x, y, x + swatch, y + swatch))
        canvas.text(label_layer, text, x + swatch + 2.5 * um, y + 0.5 * um, 5 * um, centred=False)
    rows = (len(entries) + columns - 1) // columns
    margin = int(3 * um)
    bounds = db.Box(die[0] - margin, top - rows * row_pitch - margin, die[2] + margin, die[3] + margin)

    height = canvas.save(out_path, width, bounds)
    return height, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed or routed nlc_top database (.odb)")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        print(f"FAIL  no database at {arguments.database}")
        return 2

    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "instances.txt")
        environment = dict(os.environ, PICTURE_DATABASE=arguments.database, PICTURE_DUMP=dump_path)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"],
                                input=DUMP_TCL, text=True, capture_output=True, env=environment)
        if result.returncode != 0 or not os.path.exists(dump_path):
            print(result.stdout + result.stderr)
            print(f"FAIL  openroad could not dump {arguments.database}")
            return 1
        try:
            layout = read_dump(dump_path)
        except ValueError as error:
            print(f"FAIL  {error}")
            return 1

    classes = classify(layout["cells"], layout["fanout"], layout["fanin"])
    try:
        height, counts = draw(layout, classes, arguments.out, arguments.width)
    except ValueError as error:
        print(f"FAIL  {error}")
        return 1

    summary = ", ".join(f"{text} {counts[key]}" for key, text, _ in CLASSES if counts[key])
    print(f"cells    {summary}")
    print(f"caption  nlc_top ({os.path.basename(arguments.database)}): the top's own cells coloured by unit, "
          f"per-tile registers F1, G1, D1 and B1 with their clock gates in black, tiles 0 to 7, "
          f"memory n = g_bank[n / 4].g_column[n % 4], keep-out hatched")
    print(f"PASS  picture {arguments.out} {arguments.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
