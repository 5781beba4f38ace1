#!/usr/bin/env python3
# Yecla-LRR floorplan check

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
LEFS = [FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
        PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
        PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"]

ROWS = {"north": ("FS", ["u_hit_store0", "u_wire_pos0", "u_road_const0", "u_road_const1"]),
        "south": ("N", ["u_hit_store1", "u_wire_pos1", "u_road_const2", "u_road_const3"])}
SIDES = {"west": r"(cand|hit)_\w+",
         "east": r"res_\w+",
         "south": r"hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata",
         "north": r"core_clk|core_rst_n|scan_en|test_mode|scan_in|scan_out"}
UTILIZATION = (0.40, 0.48)
RATIO = 1.5
CHAINS = 8
HALO = 2.0
KEEPOUT_DENSITY = 0.25
SYNC_FIRST = re.compile(r"\.meta\$|\.meta$")

failures = []


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def sizes():
    found = {}
    for lef in LEFS:
        name = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                found[name] = (float(words[1]), float(words[3]))
                name = None
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    parts = {}
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        parts[name] = (master, status, float(x) / units, float(y) / units, orient)
    unplaced = len(re.findall(r"^\s*- \S+ \S+ ;|\+ UNPLACED", section, re.M))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        pins[name] = (float(place.group(1)) / units, float(place.group(2)) / units, layer.group(1)) if place else None
    blockages = [(kind, [float(value) / units for value in box]) for kind, *box in re.findall(
        r"- PLACEMENT( \+ SOFT| \+ PARTIAL [\d.]+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    return die, rows, parts, unplaced, pins, blockages, nets


def check_outline(die):
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    judge("outline", width > height and abs(ratio - RATIO) <= 0.005 * RATIO,
          f"{width:.2f} x {height:.2f} um, ratio {ratio:.4f} (1.5 with the long side east-west)")


def check_utilization(rows, parts, size_of):
    row_area = sum(length * 2.72 for _, _, length in rows)
    macro_area = sum(size_of[master][0] * size_of[master][1] for master, *_ in parts.values() if master.startswith("sky130_sram"))
    cells = sum(size_of[master][0] * size_of[master][1] for master, *_ in parts.values()
                if master in size_of and not master.startswith("sky130_sram"))
    xs = [x for x, _, _ in rows] + [x + length for x, _, length in rows]
    ys = [y for _, y, _ in rows]
    core_area = (max(xs) - min(xs)) * (max(ys) + 2.72 - min(ys))
    utilization = (cells + macro_area) / core_area
    low, high = UTILIZATION
    judge("utilization", low <= utilization <= high,
          f"{100 * utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core, cells {cells / 1e6:.3f} mm2 and macros "
          f"{macro_area / 1e6:.3f} mm2 (placed, before the tree: {100 * low:.0f} to {100 * high:.0f}%)")
    return row_area


def macro_boxes(parts, size_of):
    boxes = {}
    for name, (master, status, x, y, orient) in parts.items():
        if master.startswith("sky130_sram"):
            width, height = size_of[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, orient, status)
    return boxes


def check_macros(die, boxes):
    middle = (die[1] + die[3]) / 2
    for side, (orient, names) in ROWS.items():
        placed = sorted((box[0], name.split(".")[0], box) for name, box in boxes.items()
                        if (box[1] > middle) == (side == "north"))
        order = [name for _, name, _ in placed]
        judge(f"macros/{side}/order", order == names, f"{' '.join(order)} from the west")
        wrong = [f"{name} {box[4]}" for _, name, box in placed if box[4] != orient]
        judge(f"macros/{side}/orientation", not wrong and placed,
              f"{orient} expected ({'MX' if side == 'north' else 'R0'})" + (f", found {', '.join(wrong)}" if wrong else ""))
        loose = [name for _, name, box in placed if box[5] not in ("FIXED", "FIRM")]
        judge(f"macros/{side}/fixed", not loose, "every macro fixed" if not loose else f"not fixed: {' '.join(loose)}")


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def check_keepouts(parts, boxes, blockages, size_of):
    halo_hits = []
    for name, (master, status, x, y, orient) in parts.items():
        if master.startswith("sky130_sram") or master not in size_of:
            continue
        width, height = size_of[master]
        for macro, box in boxes.items():
            if x < box[2] + HALO and x + width > box[0] - HALO and y < box[3] + HALO and y + height > box[1] - HALO:
                halo_hits.append(name)
    judge("keepouts/halo", not halo_hits, f"{len(halo_hits)} cells within {HALO} um of a macro" +
          (f", such as {' '.join(halo_hits[:3])}" if halo_hits else ""))
    soft = [box for kind, box in blockages if kind]
    judge("keepouts/blockages", len(soft) >= 10, f"{len(soft)} placement blockages over the channels and gaps (10 expected)")
    for index, box in enumerate(soft):
        area = (box[2] - box[0]) * (box[3] - box[1])
        used = sum(size_of[master][0] * size_of[master][1] for master, status, x, y, _ in parts.values()
                   if master in size_of and not master.startswith("sky130_sram") and "tapvpwrvgnd" not in master
                   and inside(x, y, box))
        judge(f"keepouts/density/{index}", used <= KEEPOUT_DENSITY * area,
              f"{100 * used / area:.1f}% of ({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f}) "
              f"taken by cells (at most {100 * KEEPOUT_DENSITY:.0f}%)")


def check_pins(die, pins):
    misplaced, missing = [], []
    for name, place in pins.items():
        expected = [side for side, pattern in SIDES.items() if re.fullmatch(rf"({pattern})(\[\d+\])?", name)]
        if not expected:
            continue
        if place is None:
            missing.append(name)
            continue
        x, y, _ = place
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        if min(distance, key=distance.get) != expected[0]:
            misplaced.append(f"{name} ({expected[0]})")
    judge("pins/sides", not misplaced and not missing,
          f"{len(pins)} signal pins on their sides" if not misplaced and not missing else
          f"off their side: {' '.join(misplaced[:5])}; unplaced: {' '.join(missing[:5])}")
    clock = pins.get("core_clk")
    width = die[2] - die[0]
    judge("pins/core_clk", clock is not None and abs(clock[0] - (die[0] + width / 2)) < width / 6,
          f"core_clk at x = {clock[0]:.1f} um, middle {die[0] + width / 2:.1f}" if clock else "core_clk unplaced")


def check_chains(parts, nets):
    loads = defaultdict(list)
    driven = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
            if inst != "PIN":
                driven[(inst, pin)] = net
    lengths = []
    broken = []
    exposed = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        seen = set()
        previous = None
        while True:
            ahead = [net]
            found = []
            while ahead:
                current = ahead.pop()
                for inst, pin in loads.get(current, []):
                    master = parts.get(inst, ("",))[0]
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("port", pin))
                    elif pin == "SCD" or ("dlxtn" in master and pin == "D"):
                        found.append((inst, pin))
                    elif re.search(r"__(clk)?buf_|__dlygate", master) and pin == "A":
                        ahead.append(driven.get((inst, "X")))
                    elif inst.startswith("scan_out_gate_") and "__and2" in master and pin == "A":
                        # the chain's end passes the scan_en gate on its way to scan_out
                        ahead.append(driven.get((inst, "X")))
            if len(found) != 1 or found[0] in seen:
                broken.append(f"chain {chain} after {length} cells: {found[:3]}")
                break
            seen.add(found[0])
            inst, pin = found[0]
            if (inst == "port" or pin == "D") and previous and SYNC_FIRST.search(previous):
                exposed.append(previous)
            if inst == "port":
                if pin != f"scan_out[{chain}]":
                    broken.append(f"chain {chain} ends at {pin}")
                break
            if pin == "SCD":
                length += 1
            previous = inst
            net = driven.get((inst, "Q"))
        lengths.append(length)
    judge("scan/synchronizers", not exposed, "no chain ends on a synchronizer's first stage or feeds a lockup latch from one"
          if not exposed else f"first stages at a chain end or lockup latch: {' '.join(exposed[:4])}")
    judge("scan/stitched", not broken, "eight chains from scan_in to scan_out" if not broken else "; ".join(broken[:3]))
    balanced = lengths and min(lengths) >= 0.9 * max(lengths) and len(lengths) == CHAINS
    judge("scan/balance", balanced, f"chain lengths {' '.join(map(str, lengths))} (within 10% of the longest)")


def check_settings(flow):
    setup = (Path(flow) / "setup.tcl").read_text()
    layers = re.search(r"set_routing_layers -signal (\S+) -clock (\S+)", setup)
    judge("settings/layers", layers is not None and layers.group(1) == "met1-met4" and layers.group(2).endswith("met5"),
          f"signals {layers.group(1)}, clocks {layers.group(2)}" if layers else "no set_routing_layers in setup.tcl")
    floorplan = (Path(flow) / "floorplan.tcl").read_text()
    target = re.search(r"^set utilization ([\d.]+)", floorplan, re.M)
    ratio = re.search(r"^set ratio ([\d.]+)", floorplan, re.M)
    judge("settings/floorplan", bool(target and ratio and float(target.group(1)) == 0.48 and float(ratio.group(1)) == RATIO),
          f"utilization {target.group(1) if target else '?'}, ratio {ratio.group(1) if ratio else '?'} (0.48 and 1.5)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--flow", default="flow")
    options = parser.parse_args()
    print(f"floorplan check of {options.layout}")
    size_of = sizes()
    die, rows, parts, unplaced, pins, blockages, nets = read_def(options.layout)
    judge("placed", unplaced == 0, f"{len(parts)} placed instances, {unplaced} unplaced")
    check_outline(die)
    check_utilization(rows, parts, size_of)
    boxes = macro_boxes(parts, size_of)
    check_macros(die, boxes)
    check_keepouts(parts, boxes, blockages, size_of)
    check_pins(die, pins)
    check_chains(parts, nets)
    check_settings(options.flow)
    print(f"floorplan check: {'FAIL, ' + ' '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
