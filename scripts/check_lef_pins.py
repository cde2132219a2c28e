#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py : abstract LEF signal pins reachable from the die edge
# ============================================================================
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

WORD = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
SUPPLY_USES = ("POWER", "GROUND")
SHAPE_STATEMENTS = ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def tokens(path):
    with open(path) as handle:
        text = handle.read()
    words = []
    for word in WORD.findall(text):
        if word.startswith('"'):
            words.append('""')
        elif not word.startswith("#"):
            words.append(word)
    return words


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise Unreadable(f"{word!r} is no number")


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise Unreadable(f"{self.path} ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        if self.next() != name:
            raise Unreadable(f"{self.path}: END of {name} is missing")

    def skip_block(self, name):
        while self.index < len(self.words):
            if self.next() == "END" and self.index < len(self.words) and self.words[self.index] == name:
                self.index += 1
                return
        raise Unreadable(f"{self.path}: no END {name}")

    def shapes(self, owner):
        """(layer, box) of a PORT or OBS section up to its END."""
        found, layer = [], None
        while True:
            word = self.next()
            if word == "END":
                return found
            if word not in SHAPE_STATEMENTS:
                raise Unreadable(f"{self.path}: {word} in {owner} is not understood")
            words = self.statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"{self.path}: {word} shapes in {owner} are not handled")
            elif word == "RECT":
                values = words[2:] if words[0] == "MASK" else words
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{self.path}: RECT {' '.join(words)} in {owner}")
                x0, y0, x1, y1 = (number(value) for value in values)
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    def pin(self, name):
        pin = {"use": "SIGNAL", "shapes": []}
        while True:
            word = self.next()
            if word == "END":
                self.expect_end(name)
                return pin
            if word == "PORT":
                pin["shapes"].extend(self.shapes(f"pin {name}"))
            else:
                words = self.statement()
                if word == "USE" and words:
                    pin["use"] = words[0]

    def macro(self, name):
        macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "obs": []}
        while True:
            word = self.next()
            if word == "END":
                self.expect_end(name)
                break
            if word == "PIN":
                pin = self.next()
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obs"].extend(self.shapes("OBS"))
            elif word in MACRO_STATEMENTS:
                words = self.statement()
                if word == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        raise Unreadable(f"{self.path}: SIZE {' '.join(words)} of {name}")
                    macro["size"] = (number(words[0]), number(words[2]))
                elif word == "ORIGIN":
                    macro["origin"] = (number(words[0]), number(words[1]))
            else:
                raise Unreadable(f"{self.path}: {word} in MACRO {name} is not understood")
        if macro["size"] is None:
            raise Unreadable(f"{self.path}: MACRO {name} has no SIZE")
        if any(macro["origin"]):
            raise Unreadable(f"{self.path}: MACRO {name} has an origin other than 0 0")
        return macro

    def library(self):
        macros = []
        while self.index < len(self.words):
            word = self.next()
            if word == "MACRO":
                macros.append(self.macro(self.next()))
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(word)
            elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_block(self.next())
            elif word == "END":
                self.next()
            else:
                self.statement()
        if not macros:
            raise Unreadable(f"{self.path} holds no MACRO")
        return macros


def obstruction_spacing(path):
    """{layer: spacing} that a minimum-width wire keeps from an obstruction
    on each routing layer of a tech LEF. With USEMINSPACING OBS OFF an
    obstruction counts at its own width, so the wide-metal row of the
    SPACINGTABLE applies, at the shortest parallel run."""
    words = tokens(path)
    minimum_obs = True
    for index, word in enumerate(words[:-2]):
        if word == "USEMINSPACING" and words[index + 1] == "OBS":
            minimum_obs = words[index + 2] == "ON"
    spacing = {}
    for index, word in enumerate(words[:-4]):
        if word != "LAYER" or words[index + 2] != "TYPE" or words[index + 3] != "ROUTING":
            continue
        layer = words[index + 1]
        stop = words.index("END", index)
        while stop + 1 < len(words) and words[stop + 1] != layer:
            stop = words.index("END", stop + 1)
        body = words[index:stop]
        plain = [number(body[position + 1]) for position in range(1, len(body) - 2)
                 if body[position] == "SPACING" and body[position - 1] == ";" and body[position + 2] == ";"]
        table = body[body.index("SPACINGTABLE"):] if "SPACINGTABLE" in body else []
        table = table[:table.index(";")] if table else []
        rows = [position for position, item in enumerate(table) if item == "WIDTH"]
        if table and not minimum_obs:
            spacing[layer] = number(table[rows[-1] + 2])
        elif plain:
            spacing[layer] = plain[0]
        elif table:
            spacing[layer] = number(table[rows[0] + 2])
    if not spacing:
        raise Unreadable(f"no routing layer with a SPACING rule in {path}")
    return spacing


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlaps(first, second, margin=0):
    """Positive-area overlap of first, grown by margin, with second."""
    return (first[0] - margin < second[2] and second[0] < first[2] + margin
            and first[1] - margin < second[3] and second[1] < first[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def subtract(region, holes):
    """region minus holes, as rectangles cut in slabs along y."""
    x0, y0, x1, y1 = region
    holes = [hole for hole in holes if overlaps(region, hole)]
    cuts = sorted({y0, y1} | {min(max(hole[1], y0), y1) for hole in holes}
                  | {min(max(hole[3], y0), y1) for hole in holes})
    pieces = []
    for bottom, top in zip(cuts, cuts[1:]):
        start = x0
        for left, right in sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top):
            if left > start:
                pieces.append((start, bottom, min(left, x1), top))
            start = max(start, right)
        if start < x1:
            pieces.append((start, bottom, x1, top))
    return pieces


def corridors(box, size, margin):
    """Paths of the pin's own width from the pin to each die edge, widened
    by the margin each side, nearest edge first."""
    width, height = size
    x0, y0, x1, y1 = box
    paths = [(x0, (0, y0 - margin, x0, y1 + margin)), (y0, (x0 - margin, 0, x1 + margin, y0)),
             (width - x1, (x1, y0 - margin, width, y1 + margin)), (height - y1, (x0 - margin, y1, x1 + margin, height))]
    return [path for _, path in sorted(paths, key=lambda item: item[0])]


def opening(box, size, margin):
    """Largest access window that the pin may have: its shape grown by the
    margin and opened to its nearest die edge."""
    width, height = size
    path = corridors(box, size, margin)[0]
    grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    merged = tuple(min(grown[index], path[index]) for index in (0, 1)) \
        + tuple(max(grown[index], path[index]) for index in (2, 3))
    return (max(merged[0], 0), max(merged[1], 0), min(merged[2], width), min(merged[3], height))


def text(box):
    return " ".join(format(value.normalize(), "f") for value in box)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_macro(macro, spacing):
    """Lines for each pin or layer that misses, and the summary figures."""
    size = macro["size"]
    die = (Decimal(0), Decimal(0)) + size
    obs = {}
    for layer, box in macro["obs"]:
        obs.setdefault(layer, []).append(box)

    misses, signal, shapes_by_layer = [], 0, {}
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        signal += 1
        if not pin["shapes"]:
            misses.append(f"FAIL  unreachable  {name}  has no shape")
            continue
        reachable = False
        for layer, box in pin["shapes"]:
            shapes_by_layer.setdefault(layer, []).append(box)
            margin = spacing.get(layer, Decimal(0))
            blocked = obs.get(layer, [])
            covering = [other for other in blocked if overlaps(box, other)]
            if covering:
                misses.append(f"FAIL  covered      {name}  {layer}  by OBS {text(covering[0])}")
                continue
            close = [other for other in blocked if overlaps(box, other, margin)]
            if close:
                misses.append(f"FAIL  spacing      {name}  {layer}  OBS {text(close[0])} within {margin} um")
                continue
            touches = box[0] <= 0 or box[1] <= 0 or box[2] >= size[0] or box[3] >= size[1]
            free = [path for path in corridors(box, size, margin)
                    if not any(overlaps(path, other) for other in blocked)]
            reachable = reachable or touches or bool(free)
        if not reachable and not any(line.split()[2] == name for line in misses):
            misses.append(f"FAIL  unreachable  {name}  no free path to a die edge on {pin['shapes'][0][0]}")

    # Outside the pin windows, every routing layer that is obstructed or
    # holds a signal pin must be covered up to the die edge
    layers = [layer for layer in spacing if layer in obs or layer in shapes_by_layer]
    for layer in layers:
        margin = spacing[layer]
        windows = [opening(box, size, margin) for box in shapes_by_layer.get(layer, [])]
        left = []
        for piece in subtract(die, obs.get(layer, [])):
            left.extend(subtract(piece, windows))
        if left:
            misses.append(f"FAIL  open         {layer}  {sum(area(box) for box in left).normalize():f} um2 "
                          f"without OBS outside the pin windows, first at {text(min(left))}")
    return misses, signal, layers, shapes_by_layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF with the routing layers' spacing")
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()

    try:
        spacing = obstruction_spacing(arguments.tech)
        libraries = [(path, Reader(path).library()) for path in arguments.lef]
    except (OSError, IndexError, ValueError, Unreadable) as error:
        print(f"FAIL  cannot read the LEF: {error}")
        print("lef pins: FAIL (not run)")
        return 2

    status = 0
    for path, macros in libraries:
        for macro in macros:
            misses, signal, layers, shapes_by_layer = check_macro(macro, spacing)
            for line in misses:
                print(line)
            for layer, boxes in sorted(shapes_by_layer.items()):
                print(f"INFO  {macro['name']}  {layer}  {len(boxes)} signal pin shapes")
            verdict = "FAIL" if misses else "PASS"
            open_layers = sum(1 for line in misses if line.split()[1] == "open")
            print(f"lef pins: {verdict}  {macro['name']}  {signal} signal pins, {len(misses) - open_layers} listed, "
                  f"{open_layers} layers open of {' '.join(layers) or 'none'}  ({path})")
            if misses:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
