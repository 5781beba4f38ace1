#!/usr/bin/env python3
# Yecla-LRR hand-off pin check

import argparse
import re
import sys
from pathlib import Path

SIDES = ("west", "east", "south", "north")
SUPPLY_LAYER = "met5"
OBSTRUCTED = ("met1", "met2", "met3", "met4", "met5")

failures = []


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"view pins: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        stop(f"missing input {path}")
    return path.read_text(errors="replace")


def read_order(path):
    """{side: (layer, [names])} of the pin order file."""
    sides, side = {}, None
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        header = re.fullmatch(r"(west|east|south|north)\s+(met\d)", line)
        if header:
            side = header.group(1)
            if side in sides:
                stop(f"{path}:{number}: side {side} given twice")
            sides[side] = (header.group(2), [])
            continue
        if side is None:
            stop(f"{path}:{number}: pins before the first side")
        for word in line.split():
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                sides[side][1].extend(f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step))
            elif re.fullmatch(r"\w+(\[\d+\])?", word):
                sides[side][1].append(word)
            else:
                stop(f"{path}:{number}: cannot read '{word}'")
    return sides


def read_ports(path, top):
    """Bit names of the top module's ports in the netlist."""
    text = read(path)
    module = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        stop(f"no module {top} in {path}")
    names = set()
    for kind, width, rest in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                        module.group(2), re.M):
        for name in rest.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                names.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    if not names:
        stop(f"no ports of {top} in {path}")
    return names


def side_of(rect, width, height):
    """Side of the die that a pin rectangle touches, or None."""
    x1, y1, x2, y2 = rect
    touches = [side for side, edge in (("west", x1 <= 0), ("east", x2 >= width),
                                       ("south", y1 <= 0), ("north", y2 >= height)) if edge]
    return touches[0] if len(touches) == 1 else None


def place_along(side, rect):
    x1, y1, x2, y2 = rect
    return (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2


def read_lef(path, top):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\s*\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        stop(f"no macro {top} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        stop(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(map(float, rect))))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = {}
    block = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
    if block:
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|$)", block.group(1), re.S):
            obstruction.setdefault(layer, []).extend(
                tuple(map(float, rect))
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects))
    return width, height, pins, obstruction


def read_def(path):
    """Die size, signal pins and the met5 shapes of the routed nets, in microns."""
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        stop(f"no units, die area or pins in {path}")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    pins = {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = entry.split()[0]
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (layer and place):
            stop(f"{path}: pin {name} has no placed shape")
        if place.group(3) != "N":
            stop(f"{path}: pin {name} has orientation {place.group(3)}, which this check does not read")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in layer.group(2, 3, 4, 5))
        pins[name] = (layer.group(1), ((x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        stop(f"no routed nets in {path}")
    met5 = []
    for wire in re.finditer(r"(?:ROUTED|NEW) met5 (?:\d+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                            r"(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?", nets.group(1)):
        x1, y1 = int(wire.group(1)), int(wire.group(2))
        x2 = x1 if wire.group(3) in (None, "*") else int(wire.group(3))
        y2 = y1 if wire.group(4) in (None, "*") else int(wire.group(4))
        met5.append((min(x1, x2) / scale, min(y1, y2) / scale, max(x1, x2) / scale, max(y1, y2) / scale))
    return width, height, pins, met5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--order", type=Path, required=True)
    parser.add_argument("--top", default="yecla_lrr")
    args = parser.parse_args()

    print(f"view pins: {args.lef} and {args.def_file} against {args.netlist} and {args.order}")
    order = read_order(args.order)
    ports = read_ports(args.netlist, args.top)
    lef_width, lef_height, lef_pins, obstruction = read_lef(args.lef, args.top)
    def_width, def_height, def_pins, met5_wires = read_def(args.def_file)

    # names
    listed = [name for _, names in order.values() for name in names]
    twice = sorted({name for name in listed if listed.count(name) > 1})
    judge("order names", not twice and set(listed) == ports,
          f"{len(listed)} pins listed, {len(ports)} ports"
          + (f", twice: {twice[:5]}" if twice else "")
          + (f", no port: {sorted(set(listed) - ports)[:5]}" if set(listed) - ports else "")
          + (f", not listed: {sorted(ports - set(listed))[:5]}" if ports - set(listed) else ""))
    signal = {name for name, (use, _) in lef_pins.items() if use not in ("POWER", "GROUND")}
    judge("abstract names", signal == ports,
          f"{len(signal)} signal pins"
          + (f", no port: {sorted(signal - ports)[:5]}" if signal - ports else "")
          + (f", missing: {sorted(ports - signal)[:5]}" if ports - signal else ""))
    judge("layout names", set(def_pins) == ports,
          f"{len(def_pins)} signal pins"
          + (f", no port: {sorted(set(def_pins) - ports)[:5]}" if set(def_pins) - ports else "")
          + (f", missing: {sorted(ports - set(def_pins))[:5]}" if ports - set(def_pins) else ""))
    judge("outline", abs(lef_width - def_width) < 0.005 and abs(lef_height - def_height) < 0.005,
          f"abstract {lef_width} x {lef_height} um, layout {def_width} x {def_height} um")

    # side, layer and order of each view
    views = {"abstract": {}, "layout": {}}
    for name in signal:
        shapes = lef_pins[name][1]
        if len(shapes) != 1:
            judge(f"abstract {name}", False, f"{len(shapes)} shapes, expected one")
            continue
        layer, rect = shapes[0]
        views["abstract"][name] = (layer, side_of(rect, lef_width, lef_height), rect)
    for name, (layer, rect) in def_pins.items():
        views["layout"][name] = (layer, side_of(rect, def_width, def_height), rect)
    for view, found in views.items():
        for side in SIDES:
            if side not in order:
                continue
            layer, names = order[side]
            wrong = [f"{name} ({found[name][0]}, {found[name][1]})" for name in names
                     if name in found and found[name][:2] != (layer, side)]
            placed = sorted((place_along(side, found[name][2]), name) for name in found if found[name][1] == side)
            actual = [name for _, name in placed]
            first = next((index for index, (want, got) in enumerate(zip(names, actual)) if want != got), None)
            if first is None and len(names) != len(actual):
                first = min(len(names), len(actual))
            detail = f"{len(actual)} pins on {layer}"
            if wrong:
                detail += f", off side or layer: {wrong[:4]}"
            if first is not None:
                detail += (f", order differs at position {first + 1}: "
                           f"{names[first] if first < len(names) else 'nothing'} expected, "
                           f"{actual[first] if first < len(actual) else 'nothing'} found")
            judge(f"{view} {side}", not wrong and first is None, detail)

    # abstract and layout pins at one place
    moved = [name for name in signal & set(def_pins)
             if any(abs(a - b) > 0.005 for a, b in zip(views["abstract"][name][2], views["layout"][name][2]))]
    judge("pin shapes", not moved, f"{len(signal & set(def_pins)) - len(moved)} pins with the same shape"
          + (f", differing: {sorted(moved)[:5]}" if moved else ""))

    # supply pins and obstructions
    supplies = {name: shapes for name, (use, shapes) in lef_pins.items() if use in ("POWER", "GROUND")}
    off_layer = sorted({name for name, shapes in supplies.items() for layer, _ in shapes if layer != SUPPLY_LAYER})
    judge("supply pins", set(supplies) == {"VDD", "VSS"} and not off_layer and all(supplies.values()),
          f"{', '.join(f'{name} {len(shapes)} shapes' for name, shapes in sorted(supplies.items()))}"
          + (f", off {SUPPLY_LAYER}: {off_layer}" if off_layer else ""))
    missing = [layer for layer in OBSTRUCTED if not obstruction.get(layer)]
    judge("obstructions", not missing, f"layers {', '.join(sorted(obstruction))}"
          + (f", missing {missing}" if missing else ""))

    # The top reaches the supply straps on met5, so the met5 obstruction must leave them open and still cover
    # every other met5 wire of the layout.
    closed = obstruction.get(SUPPLY_LAYER, [])

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    def covered(point):
        return any(r[0] <= point[0] <= r[2] and r[1] <= point[1] <= r[3] for r in closed)

    blocked = [rect for shapes in supplies.values() for _, rect in shapes if any(overlaps(rect, r) for r in closed)]
    judge("supply straps open", not blocked, f"{sum(len(s) for s in supplies.values()) - len(blocked)} straps free of "
          f"the {SUPPLY_LAYER} obstruction" + (f", {len(blocked)} under it" if blocked else ""))
    bare = [wire for wire in met5_wires if not (covered(wire[:2]) and covered(wire[2:]))]
    judge("met5 wires obstructed", not bare, f"{len(met5_wires) - len(bare)} of {len(met5_wires)} met5 wires with both "
          "ends under the obstruction" + (f", first bare at {bare[0][:2]} um" if bare else ""))

    if failures:
        print(f"view pins: FAIL {len(failures)} of the comparisons: {', '.join(failures)}")
        sys.exit(1)
    print("view pins: PASS")


if __name__ == "__main__":
    main()
