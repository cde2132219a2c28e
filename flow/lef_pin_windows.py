#!/usr/bin/env python3
# ============================================================================
# lef_pin_windows.py : pin access windows in a bloated abstract LEF
# ============================================================================
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF statements
# ----------------------------------------------------------------------------
def statements(text):
    """Word lists of each statement, where a block's LAYER and END lines stand
    alone. Quoted property strings hold semicolons of their own, so they are
    emptied first, and comments dropped."""
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match.group().startswith('"') else "", text)
    words = []
    for line in text.splitlines():
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
        if words and words[0] in ("END", "LAYER"):
            yield words
            words = []
    if words:
        yield words


def obstruction_spacing(path):
    """{layer: (spacing, run length)} that a minimum-width wire keeps from an
    obstruction on each routing layer, valid up to that parallel run length.
    With USEMINSPACING OBS OFF the router takes an obstruction at its own
    width, so the wide-metal row of the SPACINGTABLE applies."""
    with open(path) as handle:
        text = handle.read()
    spacing, wide, layer, routing, minimum_obs = {}, {}, None, False, True
    for words in statements(text):
        if words[:2] == ["USEMINSPACING", "OBS"] and layer is None:
            minimum_obs = words[2] == "ON"
        elif words[0] == "LAYER" and layer is None and len(words) == 2:
            layer, routing = words[1], False
        elif layer is not None and words == ["END", layer]:
            layer = None
        elif layer is not None and words == ["TYPE", "ROUTING"]:
            routing = True
        elif layer is not None and routing and words[0] == "SPACING" and len(words) == 2:
            spacing[layer] = Decimal(words[1])
        elif layer is not None and routing and words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
            first_row = words.index("WIDTH")
            last_row = len(words) - 1 - words[::-1].index("WIDTH")
            runs = [Decimal(word) for word in words[2:first_row]]
            spacing.setdefault(layer, Decimal(words[first_row + 2]))
            wide[layer] = (Decimal(words[last_row + 2]), runs[1] if len(runs) > 1 else None)
    if not spacing:
        raise Unreadable(f"no routing layer with a SPACING rule in {path}")
    if minimum_obs:
        return {layer: (value, None) for layer, value in spacing.items()}
    return {layer: wide.get(layer, (value, None)) for layer, value in spacing.items()}


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def to_units(value, scale):
    try:
        units = Decimal(value) * scale
    except InvalidOperation:
        raise Unreadable(f"{value!r} is no number")
    if units != units.to_integral_value():
        raise Unreadable(f"{value} is off the {scale} units per micron grid")
    return int(units)


def read_abstract(lines):
    """Die size, signal pin shapes by layer and the OBS line span, in units."""
    scale, size, macro = None, None, None
    pins, obs, obs_span = {}, {}, None
    pin, use, layer, section = None, None, None, None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and words[1] == "MICRONS":
            scale = int(words[2])
        elif keyword == "MACRO":
            if macro is not None:
                raise Unreadable("more than one MACRO")
            macro = words[1]
        elif keyword == "ORIGIN" and (Decimal(words[1]) or Decimal(words[2])):
            raise Unreadable("the macro has an origin other than 0 0")
        elif keyword == "SIZE" and section is None:
            size = (to_units(words[1], scale), to_units(words[3], scale))
        elif keyword == "PIN":
            section, pin, use = "pin", words[1], "SIGNAL"
        elif keyword == "USE" and section == "pin":
            use = words[1]
        elif keyword == "OBS":
            section, obs_span = "obs", [number, None]
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                obs.setdefault(layer, [])
        elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise Unreadable(f"line {number + 1}: {keyword} shapes are not handled")
        elif keyword == "RECT" and section in ("pin", "obs"):
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            box = tuple(to_units(value, scale) for value in values)
            if section == "obs":
                obs[layer].append(box)
            elif use not in ("POWER", "GROUND"):
                pins.setdefault(layer, []).append((pin, box))
        elif keyword == "END" and section == "pin" and len(words) == 2 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section, obs_span[1] = None, number
    if scale is None or size is None or macro is None:
        raise Unreadable("no DATABASE MICRONS, MACRO or SIZE")
    if obs_span is None or obs_span[1] is None:
        raise Unreadable("no complete OBS section")
    return scale, macro, size, pins, obs, obs_span


# ----------------------------------------------------------------------------
# Rectangle arithmetic
# ----------------------------------------------------------------------------
def subtract(region, holes, across):
    """region minus holes as rectangles, cut in slabs along y (across is
    False) or x (across is True), with equal neighbouring pieces merged."""
    def flip(box):
        return (box[1], box[0], box[3], box[2]) if across else box

    x0, y0, x1, y1 = flip(region)
    holes = [flip(hole) for hole in holes]
    holes = [hole for hole in holes if hole[0] < x1 and hole[2] > x0 and hole[1] < y1 and hole[3] > y0]
    cuts = sorted({y0, y1} | {min(max(hole[1], y0), y1) for hole in holes}
                  | {min(max(hole[3], y0), y1) for hole in holes})
    pieces, open_pieces = [], {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans, start = [], x0
        for left, right in sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top):
            if left > start:
                spans.append((start, min(left, x1)))
            start = max(start, right)
            if start >= x1:
                break
        if start < x1:
            spans.append((start, x1))
        continued = {}
        for span in spans:
            continued[span] = open_pieces.pop(span, bottom)
        for (left, right), first in open_pieces.items():
            pieces.append((left, first, right, bottom))
        open_pieces = continued
    for (left, right), first in open_pieces.items():
        pieces.append((left, first, right, y1))
    return sorted(flip(piece) for piece in pieces)


def window(box, spacing, size):
    """Pin shape grown by the spacing and opened to its nearest die edge."""
    width, height = size
    x0, y0, x1, y1 = box
    distances = [(x0, "west"), (y0, "south"), (width - x1, "east"), (height - y1, "north")]
    edge = min(distances)[1]
    x0, y0, x1, y1 = x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing
    if edge == "west":
        x0 = 0
    elif edge == "south":
        y0 = 0
    elif edge == "east":
        x1 = width
    else:
        y1 = height
    return (max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))


def obstruction(size, windows):
    """Die minus the windows: edge bands cut across their depth, and one
    core rectangle, to keep the count of rectangles low."""
    width, height = size
    die = (0, 0, width, height)
    if not windows:
        return [die]
    south = max([box[3] for box in windows if box[1] == 0], default=0)
    north = height - min([box[1] for box in windows if box[3] == height], default=height)
    west = max([box[2] for box in windows if box[0] == 0], default=0)
    east = width - min([box[0] for box in windows if box[2] == width], default=width)
    if south + north >= height or west + east >= width:
        return subtract(die, windows, False)
    bands = [((0, 0, width, south), False), ((0, height - north, width, height), False),
             ((0, south, west, height - north), True), ((width - east, south, width, height - north), True),
             ((west, south, width - east, height - north), False)]
    pieces = []
    for band, across in bands:
        if band[2] > band[0] and band[3] > band[1]:
            pieces.extend(subtract(band, windows, across))
    return sorted(pieces)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def micron(units, scale):
    return format(Decimal(units) / Decimal(scale), "f")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written with -bloat_occupied_layers")
    parser.add_argument("--tech", required=True, help="technology LEF with the layers' spacing")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        spacing = obstruction_spacing(arguments.tech)
        with open(arguments.lef) as handle:
            lines = handle.read().splitlines()
        scale, macro, size, pins, obs, (first, last) = read_abstract(lines)
    except (OSError, IndexError, ValueError, Unreadable) as error:
        print(f"lef_pin_windows: cannot read {arguments.lef}: {error}", file=sys.stderr)
        return 2

    # Every layer of the OBS section is blocked over the whole die, since the
    # bloated shape stops at the last occupied track rather than the die edge
    body = ["  OBS"]
    for layer in obs:
        holes = []
        if layer in pins:
            if layer not in spacing:
                print(f"lef_pin_windows: signal pins on {layer}, which has no spacing rule", file=sys.stderr)
                return 2
            clearance, run_limit = spacing[layer]
            grow = to_units(clearance, scale)
            longest = max(max(box[2] - box[0], box[3] - box[1]) for _, box in pins[layer])
            if run_limit is not None and longest >= to_units(run_limit, scale):
                print(f"lef_pin_windows: {layer} pins run longer than {run_limit} um, past the first column "
                      f"of its spacing table", file=sys.stderr)
                return 2
            holes = [window(box, grow, size) for _, box in pins[layer]]
            count = len({name for name, _ in pins[layer]})
            print(f"lef_pin_windows: {macro} {layer} {count} signal pins, windows grown by {clearance} um")
        body.append(f"    LAYER {layer} ;")
        for box in obstruction(size, holes):
            body.append("     RECT  " + " ".join(micron(value, scale) for value in box) + " ;")
    body.append("  END")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines[:first] + body + lines[last + 1:]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
