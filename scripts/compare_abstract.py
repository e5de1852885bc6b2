#!/usr/bin/env python3
"""Check that a block abstract keeps another's signal pins, their layers, shapes, sides and order."""

import argparse
import sys


class AbstractError(Exception):
    pass


# Reading

def tokens_of(path):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word, number


class Abstract:
    def __init__(self, path):
        self.path = path
        self.units = 1000
        self.size = None
        self.macro = None
        self.pins = {}
        self.obstructions = []
        self.tokens = list(tokens_of(path))
        self.position = 0
        self.read()
        if self.macro is None:
            raise AbstractError(f"{path}: no MACRO")
        if self.size is None:
            raise AbstractError(f"{path}: MACRO {self.macro} has no SIZE")

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise AbstractError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return round(float(word) * self.units)
        except ValueError:
            self.fail(f"{word!r} is not a number")

    def skip_to_end(self, name):
        while self.next() != "END":
            pass
        if self.next() != name:
            self.fail(f"END without {name}")

    def read(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word == "UNITS":
                while True:
                    words = [self.next()]
                    if words[0] == "END":
                        if self.next() != "UNITS":
                            self.fail("END without UNITS")
                        break
                    words += self.statement()
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        self.units = int(words[2])
            elif word == "PROPERTYDEFINITIONS":
                self.skip_to_end("PROPERTYDEFINITIONS")
            elif word == "MACRO":
                if self.macro is not None:
                    self.fail("a second MACRO")
                self.macro = self.next()
                self.read_macro()
            elif word == "END":
                if self.next() != "LIBRARY":
                    self.fail("END outside a section")
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.fail(f"{word} is not read")

    def read_macro(self):
        origin = (0, 0)
        while True:
            word = self.next()
            if word == "END":
                if self.next() != self.macro:
                    self.fail(f"END of MACRO {self.macro} expected")
                break
            if word == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE is not 'SIZE width BY height'")
                self.size = (self.number(words[0]), self.number(words[2]))
            elif word == "ORIGIN":
                words = self.statement()
                origin = (self.number(words[0]), self.number(words[1]))
            elif word == "PIN":
                self.read_pin(self.next())
            elif word == "OBS":
                self.obstructions = self.read_shapes("OBS")
            elif word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                self.statement()
            else:
                self.fail(f"{word} in MACRO is not read")
        if origin != (0, 0):
            shift = lambda rect: (rect[0] + origin[0], rect[1] + origin[1], rect[2] + origin[0], rect[3] + origin[1])
            for pin in self.pins.values():
                pin["shapes"] = [(layer, shift(rect)) for layer, rect in pin["shapes"]]
            self.obstructions = [(layer, shift(rect)) for layer, rect in self.obstructions]

    def read_pin(self, name):
        if name in self.pins:
            self.fail(f"pin {name} appears twice")
        pin = {"name": name, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    self.fail(f"END of PIN {name} expected")
                break
            if word == "DIRECTION":
                pin["direction"] = " ".join(self.statement())
            elif word == "USE":
                pin["use"] = " ".join(self.statement())
            elif word == "PORT":
                pin["shapes"] += self.read_shapes("PORT")
            elif word == "SHAPE" or word.startswith("ANTENNA") or word in ("TAXI", "MUSTJOIN", "PROPERTY"):
                self.statement()
            else:
                self.fail(f"{word} in PIN {name} is not read")
        if not pin["shapes"]:
            self.fail(f"pin {name} has no layer with a rectangle")
        self.pins[name] = pin

    def read_shapes(self, section):
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            if word == "LAYER":
                words = self.statement()
                layer = words[0]
            elif word == "RECT":
                words = self.statement()
                if words and words[0] == "MASK":
                    words = words[2:]
                if layer is None or len(words) != 4:
                    self.fail(f"RECT in {section} without a layer or four numbers")
                x1, y1, x2, y2 = (self.number(word) for word in words)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif word == "CLASS":
                self.statement()
            else:
                self.fail(f"{word} in {section} is not read")

    def um(self, value):
        return value / self.units


# Outline and sides

BOX_SIDES = ("west", "south", "east", "north")


def subtract(interval, covers):
    pieces = [interval]
    for low, high in covers:
        pieces = [piece for start, end in pieces
                  for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] > piece[0]]
    return pieces


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def notch_edges(abstract):
    """Edges of the obstructions' union that lie inside the box: (facing, axis value, low, high)."""
    width, height = abstract.size
    rects = {rect for _, rect in abstract.obstructions}
    found = {}
    for x1, y1, x2, y2 in rects:
        # Each edge, less where a neighbouring rectangle continues the area past it
        candidates = (
            ("north", y2, (x1, x2), [(r[0], r[2]) for r in rects if r[1] <= y2 < r[3]]),
            ("south", y1, (x1, x2), [(r[0], r[2]) for r in rects if r[1] < y1 <= r[3]]),
            ("east", x2, (y1, y2), [(r[1], r[3]) for r in rects if r[0] <= x2 < r[2]]),
            ("west", x1, (y1, y2), [(r[1], r[3]) for r in rects if r[0] < x1 <= r[2]]),
        )
        for facing, value, span, covers in candidates:
            if value in ((0, width) if facing in ("east", "west") else (0, height)):
                continue
            for piece in subtract(span, covers):
                found.setdefault((facing, value), []).append(piece)
    edges = []
    for (facing, value), pieces in sorted(found.items()):
        for low, high in merge(pieces):
            edges.append((facing, value, low, high))
    named = []
    for facing, value, low, high in edges:
        same = [edge for edge in edges if edge[0] == facing]
        name = f"notch facing {facing}" + (f" {same.index((facing, value, low, high)) + 1}" if len(same) > 1 else "")
        named.append((name, facing, value, low, high))
    return named


def bounds(shapes):
    return (min(rect[0] for _, rect in shapes), min(rect[1] for _, rect in shapes),
            max(rect[2] for _, rect in shapes), max(rect[3] for _, rect in shapes))


def sides_of(abstract, box, notches):
    """Every outline edge that a pin's bounding box touches."""
    x1, y1, x2, y2 = box
    width, height = abstract.size
    touched = [side for side, hit in zip(BOX_SIDES, (x1 == 0, y1 == 0, x2 == width, y2 == height)) if hit]
    for name, facing, value, low, high in notches:
        if facing in ("north", "south"):
            hit = (y2 if facing == "north" else y1) == value and x1 < high and x2 > low
        else:
            hit = (x2 if facing == "east" else x1) == value and y1 < high and y2 > low
        if hit:
            touched.append(name)
    return touched


def vertical(side):
    return side in ("west", "east") or side.startswith(("notch facing east", "notch facing west"))


def along(side, box):
    """A pin's centre along its side, in database units times two."""
    return box[1] + box[3] if vertical(side) else box[0] + box[2]


class Placement:
    """Signal and supply pins of one abstract, with each signal pin's side and place along it."""

    def __init__(self, abstract):
        self.abstract = abstract
        self.notches = notch_edges(abstract)
        self.signals = {}
        self.supplies = {}
        self.unplaced = []
        for name, pin in abstract.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                self.supplies[name] = pin
                continue
            box = bounds(pin["shapes"])
            touched = sides_of(abstract, box, self.notches)
            side = touched[0] if len(touched) == 1 else None
            if side is None:
                self.unplaced.append((name, touched))
            self.signals[name] = {
                "pin": pin, "box": box, "side": side, "along": along(side, box) if side else None,
                "layers": sorted({layer for layer, _ in pin["shapes"]}),
                "sizes": sorted((rect[2] - rect[0], rect[3] - rect[1]) for _, rect in pin["shapes"]),
            }

    def side_order(self, side, names):
        pins = [name for name in names if self.signals[name]["side"] == side]
        return sorted(pins, key=lambda name: (self.signals[name]["along"], name))

    def centre(self, name):
        x1, y1, x2, y2 = self.signals[name]["box"]
        um = self.abstract.um
        return um((x1 + x2) / 2), um((y1 + y2) / 2)

    def outline_text(self):
        um = self.abstract.um
        width, height = self.abstract.size
        text = f"{um(width):g} x {um(height):g} um"
        for name, facing, value, low, high in self.notches:
            if facing in ("north", "south"):
                text += f", {name} at y {um(value):g} from x {um(low):g} to {um(high):g}"
            else:
                text += f", {name} at x {um(value):g} from y {um(low):g} to {um(high):g}"
        return text


# Rules

def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def few(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def compare(base, new):
    results = []
    common = sorted(set(base.signals) & set(new.signals))

    only_base = sorted(set(base.signals) - set(new.signals))
    only_new = sorted(set(new.signals) - set(base.signals))
    if only_base or only_new:
        results.append((False, "names", f"{pins(len(only_base))} in the base only ({few(only_base) or 'none'}), "
                                        f"{pins(len(only_new))} in the new abstract only ({few(only_new) or 'none'})"))
    else:
        results.append((True, "names", f"the same {len(common)} signal pins in both abstracts"))

    for rule, key, text in (("directions", "direction", "DIRECTION"), ("layers", "layers", "LAYER"),
                            ("shapes", "sizes", "pin shape size")):
        def value(placement, name):
            if key == "direction":
                return placement.signals[name]["pin"]["direction"]
            return placement.signals[name][key]
        changed = [name for name in common if value(base, name) != value(new, name)]
        if changed:
            first = changed[0]
            results.append((False, rule, f"{pins(len(changed))} with another {text} ({few(changed)}); {first}: "
                                         f"{describe(base, first, key)} in the base, {describe(new, first, key)} "
                                         f"in the new abstract"))
        else:
            results.append((True, rule, f"every signal pin keeps its {text}"))

    unplaced = [f"{name} ({', '.join(touched) or 'no edge'}) in the {side}" for side, placement in
                (("base", base), ("new abstract", new)) for name, touched in placement.unplaced]
    moved = [name for name in common if None not in (base.signals[name]["side"], new.signals[name]["side"])
             and base.signals[name]["side"] != new.signals[name]["side"]]
    if unplaced or moved:
        text = []
        if unplaced:
            text.append(f"{pins(len(unplaced))} touch no edge or more than one: {few(unplaced, 3)}")
        if moved:
            first = moved[0]
            text.append(f"{pins(len(moved))} on another side ({few(moved)}); {first}: {base.signals[first]['side']} to "
                        f"{new.signals[first]['side']}")
        results.append((False, "sides", "; ".join(text)))
    else:
        results.append((True, "sides", "every signal pin stays on its side of the outline"))

    problems = []
    kept = [name for name in common if base.signals[name]["side"] and
            base.signals[name]["side"] == new.signals[name]["side"]]
    for side in side_names(base, new):
        before = base.side_order(side, kept)
        after = new.side_order(side, kept)
        if before != after:
            place = next(n for n in range(len(before)) if before[n] != after[n])
            wrong = sum(1 for n in range(len(before)) if before[n] != after[n])
            problems.append(f"{side}: {wrong} of {len(before)} pins out of place, the first at place {place + 1} "
                            f"({before[place]} in the base, {after[place]} in the new abstract)")
    if problems:
        results.append((False, "order", "; ".join(problems)))
    else:
        results.append((True, "order", f"{pins(len(kept))} keep their order along each side"))

    supply_problems = []
    for name in sorted(set(base.supplies) | set(new.supplies)):
        if name not in base.supplies or name not in new.supplies:
            supply_problems.append(f"{name} only in the {'base' if name in base.supplies else 'new abstract'}")
            continue
        for field in ("use", "direction"):
            if base.supplies[name][field] != new.supplies[name][field]:
                supply_problems.append(f"{name} {field.upper()} {base.supplies[name][field]} to "
                                       f"{new.supplies[name][field]}")
        layers = [sorted({layer for layer, _ in placement.supplies[name]["shapes"]}) for placement in (base, new)]
        if layers[0] != layers[1]:
            supply_problems.append(f"{name} layers {' '.join(layers[0])} to {' '.join(layers[1])}")
    if supply_problems:
        results.append((False, "supplies", "; ".join(supply_problems)))
    elif not base.supplies:
        results.append((False, "supplies", "the base has no supply pin"))
    else:
        results.append((True, "supplies", f"{' and '.join(sorted(base.supplies))} keep their names, directions "
                                          f"and layers"))
    return results


def describe(placement, name, key):
    signal = placement.signals[name]
    if key == "direction":
        return signal["pin"]["direction"]
    if key == "layers":
        return " ".join(signal["layers"])
    um = placement.abstract.um
    return ", ".join(f"{um(width):g} x {um(height):g} um" for width, height in signal["sizes"])


def side_names(base, new):
    names = list(BOX_SIDES)
    for placement in (base, new):
        for name, *_ in placement.notches:
            if name not in names:
                names.append(name)
    return names


# Reports

def print_ranges(base, new):
    for side in side_names(base, new):
        cells = []
        for placement in (base, new):
            values = [signal["along"] for signal in placement.signals.values() if signal["side"] == side]
            if values:
                um = placement.abstract.um
                cells.append(f"{pins(len(values))} at {'y' if vertical(side) else 'x'} {um(min(values) / 2):g} to "
                             f"{um(max(values) / 2):g} um")
            else:
                cells.append("no pins")
        if cells != ["no pins", "no pins"]:
            print(f"  {side}: base {cells[0]}, new {cells[1]}")


def write_list(path, base, new):
    names = sorted(set(base.signals) | set(new.signals), key=lambda name: list_key(base, new, name))
    rows = []
    for name in names:
        row = [name]
        source = base if name in base.signals else new
        row.append(source.signals[name]["side"] or "none")
        row.append(" ".join(source.signals[name]["layers"]))
        for placement in (base, new):
            if name in placement.signals:
                x, y = placement.centre(name)
                row.append(f"{x:.3f}, {y:.3f}")
            else:
                row.append("-")
        rows.append(row)
    header = ["pin", "side", "layer", "base centre (um)", "new centre (um)"]
    widths = [max(len(str(row[n])) for row in rows + [header]) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def list_key(base, new, name):
    placement = base if name in base.signals else new
    signal = placement.signals[name]
    sides = side_names(base, new)
    return (sides.index(signal["side"]) if signal["side"] in sides else len(sides), signal["along"] or 0, name)


def main():
    parser = argparse.ArgumentParser(description="Check a new abstract's signal pins against a base abstract.")
    parser.add_argument("base", help="LEF of the earlier release")
    parser.add_argument("new", help="LEF to check")
    parser.add_argument("--list", help="write a table of every signal pin, its side, layer and both centres")
    arguments = parser.parse_args()

    try:
        base = Placement(Abstract(arguments.base))
        new = Placement(Abstract(arguments.new))
    except (AbstractError, OSError) as error:
        print(f"FAIL cannot read: {error}")
        print("FAIL")
        return 2

    print(f"base {arguments.base}: {base.outline_text()}")
    print(f"new {arguments.new}: {new.outline_text()}")
    print_ranges(base, new)
    results = compare(base, new)
    for passed, rule, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
    if arguments.list:
        write_list(arguments.list, base, new)
    failed = not all(passed for passed, _, _ in results)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
