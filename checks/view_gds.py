#!/usr/bin/env python3
# Yecla-LRR GDS against abstract check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# sky130 GDS numbers of the pin layers: drawing layer, pin datatype 16, label datatype 5
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN, LABEL = 16, 5
BOUNDARY = (235, 4)

failures = []


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"view gds: FAIL {message}")
    sys.exit(1)


def read_lef(path, top):
    """Outline and {pin: [(layer, rect in nm)]} of the abstract."""
    if not path.is_file():
        stop(f"missing input {path}")
    text = path.read_text(errors="replace")
    macro = re.search(rf"^MACRO {re.escape(top)}\s*\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        stop(f"no macro {top} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    if not size:
        stop(f"no SIZE in {path}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", macro.group(1), re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(round(float(value) * 1000) for value in rect)))
        pins[name] = shapes
    if not pins:
        stop(f"no pins in {path}")
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins


def compare(args):
    import klayout.db as db

    outline, pins = read_lef(args.lef, args.top)
    if not args.gds.is_file():
        stop(f"missing input {args.gds}")
    print(f"view gds: reading {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    cell = layout.cell(args.top)
    if cell is None:
        stop(f"no cell {args.top} in {args.gds}")
    if abs(layout.dbu - 0.001) > 1e-9:
        stop(f"database unit {layout.dbu} um, expected 0.001")

    def shapes(number, datatype):
        index = layout.find_layer(number, datatype)
        return [] if index is None else list(cell.shapes(index).each())

    # outline
    boundary = [shape.bbox() for shape in shapes(*BOUNDARY)]
    expected = db.Box(0, 0, *outline)
    judge("outline", len(boundary) == 1 and boundary[0] == expected and cell.bbox().inside(expected),
          f"abstract {outline[0] / 1000} x {outline[1] / 1000} um, GDS boundary "
          f"{', '.join(str(box) for box in boundary) or 'none'}, cell extent {cell.bbox()}")

    # pin shapes and labels by layer
    found_boxes = defaultdict(set)
    labels = defaultdict(list)
    for layer, number in LAYERS.items():
        for shape in shapes(number, PIN):
            if not shape.is_box():
                judge(f"{layer} pin shape", False, f"a {shape} that is not a rectangle")
                continue
            box = shape.box
            found_boxes[layer].add((box.left, box.bottom, box.right, box.top))
        for shape in shapes(number, LABEL):
            if shape.is_text():
                labels[layer].append((shape.text_string, shape.text_pos.x, shape.text_pos.y))

    expected_boxes = defaultdict(set)
    wrong = []
    for name, rects in sorted(pins.items()):
        labelled = False
        for layer, rect in rects:
            if layer not in LAYERS:
                wrong.append(f"{name} on {layer}")
                continue
            expected_boxes[layer].add(rect)
            if rect not in found_boxes[layer]:
                wrong.append(f"{name} {layer} {tuple(value / 1000 for value in rect)} um has no GDS pin shape")
            if any(text == name and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for text, x, y in labels[layer]):
                labelled = True
        if not labelled:
            wrong.append(f"{name} has no label on its shapes")
    for line in wrong[:10]:
        print(f"FAIL {line}")
    judge("pins", not wrong, f"{len(pins)} abstract pins with {sum(len(r) for r in pins.values())} shapes"
          + (f", {len(wrong)} differ" if wrong else ", each with its GDS pin shape and label"))

    extra = {layer: found_boxes[layer] - expected_boxes[layer] for layer in LAYERS}
    count = sum(len(boxes) for boxes in extra.values())
    judge("no other pins", count == 0, f"{sum(len(b) for b in found_boxes.values())} GDS pin shapes"
          + (f", {count} not in the abstract, such as "
             f"{next((layer, box) for layer, boxes in extra.items() for box in boxes)}" if count else ""))
    strays = sorted({text for layer in LAYERS for text, _, _ in labels[layer]} - set(pins))
    judge("labels", not strays, f"{sum(len(v) for v in labels.values())} labels"
          + (f", naming no abstract pin: {strays[:5]}" if strays else ""))

    if failures:
        print(f"view gds: FAIL {len(failures)} of the comparisons: {', '.join(failures)}")
        sys.exit(1)
    print("view gds: PASS")


def move_pin(args):
    """Write a copy of the abstract with one pin a track further along its edge."""
    (width, _), _ = read_lef(args.lef, args.top)
    text = args.lef.read_text()
    block = re.search(rf"^  PIN {re.escape(args.pin)}\s*\n.*?^  END {re.escape(args.pin)}\s*$", text, re.S | re.M)
    if not block:
        stop(f"no pin {args.pin} in {args.lef}")

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
        along_y = x1 <= 0 or x2 * 1000 >= width
        step = 0.68 if along_y else 0.46
        if along_y:
            y1, y2 = y1 + step, y2 + step
        else:
            x1, x2 = x1 + step, x2 + step
        return f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", shift, block.group(0))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:block.start()] + moved + text[block.end():])
    print(f"view gds: wrote {args.output} with {args.pin} moved by one track")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--gds", type=Path, required=True)
    check.add_argument("--lef", type=Path, required=True)
    check.add_argument("--top", default="yecla_lrr")
    check.set_defaults(run=compare)
    breaker = commands.add_parser("move-pin")
    breaker.add_argument("--lef", type=Path, required=True)
    breaker.add_argument("--pin", required=True)
    breaker.add_argument("--output", type=Path, required=True)
    breaker.add_argument("--top", default="yecla_lrr")
    breaker.set_defaults(run=move_pin)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
