#!/usr/bin/env python3
"""Compares a derivative's LEF abstract with the base design's: outline, pins and supply pins."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements of the macro and of each pin, compared as they stand
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY")
TOP_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


class Tokens:
    """Words of a LEF file with their line numbers, comments left out."""

    def __init__(self, path):
        self.path = path
        try:
            content = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.words = []
        for line_number, line in enumerate(content.splitlines(), 1):
            for word in line.split("#", 1)[0].split():
                self.words.append((word, line_number))
        self.position = 0

    def error(self, message):
        if self.position < len(self.words):
            return LefError(f"{self.path}:{self.words[self.position][1]}: {message}")
        return LefError(f"{self.path}: {message}")

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            raise self.error("the file ends inside a section")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                self.position -= 1
                raise self.error(f"'{word}' expected, found '{found}'")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        tokens.position -= 1
        raise tokens.error(f"'{word}' is not a number")


def numbers(tokens, words):
    return tuple(number(tokens, word) for word in words)


def text(values):
    return " ".join(format(value, "f") if isinstance(value, Decimal) else str(value) for value in values)


def statement_text(keyword, values):
    if values is None:
        return "missing"
    if keyword == "SIZE":
        return f"{text(values[:1])} BY {text(values[1:])}"
    return text(values)


# Shapes of one PORT as (layer, kind, mask, coordinates)
def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            if not shapes:
                raise tokens.error(f"PORT of {pin} without shapes")
            return tuple(sorted(shapes))
        if keyword not in ("LAYER", "CLASS", "WIDTH", "RECT", "POLYGON", "VIA"):
            tokens.position -= 1
            raise tokens.error(f"cannot read '{keyword}' in a PORT of {pin}")
        words = tokens.statement()
        if keyword == "LAYER":
            if not words:
                raise tokens.error(f"LAYER without a name in {pin}")
            layer = " ".join(words)
        elif keyword == "CLASS" or keyword == "WIDTH":
            shapes.append((layer or "", keyword, "", tuple(words)))
        elif keyword in ("RECT", "POLYGON", "VIA"):
            mask = ""
            if words[:1] == ["MASK"]:
                mask, words = words[1], words[2:]
            if keyword != "VIA" and layer is None:
                raise tokens.error(f"{keyword} of {pin} before any LAYER")
            if keyword == "RECT":
                if len(words) != 4:
                    raise tokens.error(f"RECT of {pin} with {len(words)} numbers")
                x0, y0, x1, y1 = numbers(tokens, words)
                shapes.append((layer, "RECT", mask, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON":
                if len(words) < 6 or len(words) % 2:
                    raise tokens.error(f"POLYGON of {pin} with {len(words)} numbers")
                shapes.append((layer, "POLYGON", mask, numbers(tokens, words)))
            else:
                if len(words) != 3:
                    raise tokens.error(f"cannot read VIA of {pin}")
                shapes.append(("", "VIA " + words[2], mask, numbers(tokens, words[:2])))


def read_pin(tokens, name):
    pin = {"statements": {}, "ports": [], "antenna": 0}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            tokens.expect(name)
            break
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens, name))
        elif keyword in PIN_STATEMENTS:
            pin["statements"][keyword] = tuple(tokens.statement())
        elif keyword.startswith("ANTENNA"):
            tokens.statement()
            pin["antenna"] += 1
        else:
            tokens.position -= 1
            raise tokens.error(f"cannot read '{keyword}' in PIN {name}")
    for keyword in ("DIRECTION", "USE"):
        if keyword not in pin["statements"]:
            raise tokens.error(f"PIN {name} has no {keyword}")
    if not pin["ports"]:
        raise tokens.error(f"PIN {name} has no PORT")
    pin["ports"].sort()
    return pin


# Shapes of OBS, counted for the report only
def skip_obs(tokens):
    count = 0
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return count
        tokens.statement()
        if keyword in ("RECT", "POLYGON", "VIA"):
            count += 1


def read_macro(tokens):
    name = tokens.next()
    macro = {"name": name, "statements": {}, "pins": {}, "obs": None, "foreign": None}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            tokens.expect(name)
            break
        if keyword == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                raise tokens.error(f"PIN {pin_name} twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif keyword == "OBS":
            macro["obs"] = skip_obs(tokens)
        elif keyword == "FOREIGN":
            words = tokens.statement()
            if not words:
                raise tokens.error("FOREIGN without a cell name")
            macro["foreign"] = (words[0], numbers(tokens, words[1:3]) if len(words) > 1 else (), tuple(words[3:]))
        elif keyword in MACRO_STATEMENTS:
            if keyword in macro["statements"]:
                raise tokens.error(f"{keyword} twice in MACRO {name}")
            words = tokens.statement()
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise tokens.error(f"cannot read SIZE of MACRO {name}")
                words = numbers(tokens, (words[0], words[2]))
            elif keyword == "ORIGIN":
                if len(words) != 2:
                    raise tokens.error(f"cannot read ORIGIN of MACRO {name}")
                words = numbers(tokens, words)
            else:
                words = tuple(words)
            macro["statements"][keyword] = words
        else:
            tokens.position -= 1
            raise tokens.error(f"cannot read '{keyword}' in MACRO {name}")
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    units = None
    while tokens.peek() is not None:
        keyword = tokens.next()
        if keyword == "MACRO":
            macros.append(read_macro(tokens))
        elif keyword == "UNITS":
            units = []
            while tokens.peek() != "END":
                units.append(tuple(tokens.statement()))
            tokens.expect("END", "UNITS")
            units = tuple(sorted(units))
        elif keyword == "END":
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                raise tokens.error("words after END LIBRARY")
        elif keyword in TOP_STATEMENTS:
            tokens.statement()
        else:
            tokens.position -= 1
            raise tokens.error(f"cannot read '{keyword}' outside a MACRO")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    for keyword in ("SIZE", "CLASS"):
        if keyword not in macro["statements"]:
            raise LefError(f"{path}: MACRO {macro['name']} has no {keyword}")
    # LEF places the origin at 0 0 when it is not given.
    macro["statements"].setdefault("ORIGIN", (Decimal(0), Decimal(0)))
    macro["units"] = units
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro['name']} has no pins")
    return macro


def shape_text(shape):
    layer, kind, mask, values = shape
    mask = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask} {text(values)}".strip()


def compare_pin(name, base, view, base_file, view_file):
    differences = []
    for keyword in sorted(set(base["statements"]) | set(view["statements"])):
        old, new = base["statements"].get(keyword), view["statements"].get(keyword)
        if old != new:
            differences.append(f"pin {name}: {keyword} {statement_text(keyword, old)} in {base_file}, "
                               f"{statement_text(keyword, new)} in {view_file}")
    if base["ports"] != view["ports"]:
        old = Counter(shape for port in base["ports"] for shape in port)
        new = Counter(shape for port in view["ports"] for shape in port)
        if old == new:
            differences.append(f"pin {name}: the same shapes in {len(base['ports'])} PORTs in {base_file}, "
                               f"{len(view['ports'])} in {view_file}")
        else:
            only_old = "; ".join(shape_text(shape) for shape in sorted((old - new).elements())) or "none"
            only_new = "; ".join(shape_text(shape) for shape in sorted((new - old).elements())) or "none"
            differences.append(f"pin {name}: shapes differ, only in {base_file}: {only_old}; "
                               f"only in {view_file}: {only_new}")
    return differences


def compare(base, view, base_file, view_file):
    differences = []
    if base["units"] != view["units"]:
        old, new = ("; ".join(map(text, units or [("missing",)])) for units in (base["units"], view["units"]))
        differences.append(f"UNITS {old} in {base_file}, {new} in {view_file}")
    for keyword in MACRO_STATEMENTS:
        old, new = base["statements"].get(keyword), view["statements"].get(keyword)
        if old != new:
            differences.append(f"{keyword} {statement_text(keyword, old)} in {base_file}, "
                               f"{statement_text(keyword, new)} in {view_file}")

    # The FOREIGN cell must be the macro itself on each side, at the same offset.
    for macro, file in ((base, base_file), (view, view_file)):
        if macro["foreign"] and macro["foreign"][0] != macro["name"]:
            differences.append(f"FOREIGN {macro['foreign'][0]} in {file}, not the macro {macro['name']}")
    old = base["foreign"] and base["foreign"][1:]
    new = view["foreign"] and view["foreign"][1:]
    if old != new:
        differences.append(f"FOREIGN offset {text(old[0] + old[1]) if old else 'missing'} in {base_file}, "
                           f"{text(new[0] + new[1]) if new else 'missing'} in {view_file}")

    for name in sorted(set(base["pins"]) | set(view["pins"])):
        if name not in view["pins"]:
            differences.append(f"pin {name}: only in {base_file}")
        elif name not in base["pins"]:
            differences.append(f"pin {name}: only in {view_file}")
        else:
            differences.extend(compare_pin(name, base["pins"][name], view["pins"][name], base_file, view_file))
    return differences


def summary(base, view, base_file, view_file):
    size = view["statements"]["SIZE"]
    pins = view["pins"]
    supply = sorted(name for name, pin in pins.items() if pin["statements"]["USE"][0] in SUPPLY_USES)
    directions = Counter(pin["statements"]["DIRECTION"][0] for name, pin in pins.items() if name not in supply)
    shapes = sum(len(port) for pin in pins.values() for port in pin["ports"])
    supply_shapes = sum(len(port) for name in supply for port in pins[name]["ports"])
    lines = [
        f"base {base_file}: MACRO {base['name']}",
        f"derivative {view_file}: MACRO {view['name']}",
        f"SIZE {statement_text('SIZE', size)}, CLASS {text(view['statements']['CLASS'])}, "
        f"SYMMETRY {text(view['statements'].get('SYMMETRY', ('none',)))}, "
        f"ORIGIN {text(view['statements']['ORIGIN'])}",
        f"signal pins {len(pins) - len(supply)} ("
        + ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items())) + ")",
        f"supply pins {len(supply)} ({', '.join(supply)}), {supply_shapes} shapes",
        f"pin shapes {shapes} in all, compared exactly with their layers",
        f"OBS not compared: it follows each design's own routing ({base['obs'] or 0} shapes in {base_file}, "
        f"{view['obs'] or 0} in {view_file})",
    ]
    antenna = sum(pin["antenna"] for pin in list(base["pins"].values()) + list(pins.values()))
    if antenna:
        lines.append(f"ANTENNA statements not compared ({antenna} in all)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="LEF of the base design")
    parser.add_argument("view", help="LEF of the derivative")
    parser.add_argument("--report", required=True, help="file for the report")
    args = parser.parse_args()
    base_file, view_file = Path(args.base).name, Path(args.view).name
    if base_file == view_file:
        base_file, view_file = args.base, args.view

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    try:
        base = read_lef(args.base)
        view = read_lef(args.view)
    except LefError as error:
        report.write_text(f"result: FAIL, {error}\n")
        print(f"FAIL: lef_compare: {error}", file=sys.stderr)
        return 1

    differences = compare(base, view, base_file, view_file)
    lines = summary(base, view, base_file, view_file)
    lines += [f"difference: {line}" for line in differences]
    if differences:
        result = f"FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''}"
    else:
        result = "PASS, the same outline, pins and supply pins"
    lines.append(f"result: {result}")
    report.write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"lef_compare: {line}")
    if differences:
        print(f"FAIL: lef_compare: {args.view} differs from {args.base}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
