#!/usr/bin/env python3
# Yecla-LRR supply netlist check

import argparse
import re
import sys
import time
from pathlib import Path

# The kit's fill cells hold no devices, so the supply netlist leaves them out.
FILL_CELLS = {f"sky130_fd_sc_hd__fill_{width}" for width in (1, 2, 4, 8)}
SUPPLY_NETS = {"VPWR": "VDD", "VPB": "VDD", "vccd1": "VDD", "VGND": "VSS", "VNB": "VSS", "vssd1": "VSS"}
SPECIAL_PATTERNS = {net: {("PIN", net)} | {("*", pin) for pin, supply in SUPPLY_NETS.items() if supply == net}
                    for net in ("VDD", "VSS")}
EXAMPLES = 5

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\(\s*(\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?"
                        r"|\{(?:\\\S+\s|[^{}\\])*\})?\s*\)")
SEPARATORS = re.compile(r"[\s,]*")
ELEMENT = re.compile(r"\s*(?:\\(\S+)\s+|([A-Za-z_][\w$]*))(?:\[(\d+)(?::(\d+))?\])?\s*(?:,|$)")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*?)\s*;\s*$", re.S)
HEADER = re.compile(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"\s*module\s+(\S+)\s*\((.*)\)\s*;\s*$", re.S)
ESCAPED = re.compile(r"([\[\]/])")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]$")

failures = []
findings = {"instances": [0, []], "signal nets": [0, []], "supply pins": [0, []]}


def judge(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def stop(message):
    print(f"view supply: FAIL {message}")
    sys.exit(1)


def note(check, text):
    found = findings[check]
    found[0] += 1
    if len(found[1]) < EXAMPLES:
        found[1].append(text)


def summary(check):
    count, examples = findings[check]
    return f", {count} {'fault' if count == 1 else 'faults'}, such as {'; '.join(examples)}" if count else ""


def lines(path):
    if not path.is_file():
        stop(f"missing input {path}")
    try:
        with open(path, errors="replace") as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def def_name(escaped):
    """DEF form of an escaped Verilog name, whose brackets and dividers the DEF escapes."""
    return ESCAPED.sub(r"\\\1", escaped)


# cell views
def read_lefs(paths):
    """{master: (scalar signal pins, {bus: bit indices, high first}, supply pins)} of every LEF macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in lines(path):
            words = line.split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) > 1:
                    macro, uses = words[1], {}
            elif pin is None:
                if words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    uses[pin] = "SIGNAL"
                elif words[:2] == ["END", macro]:
                    masters[macro] = sort_pins(uses)
                    macro = None
            elif words[0] == "USE" and len(words) > 1:
                uses[pin] = words[1].rstrip(";")
            elif words[:2] == ["END", pin]:
                pin = None
        if macro is not None:
            stop(f"{path}: macro {macro} has no END")
    if not masters:
        stop(f"no macro in {', '.join(str(path) for path in paths)}")
    return masters


def sort_pins(uses):
    scalars, buses, supplies = set(), {}, set()
    for pin, use in uses.items():
        if use in ("POWER", "GROUND"):
            supplies.add(pin)
            continue
        bit = BUS_BIT.match(pin)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            scalars.add(pin)
    return scalars, {bus: sorted(bits, reverse=True) for bus, bits in buses.items()}, supplies


# routed layout
def read_def(path):
    """Components, special net patterns, and the signal connections of each instance and port."""
    components, special, ports, connections = {}, {}, {}, {}
    declared, counted = {}, {}
    section = net = None
    members = []

    def close_net():
        if section == "SPECIALNETS":
            special[net] = set(members)
            return
        for instance, pin in members:
            if instance == "PIN":
                if pin in ports:
                    stop(f"{path}: port {pin} on nets {ports[pin]} and {net}")
                ports[pin] = net
            elif instance == "*":
                stop(f"{path}: signal net {net} connects by wildcard ( * {pin} )")
            else:
                connections.setdefault(instance, []).append(f"{pin}\t{net}")

    def read_members(words, number):
        index = 0
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index].startswith("+") or words[index] == ";":
                return False
            else:
                stop(f"{path}:{number}: cannot read the pins of net {net} at '{words[index]}'")
        return True

    header = False
    for number, line in lines(path):
        if section is None:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                if words[0] in declared or len(words) < 2 or not words[1].isdigit():
                    stop(f"{path}:{number}: cannot read section header '{line.strip()}'")
                section = words[0]
                declared[section], counted[section] = int(words[1]), 0
            continue
        text = line.strip()
        if text == f"END {section}":
            if header:
                close_net()
                header = False
            section = None
            continue
        if text.startswith("- "):
            if header:
                close_net()
            words = text.split()
            counted[section] += 1
            if section == "COMPONENTS":
                if len(words) < 3:
                    stop(f"{path}:{number}: cannot read component '{text}'")
                if words[1] in components:
                    stop(f"{path}:{number}: component {words[1]} placed twice")
                components[words[1]] = words[2]
                continue
            net, members = words[1], []
            header = read_members(words[2:], number)
            if not header:
                close_net()
        elif header:
            header = read_members(text.split(), number)
            if not header:
                close_net()

    if section is not None:
        stop(f"{path}: no END {section}")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if not declared.get(name):
            stop(f"{path}: no {name} or an empty one")
        if counted[name] != declared[name]:
            stop(f"{path}: {name} declares {declared[name]} entries, {counted[name]} read")
    pin_count = sum(len(pins) for pins in connections.values())
    signatures = {instance: "\n".join(sorted(pins)) for instance, pins in connections.items()}
    return components, special, ports, signatures, pin_count


# netlists
class Netlist:
    def __init__(self, path, top):
        self.path, self.top = path, top
        self.ports, self.vectors = {}, {}
        self.port_order = None
        self.instance_count = 0

    def bits(self, expression):
        """Net names of the bits of a connection in DEF form, high bit first, or [] when unconnected."""
        if not expression:
            return []
        if expression[0] == "\\":
            name, *select = expression[1:].split(None, 1)
            return [def_name(name) + "".join(select).strip()]
        if "[" not in expression and expression[0] != "{" and expression not in self.vectors:
            return [expression]
        if expression.startswith("{"):
            body, found, position = expression[1:-1], [], 0
            while position < len(body):
                element = ELEMENT.match(body, position)
                if not element or element.end() == position:
                    stop(f"{self.path}: cannot read the concatenation {expression[:80]}")
                found.extend(self.element(*element.group(1, 2, 3, 4)))
                position = element.end()
            return found
        element = ELEMENT.fullmatch(expression)
        if not element:
            stop(f"{self.path}: cannot read the connection {expression[:80]}")
        return self.element(*element.group(1, 2, 3, 4))

    def element(self, escaped, plain, high, low):
        name = def_name(escaped) if escaped is not None else plain
        if high is None:
            if name in self.vectors:
                first, last = self.vectors[name]
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            return [name]
        if low is None:
            return [f"{name}[{high}]"]
        first, last = int(high), int(low)
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def declare(self, kind, high, low, names):
        for word in names.split(","):
            word = word.strip()
            if not word:
                stop(f"{self.path}: empty name in a {kind} declaration")
            name = def_name(word[1:]) if word.startswith("\\") else word
            if high is not None:
                self.vectors[name] = (int(high), int(low))
            if kind == "wire":
                continue
            if high is None:
                self.ports[name] = kind
            else:
                for bit in self.element(None, name, None, None):
                    self.ports[bit] = kind

    def instances(self):
        """Yield (master, instance, [(pin, connection)]) for each cell, reading the declarations on the way."""
        pending, start, ended = [], 0, False
        for number, line in lines(self.path):
            text = line.strip()
            if not pending:
                if not text or text.startswith("//"):
                    continue
                if text == "endmodule":
                    if self.port_order is None or ended:
                        stop(f"{self.path}:{number}: endmodule without a module")
                    ended = True
                    continue
                if ended:
                    stop(f"{self.path}:{number}: more than one module")
                start = number
            pending.append(line)
            if not text.endswith(";"):
                continue
            statement = "".join(pending)
            pending = []
            keyword = statement.split(None, 1)[0]

            if keyword in ("input", "output", "inout", "wire"):
                declaration = DECLARATION.match(statement)
                if not declaration:
                    stop(f"{self.path}:{start}: cannot read the declaration '{statement.strip()[:80]}'")
                self.declare(*declaration.groups())
                continue
            if keyword == "module":
                module = MODULE.match(statement)
                if not module or self.port_order is not None:
                    stop(f"{self.path}:{start}: cannot read the module header")
                if module.group(1) != self.top:
                    stop(f"{self.path}: module {module.group(1)}, expected {self.top}")
                self.port_order = [word.strip() for word in module.group(2).split(",")]
                continue
            instance = INSTANCE.match(statement)
            if not instance or self.port_order is None:
                stop(f"{self.path}:{start}: cannot read '{statement.strip()[:80]}'")

            # connections, each of which must be read whole
            body = instance.group(3)
            pins = CONNECTION.findall(body)
            if not SEPARATORS.fullmatch(CONNECTION.sub("", body)):
                stop(f"{self.path}:{start}: cannot read the connections of {instance.group(2).strip()}")
            name = instance.group(2)
            name = def_name(name[1:].rstrip()) if name.startswith("\\") else name
            self.instance_count += 1
            yield instance.group(1), name, pins

        if pending:
            stop(f"{self.path}: statement from line {start} has no end")
        if not ended:
            stop(f"{self.path}: no endmodule")
        if not self.instance_count:
            stop(f"{self.path}: no cell instances")


def compare(netlist, supplied, components, masters, signatures):
    """Judge each instance of a netlist against the layout. Return the names seen and the pin counts."""
    seen, signal_pins, supply_pins, fill = set(), 0, 0, 0
    role = "supply netlist" if supplied else "hand-off netlist"
    for master, name, connections in netlist.instances():

        # instance and cell
        if name in seen:
            note("instances", f"{name} twice in the {role}")
            continue
        seen.add(name)
        placed = components.get(name)
        if placed is None:
            note("instances", f"{name} ({master}) of the {role} is not in the layout")
            continue
        if placed != master:
            note("instances", f"{name} is {master} in the {role}, {placed} in the layout")
            continue
        if master in FILL_CELLS:
            fill += 1
            if supplied:
                note("instances", f"fill cell {name} ({master}) in the {role}")
            elif connections:
                note("signal nets", f"fill cell {name} has connections in the {role}")
            continue
        scalars, buses, supplies = masters[master]

        # signal pins in DEF form, bus pins bit by bit
        entries, supply = [], {}
        for pin, expression in connections:
            if pin in supplies:
                if pin in supply:
                    note("supply pins", f"{name} {pin} connected twice in the {role}")
                supply[pin] = expression
            elif pin in scalars:
                bits = netlist.bits(expression)
                if len(bits) > 1:
                    note("signal nets", f"{name} {pin} has {len(bits)} bits in the {role}")
                elif bits:
                    entries.append(f"{pin}\t{bits[0]}")
            elif pin in buses:
                bits = netlist.bits(expression)
                if bits and len(bits) != len(buses[pin]):
                    note("signal nets", f"{name} {pin} has {len(bits)} bits in the {role}, "
                                        f"the cell {len(buses[pin])}")
                entries.extend(f"{pin}[{index}]\t{bit}" for index, bit in zip(buses[pin], bits))
            elif pin in SUPPLY_NETS:
                note("supply pins", f"{name} {pin} in the {role}, but {master} has no such pin")
            else:
                note("signal nets", f"{name} {pin} in the {role}, but {master} has no such pin")
        signal_pins += len(entries)
        signature = "\n".join(sorted(entries))
        expected = signatures.get(name, "")
        if signature != expected:
            got = dict(entry.split("\t") for entry in signature.split("\n") if entry)
            want = dict(entry.split("\t") for entry in expected.split("\n") if entry)
            differing = [pin for pin in sorted(set(got) | set(want)) if got.get(pin) != want.get(pin)]
            for pin in differing:
                note("signal nets", f"{name} {pin} on {got.get(pin, 'nothing')} in the {role}, "
                                    f"{want.get(pin, 'nothing')} in the layout")
            if not differing:
                note("signal nets", f"{name} has a pin on two nets in the {role} or the layout")

        # supply pins
        if not supplied:
            for pin in supply:
                note("supply pins", f"{name} {pin} in the {role}, which has no supply pins")
            continue
        for pin in sorted(supplies):
            net = SUPPLY_NETS.get(pin)
            if net is None:
                note("supply pins", f"{name} has supply pin {pin} of {master}, which has no supply net here")
                continue
            if pin not in supply:
                note("supply pins", f"{name} {pin} missing")
                continue
            bits = netlist.bits(supply[pin])
            supply_pins += 1
            if bits != [net]:
                found = ", ".join(bits) or "nothing"
                kind = "" if found in SUPPLY_NETS.values() or not bits else "signal net "
                note("supply pins", f"{name} {pin} on {kind}{found}, expected {net}")
    return seen, signal_pins, supply_pins, fill


def check(args):
    begun = time.monotonic()
    print(f"view supply: {args.supply} against {args.def_file} and {args.netlist}")

    masters = read_lefs(args.lef)
    print(f"view supply: {len(masters)} cells in {len(args.lef)} LEF files")

    # routed layout
    components, special, ports, signatures, layout_pins = read_def(args.def_file)
    print(f"view supply: {len(components)} components, {layout_pins} signal pins of {len(signatures)} instances "
          f"and {len(ports)} ports on nets in the layout, {time.monotonic() - begun:.0f} s")
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        stop(f"no LEF for {', '.join(unknown[:5])}")
    devices = {name for name, master in components.items() if master not in FILL_CELLS}

    # supply netlist, then the hand-off netlist
    supply = Netlist(args.supply, args.top)
    supply_seen, signal_pins, supply_pins, supply_fill = compare(supply, True, components, masters, signatures)
    print(f"view supply: {supply.instance_count} instances, {signal_pins} signal pins and {supply_pins} supply "
          f"pins in the supply netlist, {time.monotonic() - begun:.0f} s")
    plain = Netlist(args.netlist, args.top)
    plain_seen, plain_pins, _, plain_fill = compare(plain, False, components, masters, signatures)
    print(f"view supply: {plain.instance_count} instances and {plain_pins} signal pins in the hand-off netlist, "
          f"{time.monotonic() - begun:.0f} s")

    # instances with devices
    for name in sorted(devices - supply_seen):
        note("instances", f"{name} ({components[name]}) missing in the supply netlist")
    for name in sorted(devices - plain_seen):
        note("instances", f"{name} ({components[name]}) missing in the hand-off netlist")
    kinds = {"taps": 0, "decaps": 0, "antenna diodes": 0, "SRAM macros": 0}
    for name in devices:
        master = components[name]
        if "__tap" in master:
            kinds["taps"] += 1
        elif "__decap_" in master:
            kinds["decaps"] += 1
        elif "__diode_" in master:
            kinds["antenna diodes"] += 1
        elif master.startswith("sky130_sram_"):
            kinds["SRAM macros"] += 1
    judge("instances", findings["instances"][0] == 0,
          f"{len(devices)} instances with devices in the layout "
          f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())}), "
          f"{len(devices & supply_seen)} of them in the supply netlist and {len(devices & plain_seen)} in the "
          f"hand-off netlist, {len(components) - len(devices)} fill cells in the layout, {supply_fill} of them in "
          f"the supply netlist and {plain_fill} in the hand-off netlist" + summary("instances"))

    # ports
    supply_ports = {port: kind for port, kind in supply.ports.items() if port not in SPECIAL_PATTERNS}
    if supply_ports != plain.ports:
        note("signal nets", f"ports differ between the netlists: {sorted(set(supply_ports) ^ set(plain.ports))[:5]}")
    for port in sorted(set(plain.ports) ^ set(ports)):
        note("signal nets", f"port {port} only in the {'netlists' if port in plain.ports else 'layout'}")
    for port, net in sorted(ports.items()):
        if net != port:
            note("signal nets", f"port {port} on net {net} in the layout")

    # Pins that the layout puts on an instance which neither netlist may hold would be compared with nothing.
    for name in sorted(set(signatures) - devices):
        note("signal nets", f"{name} has pins on nets in the layout, but it is no instance with devices")
    judge("signal nets", findings["signal nets"][0] == 0,
          f"{layout_pins} signal pins and {len(ports)} ports on nets in the layout, {signal_pins} signal pins in "
          f"the supply netlist and {plain_pins} in the hand-off netlist" + summary("signal nets"))

    # supply nets of the layout
    for port in SPECIAL_PATTERNS:
        if supply.ports.get(port) != "inout":
            note("supply pins", f"{port} is no inout port of the supply netlist")
    if set(special) != set(SPECIAL_PATTERNS):
        note("supply pins", f"special nets {', '.join(sorted(special))} in the layout, expected VDD and VSS")
    for net, patterns in sorted(SPECIAL_PATTERNS.items()):
        found = special.get(net, set())
        if found != patterns:
            extra = sorted(" ".join(pattern) for pattern in found - patterns)
            lacking = sorted(" ".join(pattern) for pattern in patterns - found)
            note("supply pins", f"special net {net} in the layout" + (f" also has {extra[:5]}" if extra else "")
                 + (f" lacks {lacking}" if lacking else ""))
    judge("supply pins", findings["supply pins"][0] == 0,
          f"{supply_pins} supply pins in the supply netlist, special nets {' and '.join(sorted(special))} "
          f"in the layout" + summary("supply pins"))

    elapsed = time.monotonic() - begun
    if failures:
        print(f"view supply: FAIL {len(failures)} of the comparisons: {', '.join(failures)}, {elapsed:.0f} s")
        sys.exit(1)
    print(f"view supply: PASS, {elapsed:.0f} s")


def break_netlist(args):
    """Write a copy of the supply netlist with the VNB pin of its first cell that has one moved onto VDD."""
    moved = None
    instance = ""
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as output:
        for _, line in lines(args.netlist):
            if moved is None:
                header = HEADER.match(line)
                if header:
                    instance = header.group(1).strip()
                if ".VNB(VSS)" in line:
                    line = line.replace(".VNB(VSS)", ".VNB(VDD)", 1)
                    moved = instance
            output.write(line)
    if moved is None:
        stop(f"no VNB pin on VSS in {args.netlist}")
    print(f"view supply: wrote {args.output} with VNB of {moved} on VDD")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--supply", type=Path, required=True)
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--def", dest="def_file", type=Path, required=True)
    command.add_argument("--lef", type=Path, nargs="+", required=True)
    command.add_argument("--top", default="yecla_lrr")
    command.set_defaults(run=check)
    command = commands.add_parser("break")
    command.add_argument("--netlist", type=Path, required=True)
    command.add_argument("--output", type=Path, required=True)
    command.set_defaults(run=break_netlist)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
