#!/usr/bin/env python3
# Power and clock gating census

import argparse
import bisect
import json
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_counts import OUTPUTS, REGISTER, unit_of

ROWS = ["input", "u_fetch", "u_setup", "u_lane[0]", "u_lane[1]", "u_lane[2]", "u_lane[3]", "u_merge", "u_ahb",
        "u_config", "top"]
EXTRA_ROWS = ["clock tree", "port buffers", "SRAM macros", "fill, taps, diodes"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
PARTS = ["internal", "switching", "leakage", "total"]
CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
FLOP_OR_LATCH = re.compile(r"__(s?e?df|dl[xr])")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")
RTL_GATE = re.compile(r"\.u_cell(_\d+)?$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
ENABLE = re.compile(r"\$_S?DFFS?R?C?E_")
EVERY_CYCLE = re.compile(r"\$_S?DFF(SR)?_")
BITS_PER_GATE = range(1, 9)
WIDTHS = [(1, 8), (9, 32), (33, 128), (129, 256), (257, 1024)]


def progress(message):
    print(f"power census: {message}", flush=True)


def fail(message):
    print(f"power census: FAIL {message}", flush=True)
    sys.exit(1)


def row_of(name):
    unit, head = unit_of(name)
    if unit == "input":
        return "input"
    return head if unit else None


def read_cells(path):
    text = Path(path).read_text()
    cells = {}
    for cell, name, body in CELL.findall(text):
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = [part.strip() for part in net.strip("{} ").split(",") if part.strip()]
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def drivers_of(cells):
    driver = {}
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUTS:
                for net in nets:
                    driver[net] = name
    return driver


def net_of(cells, name, pin):
    nets = cells[name][1].get(pin, [])
    return nets[0] if nets else None


def write_json(path, data):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
    progress(f"wrote {path}")


# Give each register and named cell the unit of its name, and each other cell the unit of the first register
# it feeds, as the cell counts by unit do. Layout cells with names of their own get rows of their own.
def rows_of(cells):
    row, queue = {}, deque()
    for name in sorted(cells):
        cell = cells[name][0]
        if cell.startswith("sky130_sram"):
            row[name] = "SRAM macros"
        elif PHYSICAL.search(cell):
            row[name] = "fill, taps, diodes"
        elif name.startswith("clock_"):
            row[name] = "clock tree"
        elif PORT_BUFFER.match(name):
            row[name] = "port buffers"
        elif row_of(name):
            row[name] = row_of(name)
            if REGISTER.search(cell):
                queue.append(name)
    driver = drivers_of(cells)
    while queue:
        name = queue.popleft()
        for pin, nets in cells[name][1].items():
            if pin in OUTPUTS:
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in row:
                    row[source] = row[name]
                    queue.append(source)
    return {name: row.get(name, "top") for name in cells}


def group_of(name, cell):
    if cell.startswith("sky130_sram"):
        return "macro"
    if name.startswith("clock_") or CLOCK_GATE.search(cell):
        return "clock"
    if FLOP_OR_LATCH.search(cell):
        return "sequential"
    return "combinational"


def read_instances(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3,
                          float(total) * 1e3)
    return rows


# Read the sign-off's own groups, which are kept in the log of its clock session.
def read_signoff_groups(path):
    groups = defaultdict(set)
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
    return groups


def power(args):
    progress(f"reading {args.instances}")
    instances = read_instances(args.instances)
    progress(f"{len(instances)} instances, reading {args.netlist}")
    cells = read_cells(args.netlist)
    rows = rows_of(cells)
    missing = [name for name in instances if name not in rows]
    progress(f"{len(cells)} cells in the netlist, {len(missing)} instances of the power report not in it")

    # sum by row and group
    table = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in instances.items():
        row = rows.get(name, "top")
        group = group_of(name, cell)
        for key, value in zip(PARTS, (internal, switching, leakage, total)):
            table[row][key] += value
            table["total"][key] += value
        table[row][group] += total
        table["total"][group] += total
        table[row]["count"] += 1
        table["total"]["count"] += 1

    # sign-off groups
    figures = json.loads(Path(args.report).read_text())["figures"]
    signoff = read_signoff_groups(args.groups)
    theirs = defaultdict(float)
    moved = defaultdict(float)
    for name, (cell, *_, total) in instances.items():
        if cell.startswith("sky130_sram"):
            group = "macro"
        elif name in signoff["clock"]:
            group = "clock"
        elif name in signoff["sequential"]:
            group = "sequential"
        else:
            group = "combinational"
        theirs[group] += total
        mine = group_of(name, cell)
        if mine != group:
            family = re.sub(r"_\d+$", "", cell.split("__")[-1])
            moved[f"{mine} -> {group} ({family})"] += total
    added = {}
    if args.limits:
        limits = tomllib.loads(Path(args.limits).read_text())
        counts = Counter(cell for cell, *_ in instances.values() if cell.startswith("sky130_sram"))
        for macro, milliwatts in limits.get("power", {}).get("macro_mw", {}).items():
            added[macro] = milliwatts * counts.get(macro, 0)
    reconcile = {}
    for key in GROUPS + PARTS:
        figure = figures[f"{key}_power_mw" if key != "total" else "power_mw"]
        reconcile[key] = {"figure": figure, "census": table["total"][key],
                          "signoff_groups": theirs.get(key), "difference": figure - table["total"][key]}
    result = {"rows": {row: dict(values) for row, values in table.items()}, "reconcile": reconcile,
              "moved": dict(moved), "macro_mw_added": added,
              "signoff_group_sizes": {group: len(names) for group, names in signoff.items()}}
    write_json(Path(args.out), result)

    # print the tables
    header = ["row", "cells"] + GROUPS + PARTS
    lines = [header]
    for row in ROWS + EXTRA_ROWS + ["total"]:
        values = table.get(row)
        if values:
            lines.append([row, f"{int(values['count'])}"] +
                         [f"{values[key]:.{3 if key == 'leakage' else 2}f}" for key in GROUPS + PARTS])
    print_table(lines)
    print_table([["column", "sign-off figure", "census", "sign-off groups", "difference"]] +
                [[key, f"{item['figure']:.3f}", f"{item['census']:.3f}",
                  "" if item["signoff_groups"] is None else f"{item['signoff_groups']:.3f}",
                  f"{item['difference']:.3f}"] for key, item in reconcile.items()])
    if moved:
        print_table([["group here -> sign-off group (cell)", "mW"]] +
                    [[key, f"{value:.3f}"] for key, value in sorted(moved.items(), key=lambda item: -item[1])])
    else:
        progress("every instance is in the same group as in the sign-off's own groups")
    if added:
        progress(f"the sign-off limits add {added} mW to the macros")


def print_table(lines):
    widths = [max(len(str(line[index])) for line in lines) for index in range(len(lines[0]))]
    for line in lines:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))))
    print(flush=True)


def is_register(cell):
    return bool(FLOP_OR_LATCH.search(cell))


def registers(args):
    progress(f"reading {args.netlist}")
    cells = read_cells(args.netlist)
    driver = drivers_of(cells)
    table = defaultdict(Counter)
    for name, (cell, pins) in cells.items():
        if not is_register(cell):
            continue
        row = row_of(name) or "top"
        clock = (pins.get("CLK") or pins.get("GATE") or pins.get("GATE_N") or [None])[0]
        source = driver.get(clock)
        gated = bool(source and CLOCK_GATE.search(cells[source][0]) and RTL_GATE.search(source))
        if ENABLE.search(name):
            kind = "enable"
        elif EVERY_CYCLE.search(name):
            kind = "every"
        else:
            kind = "other"
        for key in (row, "total"):
            table[key][kind] += 1
            table[key][f"{kind} gated"] += gated
    write_json(args.out, {row: dict(values) for row, values in table.items()})
    lines = [["unit", "enable", "behind gate", "every cycle", "behind gate", "other", "behind gate"]]
    for row in ROWS + ["total"]:
        values = table[row]
        lines.append([row] + [str(values[key]) for key in
                              ("enable", "enable gated", "every", "every gated", "other", "other gated")])
    print_table(lines)


def distribution(values):
    return dict(sorted(Counter(values).items()))


# Find the inferred and instantiated gates of a netlist with the registers each one clocks. A gate counts with
# the unit of most of its registers, since synthesis of the block names the gates that it infers at the top.
def clock_gates(cells):
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        if is_register(cell) and pins.get("CLK"):
            loads[pins["CLK"][0]].append(name)
    gates = {}
    for name, (cell, pins) in cells.items():
        if not CLOCK_GATE.search(cell):
            continue
        output = net_of(cells, name, "GCLK")
        bits = sorted(loads.get(output, []))
        rows = Counter(row_of(bit) or "top" for bit in bits)
        gates[name] = {"cell": cell, "inferred": not RTL_GATE.search(name),
                       "row": rows.most_common(1)[0][0] if rows else row_of(name) or "top",
                       "clock": net_of(cells, name, "CLK"), "gate": net_of(cells, name, "GATE"),
                       "test": net_of(cells, name, "SCE"), "output": output, "bits": bits}
    return gates


def gates(args):
    progress(f"reading {args.netlist}")
    cells = read_cells(args.netlist)
    found = clock_gates(cells)
    inferred = {name: gate for name, gate in found.items() if gate["inferred"]}
    progress(f"{len(found)} clock gates, {len(inferred)} inferred")

    # group the inferred gates by their enable net
    groups = defaultdict(list)
    for name, gate in inferred.items():
        groups[gate["gate"]].append(name)
    table = {}
    for row in ROWS + ["total"]:
        mine = {name: gate for name, gate in inferred.items() if row == "total" or gate["row"] == row}
        if not mine:
            continue
        enables = {gate["gate"] for gate in mine.values()}
        table[row] = {
            "gates": len(mine),
            "bits": sum(len(gate["bits"]) for gate in mine.values()),
            "groups": len(enables),
            "group_widths": distribution(sum(len(inferred[name]["bits"]) for name in groups[net]) for net in enables),
            "gates_per_group": distribution(len(groups[net]) for net in enables),
            "bits_per_gate": distribution(len(gate["bits"]) for gate in mine.values()),
        }
    unclocked = [name for name, gate in inferred.items() if not gate["bits"]]
    if unclocked:
        progress(f"{len(unclocked)} inferred gates clock no register, first {unclocked[0]}")
    write_json(args.out, {"units": table, "gates": found})
    lines = [["unit", "gates", "bits", "enables"] + [f"{low}-{high} bits" for low, high in WIDTHS] +
             [f"{bits} per gate" for bits in BITS_PER_GATE]]
    for row, values in table.items():
        widths = Counter()
        for width, count in values["group_widths"].items():
            widths[next(f"{low}-{high} bits" for low, high in WIDTHS if low <= width <= high)] += count
        lines.append([row, values["gates"], values["bits"], values["groups"]] +
                     [widths[f"{low}-{high} bits"] for low, high in WIDTHS] +
                     [values["bits_per_gate"].get(bits, 0) for bits in BITS_PER_GATE])
    print_table(lines)


def escaped(net):
    return f"{net} " if net.startswith("\\") else net


# Count the rising edges of each gate's clock and gated clock through references into the bench, so that the
# count cannot race the registers that the same edge loads.
def monitor(path, nets, bench):
    lines = ["// Clock gate edge monitor", "", "`timescale 1ns/1ps", "", "module census_monitor;",
             f"  longint unsigned edges [{len(nets)}];", "  longint stop_ns;", "  string counts;", "",
             "  initial begin",
             f"    for (int index = 0; index < {len(nets)}; index++) edges[index] = 0;",
             "    if (!$value$plusargs(\"census_counts=%s\", counts)) counts = \"counts.txt\";",
             "    if ($value$plusargs(\"census_stop_ns=%d\", stop_ns)) begin",
             "      #(stop_ns * 1ns);",
             "      $display(\"census: stopped at %0t\", $time);",
             "      $finish;",
             "    end",
             "  end", ""]
    for index, net in enumerate(nets):
        lines.append(f"  always @(posedge {bench}.{escaped(net)}) edges[{index}] = edges[{index}] + 1;")
    lines += ["", "  final begin", "    int file;", "    file = $fopen(counts, \"w\");",
              "    $fwrite(file, \"time_ns %0d\\n\", $time);",
              f"    for (int index = 0; index < {len(nets)}; index++) $fwrite(file, \"%0d %0d\\n\", index, edges[index]);",
              "    $fclose(file);", "  end", "endmodule", "",
              "// One top for the bench and the monitor", "", "module census_top;",
              f"  {bench.split('.')[0]} {bench.split('.')[0]} ();", "  census_monitor census_monitor ();",
              "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Copy the kit's SRAM models with their per-access messages off, which would fill the log.
def quiet_srams(models, names, path):
    text = []
    for name in names:
        source = Path(models) / f"{name}.v"
        if not source.is_file():
            fail(f"no SRAM model at {source}")
        text.append(re.sub(r"parameter\s+VERBOSE\s*=\s*\d+", "parameter VERBOSE = 0", source.read_text()))
    Path(path).write_text("\n".join(text))


def workload(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    progress(f"reading {args.netlist}")
    cells = read_cells(args.netlist)
    found = clock_gates(cells)
    nets = sorted({net for gate in found.values() for net in (gate["clock"], gate["output"], gate["gate"], gate["test"])
                   if net and not net.startswith("1'")})
    index = {net: number for number, net in enumerate(nets)}
    progress(f"{len(found)} clock gates, {len(nets)} clock nets watched")

    # write the monitor, SRAM models and file list
    srams = sorted({cell for cell, _ in cells.values() if cell.startswith("sky130_sram")})
    monitor(out / "census_monitor.sv", nets, args.bench_path)
    quiet_srams(args.sram_models, srams, out / "srams.v")
    root = Path(args.repo).resolve()
    files = [*args.define, f"-I{root / 'model'}", f"-I{root / 'tb'}",
             str(Path(args.cell_models) / "primitives.v"), str(Path(args.cell_models) / "sky130_fd_sc_hd.v"),
             str((out / "srams.v").resolve()), str(Path(args.netlist).resolve()),
             str(root / "model/lrr_model_pkg.sv"), str(root / "tb/lrr_tb_pkg.sv"), str(root / "tb/yecla_lrr_tb.sv"),
             str((out / "census_monitor.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "nets.json").write_text(json.dumps({"nets": nets}, indent=0))

    # run the workload
    counts = (out / "counts.txt").resolve()
    counts.unlink(missing_ok=True)
    files_option = ["-f", str((out / "files.f").resolve())]
    if args.build:
        progress(f"building the bench, log in {out / 'build.log'}")
        with open(out / "build.log", "w") as log:
            status = subprocess.run(shlex.split(args.build) + files_option, cwd=root, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        if status:
            fail(f"the build exited {status}, see {out / 'build.log'}")
        files_option = []
    command = shlex.split(args.simulate) + files_option + [
        f"+test={args.test}", f"+seed={args.seed}", f"+census_counts={counts}"]
    if args.stop_ns:
        command.append(f"+census_stop_ns={args.stop_ns}")
    command += shlex.split(args.plusargs or "")
    progress(f"running the workload in {out}, log in {out / 'sim.log'}")
    start = time.time()
    with open(out / "sim.log", "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = (out / "sim.log").read_text(errors="replace")
    progress(f"the simulator exited {status} after {seconds:.0f} s")
    verdict = "BENCH PASS" if "BENCH PASS" in text else "BENCH FAIL" if "BENCH FAIL" in text else "no verdict"
    if not counts.is_file():
        fail(f"no edge counts at {counts}, see {out / 'sim.log'}")
    edges = {}
    finished_ns = None
    for line in counts.read_text().splitlines():
        key, value = line.split()
        if key == "time_ns":
            finished_ns = int(value)
        else:
            edges[nets[int(key)]] = int(value)

    # load fraction of each gate
    loads = {}
    for name, gate in found.items():
        clock_edges = edges.get(gate["clock"], 0)
        loads[name] = {"clock_edges": clock_edges, "gated_edges": edges.get(gate["output"], 0),
                       "enable_edges": edges.get(gate["gate"]),
                       "fraction": edges.get(gate["output"], 0) / clock_edges if clock_edges else None}
    # The gated clock's edges are the cycles in which GATE was 1 only while the test enable stays low.
    tested = sorted({gate["test"] for gate in found.values() if edges.get(gate["test"])})
    progress(f"{len(tested)} test enable nets of the gates rose during the run")
    errors = re.findall(r"^.*ERROR.*$", text, re.M)
    write_json(out / "loads.json", {"time_ns": finished_ns, "verdict": verdict, "status": status, "tested": tested,
                                    "seconds": seconds, "errors": errors[:20], "stop_ns": args.stop_ns,
                                    "loads": loads})
    progress(f"{verdict}, {len(errors)} error lines, {finished_ns} ns simulated")
    summary_loads(found, loads)


def weighted(pairs):
    weight = sum(bits for bits, _ in pairs)
    return sum(bits * fraction for bits, fraction in pairs) / weight if weight else None


BINS = [0.0, 0.01, 0.05, 0.1, 0.2, 0.5, 1.0]


def binned(pairs):
    counts = Counter()
    for bits, fraction in pairs:
        slot = min(bisect.bisect_right(BINS, fraction) - 1, len(BINS) - 2)
        counts[f"{BINS[slot]:g}-{BINS[slot + 1]:g}"] += bits
    return dict(counts)


def summary_loads(found, loads):
    table = {}
    for inferred in (True, False):
        for row in ROWS + ["total"]:
            pairs = [(len(gate["bits"]), loads[name]["fraction"]) for name, gate in found.items()
                     if gate["inferred"] == inferred and (row == "total" or gate["row"] == row)
                     and loads[name]["fraction"] is not None]
            if pairs:
                table[f"{'inferred' if inferred else 'instantiated'} {row}"] = {
                    "gates": len(pairs), "bits": sum(bits for bits, _ in pairs), "mean": weighted(pairs),
                    "bins": binned(pairs)}
    lines = [["gates", "count", "bits", "bit-weighted load"] + [f"{BINS[n]:g}-{BINS[n + 1]:g}" for n in range(len(BINS) - 1)]]
    for key, values in table.items():
        lines.append([key, values["gates"], values["bits"], f"{values['mean']:.3f}"] +
                     [values["bins"].get(f"{BINS[n]:g}-{BINS[n + 1]:g}", 0) for n in range(len(BINS) - 1)])
    print_table(lines)
    return table


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


# Read the capacitance, leakage and pin internal energy tables of the named cells.
def read_liberty(path, names):
    text = Path(path).read_text()
    cells = {}
    for name in names:
        found = re.search(rf'cell\s*\(\s*"?{re.escape(name)}"?\s*\)', text)
        if not found:
            continue
        body = text[found.start():block_end(text, found.start())]
        leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE-]+)", body)
        pins = {}
        # Take each pin's first group, since a scan cell repeats its pins in a test_cell group without power.
        for pin in re.finditer(r'pin\s*\(\s*"(\w+)"\s*\)\s*\{', body):
            pin_body = body[pin.start():block_end(body, pin.start())]
            capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", pin_body)
            tables = defaultdict(list)
            for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
                power_body = pin_body[group.start():block_end(pin_body, group.start())]
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r"\s*\([^)]*\)\s*\{(.*?)\}", power_body, re.S)
                    if not table:
                        continue
                    first = re.search(r"index_1\s*\(\"([^\"]*)\"", table.group(1))
                    second = re.search(r"index_2\s*\(\"([^\"]*)\"", table.group(1))
                    values = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
                    tables[edge].append((numbers(first.group(1)) if first else [0.0],
                                         numbers(second.group(1)) if second else None, numbers(values.group(1))))
            pins.setdefault(pin.group(1), {"capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                                  "tables": dict(tables)})
        cells[name] = {"leakage_nw": float(leakage.group(1)) if leakage else 0.0, "pins": pins}
    return cells


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    first, second, values = table
    low, high, part = interpolate(first, slew)
    if not second:
        return values[low] + (values[high] - values[low]) * part
    columns = len(second)
    left, right, across = interpolate(second, load)

    def at(row, column):
        return values[row * columns + column]
    lower = at(low, left) + (at(low, right) - at(low, left)) * across
    upper = at(high, left) + (at(high, right) - at(high, left)) * across
    return lower + (upper - lower) * part


# Energy in pJ of one rising and one falling transition on a pin, averaged over the tables' conditions.
def cycle_energy(cell, pin, slew, load=0.0):
    tables = cell["pins"][pin]["tables"]
    return sum(statistics.mean(lookup(table, slew, load) for table in tables[edge])
               for edge in ("rise_power", "fall_power") if tables.get(edge))


def read_unit_counts(path):
    counts = defaultdict(lambda: [0, 0, 0.0])
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[2].isdigit():
            row = "top" if words[0] == "top" else row_of(words[1]) or words[1]
            for index, value in enumerate((int(words[2]), int(words[3]), float(words[4]))):
                counts[row][index] += value
    return counts


BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")


# Find the cell that feeds a register's output back to its input within three levels, the enable
# multiplexer that a clock gate replaces.
def feedback_cell(cells, driver, readers, name):
    cell, pins = cells[name]
    looped = set(pins.get("Q", []))
    for net in list(looped):
        for reader in readers.get(net, []):
            if BUFFER.search(cells[reader][0]):
                looped |= set(cells[reader][1].get("X", []))
    frontier = pins.get("D", [])[:1]
    for _ in range(3):
        following = []
        for net in frontier:
            source = driver.get(net)
            if not source or is_register(cells[source][0]):
                continue
            inputs = [item for pin, nets in cells[source][1].items() if pin not in OUTPUTS for item in nets]
            if looped & set(inputs):
                return source
            following += inputs
        frontier = following
    return None


def estimate(args):
    found = json.loads(Path(args.gates).read_text())["gates"]
    measured = json.loads(Path(args.loads).read_text())
    seconds = measured["time_ns"] * 1e-9
    loads = measured["loads"]
    inferred = {name: gate for name, gate in found.items() if gate["inferred"]}
    progress(f"{len(inferred)} inferred gates, {measured['time_ns']} ns of workload ({measured['verdict']})")

    # cells of the gated registers, as laid out in the routed netlist where it has them
    progress(f"reading {args.routed} and {args.new_netlist}")
    routed = read_cells(args.routed)
    new = read_cells(args.new_netlist)
    progress(f"reading {args.instances}")
    instances = read_instances(args.instances)
    driver = drivers_of(routed)
    readers = defaultdict(list)
    for name, (_, pins) in routed.items():
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                for net in nets:
                    readers[net].append(name)
    register_cell = {}
    for gate in inferred.values():
        for bit in gate["bits"]:
            register_cell[bit] = routed[bit][0] if bit in routed else new[bit][0]
    liberty = read_liberty(args.liberty, set(register_cell.values()) | {gate["cell"] for gate in inferred.values()})
    progress(f"read {len(liberty)} cells of {args.liberty}")
    slew = args.clock_slew_ns
    volts = 1.8

    table = defaultdict(lambda: defaultdict(float))
    for name, gate in inferred.items():
        load = loads.get(name, {})
        if load.get("fraction") is None:
            progress(f"{name} saw no clock edge, left out")
            continue
        clock_rate = load["clock_edges"] / seconds
        gated_rate = load["gated_edges"] / seconds
        stopped = clock_rate - gated_rate
        row = table[gate["row"]]
        row["gates"] += 1
        row["bits"] += len(gate["bits"])
        row["loaded bits"] += len(gate["bits"]) * load["fraction"]
        leaf = 0.0
        for bit in gate["bits"]:
            cell = liberty[register_cell[bit]]
            row["clock pins"] += cycle_energy(cell, "CLK", slew) * stopped * 1e-9
            row["leaf switching"] += cell["pins"]["CLK"]["capacitance"] * volts ** 2 * stopped * 1e-9
            leaf += cell["pins"]["CLK"]["capacitance"]
            source = feedback_cell(routed, driver, readers, bit) if bit in routed else None
            if source and source in instances:
                row["multiplexers"] += instances[source][4]
                row["multiplexers found"] += 1
        cell = liberty[gate["cell"]]
        enable_rate = (load.get("enable_edges") or 0) / seconds
        own = (cycle_energy(cell, "CLK", slew) * clock_rate + cycle_energy(cell, "GCLK", slew, leaf) * gated_rate
               + cycle_energy(cell, "GATE", slew) * enable_rate) * 1e-9 + cell["leakage_nw"] * 1e-6
        row["gates own"] += own
        row["leaf switching"] -= cell["pins"]["CLK"]["capacitance"] * volts ** 2 * clock_rate * 1e-9
    for row in list(table):
        for key, value in list(table[row].items()):
            table["total"][key] += value
    for row, values in table.items():
        values["saving"] = values["clock pins"] + values["multiplexers"] - values["gates own"]
        values["load"] = values["loaded bits"] / values["bits"] if values["bits"] else 0.0

    # cells from the two counts by unit
    before = read_unit_counts(args.counts_before)
    after = read_unit_counts(args.counts_after)
    cells = {row: {"before": before[row], "after": after[row]} for row in ROWS}
    cells["total"] = {"before": [sum(before[row][index] for row in ROWS) for index in range(3)],
                      "after": [sum(after[row][index] for row in ROWS) for index in range(3)]}
    write_json(args.out, {"power": {row: dict(values) for row, values in table.items()}, "cells": cells,
                          "clock_slew_ns": slew, "time_ns": measured["time_ns"]})
    lines = [["unit", "cells before", "after", "change", "area before", "after", "registers before", "after"]]
    for row, values in cells.items():
        first, second = values["before"], values["after"]
        lines.append([row, first[0], second[0], second[0] - first[0], f"{first[2]:.0f}", f"{second[2]:.0f}",
                      first[1], second[1]])
    print_table(lines)
    lines = [["unit", "gates", "bits", "load", "clock pins mW", "muxes mW", "muxes found", "gates mW",
              "saving mW", "leaf switching mW"]]
    for row in [row for row in ROWS if row in table] + ["total"]:
        values = table[row]
        lines.append([row, int(values["gates"]), int(values["bits"]), f"{values['load']:.3f}",
                      f"{values['clock pins']:.3f}", f"{values['multiplexers']:.3f}",
                      int(values["multiplexers found"]), f"{values['gates own']:.3f}", f"{values['saving']:.3f}",
                      f"{values['leaf switching']:.3f}"])
    print_table(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("power")
    command.add_argument("--instances", required=True)
    command.add_argument("--groups", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--limits")
    command.add_argument("--out", required=True)
    command = commands.add_parser("registers")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("gates")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("workload")
    command.add_argument("--netlist", required=True)
    command.add_argument("--repo", required=True)
    command.add_argument("--cell-models", required=True)
    command.add_argument("--sram-models", required=True)
    command.add_argument("--simulate", required=True)
    command.add_argument("--build")
    command.add_argument("--define", action="append", default=[])
    command.add_argument("--bench-path", default="yecla_lrr_tb.dut")
    command.add_argument("--test", default="workload")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--stop-ns", type=int)
    command.add_argument("--plusargs")
    command.add_argument("--out", required=True)
    command = commands.add_parser("estimate")
    command.add_argument("--gates", required=True)
    command.add_argument("--loads", required=True)
    command.add_argument("--liberty", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--instances", required=True)
    command.add_argument("--new-netlist", required=True)
    command.add_argument("--counts-before", required=True)
    command.add_argument("--counts-after", required=True)
    command.add_argument("--clock-slew-ns", type=float, default=0.1)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"power": power, "registers": registers, "gates": gates, "workload": workload,
     "estimate": estimate}[args.command](args)


if __name__ == "__main__":
    main()
