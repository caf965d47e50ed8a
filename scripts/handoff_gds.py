#!/usr/bin/env python3
"""A GDS read back against its LEF abstract: top cell, outline, and a label or shape for every pin."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# ASAP7 routing layers in the GDS: drawing and pin datatypes, and the one
# that carries the pin labels
LAYERS = {f"M{index}": number for index, number in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
DRAWING, LABEL, PIN = 0, 2, 251


class Failure(Exception):
    pass


def read_lef(path):
    """Macro name, size and pins ({name: [(layer, x1, y1, x2, y2)]}) of the one macro in the file."""
    macro, size, pins = None, None, {}
    pin, layer, in_obstruction = None, None, False
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            if macro is not None:
                raise Failure(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None and not in_obstruction:
            try:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {raw.strip()}")
            pins[pin].append((layer, x1, y1, x2, y2))
    if macro is None or size is None:
        raise Failure(f"{path} has no macro with a size")
    if not pins:
        raise Failure(f"{path} has no pin")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("lef", type=Path)
    args = parser.parse_args()

    problems = []
    try:
        macro, (width, height), pins = read_lef(args.lef)
        layout = db.Layout()
        layout.read(str(args.gds))
        tops = [cell.name for cell in layout.top_cells()]
        print(f"gds {args.gds}: dbu {layout.dbu} um, top cells {len(tops)}")
        if macro not in tops:
            raise Failure(f"{macro} of {args.lef} is no top cell of {args.gds} ({', '.join(tops[:5])})")
        if len(tops) > 1:
            print(f"note: {len(tops) - 1} more top cells beside {macro}")
        cell = layout.cell(macro)

        # Outline
        box = cell.dbbox()
        tolerance = layout.dbu
        print(f"outline: gds {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}, lef 0 0 {width} {height}")
        if (abs(box.left) > tolerance or abs(box.bottom) > tolerance
                or abs(box.right - width) > tolerance or abs(box.top - height) > tolerance):
            problems.append(f"outline {box} differs from the LEF size {width} x {height}")

        # Labels and shapes of the pins, in the top cell itself
        labels = {}
        shapes = {}
        for name, number in LAYERS.items():
            for datatype in (LABEL, DRAWING, PIN):
                index = layout.find_layer(number, datatype)
                if index is None:
                    continue
                for shape in cell.shapes(index).each():
                    if shape.is_text():
                        labels.setdefault(shape.text.string, []).append((name, shape.dtext.x, shape.dtext.y))
                    elif datatype in (DRAWING, PIN):
                        shapes.setdefault(name, db.Region()).insert(shape.polygon)
        print(f"labels {len(labels)}, lef pins {len(pins)}")
        labelled = unlabelled = 0
        wanted = {}
        for pin, rectangles in sorted(pins.items()):
            if not rectangles:
                problems.append(f"pin {pin} has no shape in the LEF")
                continue
            if pin in labels:
                inside = any(layer == label_layer and x1 <= x <= x2 and y1 <= y <= y2
                             for layer, x1, y1, x2, y2 in rectangles for label_layer, x, y in labels[pin])
                if not inside:
                    problems.append(f"pin {pin}: its label lies outside its LEF shapes")
                labelled += 1
            else:
                unlabelled += 1
            for layer, x1, y1, x2, y2 in rectangles:
                if layer not in LAYERS:
                    problems.append(f"pin {pin} on {layer}, a layer the check does not map")
                    continue
                box = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu),
                             round(y2 / layout.dbu))
                wanted.setdefault(layer, []).append((pin, box))

        # Every LEF pin shape must be covered by drawn metal of its layer.
        for layer, entries in sorted(wanted.items()):
            missing = db.Region([box for _, box in entries]) - shapes.get(layer, db.Region())
            if missing.is_empty():
                continue
            for pin, box in entries:
                if not (db.Region(box) & missing).is_empty():
                    problems.append(f"pin {pin}: part of its {layer} shape {box} is not drawn in the GDS")
        print(f"pins with a label {labelled}, without {unlabelled} (checked by their shapes)")
    except (Failure, OSError, RuntimeError, ValueError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    for problem in problems[:20]:
        print(f"error {problem}")
    if len(problems) > 20:
        print(f"error {len(problems) - 20} more")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
