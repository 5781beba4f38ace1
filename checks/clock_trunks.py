#!/usr/bin/env python3
# Yecla-LRR clock trunk and leaf routing check

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_LEF = FLOW_HOME / "platforms/sky130hd/lef"
CLOCKS = ["core_clk", "hclk"]
TRUNK_LAYERS = {"met4", "met5"}
LEAF_LAYERS = {"met1", "met2", "met3"}
# Cells that carry the clock on from an input to their output; every other input on a clock net is a sink.
PASSING = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|clkdlybuf|mux2|mux2i|sdlclkp|dlclkp)")
GATE = re.compile(r"clkp_\d+$")
# The RTL's clock gates (u_cell) and their copies stand on the ribs as leaf drivers. A gate that synthesis
# inferred is a leaf driver too where a rib driver feeds it; below a copy of an RTL gate it is a sink, and
# the net that feeds it is a leaf net.
PLANNED_GATE = re.compile(r"u_cell(_\d+)?$")
RIB_DRIVER = re.compile(r"^clock_rib_")
# Antenna diodes hang on clock nets without being sinks.
DIODE = re.compile(r"^sky130_fd_sc_hd__diode_")
# A trunk net reaches a cell pin or port below met4 through a via stack with landing pads on met1 to met3,
# and a leaf net reaches an SRAM clock pin from met4. Where a met4 strap, a rib or the stack of a driver
# 5.52 um away lies over the pin, the stack steps aside by up to that pitch plus the met4 rule's width and
# spacing: every such piece must lie within this distance of a pin of the net.
PIN_ACCESS_UM = 8.0


def fail(message):
    print(f"clock trunks: FAIL {message}")
    sys.exit(1)


def read_lefs(paths):
    """Pin directions and shapes of each macro, routing layer minima and via layers."""
    pins, sizes, minima, vias = defaultdict(dict), {}, {}, {}
    for path in paths:
        if not path.is_file():
            fail(f"missing LEF {path}")
        text = path.read_text(errors="replace")
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            if not re.search(r"TYPE ROUTING", body):
                continue
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M) or \
                re.search(r"SPACINGTABLE.*?WIDTH 0 ([\d.]+)", body, re.S)
            if width and spacing:
                minima[name] = (float(width.group(1)), float(spacing.group(1)))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[name] = re.findall(r"LAYER (\S+)", body)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                shapes = []
                for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                        shapes.append((layer, tuple(map(float, rect))))
                pins[name][pin] = (direction.group(1) if direction else "INPUT", shapes)
    return pins, sizes, minima, vias


def place_rect(rect, origin, orient, size):
    """Move a pin rectangle of a macro to its place on the die."""
    x1, y1, x2, y2 = rect
    width, height = size
    flip_x = orient in ("S", "FN")
    flip_y = orient in ("S", "FS")
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"macro orientation {orient} is not handled")
    if flip_x:
        x1, x2 = width - x2, width - x1
    if flip_y:
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def read_def(path, vias):
    text = path.read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    units = float(units.group(1))

    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ \w+ \S+)*? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
            section(text, "COMPONENTS"), re.M):
        components[name] = (master, (float(x) / units, float(y) / units), orient)

    ports = {}
    for name, body in re.findall(r"^\s*- (\S+) \+ NET (.*?);", section(text, "PINS"), re.M | re.S):
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if shape and place:
            layer, x1, y1, x2, y2 = shape.groups()
            px, py = int(place.group(1)), int(place.group(2))
            ports[name] = (layer, ((px + int(x1)) / units, (py + int(y1)) / units,
                                   (px + int(x2)) / units, (py + int(y2)) / units))

    rules = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NONDEFAULTRULES"), re.M | re.S):
        rules[name] = {layer: (float(width) / units, float(spacing) / units if spacing else None)
                       for layer, width, spacing in re.findall(
                           r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", body)}

    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        vias[name] = list(layers[0]) if layers else re.findall(r"\+ RECT (\S+)", body)

    nets = {}
    body = section(text, "NETS")
    for block in re.split(r"\n\s*- ", "\n" + body)[1:]:
        block = block.rsplit(";", 1)[0]
        name = block.split(None, 1)[0]
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", block, maxsplit=1)
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head[0])
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        nets[name] = {"connections": connections, "rule": rule.group(1) if rule else None,
                      "routing": head[1] if len(head) > 1 else ""}
    straps = []
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(met5) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", section(text, "SPECIALNETS")):
        half = int(width) / 2 / units
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        left, right = sorted((int(x1) / units, int(x2) / units))
        low, high = sorted((int(y1) / units, int(y2) / units))
        straps.append((left - (half if left == right else 0), low - half, right + (half if left == right else 0), high + half))
    return components, rules, nets, units, ports, straps


def wiring(text, units, vias):
    """Wires as (layer, length in um, tapered, points) and vias as ('via', name, point), from a net's routing."""
    items = []
    text = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", text)[0]
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        tapered = False
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                tapered |= token.startswith("TAPER")
                index += 2 if token in ("TAPERRULE", "STYLE", "MASK") else 1
                continue
            if token == "RECT":
                items.append(("patch", layer, 0.0, False, points[-1:] or None))
                index += 7
                continue
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                previous = points[-1] if points else (0.0, 0.0)
                point = (previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units)
                if points:
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if length > 0:
                        items.append(("wire", layer, length, tapered, (previous, point)))
                points.append(point)
                index = tokens.index(")", index) + 1
                continue
            # a via switches the path to its other metal
            layers = vias.get(token)
            if layers is None:
                fail(f"unknown via {token} in routing")
            items.append(("via", token, 0.0, False, points[-1] if points else None))
            metals = [name for name in layers if name.startswith(("met", "li"))]
            if layer in metals and len(metals) == 2:
                layer = metals[1] if metals[0] == layer else metals[0]
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
    return items


def read_guides(path, units):
    """Guide boxes of each net as (layer, rect in um)."""
    if not path.is_file():
        fail(f"no guide file {path}")
    guides = {}
    text = path.read_text(errors="replace")
    for name, body in re.findall(r"^(\S+)\n\(\n(.*?)^\)", text, re.M | re.S):
        boxes = []
        for line in body.splitlines():
            fields = line.split()
            if len(fields) != 5:
                fail(f"unreadable guide line for {name}: {line}")
            x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
            boxes.append((fields[4], (x1, y1, x2, y2)))
        guides[name] = boxes
    if not guides:
        fail(f"{path} holds no guides")
    return guides


def touches(rect, other, margin):
    return rect[0] <= other[2] + margin and other[0] <= rect[2] + margin and \
        rect[1] <= other[3] + margin and other[1] <= rect[3] + margin


def inside(point, rect, margin):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--guides", help="judge the global routing guides of this file instead of the DEF's wires")
    args = parser.parse_args()

    layout = Path(args.layout)
    if not layout.is_file():
        fail(f"no routed database: {layout} does not exist, so no clock net can be judged yet")

    # read the views and the layout
    print(f"clock trunks: reading {layout}")
    pins, sizes, minima, vias = read_lefs([PLATFORM_LEF / "sky130_fd_sc_hd.tlef",
                                           PLATFORM_LEF / "sky130_fd_sc_hd_merged.lef"] + [Path(p) for p in args.macro_lef])
    for layer in TRUNK_LAYERS:
        if layer not in minima:
            fail(f"the technology LEF gives no width and spacing for {layer}")
    components, rules, nets, units, ports, straps = read_def(layout, vias)
    guides = None
    if args.guides:
        guides = read_guides(Path(args.guides), units)
        print(f"clock trunks: judging the guides of {args.guides}; widths and spacing are not judged on guides")
    elif not any(net["routing"] for net in nets.values()):
        fail(f"no routed database: {layout} holds no routed wire")

    # index the pins of every net
    net_of = {}
    for name, net in nets.items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name

    # Walk each clock from its port, and sort the nets into trunk nets, which drive only buffers and the
    # planned gates, and leaf nets, which drive at least one sink or inferred gate.
    report = []
    findings = 0
    trunk_met5 = []
    clock_nets = set()
    for clock in CLOCKS:
        start = net_of.get(("PIN", clock))
        if start is None:
            fail(f"no net on port {clock}")
        queue, seen = [start], set()
        counts = defaultdict(float)
        trunk_nets = leaf_nets = stacks = 0
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            clock_nets.add(name)
            net = nets[name]
            sinks = []
            macro_pins = []
            rib_fed = any(RIB_DRIVER.match(inst) for inst, pin in net["connections"]
                          if inst in components and pins[components[inst][0]].get(pin, ("INPUT",))[0] == "OUTPUT")
            for inst, pin in net["connections"]:
                if inst == "PIN":
                    continue
                if inst not in components:
                    fail(f"net {name} names {inst}, which has no placed component")
                master, origin, orient = components[inst]
                if master not in pins or pin not in pins[master]:
                    fail(f"no LEF pin {master}/{pin}")
                direction, shapes = pins[master][pin]
                if direction == "OUTPUT" or DIODE.match(master):
                    continue
                if PASSING.match(master) and (not GATE.search(master) or pin == "CLK"):
                    for out_pin, (out_direction, _) in pins[master].items():
                        if out_direction == "OUTPUT" and (inst, out_pin) in net_of:
                            queue.append(net_of[(inst, out_pin)])
                    if GATE.search(master) and not PLANNED_GATE.search(inst) and not rib_fed:
                        sinks.append(f"{inst}/{pin}")
                    continue
                sinks.append(f"{inst}/{pin}")
                if master in sizes and re.match(r"^sky130_sram", master):
                    macro_pins.extend(place_rect(rect, origin, orient, sizes[master]) for layer, rect in shapes)

            kind = "leaf" if sinks else "trunk"
            pin_rects = []
            for inst, pin in net["connections"]:
                if inst == "PIN":
                    if pin in ports:
                        pin_rects.append((f"port {pin}", ports[pin][1]))
                    continue
                master, origin, orient = components[inst]
                for layer, rect in pins[master][pin][1]:
                    pin_rects.append((f"{inst}/{pin}", place_rect(rect, origin, orient, sizes[master])))
            access = 0.0
            problems = {}
            lengths = defaultdict(float)
            via_count = 0
            segments = []
            if guides is not None:
                if name not in guides:
                    fail(f"net {name} has no guides")
                items = [("guide", layer, max(rect[2] - rect[0], rect[3] - rect[1]), False, rect)
                         for layer, rect in guides[name]]
            else:
                items = wiring(net["routing"], units, vias)
            if kind == "trunk" and net["rule"] in rules:
                half = rules[net["rule"]].get("met5", (minima["met5"][0], None))[0] / 2
                for item, layer, length, tapered, where in items:
                    if item == "wire" and layer == "met5":
                        (x1, y1), (x2, y2) = where
                        width = minima["met5"][0] / 2 if tapered else half
                        trunk_met5.append((name, (min(x1, x2) - width, min(y1, y2) - width,
                                                  max(x1, x2) + width, max(y1, y2) + width)))
            for item, layer, length, tapered, where in items:
                problem = None
                if item == "guide":
                    lengths[layer] += length
                    rect = where
                    box = f"({rect[0]:.2f}, {rect[1]:.2f}) to ({rect[2]:.2f}, {rect[3]:.2f})"
                    if kind == "trunk" and layer not in TRUNK_LAYERS:
                        near = [pin for pin, pin_rect in pin_rects if touches(rect, pin_rect, PIN_ACCESS_UM)]
                        if near:
                            access += length
                            segments.append(f"    guide {layer} {box}  pin access at {near[0]}")
                        else:
                            problem = (f"guides on {layer} away from the net's pins", length)
                            segments.append(f"    guide {layer} {box}")
                    elif kind == "leaf" and layer not in LEAF_LAYERS | {"li1"}:
                        if any(touches(rect, pin_rect, PIN_ACCESS_UM) for pin_rect in macro_pins):
                            segments.append(f"    guide {layer} {box}  onto an SRAM clock pin")
                        else:
                            problem = (f"guides on {layer}", length)
                            segments.append(f"    guide {layer} {box}")
                    if problem:
                        count, total = problems.get(problem[0], (0, 0.0))
                        problems[problem[0]] = (count + 1, total + problem[1])
                        segments[-1] += "  FAIL"
                    continue
                if item == "via":
                    via_count += 1
                    metals = [name for name in vias[layer] if name.startswith("met")]
                    place = f"at ({where[0]:.2f}, {where[1]:.2f})" if where else ""
                    note = ""
                    if kind == "leaf" and "met4" in metals:
                        if any(inside(where, rect, PIN_ACCESS_UM) for rect in macro_pins):
                            stacks += 1
                            note = "  onto a macro clock pin"
                        else:
                            problem = (f"{layer} vias away from a macro clock pin", 0.0)
                    segments.append(f"    via  {layer} {place}{note}")
                else:
                    lengths[layer] += length
                    note = ""
                    if item == "wire" and kind == "trunk":
                        if layer not in TRUNK_LAYERS:
                            near = [name for name, rect in pin_rects
                                    if inside(where[0], rect, PIN_ACCESS_UM) and inside(where[1], rect, PIN_ACCESS_UM)]
                            if near:
                                access += length
                                note = f"  pin access at {near[0]}"
                            else:
                                problem = (f"wires on {layer} away from the net's pins", length)
                        elif tapered:
                            near = [name for name, rect in pin_rects
                                    if inside(where[0], rect, PIN_ACCESS_UM) and inside(where[1], rect, PIN_ACCESS_UM)]
                            if layer == "met4" and near:
                                access += length
                                note = f"  tapered onto {near[0]}"
                            else:
                                problem = (f"wires tapered to the default width on {layer}", length)
                    elif item == "wire" and layer not in LEAF_LAYERS:
                        if not (layer == "met4" and any(inside(where[0], rect, PIN_ACCESS_UM)
                                                        and inside(where[1], rect, PIN_ACCESS_UM) for rect in macro_pins)):
                            problem = (f"wires on {layer}", length)
                    if item == "wire":
                        (x1, y1), (x2, y2) = where
                        segments.append(f"    wire {layer} {length:.2f} um ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}){note}")
                    else:
                        segments.append(f"    patch {layer}")
                if problem:
                    kind_of_problem, amount = problem
                    count, total = problems.get(kind_of_problem, (0, 0.0))
                    problems[kind_of_problem] = (count + 1, total + amount)
                    segments[-1] += "  FAIL"
            if not items:
                problems["not routed"] = (1, 0.0)
            if kind == "trunk":
                rule = rules.get(net["rule"]) if net["rule"] else None
                if rule is None:
                    problems["no non-default rule" if not net["rule"] else f"rule {net['rule']} not defined"] = (1, 0.0)
                else:
                    for layer in sorted(TRUNK_LAYERS):
                        width, spacing = rule.get(layer, (None, None))
                        least_width, least_spacing = minima[layer]
                        if width is None or abs(width - 2 * least_width) > 0.001 or spacing is None \
                                or abs(spacing - 2 * least_spacing) > 0.001:
                            problems[f"rule {net['rule']} gives {layer} width {width} and spacing {spacing}, "
                                     f"not {2 * least_width:g} and {2 * least_spacing:g}"] = (1, 0.0)
                trunk_nets += 1
            else:
                leaf_nets += 1
            for layer, length in lengths.items():
                counts[layer] += length
            wires = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items()))
            verdict = "FAIL" if problems else "PASS"
            summary = f"{verdict} {clock} {kind} {name}: {len(sinks)} sinks, {via_count} vias, wires {wires or 'none'} um" \
                + (f", pin access below met4 {access:.2f} um" if kind == "trunk" else "") \
                + "".join(f"; {count} {what if count > 1 else what.replace('wires', 'wire').replace('vias', 'via')}"
                          + (f" ({total:.1f} um)" if total else "") for what, (count, total) in problems.items())
            report.append(summary)
            report.extend(segments)
            if problems:
                findings += 1
                if findings <= 20:
                    print(summary)

        total = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(counts.items()))
        print(f"clock trunks: {clock}: {trunk_nets} trunk nets, {leaf_nets} leaf nets, "
              f"{stacks} via stacks onto macro met4 clock pins, wire um by layer: {total or 'none'}")

    # met5 carries only the supply straps and the clock trunk: any other net with wire or a via on met5 fails.
    if guides is None:
        stray = []
        for name, net in nets.items():
            if name in clock_nets or not re.search(r"\bmet5\b|M4M5", net["routing"]):
                continue
            length = 0.0
            on_met5 = False
            for item in wiring(net["routing"], units, vias):
                if item[0] == "via":
                    on_met5 |= "met5" in vias[item[1]]
                elif item[1] == "met5":
                    on_met5 = True
                    length += item[2]
            if on_met5:
                stray.append(f"FAIL signal net {name} on met5 ({length:.2f} um of wire)")
        for line in stray[:20]:
            print(line)
        report.extend(stray)
        print(f"clock trunks: {len(nets) - len(clock_nets)} other nets read, {len(stray)} with wire or vias on met5")
        findings += len(stray)

    # Measure the spacing of the met5 trunk, as drawn at its full width, to the straps and to other trunks.
    def gap(a, b):
        dx = max(b[0] - a[2], a[0] - b[2], 0.0)
        dy = max(b[1] - a[3], a[1] - b[3], 0.0)
        return (dx * dx + dy * dy) ** 0.5
    need = min(spacing for rule in rules.values() for layer, (width, spacing) in rule.items()
               if layer == "met5" and spacing) if any("met5" in rule for rule in rules.values()) else None
    close = []
    if need and guides is None:
        for index, (name, rect) in enumerate(trunk_met5):
            for strap in straps:
                if gap(rect, strap) < need - 0.001:
                    close.append(f"FAIL met5 trunk {name} lies {gap(rect, strap):.2f} um from a supply strap")
            for other, other_rect in trunk_met5[index + 1:]:
                if other != name and gap(rect, other_rect) < need - 0.001:
                    close.append(f"FAIL met5 trunk {name} lies {gap(rect, other_rect):.2f} um from trunk {other}")
    close = sorted(set(close))
    for line in close[:20]:
        print(line)
    report.extend(close)
    if guides is None:
        print(f"clock trunks: {len(trunk_met5)} met5 trunk wires measured at full width against {len(straps)} "
              f"met5 straps, {len(close)} closer than {need} um")
    if need and not straps and guides is None:
        fail("no met5 supply strap found in the layout, so the trunk spacing can't be measured")
    findings += len(close)

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    # The global router plans short jogs below met4 that the detailed router often routes on the trunk
    # layers, so the guides are reported here and judged only on the routed layout.
    if guides is not None:
        print(f"clock trunks: guides: {findings} clock nets planned off their layers away from pins, "
              f"see {args.report}; the routed layout is judged by the same check without --guides")
        return
    if findings:
        fail(f"{findings} clock nets, met5 trunk spacings or signal nets on met5 break the trunk, leaf or layer "
             f"rules, see {args.report}")
    print(f"clock trunks: PASS, every clock net of {' and '.join(CLOCKS)} keeps to its layers, and no other net "
          f"reaches met5")


if __name__ == "__main__":
    main()
