#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from flow_settings import read_settings

EDGE_TOLERANCE = 0.005
EDGE_ORDER = ["north", "west", "south", "east", "mesh"]
SUPPLY_USES = {"POWER", "GROUND"}
PIN_STATEMENTS_IGNORED = {"SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR",
                          "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
MACRO_STATEMENTS_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"}
LIBRARY_STATEMENTS_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                              "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"}
# the macro that each bist_fail bit reports, by the value of the ID register: the block's 18 macros, and the
# wide derivative's eight ring macros and two journal macros
JOURNAL = ["journal, slots 0 to 7", "journal, slots 8 to 15"]
BIST_MACROS = {
    0x484D4201: [f"ring {s}, bank {b}, half {h}" for s in range(4) for b in range(2) for h in range(2)] + JOURNAL,
    0x484D5701: [f"ring {s}, bank {b}" for s in range(4) for b in range(2)] + JOURNAL,
}
BIST_PIN = re.compile(r"^bist_fail\[(\d+)\]$")
ID_VALUE = re.compile(r"\bID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = []


def statements(path):
    """Yield (line number, tokens) for each statement, with OBS blocks skipped whole."""
    pending = []
    start = 0
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            if in_obs:
                if line.split() == ["END"]:
                    in_obs = False
                    yield number, ["END"]
                continue
            for token in line.split():
                if not pending:
                    start = number
                pending.append(token)
                if token == ";":
                    yield start, pending[:-1]
                    pending = []
                elif len(pending) == 1 and token in ("PORT", "OBS"):
                    yield start, pending
                    if token == "OBS":
                        in_obs = True
                    pending = []
                elif len(pending) == 2 and pending[0] in ("MACRO", "PIN", "END", "UNITS", "PROPERTYDEFINITIONS"):
                    yield start, pending
                    pending = []
            # END alone closes a PORT or OBS
            if pending == ["END"]:
                yield start, pending
                pending = []
            elif pending == ["UNITS"] or pending == ["PROPERTYDEFINITIONS"]:
                yield start, pending
                pending = []
    if pending:
        raise LefError(f"line {start}: statement not closed at the end of the file")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"line {where}: '{text}' is not a number")


def parse(path):
    macros = []
    macro = None
    pin = None
    in_port = False
    layer = None
    skip_until = None

    for line, tokens in statements(path):
        keyword = tokens[0]

        # units and property definitions
        if skip_until:
            if tokens == skip_until:
                skip_until = None
            continue
        if macro is None:
            if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                skip_until = ["END", keyword]
            elif keyword == "MACRO" and len(tokens) == 2:
                macro = Macro(tokens[1])
            elif tokens == ["END", "LIBRARY"]:
                break
            elif keyword not in LIBRARY_STATEMENTS_IGNORED:
                raise LefError(f"line {line}: unparsed statement '{' '.join(tokens)}' outside a MACRO")
            continue

        # port shapes
        if in_port:
            if tokens == ["END"]:
                in_port = False
            elif keyword == "LAYER" and len(tokens) >= 2:
                layer = tokens[1]
            elif keyword == "RECT":
                values = [value for value in tokens[1:] if value != "MASK"]
                if tokens[1:2] == ["MASK"]:
                    values = values[1:]
                if len(values) != 4:
                    raise LefError(f"line {line}: RECT of pin {pin.name} does not have four numbers")
                if layer is None:
                    raise LefError(f"line {line}: RECT of pin {pin.name} has no LAYER")
                x0, y0, x1, y1 = (number(value, line) for value in values)
                pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword != "CLASS":
                raise LefError(f"line {line}: unparsed port statement '{' '.join(tokens)}' in pin {pin.name}")
            continue

        # pin statements
        if pin is not None:
            if tokens == ["END", pin.name]:
                macro.pins.append(pin)
                pin = None
            elif keyword == "DIRECTION" and len(tokens) >= 2:
                pin.direction = " ".join(tokens[1:]).lower()
            elif keyword == "USE" and len(tokens) == 2:
                pin.use = tokens[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword in PIN_STATEMENTS_IGNORED or keyword.startswith("ANTENNA"):
                pass
            else:
                raise LefError(f"line {line}: unparsed statement '{' '.join(tokens)}' in pin {pin.name}")
            continue

        # macro statements
        if keyword == "PIN" and len(tokens) == 2:
            pin = Pin(tokens[1])
        elif keyword == "SIZE" and len(tokens) == 4 and tokens[2] == "BY":
            macro.size = (number(tokens[1], line), number(tokens[3], line))
        elif keyword == "ORIGIN" and len(tokens) == 3:
            macro.origin = (number(tokens[1], line), number(tokens[2], line))
        elif keyword == "OBS":
            pass
        elif tokens == ["END"]:
            pass
        elif tokens == ["END", macro.name]:
            macros.append(macro)
            macro = None
        elif keyword in MACRO_STATEMENTS_IGNORED:
            pass
        else:
            raise LefError(f"line {line}: unparsed statement '{' '.join(tokens)}' in macro {macro.name}")

    if macro is not None or pin is not None:
        raise LefError("the file ends inside a MACRO")
    if not macros:
        raise LefError("no MACRO in the file")
    if len(macros) > 1:
        raise LefError(f"{len(macros)} MACROs in the file, expected one")
    return macros[0]


def edges_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 < -EDGE_TOLERANCE or y0 < -EDGE_TOLERANCE or x1 > width + EDGE_TOLERANCE or y1 > height + EDGE_TOLERANCE:
        return None
    touched = []
    if y1 >= height - EDGE_TOLERANCE:
        touched.append("north")
    if x0 <= EDGE_TOLERANCE:
        touched.append("west")
    if y0 <= EDGE_TOLERANCE:
        touched.append("south")
    if x1 >= width - EDGE_TOLERANCE:
        touched.append("east")
    return touched


def centre(shape):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2, (y0 + y1) / 2


def place_pins(macro):
    """Return one row per signal pin and per supply pin and layer, or raise on a misplaced pin."""
    if macro.size is None:
        raise LefError(f"macro {macro.name} has no SIZE")
    width, height = macro.size
    origin_x, origin_y = macro.origin
    rows = []
    for pin in macro.pins:
        if not pin.shapes:
            raise LefError(f"pin {pin.name} has no port shape")
        if pin.direction is None:
            raise LefError(f"pin {pin.name} has no DIRECTION")
        shapes = [(layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
                  for layer, x0, y0, x1, y1 in pin.shapes]
        edges = set()
        for shape in shapes:
            touched = edges_of(shape, width, height)
            if touched is None:
                raise LefError(f"pin {pin.name} has a shape outside the outline at {shape[1]:.3f} {shape[2]:.3f}")
            edges.add(touched[0] if len(touched) == 1 else ("corner" if touched else "none"))
        supply = pin.use in SUPPLY_USES

        # supply straps
        if supply and edges == {"none"}:
            for layer in sorted({shape[0] for shape in shapes}):
                straps = [shape for shape in shapes if shape[0] == layer]
                rows.append(supply_row(pin, layer, straps))
            continue

        if edges == {"none"}:
            x, y = centre(shapes[0])
            raise LefError(f"pin {pin.name} is on no edge of the outline (shape centre {x:.3f} {y:.3f})")
        if "corner" in edges or "none" in edges or len(edges) > 1:
            raise LefError(f"pin {pin.name} has shapes on {', '.join(sorted(edges))}, expected one edge")
        edge = edges.pop()
        for shape in shapes:
            x, y = centre(shape)
            along = x if edge in ("north", "south") else y
            span = (shape[1], shape[3]) if edge in ("north", "south") else (shape[2], shape[4])
            rows.append({"pin": pin.name, "direction": pin.direction, "edge": edge, "layer": shape[0],
                         "position": f"{x:.3f}, {y:.3f}", "along": along, "span": span, "supply": supply})
    return rows


def supply_row(pin, layer, straps):
    if len(straps) == 1:
        x, y = centre(straps[0])
        position = f"{x:.3f}, {y:.3f}"
    else:
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in straps)
        axis = "x" if vertical else "y"
        places = sorted(centre(strap)[0 if vertical else 1] for strap in straps)
        pitches = {round(b - a, 3) for a, b in zip(places, places[1:])}
        position = f"{len(straps)} straps, {axis} {places[0]:.3f} to {places[-1]:.3f}"
        if len(pitches) == 1:
            position += f" at a pitch of {pitches.pop():.3f}"
    return {"pin": pin.name, "direction": pin.direction, "edge": "mesh", "layer": layer,
            "position": position, "along": 0.0, "supply": True, "straps": len(straps)}


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def edge_order(rows):
    order = defaultdict(list)
    for row in sorted(rows, key=lambda row: row["along"]):
        if not row["supply"]:
            order[(row["edge"], row["layer"])].append(row["pin"])
    return order


def check_empty(rows, reference_rows, empty):
    # each pin that the level leaves out is absent, and no pin of the level stands in its place
    names = {row["pin"] for row in rows}
    for name in sorted(empty, key=natural):
        if name in names:
            raise LefError(f"pin {name} is present, and the level leaves its place empty")
        places = [row for row in reference_rows if row["pin"] == name]
        if not places:
            raise LefError(f"the reference has no pin {name} whose place is left empty")
        for place in places:
            for row in rows:
                if (row["edge"], row["layer"]) == (place["edge"], place["layer"]) and not row["supply"] \
                        and row["span"][0] < place["span"][1] and place["span"][0] < row["span"][1]:
                    raise LefError(f"pin {row['pin']} stands in the place of {name} ({place['position']}), "
                                   "which the level leaves empty")


def compare_order(rows, reference_rows, empty=()):
    order = edge_order(rows)
    reference = edge_order([row for row in reference_rows if row["pin"] not in empty])
    for key in sorted(set(order) | set(reference)):
        edge, layer = key
        names, expected = order.get(key, []), reference.get(key, [])
        for index, (name, wanted) in enumerate(zip(names, expected)):
            if name != wanted:
                raise LefError(f"pin {index} on the {edge} edge ({layer}) is {name}, the reference has {wanted}")
        if len(names) != len(expected):
            raise LefError(f"the {edge} edge ({layer}) has {len(names)} pins, the reference {len(expected)}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_id(path):
    with open(path) as source:
        match = ID_VALUE.search(source.read())
    if match is None:
        raise LefError(f"{path} sets no ID_VALUE")
    value = int(match.group(1).replace("_", ""), 16)
    if value not in BIST_MACROS:
        raise LefError(f"ID 0x{value:08X} of {path} has no known BIST map")
    return value


def check_bist_width(rows, value, what):
    bits = {int(BIST_PIN.match(row["pin"]).group(1)) for row in rows if BIST_PIN.match(row["pin"])}
    macros = len(BIST_MACROS[value])
    if bits != set(range(macros)):
        raise LefError(f"{what} has {len(bits)} bist_fail pins, and ID 0x{value:08X} has {macros} macros")


def bist_section(value, reference, empty):
    columns = [value] + ([reference] if reference is not None and reference != value else [])
    text = ["BIST fail bits", "--------------", ""]
    text += [
        f"Bit ``i`` of ``bist_fail`` reports macro ``i`` of this level, whose ``ID`` register reads 0x{value:08X}.",
        "The same pin reports another macro at a level with another ``ID``, so a controller must decode",
        "the bits by the value that it reads.",
    ]
    if len(columns) > 1:
        text.append(f"The last column gives what the same pin reports at the level of the reference abstract"
                    f" (``ID`` 0x{reference:08X}).")
    text.append("")
    bits = max(len(BIST_MACROS[column]) for column in columns)
    table = []
    for bit in range(bits):
        row = [f"``bist_fail[{bit}]``"]
        for column in columns:
            if bit < len(BIST_MACROS[column]):
                row.append(BIST_MACROS[column][bit])
            elif f"bist_fail[{bit}]" in empty:
                row.append("no pin, its place is left empty")
            else:
                row.append("no pin")
        table.append(row)
    text += list_table(["pin"] + [f"ID 0x{column:08X}" for column in columns], table)
    return text


def document(macro, rows, source, title, target, bist=None):
    width, height = macro.size
    signal = [row for row in rows if not row["supply"]]
    mesh = [row for row in rows if row["edge"] == "mesh"]
    rows = sorted(rows, key=lambda row: (EDGE_ORDER.index(row["edge"]), row["along"], row["pin"]))

    text = [title, "=" * len(title), ""]
    text += [
        "This file is generated by ``scripts/pin_table.py`` from the hand-off LEF abstract",
        f"(``{source}``, ``make {target}``) and must not be edited by hand.",
        "",
        f"The abstract of ``{macro.name}`` has a die of {width:.3f} x {height:.3f} um (SIZE),",
        f"with {len(signal)} signal pins and {len({row['pin'] for row in rows if row['supply']})} supply pins.",
        "A position is the centre of the pin shape in um from the south-west corner",
        "of the die. Pins are listed by edge, west to east along the north and south",
        "edges and south to north along the west and east edges, and a bus has one",
        "row per bit.",
    ]
    if mesh:
        text += [
            "The supply pins are straps of the power mesh across the die, which are",
            "listed as one row per pin and layer.",
        ]
    text.append("")

    text += ["Pins", "----", ""]
    table = [[f"``{row['pin']}``", row["direction"], row["edge"], row["layer"], row["position"]] for row in rows]
    text += list_table(["pin", "direction", "edge", "layer", "position (um)"], table, [30, 10, 8, 6, 30])
    text.append("")

    text += ["Counts", "------", ""]
    text += ["The signal pins on each edge and layer are counted below.", ""]
    counts = defaultdict(Counter)
    for row in signal:
        counts[(row["edge"], row["layer"])][row["direction"]] += 1
    table = []
    for (edge, layer), count in sorted(counts.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]), item[0][1])):
        table.append([edge, layer, str(count["input"]), str(count["output"]), str(sum(count.values()))])
    total = sum((count for count in counts.values()), Counter())
    layers = ", ".join(sorted({row["layer"] for row in signal}))
    table.append(["all", layers, str(total["input"]), str(total["output"]), str(sum(total.values()))])
    text += list_table(["edge", "layer", "inputs", "outputs", "pins"], table)
    if mesh:
        text.append("")
        names = " and ".join(f"``{name}``" for name in sorted({row["pin"] for row in mesh}))
        straps = Counter()
        for row in mesh:
            straps[row["layer"]] += row.get("straps", 1)
        layers = " and ".join(f"{count} strap{'s' if count > 1 else ''} on {layer}" for layer, count in sorted(straps.items()))
        text.append(f"The power mesh adds {names}, with {layers} in all.")
    if bist:
        text.append("")
        text += bist
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--source", help="path of the abstract named in the document (default: the argument)")
    parser.add_argument("--title", default="Orrville-HMB pins")
    parser.add_argument("--target", default="pin-table", help="make target named in the document")
    parser.add_argument("--order-of", metavar="LEF", help="abstract whose pin order on each edge and layer must be kept")
    parser.add_argument("--empty-pins-of", metavar="SETTINGS",
                        help="level settings whose FLOORPLAN_EMPTY_PINS the reference has and this level leaves empty")
    parser.add_argument("--id-of", metavar="RTL", help="register file whose ID value keys the bist_fail table")
    parser.add_argument("--reference-id-of", metavar="RTL", help="register file of the reference abstract's level")
    arguments = parser.parse_args()
    try:
        macro = parse(arguments.lef)
        rows = place_pins(macro)
        if arguments.id_of:
            value = read_id(arguments.id_of)
            check_bist_width(rows, value, "the abstract")
        empty = set()
        if arguments.empty_pins_of:
            empty = set(read_settings(arguments.empty_pins_of).get("FLOORPLAN_EMPTY_PINS", "").split())
            if not empty or not arguments.order_of:
                raise LefError("empty pin places need FLOORPLAN_EMPTY_PINS in the settings and a reference abstract")
        if arguments.order_of:
            reference_rows = place_pins(parse(arguments.order_of))
            check_empty(rows, reference_rows, empty)
            compare_order(rows, reference_rows, empty)
        bist = None
        if arguments.id_of:
            reference = None
            if arguments.reference_id_of:
                if not arguments.order_of:
                    raise LefError("a reference ID needs the reference abstract")
                reference = read_id(arguments.reference_id_of)
                check_bist_width(reference_rows, reference, "the reference abstract")
            bist = bist_section(value, reference, empty)
    except (LefError, OSError, ValueError) as error:
        print(f"pin_table: {arguments.lef}: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(document(macro, rows, arguments.source or arguments.lef, arguments.title, arguments.target, bist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
