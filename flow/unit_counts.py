#!/usr/bin/env python3
# Cell counts by unit

import re
import sys
from collections import defaultdict, deque
from pathlib import Path

UNITS = [
    ("input", r"u_(cand_in|hit_rx|event_buffers|event_lead)"),
    ("fetch", r"u_fetch"),
    ("setup", r"u_setup"),
    ("lanes", r"u_lane\[\d+\]"),
    ("merge", r"u_merge"),
    ("ahb", r"u_ahb"),
    ("config", r"u_config"),
]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}
REGISTER = re.compile(r"__(s?e?df|dl[xr]|sdlclkp)")


def areas(liberty):
    found, cell = {}, None
    for line in Path(liberty).read_text().splitlines():
        named = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if named:
            cell = named.group(1)
        elif cell and (area := re.match(r"\s*area\s*:\s*([\d.]+)", line)):
            found[cell] = float(area.group(1))
            cell = None
    return found


def unit_of(name):
    head = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    for unit, pattern in UNITS:
        if re.fullmatch(pattern, head):
            return unit, head
    return None, head


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for cell, name, body in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body)
        inputs, outputs = [], []
        for pin, net in pins:
            nets = [part.strip() for part in net.strip("{} ").split(",") if part.strip()]
            (outputs if pin in OUTPUTS else inputs).extend(nets)
        cells[name] = (cell, inputs, outputs)
    return cells


def main():
    netlist, liberty, out = sys.argv[1:4]
    area_of = areas(liberty)
    cells = read_netlist(netlist)
    driver = {}
    for name, (_, _, outputs) in cells.items():
        for net in outputs:
            driver[net] = name

    # Give each register the unit of its name, and each gate the unit of the first register that it feeds.
    owner, heads = {}, {}
    queue = deque()
    for name in sorted(cells):
        cell = cells[name][0]
        unit, head = unit_of(name)
        if REGISTER.search(cell) and unit:
            owner[name] = head
            heads[head] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            source = driver.get(net)
            if source and source not in owner and not REGISTER.search(cells[source][0]) and not cells[source][0].startswith("sky130_sram"):
                owner[source] = owner[name]
                queue.append(source)

    count, area, registers = defaultdict(int), defaultdict(float), defaultdict(int)
    for name, (cell, _, _) in cells.items():
        if cell.startswith("sky130_sram"):
            continue
        unit = owner.get(name, "top")
        count[unit] += 1
        area[unit] += area_of.get(cell, 0.0)
        registers[unit] += bool(REGISTER.search(cell))
    rank = {unit: index for index, (unit, _) in enumerate(UNITS)}
    order = sorted(heads, key=lambda head: (rank[heads[head]], head)) + ["top"]
    heads["top"] = "top"
    lines = ["Gates count with the instance of the first register that they feed; top holds the rest.",
             f"{'unit':8} {'instance':16} {'cells':>8} {'registers':>9} {'area um2':>10}"]
    for head in order:
        lines.append(f"{heads[head]:8} {head:16} {count[head]:8d} {registers[head]:9d} {area[head]:10.0f}")
    lines.append(f"{'total':8} {'':16} {sum(count.values()):8d} {sum(registers.values()):9d} {sum(area.values()):10.0f}")
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
