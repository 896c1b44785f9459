#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import pin_table

TOLERANCE = 0.002


def def_pins(path):
    """Signal pins of the DEF: name to (direction, layer, box in um), with the die size."""
    pins = {}
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = ((int(corners.group(3)) - int(corners.group(1))) / units,
           (int(corners.group(4)) - int(corners.group(2))) / units)
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or place is None or place.group(3) != "N":
            raise SystemExit(f"check_handoff_layout: DEF pin {name} is not one shape placed N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (direction, layer, ((x + int(x0)) / units, (y + int(y0)) / units,
                                         (x + int(x1)) / units, (y + int(y1)) / units))
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    arguments = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL {message}")

    macro = pin_table.parse(arguments.lef)
    width, height = macro.size
    die, def_signal = def_pins(arguments.def_file)

    # outline of the abstract, the DEF and the GDS cell
    if abs(die[0] - width) > TOLERANCE or abs(die[1] - height) > TOLERANCE:
        fail(f"lef: size {width:.3f} x {height:.3f} um, the DEF's die {die[0]:.3f} x {die[1]:.3f} um")
    layout = db.Layout()
    layout.read(arguments.gds)
    cells = [cell for cell in layout.top_cells() if cell.name == macro.name]
    if not cells:
        fail(f"gds: no top cell {macro.name}")
    else:
        box = cells[0].dbbox()
        if box.left < -TOLERANCE or box.bottom < -TOLERANCE or box.right > width + TOLERANCE \
                or box.top > height + TOLERANCE:
            fail(f"gds: cell {macro.name} spans {box}, outside the abstract's {width:.3f} x {height:.3f} um")
        print(f"gds: cell {macro.name} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # every signal pin of the abstract on the DEF's pin, same direction, layer and shape
    lef_signal = {pin.name: pin for pin in macro.pins if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(lef_signal) ^ set(def_signal)):
        fail(f"pin {name} is only in the {'LEF' if name in lef_signal else 'DEF'}")
    for name in sorted(set(lef_signal) & set(def_signal)):
        pin = lef_signal[name]
        direction, layer, box = def_signal[name]
        if pin.direction.upper() != direction:
            fail(f"pin {name} is {pin.direction} in the LEF, {direction} in the DEF")
        matched = [shape for shape in pin.shapes if shape[0] == layer
                   and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1:], box))]
        if not matched:
            fail(f"pin {name}: no LEF shape on {layer} at {box}")
    print(f"pins: {len(lef_signal)} signal pins of the LEF against {len(def_signal)} of the DEF, "
          f"die {width:.3f} x {height:.3f} um")
    print(f"handoff layout check: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
