#!/usr/bin/env python3
# ==============================================================================
# compare_lef.py    Two abstracts of one macro, antenna figures aside
# ==============================================================================

import argparse
import re
import sys

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SHAPES = ("RECT", "POLYGON", "PATH", "VIA", "WIDTH")
SHOWN_DIFFERENCES = 60
SHOWN_SHAPES = 3


class LefError(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================
def number_text(word):
    # Adding 0.0 turns a rounded -0.0 into 0.0
    return f"{round(float(word), 6) + 0.0:.6f}".rstrip("0").rstrip(".")


def normalized(words):
    """Words with every number in one form, so that 1.50 equals 1.5000."""
    return tuple(number_text(word) if NUMBER.fullmatch(str(word)) else word for word in words)


class Tokens:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as channel:
                lines = channel.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
        self.path = path
        self.items = []
        for number, line in enumerate(lines, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                self.items.append((number, token))
        self.index = 0

    def line(self):
        return self.items[self.index - 1][0] if self.index else 0

    def next(self):
        if self.index >= len(self.items):
            raise LefError(f"{self.path}: ends inside a statement or block")
        self.index += 1
        return self.items[self.index - 1][1]

    def statement(self, first):
        """The words of one statement up to its semicolon."""
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        word = self.next()
        if word != name:
            raise LefError(f"{self.path}:{self.line()}: END {word} where END {name} was expected")


def read_geometry(tokens, owner):
    """Shapes up to a bare END, as (layer, shape) pairs."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement(word)
        if word == "LAYER":
            layer = " ".join(normalized(words[1:]))
        elif word in SHAPES:
            if layer is None and word != "VIA":
                raise LefError(f"{tokens.path}:{tokens.line()}: {word} of {owner} before any LAYER")
            shape = normalized(words)
            # A rectangle is the same whichever two corners are written
            if word == "RECT" and len(shape) == 5:
                x = sorted(float(value) for value in shape[1::2])
                y = sorted(float(value) for value in shape[2::2])
                shape = normalized(["RECT", x[0], y[0], x[1], y[1]])
            shapes.append((layer or "-", " ".join(shape)))
        else:
            shapes.append(("-", " ".join(normalized(words))))


def read_pin(tokens, name):
    pin = {"statements": {}, "ports": [], "antenna": 0}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(tokens, f"pin {name}"))
        elif word.startswith("ANTENNA"):
            tokens.statement(word)
            pin["antenna"] += 1
        else:
            words = normalized(tokens.statement(word))
            pin["statements"].setdefault(word, []).append(" ".join(words[1:]))


def read_lef(path):
    """The one macro of an abstract LEF."""
    tokens = Tokens(path)
    macros = []
    while tokens.index < len(tokens.items):
        word = tokens.next()
        if word == "PROPERTYDEFINITIONS":
            previous = None
            while (previous, word) != ("END", "PROPERTYDEFINITIONS"):
                previous, word = word, tokens.next()
            continue
        if word != "MACRO":
            continue
        name = tokens.next()
        macro = {"name": name, "statements": {}, "pins": {}, "obs": None, "antenna": 0}
        while True:
            word = tokens.next()
            if word == "END":
                tokens.end(name)
                break
            if word == "PIN":
                pin_name = tokens.next()
                if pin_name in macro["pins"]:
                    raise LefError(f"{path}:{tokens.line()}: pin {pin_name} is given twice")
                macro["pins"][pin_name] = read_pin(tokens, pin_name)
                macro["antenna"] += macro["pins"][pin_name]["antenna"]
            elif word == "OBS":
                macro["obs"] = (macro["obs"] or []) + read_geometry(tokens, "OBS")
            elif word.startswith("ANTENNA"):
                tokens.statement(word)
                macro["antenna"] += 1
            else:
                words = normalized(tokens.statement(word))
                macro["statements"].setdefault(word, []).append(" ".join(words[1:]))
        macros.append(macro)
    if not macros:
        raise LefError(f"{path} holds no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path} holds {len(macros)} macros ({', '.join(macro['name'] for macro in macros)})"
                       ", an abstract holds one")
    return macros[0]


# ==============================================================================
# Comparison
# ==============================================================================
def statement_differences(where, reference, grade):
    differences = []
    for keyword in sorted(set(reference) | set(grade)):
        before = sorted(reference.get(keyword, []))
        after = sorted(grade.get(keyword, []))
        if before != after:
            differences.append((f"{where}{keyword}: {' / '.join(before) or 'none'} in reference, "
                                f"{' / '.join(after) or 'none'} in grade", []))
    return differences


def shape_order(shape):
    return [(0, float(word), "") if NUMBER.fullmatch(word) else (1, 0.0, word) for word in shape.split()]


def shape_differences(where, reference, grade):
    differences = []
    layers = sorted({layer for layer, _ in reference} | {layer for layer, _ in grade})
    for layer in layers:
        before = {shape for item_layer, shape in reference if item_layer == layer}
        after = {shape for item_layer, shape in grade if item_layer == layer}
        if before == after:
            continue
        removed = sorted(before - after, key=shape_order)
        added = sorted(after - before, key=shape_order)
        detail = [f"only in reference: {shape}" for shape in removed[:SHOWN_SHAPES]]
        detail += [f"only in grade: {shape}" for shape in added[:SHOWN_SHAPES]]
        place = "no layer" if layer == "-" else layer
        differences.append((f"{where} shapes differ on {place}: {len(removed)} only in reference, "
                            f"{len(added)} only in grade", detail))
    return differences


def compare(reference, grade):
    differences = []
    if reference["name"] != grade["name"]:
        differences.append((f"macro {reference['name']} in reference, {grade['name']} in grade", []))
    differences += statement_differences("macro ", reference["statements"], grade["statements"])

    # Pins
    for name in sorted(set(reference["pins"]) - set(grade["pins"])):
        differences.append((f"pin {name} only in reference", []))
    for name in sorted(set(grade["pins"]) - set(reference["pins"])):
        differences.append((f"pin {name} only in grade", []))
    for name in sorted(set(reference["pins"]) & set(grade["pins"])):
        before = reference["pins"][name]
        after = grade["pins"][name]
        differences += statement_differences(f"pin {name}: ", before["statements"], after["statements"])
        if len(before["ports"]) != len(after["ports"]):
            differences.append((f"pin {name}: port count {len(before['ports'])} in reference, "
                                f"{len(after['ports'])} in grade", []))
        found = shape_differences(f"pin {name}: port", sum(before["ports"], []), sum(after["ports"], []))
        differences += found
        ports_before = sorted(sorted(set(port)) for port in before["ports"])
        ports_after = sorted(sorted(set(port)) for port in after["ports"])
        if not found and len(before["ports"]) == len(after["ports"]) and ports_before != ports_after:
            differences.append((f"pin {name}: the same shapes are grouped into other ports", []))

    # Obstructions
    if (reference["obs"] is None) != (grade["obs"] is None):
        differences.append((f"OBS only in {'reference' if grade['obs'] is None else 'grade'}", []))
    differences += shape_differences("OBS", reference["obs"] or [], grade["obs"] or [])
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare two abstract LEF files of one macro; only "
                                     "ANTENNA statements may differ.")
    parser.add_argument("reference", help="abstract LEF of the released layout")
    parser.add_argument("grade", help="abstract LEF of the new layout")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        grade = read_lef(args.grade)
    except LefError as error:
        print(f"FAIL  {error}")
        print(f"lef compare: FAIL, cannot compare {args.grade} with {args.reference}")
        return 1

    print(f"      reference {args.reference}: macro {reference['name']}, {len(reference['pins'])} pins, "
          f"{reference['antenna']} antenna statements ignored")
    print(f"      grade     {args.grade}: macro {grade['name']}, {len(grade['pins'])} pins, "
          f"{grade['antenna']} antenna statements ignored")
    differences = compare(reference, grade)
    if not reference["pins"]:
        differences.append((f"{args.reference} has no pins", []))

    # Differences or what was found equal
    for text, detail in differences[:SHOWN_DIFFERENCES]:
        print(f"FAIL  {text}")
        for line in detail:
            print(f"        {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"FAIL  {len(differences) - SHOWN_DIFFERENCES} more differences not listed")
    if not differences:
        macro = ", ".join(f"{keyword} {' / '.join(texts)}" for keyword, texts in sorted(reference["statements"].items()))
        supplies = [name for name, pin in reference["pins"].items()
                    if pin["statements"].get("USE", [""])[0] in ("POWER", "GROUND")]
        shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
        obs = reference["obs"] or []
        print(f"PASS  macro {reference['name']}: {macro}")
        print(f"PASS  {len(reference['pins'])} pins equal ({len(supplies)} supply pins: {', '.join(sorted(supplies))}), "
              f"{shapes} port shapes")
        print(f"PASS  OBS equal: {len({layer for layer, _ in obs})} layers, {len(obs)} shapes")

    # Verdict
    print(f"FIGURE lef_differences {len(differences)}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"lef compare: FAIL, {len(differences)} difference{plural} between {args.grade} and {args.reference}")
        return 1
    print(f"lef compare: PASS, {args.grade} equals {args.reference} apart from antenna figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
