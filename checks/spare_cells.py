#!/usr/bin/env python3
# Yecla-LRR spare cell clusters

import argparse
import gzip
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(x\d{2,}y\d{2,})_([A-Za-z0-9]+)$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__[a-z]*df")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
UPRIGHT = ("N", "S", "FN", "FS")
TURNED = ("E", "W", "FE", "FW")
REACH_UM = 200.0
SPREAD_UM = 60.0
TILE_UM = 200.0
LISTED = 20


class Unreadable(Exception):
    pass


def counted(number, noun):
    return f"{number:,} {noun}{'' if number == 1 else 's'}"


class Check:
    def __init__(self, report_path):
        self.report_path = Path(report_path)
        self.report = []
        self.failures = []

    def say(self, line, report=True):
        print(line, flush=True)
        if report:
            self.report.append(line)

    def fail(self, line, show=True):
        self.failures.append(line)
        self.report.append(line)
        if show:
            print(line, flush=True)

    def finish(self, summary):
        self.say(summary)
        self.report_path.parent.mkdir(parents=True, exist_ok=True)
        self.report_path.write_text("\n".join(self.report) + "\n")
        return 1 if self.failures else 0


def read_lefs(paths, check):
    sizes = {}
    for path in paths:
        check.say(f"spare cells: reading {path}")
        macro = None
        try:
            with open(path, errors="replace") as stream:
                for line in stream:
                    fields = line.split()
                    if not fields:
                        continue
                    if fields[0] == "MACRO" and len(fields) > 1:
                        macro = fields[1]
                    elif fields[0] == "END" and macro and fields[1:2] == [macro]:
                        macro = None
                    elif fields[0] == "SIZE" and macro and len(fields) >= 4 and fields[2] == "BY":
                        sizes[macro] = (float(fields[1]), float(fields[3]))
        except (OSError, ValueError) as error:
            raise Unreadable(f"{path} cannot be read, {error}")
    if not sizes:
        raise Unreadable(f"no macro size in {' '.join(map(str, paths))}")
    return sizes


def parse_component(statement, number):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"component statement at line {number} does not start with '- name master'")
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
            try:
                x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            except (IndexError, ValueError):
                raise Unreadable(f"component {name} at line {number} has an unreadable location")
            if orient not in UPRIGHT + TURNED:
                raise Unreadable(f"component {name} at line {number} has orientation {orient}")
            return name, master, (x, y, orient)
    return name, master, None


def read_def(path):
    """Units, component count, and the placement of every spare and register."""
    units = None
    expected = None
    count = 0
    kept = []
    opener = gzip.open if path.suffix == ".gz" else open
    statement = []
    start = 0
    try:
        with opener(path, "rt", errors="replace") as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if expected is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        units = int(text.split()[3])
                    elif re.match(r"COMPONENTS \d+ ;", text):
                        expected = int(text.split()[1])
                    continue
                if text.startswith("END COMPONENTS"):
                    break
                if not statement:
                    start = number
                statement.append(text)
                if not text.endswith(";"):
                    continue
                name, master, place = parse_component(" ".join(statement), start)
                statement = []
                count += 1
                if name.startswith("spare_") or REGISTER.match(master):
                    kept.append((name, master, place))
            else:
                if expected is None:
                    raise Unreadable(f"{path} has no COMPONENTS section")
                raise Unreadable(f"{path} ends inside its COMPONENTS section")
    except (OSError, EOFError, UnicodeError, ValueError) as error:
        raise Unreadable(f"{path} cannot be read, {error}")
    if units is None:
        raise Unreadable(f"{path} gives no UNITS DISTANCE MICRONS before its components")
    if count != expected:
        raise Unreadable(f"{path} lists {count:,} components, but its COMPONENTS line says {expected:,}")
    return units, count, kept, read_spare_pins(path)


def read_spare_pins(path):
    """The nets of every spare cell's pins, from the NETS section if the layout has one."""
    pins = defaultdict(dict)
    opener = gzip.open if path.suffix == ".gz" else open
    inside = False
    header = None
    try:
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                text = line.strip()
                if not inside:
                    inside = bool(re.match(r"NETS \d+ ;", text))
                    continue
                if text.startswith("END NETS"):
                    break
                if text.startswith("- "):
                    header = [text]
                elif header is not None:
                    header.append(text)
                else:
                    continue
                if "+" in text or text.endswith(";"):
                    statement = " ".join(header).split(" +")[0].rstrip(" ;")
                    net = statement.split()[1]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                        if instance.startswith("spare_"):
                            pins[instance][pin] = net
                    header = None
    except (OSError, EOFError, UnicodeError) as error:
        raise Unreadable(f"{path} cannot be read, {error}")
    return pins


def box(place, size, units):
    """Cell outline in database units."""
    x, y, orient = place
    width, height = (round(size[0] * units), round(size[1] * units))
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def nearest(point, tiles, tile, bounds):
    """Nearest cluster to a point by Manhattan distance, searching the tiles in rings outward."""
    column, row = point[0] // tile, point[1] // tile
    reach = max(column - bounds[0], bounds[2] - column, row - bounds[1], bounds[3] - row, 0)
    best = None
    for ring in range(reach + 1):
        if ring == 0:
            around = [(column, row)]
        else:
            around = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
            around += [(column + side, row + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
        for key in around:
            for name, position in tiles.get(key, ()):
                distance = abs(point[0] - position[0]) + abs(point[1] - position[1])
                if best is None or distance < best[0]:
                    best = (distance, name)
        # A cluster in a tile beyond this ring is more than ring tiles away along one axis, so none can be nearer.
        if best is not None and best[0] <= ring * tile:
            break
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    check = Check(args.report)
    layout = Path(args.layout)

    # read the cell sizes and the components
    try:
        sizes = read_lefs([Path(path) for path in args.lef], check)
    except Unreadable as error:
        check.fail(f"FAIL lef: {error}")
        return check.finish("spare cells: FAIL, the cell sizes cannot be read")
    check.say(f"spare cells: {len(sizes)} macro sizes read")
    check.say(f"spare cells: reading {layout}")
    started = time.monotonic()
    try:
        units, count, kept, spare_pins = read_def(layout)
    except Unreadable as error:
        check.fail(f"FAIL def: {error}")
        return check.finish(f"spare cells: FAIL, {layout} cannot be read")
    check.say(f"spare cells: {count:,} components read in {time.monotonic() - started:.1f} s, "
              f"{units} database units per um")

    # sort spares from registers
    half_um = 2 * units
    clusters = defaultdict(list)
    registers = []
    missing = defaultdict(Counter)
    unplaced = []
    for name, master, place in kept:
        found = SPARE.match(name)
        if name.startswith("spare_") and not found:
            check.fail(f"FAIL spare name {name}: does not read spare_x<NN>y<NN>_<role>")
            continue
        kind = "spare" if found else "register"
        if master not in sizes:
            missing[master][kind] += 1
            continue
        if place is None:
            unplaced.append(f"FAIL unplaced {kind} {name}")
            continue
        outline = box(place, sizes[master], units)
        if found:
            clusters[f"spare_{found.group(1)}"].append((name, master, outline))
        else:
            registers.append((name, outline[0] + outline[2], outline[1] + outline[3]))
    for master, kinds in sorted(missing.items()):
        users = " and ".join(counted(number, kind) for kind, number in sorted(kinds.items()))
        check.fail(f"FAIL master {master} of {users} is in no LEF given")
    for line in unplaced[:LISTED]:
        check.fail(line)
    for line in unplaced[LISTED:]:
        check.fail(line, show=False)
    spares = sum(len(cells) for cells in clusters.values())
    check.say(f"spare cells: counting {counted(len(clusters), 'cluster')} of {counted(spares, 'spare cell')} and "
              f"{counted(len(registers), 'register')}")

    # tabulate the spare cells by master
    if clusters:
        masters = Counter(master for cells in clusters.values() for name, master, outline in cells)
        width = max(len(master) for master in masters)
        check.say(f"    {'master':<{width}}  cells")
        for master, number in sorted(masters.items()):
            check.say(f"    {master:<{width}}  {number:5d}")

    if not clusters:
        check.fail(f"FAIL no cluster: no component of {layout} is named spare_x<NN>y<NN>_<role>")
    if not registers:
        check.fail(f"FAIL no register: no placed sky130_fd_sc_hd flip-flop outside the spares in {layout}")
    if not clusters or not registers:
        what = " and ".join(word for word, empty in (("no cluster", not clusters), ("no register", not registers))
                            if empty)
        return check.finish(f"spare cells: FAIL, {what} in {layout}")

    # List the spares that a fix uses: any pin on a net other than its cluster's ties.
    used = defaultdict(list)
    for instance, pins in sorted(spare_pins.items()):
        found = SPARE.match(instance)
        if not found:
            continue
        ties = f"spare_{found.group(1)}_tie"
        if any(not net.startswith(ties) for net in pins.values()):
            used[found.group(1)].append(instance[len(f"spare_{found.group(1)}_"):])
    total_used = sum(len(roles) for roles in used.values())
    check.say(f"spare cells: {counted(total_used, 'spare')} used, in {counted(len(used), 'cluster')}")
    for cluster, roles in sorted(used.items()):
        check.say(f"    {cluster}: {', '.join(roles)}")

    # place each cluster at the centre of its cells' bounding box
    # Positions and distances are kept in half database units, so that every centre is a whole number.
    positions = {}
    widest = (-1, None)
    spread_limit = round(SPREAD_UM * half_um)
    table = []
    for cluster, cells in sorted(clusters.items()):
        left = min(outline[0] for name, master, outline in cells)
        bottom = min(outline[1] for name, master, outline in cells)
        right = max(outline[2] for name, master, outline in cells)
        top = max(outline[3] for name, master, outline in cells)
        position = (left + right, bottom + top)
        positions[cluster] = position
        spread = [(abs(outline[0] + outline[2] - position[0]) + abs(outline[1] + outline[3] - position[1]), name)
                  for name, master, outline in cells]
        farthest = max(spread)
        outside = [name for distance, name in spread if distance > spread_limit]
        if farthest[0] > widest[0]:
            widest = (farthest[0], cluster)
        table.append(f"    {cluster:<16} {position[0] / half_um:9.2f} {position[1] / half_um:9.2f} "
                     f"{len(cells):5d} {farthest[0] / half_um:8.2f}  {farthest[1]}")
        if outside:
            check.fail(f"FAIL cluster {cluster}: {len(outside)} of its {len(cells)} cells lie more than "
                       f"{SPREAD_UM:g} um from its position ({position[0] / half_um:.2f}, {position[1] / half_um:.2f}), "
                       f"{farthest[1]} at {farthest[0] / half_um:.1f} um")
    check.report.append("clusters: position x and y (um), cells, farthest cell (um)")
    check.report.extend(table)
    if not any(line.startswith("FAIL cluster") for line in check.failures):
        check.say(f"PASS clusters: every cell lies within {SPREAD_UM:g} um of its cluster's position, "
                  f"{counted(len(clusters), 'cluster')} (farthest {widest[0] / half_um:.1f} um, {widest[1]})")

    # bucket the clusters into tiles
    tile = round(TILE_UM * half_um)
    tiles = defaultdict(list)
    for cluster, position in positions.items():
        tiles[(position[0] // tile, position[1] // tile)].append((cluster, position))
    bounds = (min(key[0] for key in tiles), min(key[1] for key in tiles),
              max(key[0] for key in tiles), max(key[1] for key in tiles))

    # find the nearest cluster of every register
    check.say(f"spare cells: measuring {counted(len(registers), 'register')} against "
              f"{counted(len(clusters), 'cluster')} in {counted(len(tiles), 'tile')} of {TILE_UM:g} um")
    reach_limit = round(REACH_UM * half_um)
    distances = []
    for name, x, y in registers:
        distance, cluster = nearest((x, y), tiles, tile, bounds)
        distances.append((distance, name, cluster))
    distances.sort(key=lambda item: (-item[0], item[1]))
    worst = distances[0]
    mean = sum(item[0] for item in distances) / len(distances)
    check.say(f"spare cells: {counted(len(distances), 'register')}, nearest cluster at most "
              f"{worst[0] / half_um:.1f} um away ({worst[1]}, nearest cluster {worst[2]}), "
              f"{mean / half_um:.1f} um on average")

    # record the spread of the distances
    check.report.append("registers by distance to their nearest cluster")
    low = None
    for high in (50, 100, 150, 200, None):
        number = sum(1 for item in distances if (low is None or item[0] > low * half_um)
                     and (high is None or item[0] <= high * half_um))
        label = f"up to {high} um" if low is None else f"over {low} um" if high is None else f"{low} to {high} um"
        check.report.append(f"    {label:<14} {number:6d}")
        low = high

    far = [item for item in distances if item[0] > reach_limit]
    for index, (distance, name, cluster) in enumerate(far):
        check.fail(f"FAIL register {name}: {distance / half_um:.1f} um from its nearest cluster {cluster}",
                   show=index < LISTED)
    if len(far) > LISTED:
        check.say(f"spare cells: {counted(len(far) - LISTED, 'more register')} over {REACH_UM:g} um, see {args.report}")
    if far:
        check.say(f"spare cells: {len(far):,} of {counted(len(distances), 'register')} over {REACH_UM:g} um "
                  f"from a cluster")
    else:
        check.say(f"PASS registers: every register lies within {REACH_UM:g} um of a cluster, "
                  f"{counted(len(distances), 'register')}")

    if check.failures:
        wide = sum(1 for line in check.failures if line.startswith("FAIL cluster"))
        other = len(check.failures) - wide - len(far)
        findings = [f"{counted(number, noun)} {what}".rstrip() for number, noun, what in (
            (len(far), "register", f"over {REACH_UM:g} um"),
            (wide, "cluster", f"wider than {SPREAD_UM:g} um"),
            (other, "other finding", "")) if number]
        return check.finish(f"spare cells: FAIL, {', '.join(findings)}, see {args.report}")
    return check.finish(f"spare cells: PASS, {counted(len(clusters), 'cluster')} of {counted(spares, 'cell')}, "
                        f"{counted(len(distances), 'register')} at most {worst[0] / half_um:.1f} um from a cluster")


if __name__ == "__main__":
    sys.exit(main())
