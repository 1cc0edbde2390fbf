#!/usr/bin/env python3
import csv
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ORDER_FILE = Path(__file__).resolve().parent.parent / "handoff" / "rast_pin_order.csv"
ORDER_HEADER = ["edge", "pin", "layer", "x_um", "y_um"]
BUS_EDGES = ("west", "east")
TOP_SIGNAL_LAYER = 7

# port edges of the interface manual
PORTS = {
    "south": [("clk", 1), ("rst_n", 1), ("ring_clk", 1), ("ring_rst_n", 1),
              ("ring_in_valid", 1), ("ring_in_data", 32), ("ring_out_valid", 1), ("ring_out_data", 32),
              ("scan_en", 1), ("test_mode", 1), ("scan_in", 8), ("scan_out", 8)],
    "north": [("fill_valid", 1), ("fill_ready", 1), ("fill_sel", 1), ("fill_last", 1), ("fill_data", 64),
              ("tile_start", 1), ("tile_done", 1)],
    "east": [("fmt_valid", 1), ("fmt_ready", 1), ("fmt_last", 1), ("fmt_data", 64), ("pass_out", 256)],
    "west": [("pass_in", 256)],
}

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE",
                    "FIXEDMASK", "PROPERTY"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


def expected_edges():
    edges = {}
    for edge, ports in PORTS.items():
        for name, width in ports:
            if width == 1:
                edges[name] = edge
            else:
                for bit in range(width):
                    edges[f"{name}[{bit}]"] = edge
    return edges


class LefError(Exception):
    def __init__(self, line, text):
        super().__init__(f"line {line}: {text}")


class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                self.items.append((word, number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None, self.items[-1][1] if self.items else 0
        return self.items[self.position]

    def take(self):
        word, line = self.peek()
        if word is None:
            raise LefError(line, "file ends inside a statement")
        self.position += 1
        return word, line

    def statement(self):
        words = []
        while True:
            word, line = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name, line):
        word, end_line = self.take()
        if word != name:
            raise LefError(end_line, f"END {word} closes {name} opened at line {line}")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.ports = []


def number(word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(line, f"'{word}' is not a number") from None


def parse_port(tokens, pin, port_line):
    shapes = []
    layer = None
    while True:
        word, line = tokens.take()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if not words:
                raise LefError(line, f"PIN {pin.name} has a LAYER statement without a name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(value, line) for value in words]
            if (word == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                raise LefError(line, f"PIN {pin.name} has a {word} with {len(values)} coordinates")
            if layer is None:
                raise LefError(line, f"PIN {pin.name} has a {word} before any LAYER")
            xs = values[0::2]
            ys = values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys), line))
        elif word == "CLASS":
            tokens.statement()
        else:
            raise LefError(line, f"PIN {pin.name} has '{word}' in its PORT, which this check does not read")


def parse_pin(tokens, name, pin_line):
    pin = Pin(name, pin_line)
    while True:
        word, line = tokens.take()
        if word == "END":
            tokens.expect_end(name, pin_line)
            if not pin.ports:
                raise LefError(pin_line, f"PIN {name} has no PORT")
            return pin
        if word == "PORT":
            shapes = parse_port(tokens, pin, line)
            if not shapes:
                raise LefError(line, f"PIN {name} has a PORT without a layer and shape")
            pin.ports.append(shapes)
        elif word == "USE":
            words = tokens.statement()
            pin.use = words[0] if words else ""
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise LefError(line, f"PIN {name} has '{word}', which this check does not read")


def skip_obstructions(tokens):
    while True:
        word, line = tokens.take()
        if word == "END":
            return
        tokens.statement()


def parse_macro(tokens, name, macro_line):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word, line = tokens.take()
        if word == "END":
            tokens.expect_end(name, macro_line)
            return macro
        if word == "PIN":
            pin_name, _ = tokens.take()
            if pin_name in macro["pins"]:
                raise LefError(line, f"PIN {pin_name} is defined twice")
            macro["pins"][pin_name] = parse_pin(tokens, pin_name, line)
        elif word == "OBS":
            skip_obstructions(tokens)
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(line, "SIZE is not 'SIZE width BY height'")
            macro["size"] = (number(words[0], line), number(words[2], line))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise LefError(line, "ORIGIN is not 'ORIGIN x y'")
            macro["origin"] = (number(words[0], line), number(words[1], line))
        elif word in MACRO_STATEMENTS:
            tokens.statement()
        else:
            raise LefError(line, f"MACRO {name} has '{word}', which this check does not read")


def parse_lef(text):
    tokens = Tokens(text)
    units = Decimal(1000)
    macros = {}
    while True:
        word, line = tokens.peek()
        if word is None:
            break
        tokens.take()
        if word == "MACRO":
            name, _ = tokens.take()
            macros[name] = parse_macro(tokens, name, line)
        elif word == "UNITS":
            while True:
                unit_word, unit_line = tokens.take()
                if unit_word == "END":
                    tokens.expect_end("UNITS", line)
                    break
                words = tokens.statement()
                if unit_word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = number(words[1], unit_line)
        elif word == "END":
            tokens.expect_end("LIBRARY", line)
        elif word in HEADER_STATEMENTS:
            tokens.statement()
        else:
            raise LefError(line, f"'{word}' at the top level, which this check does not read")
    return units, macros


def read_order(path, faults):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        faults.append(f"cannot read {path} ({error.strerror})")
        return {}
    if not rows or rows[0] != ORDER_HEADER:
        faults.append(f"{path}: the first line is not '{','.join(ORDER_HEADER)}'")
        return {}

    order = {}
    seen = set()
    for line_number, row in enumerate(rows[1:], 2):
        if len(row) != len(ORDER_HEADER):
            faults.append(f"{path}:{line_number}: {len(row)} fields, not {len(ORDER_HEADER)}")
            continue
        edge, name, layer, x, y = row
        if edge not in PORTS:
            faults.append(f"{path}:{line_number}: edge '{edge}' is not west, east, north or south")
            continue
        if name in seen:
            faults.append(f"{path}:{line_number}: {name} is listed twice")
            continue
        try:
            centre = (Decimal(x), Decimal(y))
        except InvalidOperation:
            faults.append(f"{path}:{line_number}: place '{x},{y}' is not a number pair")
            continue
        seen.add(name)
        order.setdefault(edge, []).append((name, layer, centre))
    for edge in BUS_EDGES:
        if edge not in order:
            faults.append(f"{path}: no {edge} pins listed, but the pin order must cover both bus edges")
    return order


def layer_level(layer):
    found = re.fullmatch(r"M(\d+)", layer)
    return int(found.group(1)) if found else None


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: check_pins.py BLOCK.lef [PIN_ORDER.csv]")
        return 2
    lef_path = Path(sys.argv[1])
    order_path = Path(sys.argv[2]) if len(sys.argv) == 3 else ORDER_FILE
    faults = []

    try:
        units, macros = parse_lef(lef_path.read_text(errors="replace"))
    except OSError as error:
        units, macros = None, {}
        faults.append(f"cannot read {lef_path} ({error.strerror})")
    except LefError as error:
        units, macros = None, {}
        faults.append(f"{lef_path}: {error}")
    order = read_order(order_path, faults)

    macro = macros.get("rast")
    if units is not None and macro is None:
        faults.append(f"{lef_path}: no MACRO rast")
    if macro is not None and macro["size"] is None:
        faults.append(f"{lef_path}: MACRO rast has no SIZE")
        macro = None
    if macro is None:
        return finish(faults, 0)

    def dbu(value):
        return int((value * units).to_integral_value())

    width = dbu(macro["size"][0])
    height = dbu(macro["size"][1])
    origin_x, origin_y = macro["origin"]
    expected = expected_edges()
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin.use not in ("POWER", "GROUND")}

    # one shape at one edge on a signal layer
    placed = {}
    for name, pin in signal_pins.items():
        shapes = [shape for port in pin.ports for shape in port]
        if len(shapes) != 1:
            faults.append(f"{name}: {len(shapes)} shapes in {len(pin.ports)} ports, not one shape")
            continue
        layer, x0, y0, x1, y1, line = shapes[0]
        box = (dbu(x0 + origin_x), dbu(y0 + origin_y), dbu(x1 + origin_x), dbu(y1 + origin_y))
        level = layer_level(layer)
        if level is None:
            faults.append(f"{name}: layer {layer} is not a metal layer")
        elif level > TOP_SIGNAL_LAYER:
            faults.append(f"{name}: on {layer}, above M{TOP_SIGNAL_LAYER}")
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            faults.append(f"{name}: shape at line {line} lies partly outside the outline")
            continue
        touched = [edge for edge, hit in (("west", box[0] == 0), ("east", box[2] == width),
                                          ("south", box[1] == 0), ("north", box[3] == height)) if hit]
        if len(touched) != 1:
            where = "the " + " and ".join(touched) + " edges" if touched else "no edge"
            faults.append(f"{name}: shape at line {line} touches {where}, not exactly one")
            continue
        placed[name] = (touched[0], layer, box)

    # edges of the interface manual
    for name in sorted(signal_pins):
        if name not in expected:
            faults.append(f"{name}: not a port of the interface manual")
        elif name in placed and placed[name][0] != expected[name]:
            faults.append(f"{name}: on the {placed[name][0]} edge, specified on the {expected[name]} edge")
    for name in sorted(expected):
        if name not in signal_pins:
            faults.append(f"{name}: port of the interface manual missing from the LEF")

    # passthrough pairs
    inputs = [name for name in signal_pins if name.startswith("pass_in[")]
    outputs = [name for name in signal_pins if name.startswith("pass_out[")]
    if len(inputs) != len(outputs):
        faults.append(f"pass_in has {len(inputs)} bits and pass_out {len(outputs)}")
    for bit in range(max(len(inputs), len(outputs))):
        west = placed.get(f"pass_in[{bit}]")
        east = placed.get(f"pass_out[{bit}]")
        if west is None or east is None:
            continue
        if west[1] != east[1]:
            faults.append(f"pass_in[{bit}] on {west[1]} and pass_out[{bit}] on {east[1]}, not one layer")
        if (west[2][1], west[2][3]) != (east[2][1], east[2][3]):
            faults.append(f"pass_in[{bit}] spans y {west[2][1]}..{west[2][3]} and pass_out[{bit}] "
                          f"{east[2][1]}..{east[2][3]} (database units), not one height")

    # order, layer and place against the pin order file
    for edge, rows in order.items():
        along = 1 if edge in ("west", "east") else 0
        listed = {name for name, _, _ in rows}
        for name, (pin_edge, _, _) in sorted(placed.items()):
            if pin_edge == edge and name not in listed:
                faults.append(f"{name}: on the {edge} edge, missing from the pin order")
        previous = None
        for name, layer, centre in rows:
            if name not in placed:
                if name not in signal_pins:
                    faults.append(f"{name}: in the pin order, not in the LEF")
                continue
            pin_edge, pin_layer, box = placed[name]
            if pin_edge != edge:
                faults.append(f"{name}: listed on the {edge} edge, on the {pin_edge} edge in the LEF")
                continue
            if pin_layer != layer:
                faults.append(f"{name}: listed on {layer}, on {pin_layer} in the LEF")
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            listed_centre = (dbu(centre[0]), dbu(centre[1]))
            if any(abs(middle[axis] - listed_centre[axis]) > 1 for axis in (0, 1)):
                faults.append(f"{name}: listed at {centre[0]},{centre[1]} um, centred at "
                              f"{middle[0] / float(units):.3f},{middle[1] / float(units):.3f} um in the LEF")
            if previous is not None and middle[along] < previous[1]:
                faults.append(f"{name}: follows {previous[0]} in the pin order but lies before it on the {edge} edge")
            previous = (name, middle[along])

    return finish(faults, len(macro["pins"]))


def finish(faults, pins):
    for fault in faults:
        print(f"check_pins: {fault}")
    verdict = "FAIL" if faults else "PASS"
    noun = "fault" if len(faults) == 1 else "faults"
    print(f"check_pins: {pins} pins, {len(faults)} {noun} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
