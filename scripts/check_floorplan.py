#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout held to floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Pin edges follow the data flow: samples in on the west, out on the east,
# and every other tile pin faces the top region to the south.
TARGETS = {
    "nlc_tile": {
        "utilization_pct": 58.0,
        "utilization_band": 0.5,
        "edges": [
            ("left", ["x_in*", "x_valid_in"]),
            ("right", ["y_out*", "y_valid_out"]),
            ("bottom", ["*"]),
        ],
        "top_layer": "M5",
        "scan_chains": 4,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "scan_no_end": [],
    },
    "nlc_top": {
        "aspect": 1.25,
        "aspect_tolerance": 0.001,
        "tile_master": "nlc_tile",
        "tile_count": 8,
        "channel_max": 12.0,
        "keepout_size": 22.0,
        "keepout_centre": (0.40, 0.30),
        "keepout_tolerance": 0.01,
        "keepout_layers": ["M1", "M2", "M3", "M4", "M5"],
        "keepout_clearance": 5.0,
        "memory_master": "fakeregfile_128x64",
        "memory_count": 8,
        "memory_channel": (8.0, 12.0),
        "memory_group": 4,
        "group_split_pins": ["smp_clk", "ring_clk"],
        "edges": [
            ("left", ["in_*"]),
            ("right", ["out_*"]),
            ("top", ["err_*"]),
            ("bottom", ["ring_*", "smp_clk", "smp_rst_n", "scan_*", "test_mode"]),
        ],
        "top_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "supply_nets": ["VDD", "VSS"],
        "scan_chains": 37,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "tile_chains": 32,
        "chains_per_tile": 4,
        "scan_clocks": {32: "smp_clk", 33: "smp_clk", 34: "smp_clk", 35: "smp_clk", 36: "ring_clk"},
        "scan_no_end": ["*first_stage*"],
        "per_tile_copies": [r"^tile_(x|x_valid|tap|adapt|gx|ge|gvalid)\[",
                            r"^u_feed_out\.(g_tile\[\d+\]\.y_g1|valid_g1)\[",
                            r"\.g_tile\[\d+\]\.u_(tile|lane)_gate\."],
    },
}

# Cells that belong in a channel besides the per-tile copies
REPEATER_PREFIXES = ("BUF", "INV", "CKINV", "HB")
# Longest chain of repeaters and hold buffers between a per-tile copy and its
# tile pin that the tile-register item follows
REGISTER_CHAIN_DEPTH = 16
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")

METAL = re.compile(r"^M(\d+)$")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: sites, cell sizes, classes, pin directions and pin shapes
# ----------------------------------------------------------------------------
def read_lef(paths):
    sites, masters = {}, {}
    for path in paths:
        with open(path) as handle:
            words = handle.read().split()
        index = 0
        while index < len(words):
            word = words[index]
            if word == "SITE" and words[index + 2] != ";":
                name = words[index + 1]
                size = words.index("SIZE", index)
                sites[name] = (float(words[size + 1]), float(words[size + 3]))
                index = words.index("END", size)
            elif word == "MACRO":
                name = words[index + 1]
                master = {"class": "", "size": None, "pins": {}, "shapes": {}}
                index += 2
                pin = None
                while not (words[index] == "END" and words[index + 1] == name):
                    token = words[index]
                    if token == "CLASS" and pin is None and not master["class"]:
                        master["class"] = " ".join(words[index + 1:words.index(";", index)])
                    elif token == "SIZE" and pin is None:
                        master["size"] = (float(words[index + 1]), float(words[index + 3]))
                    elif token == "PIN":
                        pin = words[index + 1]
                        master["pins"][pin] = ""
                    elif token == "DIRECTION" and pin is not None:
                        master["pins"][pin] = words[index + 1]
                    elif token == "RECT" and pin is not None:
                        start = index + 3 if words[index + 1] == "MASK" else index + 1
                        master["shapes"].setdefault(pin, []).append(
                            tuple(float(value) for value in words[start:start + 4]))
                    elif token == "END" and pin is not None and words[index + 1] == pin:
                        pin = None
                    index += 1
                masters[name] = master
            index += 1
    return sites, masters


# ----------------------------------------------------------------------------
# DEF: outline, rows, components, pins, blockages, nets and wire layers
# ----------------------------------------------------------------------------
def statements(words, start, end_word):
    """Yields the words of each '- ... ;' statement up to END end_word."""
    index = start
    while not (words[index] == "END" and words[index + 1] == end_word):
        if words[index] == "-":
            stop = words.index(";", index)
            yield words[index + 1:stop]
            index = stop
        index += 1


def read_def(path):
    with open(path) as handle:
        words = " ".join(line.split("#")[0] for line in handle).split()
    layout = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "net_layers": {}, "wire_layers": set(), "supply_layers": set(), "supply_nets": {}}
    index = 0
    while index < len(words):
        word = words[index]
        if index and words[index - 1] == "END":
            pass
        elif word == "UNITS" and words[index + 1] == "DISTANCE":
            layout["units"] = float(words[index + 3])
        elif word == "DIEAREA":
            stop = words.index(";", index)
            numbers = [float(token) for token in words[index + 1:stop] if token not in "()"]
            xs, ys = numbers[0::2], numbers[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            stop = words.index(";", index)
            fields = words[index + 1:stop]
            count_x = int(fields[fields.index("DO") + 1])
            step_x = float(fields[fields.index("STEP") + 1])
            layout["rows"].append((fields[1], float(fields[2]), float(fields[3]), count_x, step_x))
        elif word == "COMPONENTS":
            for fields in statements(words, index + 2, "COMPONENTS"):
                place, fixed = None, False
                for keyword in ("PLACED", "FIXED"):
                    if keyword in fields:
                        at = fields.index(keyword)
                        place = (float(fields[at + 2]), float(fields[at + 3]), fields[at + 5])
                        fixed = keyword == "FIXED"
                layout["components"][fields[0]] = {"master": fields[1], "place": place, "fixed": fixed}
        elif word == "PINS":
            for fields in statements(words, index + 2, "PINS"):
                pin = {"net": fields[fields.index("NET") + 1] if "NET" in fields else None,
                       "use": fields[fields.index("USE") + 1] if "USE" in fields else "SIGNAL",
                       "layers": [fields[at + 1] for at, token in enumerate(fields) if token == "LAYER"],
                       "place": None}
                for keyword in ("PLACED", "FIXED"):
                    if keyword in fields:
                        at = fields.index(keyword)
                        pin["place"] = (float(fields[at + 2]), float(fields[at + 3]))
                layout["pins"][fields[0]] = pin
        elif word == "BLOCKAGES" and words[index + 2] == ";":
            for fields in statements(words, index + 2, "BLOCKAGES"):
                kind = fields[1] if fields[0] == "LAYER" else fields[0]
                hard = "SOFT" not in fields and "PARTIAL" not in fields
                for at, token in enumerate(fields):
                    if token == "RECT":
                        numbers = [float(value) for value in fields[at + 1:at + 9] if value not in "()"]
                        layout["blockages"].append((kind, hard, tuple(numbers)))
        elif word in ("NETS", "SPECIALNETS") and words[index + 2] == ";":
            special = word == "SPECIALNETS"
            for fields in statements(words, index + 2, word):
                connections = []
                at = 1
                while at < len(fields) and fields[at] == "(":
                    connections.append((fields[at + 1], fields[at + 2]))
                    at += 4 if fields[at + 3] == ")" else 5
                layers = {fields[position + 1] for position, token in enumerate(fields)
                          if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(fields)}
                if special:
                    layout["supply_layers"] |= layers
                    layout["supply_nets"][fields[0]] = layers
                else:
                    layout["nets"][fields[0]] = connections
                    layout["wire_layers"] |= layers
                    if layers:
                        layout["net_layers"][fields[0]] = layers
        index += 1
    for key in ("units", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path} has no {key.upper()}")
    if not layout["rows"] or not layout["components"]:
        raise Unreadable(f"{path} has no rows or no components")
    return layout


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if len(fields) == 2:
                settings[fields[0]] = fields[1]
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            raise Unreadable(f"{path} has no {key}")
    return settings


def metal_index(layer):
    match = METAL.match(layer)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(layout, sites, masters, target, stage, results):
    units = layout["units"]
    core = 0.0
    for site, _, _, count_x, step_x in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF site {site}")
        core += count_x * step_x / units * sites[site][1]
    cells = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        if master["class"] == "CORE SPACER" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        cells += master["size"][0] * master["size"][1]
    utilization = 100.0 * cells / core
    figure = f"{utilization:.2f}% ({cells:.1f} of {core:.1f} um2)"
    band = f"{target['utilization_pct']:.1f}% within {target['utilization_band']:.1f} points"
    if stage == "place":
        results.append(("utilization", True, figure + f", target {band} at the end"))
    else:
        passed = abs(utilization - target["utilization_pct"]) <= target["utilization_band"] + 1e-9
        results.append(("utilization", passed, figure + f", target {band}"))


def pin_side(place, die):
    x, y = place
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pin_sides(layout, target, results, span=None):
    misplaced = []
    units = layout["units"]
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signal_pins:
        raise Unreadable("no signal pins in the DEF")
    for name, pin in sorted(signal_pins.items()):
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        wanted = next((edge for edge, patterns in target["edges"]
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        side = pin_side(pin["place"], layout["die"])
        along = pin["place"][0] / units
        if wanted is None:
            misplaced.append(f"{name} has no edge")
        elif side != wanted:
            misplaced.append(f"{name} on {side}, wanted {wanted}")
        elif side == "bottom" and span and not span[0] <= along <= span[2]:
            misplaced.append(f"{name} at x {along:.3f}, outside {span[0]:.3f} to {span[2]:.3f}")
    figure = f"{len(signal_pins)} pins"
    if span:
        figure += f", south pins within the top region's span, x {span[0]:.3f} to {span[2]:.3f}"
    results.append(("pin sides", not misplaced,
                    figure + ("" if not misplaced else ": " + "; ".join(misplaced[:10]))))


def check_layers(layout, settings, target, results):
    top = metal_index(target["top_layer"])
    used = set(layout["wire_layers"]) | set(layout["supply_layers"])
    for pin in layout["pins"].values():
        used |= set(pin["layers"])
    for key in ("signal_layers", "clock_layers"):
        used |= set(settings[key].split("-"))
    above = sorted(layer for layer in used if metal_index(layer) is not None and metal_index(layer) > top)
    results.append(("routing layers", not above,
                    f"pins, wires, grid and router settings on M1 to {target['top_layer']}"
                    + ("" if not above else ", found " + " ".join(above))))


def trace_clock(net, layout, masters, driver_of):
    for _ in range(64):
        for component, pin in layout["nets"].get(net, []):
            if component == "PIN":
                return pin
        if net not in driver_of:
            return None
        component = driver_of[net]
        pins = masters[layout["components"][component]["master"]]["pins"]
        input_pin = "CLK" if "CLK" in pins else "A"
        net = layout["pin_net"].get((component, input_pin))
        if net is None:
            return None
    return None


def check_chains(layout, masters, target, results):
    pin_net, driver_of = {}, {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component != "PIN":
                master = masters.get(layout["components"][component]["master"])
                if master and master["pins"].get(pin) == "OUTPUT":
                    driver_of[net] = component
    layout["pin_net"] = pin_net

    flops = sorted(name for name, component in layout["components"].items()
                   if component["master"].startswith("SDF"))
    if not flops:
        raise Unreadable("no scan flops in the DEF")
    loads_by_net = {}
    for flop in flops:
        net = pin_net.get((flop, "SI"))
        if net is not None:
            loads_by_net.setdefault(net, []).append(flop)
    blocks = {name for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}

    # Scan flops, block scan inputs and the scan output reached from a net,
    # through repeaters
    def reached(net):
        flops_reached, block_pins, ports, pending, visited = [], [], [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            flops_reached += loads_by_net.get(net, [])
            for component, pin in layout["nets"].get(net, []):
                if component == "PIN":
                    ports.append(pin)
                elif component in blocks:
                    if pin.startswith(target["scan_in"] + "["):
                        block_pins.append((component, pin))
                elif pin == "A" and component not in flops:
                    pins = masters[layout["components"][component]["master"]]["pins"]
                    if sorted(pins) == ["A", "VDD", "VSS", "Y"]:
                        pending.append(pin_net.get((component, "Y")))
        return flops_reached, block_pins, ports

    problems, lengths, seen, seen_passes = [], [], set(), set()
    port_pins = {pin for pin in layout["pins"]}
    tile_chains = target.get("tile_chains", 0)
    chain = 0
    while f"{target['scan_in']}[{chain}]" in port_pins:
        scan_in, scan_out = f"{target['scan_in']}[{chain}]", f"{target['scan_out']}[{chain}]"
        net = layout["pins"][scan_in]["net"]
        members, passes, clocks = [], [], set()
        while True:
            loads, block_pins, ports = reached(net)
            if scan_out in ports and not loads and not block_pins:
                break
            step = (loads + block_pins)[:1]
            if len(loads) + len(block_pins) != 1 or step[0] in seen or step[0] in seen_passes:
                problems.append(f"chain {chain} breaks after {len(members)} flops")
                break
            if block_pins:
                block, pin = block_pins[0]
                seen_passes.add((block, pin))
                passes.append(block)
                net = pin_net.get((block, target["scan_out"] + pin[len(target["scan_in"]):]))
                continue
            flop = loads[0]
            seen.add(flop)
            members.append(flop)
            clocks.add(trace_clock(pin_net.get((flop, "CLK")), layout, masters, driver_of))
            net = pin_net.get((flop, "QN"))

        # Chains of the tiles pass through exactly one tile each
        if chain < tile_chains:
            tiles = [tile_index(block) for block in passes]
            wanted = chain // target["chains_per_tile"]
            if tiles != [wanted]:
                problems.append(f"chain {chain} passes tiles {tiles}, wanted [{wanted}]")
        elif passes:
            problems.append(f"chain {chain} passes {len(passes)} tiles")
        if chain >= tile_chains:
            wanted = target.get("scan_clocks", {}).get(chain)
            if len(clocks) != 1 or None in clocks or (wanted and clocks != {wanted}):
                problems.append(f"chain {chain} has clocks {sorted(str(clock) for clock in clocks)}"
                                + (f", wanted {wanted}" if wanted else ""))
        if members and any(fnmatch.fnmatchcase(members[-1], pattern) for pattern in target["scan_no_end"]):
            problems.append(f"chain {chain} ends on {members[-1]}")
        lengths.append(len(members))
        chain += 1

    if chain != target["scan_chains"]:
        problems.append(f"{chain} chains, wanted {target['scan_chains']}")
    outside = len(flops) - len(seen)
    if outside:
        problems.append(f"{outside} scan flops outside every chain")
    if tile_chains:
        figure = (f"{chain} chains, 0 to {tile_chains - 1} through the tiles, "
                  f"{tile_chains} to {chain - 1} of {lengths[tile_chains:]} flops")
    else:
        figure = f"{chain} chains of {lengths} flops"
    results.append(("scan chains", not problems, figure + ("" if not problems else ": " + "; ".join(problems))))


# ----------------------------------------------------------------------------
# Top level: die, tile slots, keep-out, memories, layers and channels
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def tile_index(name):
    match = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


# Point of a master's outline after placement, from the placed box's corner
def orient_point(x, y, orient, width, height):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x)}[orient]


def placed_box(component, masters, units):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"no LEF size for {component['master']}")
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(0.0, width) * max(0.0, height)


def spacing(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def contains(outer, inner, tolerance=0.0):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def boxes_of(layout, masters, master_name):
    return {name: placed_box(component, masters, layout["units"])
            for name, component in sorted(layout["components"].items())
            if component["master"] == master_name and component["place"] is not None}


def check_die(layout, target, results):
    die = tuple(value / layout["units"] for value in layout["die"])
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    passed = abs(aspect / target["aspect"] - 1.0) <= target["aspect_tolerance"]
    results.append(("die aspect", passed, f"{width:.3f} x {height:.3f} um, {aspect:.4f} to 1, "
                    f"target {target['aspect']} within {100 * target['aspect_tolerance']:.1f}%"))
    return die


# Tiles stand in a three by three grid of slots, the south-middle slot left
# to the top region. A gap between two facing tiles is a channel unless
# another tile or the top region lies in it.
def check_tiles(layout, masters, target, die, results):
    problems = []
    tiles = boxes_of(layout, masters, target["tile_master"])
    unfixed = [plain(name) for name, component in layout["components"].items()
               if component["master"] == target["tile_master"] and not component["fixed"]]
    if len(tiles) != target["tile_count"]:
        problems.append(f"{len(tiles)} placed, wanted {target['tile_count']}")
    if unfixed:
        problems.append(f"not fixed: {' '.join(unfixed)}")
    names = sorted(tiles)
    for position, first in enumerate(names):
        for second in names[position + 1:]:
            if overlap_area(tiles[first], tiles[second]) > 0.0:
                problems.append(f"{plain(first)} overlaps {plain(second)}")

    width, height = die[2] - die[0], die[3] - die[1]
    slots = {}
    for name, box in tiles.items():
        column = min(2, int(3 * ((box[0] + box[2]) / 2 - die[0]) / width))
        row = min(2, int(3 * ((box[1] + box[3]) / 2 - die[1]) / height))
        slots.setdefault((column, row), []).append(name)
    if (1, 0) in slots:
        problems.append(f"south-middle slot holds {' '.join(plain(name) for name in slots[(1, 0)])}")
    for slot in [(column, row) for row in range(3) for column in range(3) if (column, row) != (1, 0)]:
        if len(slots.get(slot, [])) != 1:
            problems.append(f"slot {slot} holds {len(slots.get(slot, []))} tiles")

    region = None
    if all(len(slots.get(slot, [])) == 1 for slot in ((0, 0), (2, 0), (1, 1), (1, 2))):
        south_west, south_east = tiles[slots[(0, 0)][0]], tiles[slots[(2, 0)][0]]
        middle_south = min(tiles[slots[(1, 1)][0]][1], tiles[slots[(1, 2)][0]][1])
        region = (south_west[2], die[1], south_east[0], middle_south)

    channels, wide = [], []
    for first in names:
        for second in names:
            west, east = tiles[first], tiles[second]
            if east[0] >= west[2]:
                low, high = max(west[1], east[1]), min(west[3], east[3])
                gap = (west[2], low, east[0], high)
                gap_width = east[0] - west[2]
            elif east[1] >= west[3]:
                low, high = max(west[0], east[0]), min(west[2], east[2])
                gap = (low, west[3], high, east[1])
                gap_width = east[1] - west[3]
            else:
                continue
            if high <= low:
                continue
            if any(overlap_area(gap, tiles[other]) > 0.0 for other in names if other not in (first, second)):
                continue
            if region is not None and overlap_area(gap, region) > 0.0:
                continue
            channels.append(gap)
            if gap_width > target["channel_max"] + 0.0005:
                wide.append(f"{plain(first)} to {plain(second)} {gap_width:.3f}")
    if wide:
        problems.append("channels over the limit: " + "; ".join(wide))

    widths = [min(gap[2] - gap[0], gap[3] - gap[1]) for gap in channels]
    figure = (f"{len(tiles)} {target['tile_master']}"
              + ("" if problems else " fixed, south-middle slot free")
              + f", {len(channels)} channels of {min(widths, default=0):.3f} to {max(widths, default=0):.3f} um, "
              f"at most {target['channel_max']:.1f}")
    results.append(("tile slots", not problems, figure + ("" if not problems else ": " + "; ".join(problems))))
    return tiles, region, channels


def check_keepout(layout, sites, masters, target, die, tiles, region, results):
    units = layout["units"]
    tolerance = target["keepout_tolerance"]
    size = target["keepout_size"]
    width, height = die[2] - die[0], die[3] - die[1]
    centre = (die[0] + target["keepout_centre"][0] * width, die[1] + target["keepout_centre"][1] * height)
    placements = [tuple(value / units for value in box)
                  for kind, hard, box in layout["blockages"] if kind == "PLACEMENT" and hard]
    if not placements:
        results.append(("keep-out", False, "no hard placement blockage"))
        return None
    box = min(placements, key=lambda box: math.hypot((box[0] + box[2]) / 2 - centre[0],
                                                     (box[1] + box[3]) / 2 - centre[1]))
    box_centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    problems = []
    if abs(box[2] - box[0] - size) > tolerance or abs(box[3] - box[1] - size) > tolerance:
        problems.append(f"size {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}")
    if abs(box_centre[0] - centre[0]) > tolerance or abs(box_centre[1] - centre[1]) > tolerance:
        problems.append(f"centre off by {box_centre[0] - centre[0]:.3f}, {box_centre[1] - centre[1]:.3f}")

    unblocked = [layer for layer in target["keepout_layers"]
                 if not any(kind == layer and contains(tuple(value / units for value in rect), box, tolerance)
                            for kind, _, rect in layout["blockages"])]
    if unblocked:
        problems.append(f"no obstruction on {' '.join(unblocked)}")

    inside = [plain(name) for name, component in sorted(layout["components"].items())
              if component["place"] is not None
              and overlap_area(placed_box(component, masters, units), box) > 0.0]
    if inside:
        problems.append(f"instances inside: {len(inside)}, first {inside[0]}")
    rows_inside = 0
    for site, x, y, count_x, step_x in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF site {site}")
        row = (x / units, y / units, (x + count_x * step_x) / units, y / units + sites[site][1])
        rows_inside += overlap_area(row, box) > 0.0
    if rows_inside:
        problems.append(f"rows inside: {rows_inside}")

    nearest = min(tiles, key=lambda name: spacing(tiles[name], box), default=None)
    clearance = spacing(tiles[nearest], box) if nearest else 0.0
    if nearest is None or clearance < target["keepout_clearance"]:
        problems.append(f"{clearance:.2f} um from {plain(str(nearest))}")
    if region is None or not contains(region, box):
        problems.append("not inside the top region")

    figure = (f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um centred at {box_centre[0]:.3f}, "
              f"{box_centre[1]:.3f} (target {centre[0]:.3f}, {centre[1]:.3f})")
    if not problems:
        figure += (f", {' '.join(target['keepout_layers'])} obstructed, no cell or row inside, "
                   f"{clearance:.1f} um from {plain(str(nearest))}, inside the top region")
    results.append(("keep-out", not problems, figure + ("" if not problems else ": " + "; ".join(problems))))
    return box


# The pin edge of the memory is the side of its outline that most of its
# signal pins touch, carried through each instance's orientation.
def memory_pin_sides(layout, masters, target, memories):
    master = masters[target["memory_master"]]
    width, height = master["size"]
    outline = (0.0, 0.0, width, height)
    votes = {}
    for pin, shapes in master["shapes"].items():
        if master["pins"].get(pin) in ("INPUT", "OUTPUT"):
            for shape in shapes:
                side = pin_side(((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2), outline)
                votes[side] = votes.get(side, 0) + 1
    if not votes:
        raise Unreadable(f"no signal pin shapes in the LEF of {target['memory_master']}")
    master_side = max(votes, key=votes.get)
    middle = {"left": (0.0, height / 2), "right": (width, height / 2),
              "bottom": (width / 2, 0.0), "top": (width / 2, height)}[master_side]
    sides = {}
    for name, box in memories.items():
        point = orient_point(*middle, layout["components"][name]["place"][2], width, height)
        sides[name] = pin_side((box[0] + point[0], box[1] + point[1]), box)
    return sides


def check_memories(layout, masters, target, keepout, region, results):
    units = layout["units"]
    memories = boxes_of(layout, masters, target["memory_master"])
    sides = memory_pin_sides(layout, masters, target, memories)
    problems = []
    if len(memories) != target["memory_count"]:
        problems.append(f"{len(memories)} placed, wanted {target['memory_count']}")
    lying = [plain(name) for name, box in memories.items() if box[3] - box[1] <= box[2] - box[0]]
    if lying:
        problems.append(f"long edge not vertical: {' '.join(lying)}")

    # Facing pin edges
    low, high = target["memory_channel"]
    pairs, channels = [], []
    for first, west in memories.items():
        for second, east in memories.items():
            if sides[first] == "right" and sides[second] == "left":
                gap = east[0] - west[2]
                facing = min(west[3], east[3]) > max(west[1], east[1])
            elif sides[first] == "top" and sides[second] == "bottom":
                gap = east[1] - west[3]
                facing = min(west[2], east[2]) > max(west[0], east[0])
            else:
                continue
            if facing and low <= gap <= high:
                pairs.append((first, second))
                channels.append(gap)
    paired = [name for pair in pairs for name in pair]
    alone = [plain(name) for name in memories if paired.count(name) != 1]
    if alone:
        problems.append(f"pin edge facing no memory, or more than one, at {low:.0f} to {high:.0f} um: "
                        + " ".join(alone))

    if keepout is None:
        problems.append("no keep-out to stand below")
    else:
        above = [plain(name) for name, box in memories.items() if box[3] > keepout[1]]
        if above:
            problems.append(f"not below the keep-out: {' '.join(above)}")
    if region is None:
        problems.append("no top region")
    else:
        half = (region[1] + region[3]) / 2
        outside = [plain(name) for name, box in memories.items() if not contains(region, box) or box[3] > half]
        if outside:
            problems.append(f"outside the top region's southern half: {' '.join(outside)}")

    # Groups either side of the clock pins
    split = [layout["pins"][pin]["place"][0] / units for pin in target["group_split_pins"]
             if pin in layout["pins"] and layout["pins"][pin]["place"]]
    if len(split) != len(target["group_split_pins"]):
        problems.append(f"no placed {' or '.join(target['group_split_pins'])} to split the groups")
        split = [0.0]
    west = [name for name, box in memories.items() if box[2] <= min(split)]
    east = [name for name, box in memories.items() if box[0] >= max(split)]
    if len(west) != target["memory_group"] or len(east) != target["memory_group"]:
        problems.append(f"groups of {len(west)} and {len(east)} either side of "
                        f"{' and '.join(target['group_split_pins'])}, wanted {target['memory_group']} each")

    top_edge = max((box[3] for box in memories.values()), default=0.0)
    figure = (f"{len(memories)} {target['memory_master']}" + ("" if problems else " upright")
              + f", {len(pairs)} facing pairs at "
              f"{min(channels, default=0):.3f} to {max(channels, default=0):.3f} um, groups of {len(west)} "
              f"and {len(east)} either side of {' and '.join(target['group_split_pins'])}, top edge {top_edge:.3f} "
              f"under the keep-out at {keepout[1] if keepout else float('nan'):.3f}")
    results.append(("memories", not problems, figure + ("" if not problems else ": " + "; ".join(problems))))


def check_top_layers(layout, settings, target, stage, results):
    top = metal_index(target["top_layer"])

    def above(layers):
        return sorted(layer for layer in layers if (metal_index(layer) or 0) > top)

    problems = []
    wires = sorted(plain(net) for net, layers in layout["net_layers"].items() if above(layers))
    if wires:
        problems.append(f"{len(wires)} signal or clock nets above {target['top_layer']}, first {wires[0]}")
    signal_pins = sorted(name for name, pin in layout["pins"].items()
                         if pin["use"] not in ("POWER", "GROUND") and above(pin["layers"]))
    if signal_pins:
        problems.append(f"signal pins above {target['top_layer']}: {' '.join(signal_pins[:5])}")
    router = above(layer for key in ("signal_layers", "clock_layers") for layer in settings[key].split("-"))
    if router:
        problems.append(f"router settings reach {' '.join(router)}")

    supply_layers = set(target["supply_layers"])
    upper_nets = {net for net, layers in layout["supply_nets"].items() if supply_layers & layers}
    upper_nets |= {pin["net"] for pin in layout["pins"].values() if supply_layers & set(pin["layers"])}
    strangers = sorted(plain(str(net)) for net in upper_nets if net not in target["supply_nets"])
    if strangers:
        problems.append(f"{' and '.join(target['supply_layers'])} carry {' '.join(strangers[:5])}")
    beyond = sorted({layer for layers in layout["supply_nets"].values() for layer in above(layers)} - supply_layers)
    if beyond:
        problems.append(f"grid on {' '.join(beyond)}")

    if layout["net_layers"]:
        figure = f"{len(layout['net_layers'])} routed nets"
    elif stage == "final":
        figure = "no routed signal wires"
        problems.append("the final DEF holds no routed signal wires")
    else:
        figure = "not routed yet"
    if not problems:
        figure += (f", wires, pins and router settings on M1 to {target['top_layer']}, "
                   f"{' and '.join(target['supply_layers'])} on {' '.join(sorted(str(net) for net in upper_nets))}")
    results.append(("routing layers", not problems, figure + ("" if not problems else ": " + "; ".join(problems))))


# Channels hold repeaters and the per-tile copies of the feed, lane, tap and
# valid registers, with their clock gates. Any other cell there is a miss.
def check_channel_cells(layout, masters, target, channels, results):
    copies = [re.compile(pattern) for pattern in target["per_tile_copies"]]
    total, others = 0, []
    for name, component in sorted(layout["components"].items()):
        master = component["master"]
        if component["place"] is None or master.startswith(PHYSICAL_PREFIXES):
            continue
        if master in (target["tile_master"], target["memory_master"]):
            continue
        box = placed_box(component, masters, layout["units"])
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if not any(gap[0] <= x <= gap[2] and gap[1] <= y <= gap[3] for gap in channels):
            continue
        total += 1
        if master.startswith(REPEATER_PREFIXES) or any(copy.search(plain(name)) for copy in copies):
            continue
        others.append(plain(name))
    groups = {}
    for name in others:
        group = name.split(".")[0] if "." in name else "nlc_top"
        groups[group] = groups.get(group, 0) + 1
    largest = sorted(groups.items(), key=lambda item: -item[1])[:4]
    figure = (f"{len(others)} of {total} cells in the channels are neither repeaters nor per-tile copies"
              + ("" if not largest else " (" + ", ".join(f"{group} {count}" for group, count in largest) + ")")
              + ("" if not others else ", first " + " ".join(others[:3])))
    results.append(("channel cells", not others, figure))


# A per-tile copy stands beside its own tile, within a channel's width of the
# tile's outline, so that its outside path crosses one channel at most. A
# copy reaches its tile pin directly or through a chain of repeaters, hold
# buffers and inverters (up to REGISTER_CHAIN_DEPTH cells, each net of the
# chain with at most three connections), and its distance to that pin is
# reported with it. Only such cells are followed: through logic gates the
# search would reach the copies of other tiles. Copies reached from no tile
# pin this way (clock gates, and registers behind a net of wider fanout) are
# counted and named in the figure, not judged.
def check_tile_registers(layout, masters, target, tiles, results):
    units = layout["units"]
    copies = [re.compile(pattern) for pattern in target["per_tile_copies"]]
    tile_master = masters[target["tile_master"]]
    nets_of = {}
    for net, connections in layout["nets"].items():
        for component, _ in connections:
            nets_of.setdefault(component, []).append(net)

    def pin_point(tile, pin):
        width, height = tile_master["size"]
        shape = tile_master["shapes"][pin][0]
        point = orient_point((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2,
                             layout["components"][tile]["place"][2], width, height)
        return tiles[tile][0] + point[0], tiles[tile][1] + point[1]

    def copies_near(net, skip, depth):
        found = []
        for component, pin in layout["nets"][net]:
            if component in skip or component not in layout["components"]:
                continue
            if any(copy.search(plain(component)) for copy in copies):
                if pin in ("D", "Q", "QN"):
                    found.append(component)
            elif depth and layout["components"][component]["master"].startswith(REPEATER_PREFIXES):
                for other in nets_of.get(component, []):
                    if other != net and len(layout["nets"][other]) <= 3:
                        found += copies_near(other, skip | {component}, depth - 1)
        return found

    per_tile, far, seen = {}, [], set()
    for net, connections in sorted(layout["nets"].items()):
        tile_pins = [(component, pin) for component, pin in connections if component in tiles]
        if len(tile_pins) != 1:
            continue
        tile, pin = tile_pins[0]
        for component in copies_near(net, {tile}, REGISTER_CHAIN_DEPTH):
            if component in seen or layout["components"][component]["place"] is None:
                continue
            seen.add(component)
            box = placed_box(layout["components"][component], masters, units)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            outline = tiles[tile]
            beside = max(0.0, outline[0] - x, x - outline[2], outline[1] - y, y - outline[3])
            pin_x, pin_y = pin_point(tile, pin)
            worst = per_tile.setdefault(tile, [0, 0.0, 0.0])
            worst[0] += 1
            worst[1] = max(worst[1], beside)
            worst[2] = max(worst[2], abs(x - pin_x) + abs(y - pin_y))
            if beside > target["channel_max"] + 0.0005:
                far.append(f"{plain(component)} {beside:.1f} um from {plain(tile)}")
    if not per_tile:
        results.append(("tile registers", False, "no per-tile copy is connected to a tile pin"))
        return
    lines = ", ".join(f"{plain(tile).split('.')[0]} {count} within {beside:.1f} um of it and {to_pin:.1f} um of their pins"
                      for tile, (count, beside, to_pin) in sorted(per_tile.items()))
    unreached = sorted(plain(component) for component in layout["components"]
                       if component not in seen and any(copy.search(plain(component)) for copy in copies))
    figure = (f"{len(seen)} of {len(seen) + len(unreached)} per-tile copies reached from a tile pin, "
              f"at most {target['channel_max']:.1f} um out from their own tile: {lines}"
              + (f"; {len(unreached)} not reached, not judged, first " + ", ".join(unreached[:3]) if unreached else "")
              + ("" if not far else f"; {len(far)} further out, first " + "; ".join(far[:3])))
    results.append(("tile registers", not far, figure))


def check_top(layout, sites, masters, settings, target, stage, results):
    for master in (target["tile_master"], target["memory_master"]):
        if master not in masters or masters[master]["size"] is None:
            raise Unreadable(f"no LEF for {master}")
    die = check_die(layout, target, results)
    tiles, region, channels = check_tiles(layout, masters, target, die, results)
    keepout = check_keepout(layout, sites, masters, target, die, tiles, region, results)
    check_memories(layout, masters, target, keepout, region, results)
    if region is None:
        results.append(("pin sides", False, "no top region to hold the south pins"))
    else:
        check_pin_sides(layout, target, results, span=region)
    check_top_layers(layout, settings, target, stage, results)
    check_chains(layout, masters, target, results)
    check_channel_cells(layout, masters, target, channels, results)
    check_tile_registers(layout, masters, target, tiles, results)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--stage", required=True, choices=["place", "final"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--macro-lef", nargs="*", default=[])
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("FAIL  FLOW_HOME is unset and no --lef is given")
            return 2
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))

    target = TARGETS[arguments.level]
    results = []
    try:
        sites, masters = read_lef(lefs + arguments.macro_lef)
        if not masters:
            raise Unreadable("no cells in the LEF files")
        layout = read_def(arguments.def_path)
        settings = read_settings(arguments.settings)
        if arguments.level == "nlc_top":
            check_top(layout, sites, masters, settings, target, arguments.stage, results)
        else:
            check_utilization(layout, sites, masters, target, arguments.stage, results)
            check_pin_sides(layout, target, results)
            check_layers(layout, settings, target, results)
            check_chains(layout, masters, target, results)
    except (OSError, ValueError, IndexError, KeyError, Unreadable) as error:
        print(f"FAIL  cannot read what the check needs: {error}")
        return 2

    for name, passed, figure in results:
        status = "INFO" if passed is None else "PASS" if passed else "FAIL"
        print(f"{status}  {name:15s} {figure}")
    return 0 if all(passed is not False for _, passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
