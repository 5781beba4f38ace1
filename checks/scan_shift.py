#!/usr/bin/env python3
# Yecla-LRR scan shift check

import argparse
import json
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
CHAINS = 8
HALF_PERIOD_NS = 20
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s(?:e)?df\w+)\s+(\S+)\s*\(", re.M)
STITCH = re.compile(r"scan stitch: (\d+) flip-flops in (\d+) chains of (\d+) to (\d+), (\d+) lockup latch")
TAIL = 160
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__s(?:e)?df")
CLOCK_PASSING = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INFERRED_GATE = re.compile(r"(^|\.)clockgate\$_\d+(_\d+)?$")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def stream(chain, cycle):
    """Bit shifted into a chain in a cycle: a walking one, a gap as long as 4 plus the chain number, then 0011."""
    if cycle == 0:
        return 1
    if cycle <= 4 + chain:
        return 0
    return 1 if (cycle - 5 - chain) % 4 >= 2 else 0


def stitch_report(log):
    if not log.is_file():
        fail(f"no scan stitch log at {log}")
    found = STITCH.findall(log.read_text(errors="replace"))
    if not found:
        fail(f"{log} has no 'scan stitch: ... chains of ...' line")
    total, chains, shortest, longest, lockups = map(int, found[-1])
    if chains != CHAINS:
        fail(f"the stitch reports {chains} chains, expected {CHAINS}")
    return {"total": total, "shortest": shortest, "longest": longest, "lockups": lockups}


# Write black boxes for the macros from the kit's port lists, since shift never reads them.
def sram_boxes(path):
    lines = []
    for sram in SRAMS:
        text = (SRAM_MODELS / f"{sram}.v").read_text()
        params = dict(re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", text))
        lines.append(f"module {sram} (")
        ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([\w\s,]+);", text, re.M):
            if width:
                width = re.sub(r"\w+", lambda word: params.get(word.group(0), word.group(0)), width)
            for name in names.replace(",", " ").split():
                ports.append(f"  {direction} {width or ''} {name}".replace("  ", " ", 1))
        lines.append(",\n".join(ports))
        lines.append(");")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))


def testbench(path, cycles):
    path.write_text(f"""// Yecla-LRR scan shift testbench

module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  yecla_lrr dut (
    .core_clk(clock), .hclk(clock), .core_rst_n(1'b1), .hresetn(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cand_valid(1'b0), .cand_event(4'd0), .cand_road(8'd0), .cand_hits(72'd0), .cand_last(1'b0), .cand_empty(1'b0),
    .hit_valid(1'b0), .hit_event(4'd0), .hit_addr(9'd0), .hit_data(32'd0), .hit_last(1'b0), .hit_empty(1'b0),
    .res_ready(1'b1),
    .hsel(1'b0), .haddr(14'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0), .hready(1'b1),
    .cand_ready(), .hit_ready(), .res_valid(), .res_event(), .res_road(), .res_signs(), .res_dropped(),
    .res_offset(), .res_slope(), .res_chi2(), .res_pass(), .res_last(), .res_empty(),
    .hreadyout(), .hresp(), .hrdata()
  );

  function automatic logic stream(int chain, int cycle);
    if (cycle == 0) return 1'b1;
    if (cycle <= 4 + chain) return 1'b0;
    return ((cycle - 5 - chain) % 4) >= 2;
  endfunction

  // shift with both clocks in phase
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clock = 1'b0;
      for (int chain = 0; chain < 8; chain++) scan_in[chain] = stream(chain, cycle);
      #{HALF_PERIOD_NS - 1};
      $display("shift %0d %b", cycle, scan_out);
      if (cycle % 500 == 0) $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      #1 clock = 1'b1;
      #{HALF_PERIOD_NS};
    end
    $display("scan shift: done");
    $finish;
  end
endmodule
""")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist at {netlist}")

    # read the stitch report
    report = stitch_report(Path(args.stitch_log))
    print(f"scan shift: stitch reports {report['total']} flip-flops in {CHAINS} chains of "
          f"{report['shortest']} to {report['longest']}, {report['lockups']} lockup latches")

    # count scan flip-flops in the netlist
    text = netlist.read_text()
    flops = SCAN_FLOP.findall(text)
    latches = len(re.findall(r"^\s*sky130_fd_sc_hd__dlxtn_\d+\s", text, re.M))

    # Spare flip-flops stand off the chains, with their scan enables on a tie cell's low output.
    spares = [name for cell, name in flops if name.startswith("spare_")]
    flops = [(cell, name) for cell, name in flops if not name.startswith("spare_")]
    for name in spares:
        body = re.search(rf"\s{re.escape(name)}\s*\((.*?)\);", text, re.S)
        enable = re.search(r"\.SCE\(\s*([^\s)]+)\s*\)", body.group(1)) if body else None
        if not enable or not re.fullmatch(r"spare_x\d+y\d+_tie\d+_low", enable.group(1)):
            fail(f"spare flip-flop {name} has its scan enable on {enable.group(1) if enable else 'nothing'}, not on a tie cell")
    print(f"scan shift: {len(spares)} spare flip-flops off the chains, every scan enable tied low")
    print(f"scan shift: {len(flops)} scan flip-flops and {latches} lockup latches in {netlist}")
    if len(flops) != report["total"]:
        fail(f"the netlist has {len(flops)} scan flip-flops, the stitch report {report['total']}")
    if latches != report["lockups"]:
        fail(f"the netlist has {latches} dlxtn latches, the stitch report {report['lockups']} lockup latches")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if not re.search(rf"^\s*(input|output)\s.*\b{port}\b", text, re.M):
            fail(f"the netlist has no port {port}")

    # write the testbench and file list
    cycles = report["longest"] + TAIL
    sram_boxes(out / "srams.v")
    testbench(out / "scan_shift_tb.sv", cycles)
    (out / "files.f").write_text("\n".join([
        "+define+FUNCTIONAL", "+define+UNIT_DELAY=#1",
        str(CELL_MODELS / "primitives.v"), str(CELL_MODELS / "sky130_fd_sc_hd.v"),
        str((out / "srams.v").resolve()), str(netlist.resolve()), str((out / "scan_shift_tb.sv").resolve()), ""]))
    report["cycles"] = cycles
    report["netlist"] = str(netlist)
    (out / "expect.json").write_text(json.dumps(report, indent=1))
    print(f"scan shift: testbench shifts {cycles} cycles at 25 MHz, files in {out}")


def judge(args):
    out = Path(args.out)
    expect = json.loads((out / "expect.json").read_text())
    log = Path(args.log)
    if not log.is_file():
        fail(f"no simulation log at {log}")
    samples = {}
    for cycle, bits in re.findall(r"^shift (\d+) ([01xzXZ]{8})$", log.read_text(errors="replace"), re.M):
        samples[int(cycle)] = bits.lower()[::-1]
    if len(samples) != expect["cycles"]:
        fail(f"the simulation printed {len(samples)} of {expect['cycles']} cycles, see {log}")

    # Take each chain's length from the first known bit, which must be the walking one, and compare the rest.
    errors = 0
    lengths = []
    for chain in range(CHAINS):
        output = [samples[cycle][chain] for cycle in range(expect["cycles"])]
        known = [cycle for cycle, bit in enumerate(output) if bit in "01"]
        if not known:
            print(f"FAIL chain {chain}: scan_out[{chain}] never leaves X")
            errors += 1
            continue
        length = known[0]
        lengths.append(length)
        mismatches = [cycle for cycle in range(length, expect["cycles"])
                      if output[cycle] != str(stream(chain, cycle - length))]
        in_range = expect["shortest"] <= length <= expect["longest"]
        passed = in_range and not mismatches
        detail = f"length {length}, {expect['cycles'] - length} bits compared, {len(mismatches)} mismatches"
        if mismatches:
            first = mismatches[0]
            detail += f", first at cycle {first} (saw {output[first]}, expected {stream(chain, first - length)})"
        if not in_range:
            detail += f", outside the stitched {expect['shortest']} to {expect['longest']}"
        print(f"{'PASS' if passed else 'FAIL'} chain {chain}: {detail}")
        errors += not passed

    if len(lengths) == CHAINS and sum(lengths) != expect["total"]:
        print(f"FAIL chains hold {sum(lengths)} flip-flops, the stitch placed {expect['total']}")
        errors += 1
    if errors:
        fail(f"{errors} findings on {expect['netlist']}")
    print(f"scan shift: PASS, {sum(lengths)} flip-flops in {CHAINS} chains shift at 25 MHz")


# Swap the scan data inputs of two flip-flops a third of the netlist apart.
def break_chain(args):
    text = Path(args.netlist).read_text()
    connections = list(re.finditer(r"\.SCD\(([^()]+?)\)", text))
    if len(connections) < 2:
        fail(f"{args.netlist} has fewer than two scan data connections")
    first, second = connections[len(connections) // 3], connections[2 * len(connections) // 3]
    pieces = [text[:first.start(1)], second.group(1), text[first.end(1):second.start(1)], first.group(1),
              text[second.end(1):]]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("".join(pieces))
    print(f"scan shift: {args.output} has scan data nets {first.group(1)} and {second.group(1)} swapped")


# Put the scan enable of the first spare flip-flop on scan_en, as if the spare had joined the test logic.
def spare_on_scan_en(args):
    text = Path(args.netlist).read_text()
    spare = re.search(r"\sspare_x\d+y\d+_flop\s*\((.*?)\);", text, re.S)
    if not spare:
        fail(f"{args.netlist} has no spare flip-flop")
    enable = re.search(r"\.SCE\(\s*([^\s)]+)\s*\)", spare.group(1))
    if not enable:
        fail(f"the first spare flip-flop of {args.netlist} has no scan enable")
    start = spare.start(1) + enable.start(1)
    text = text[:start] + "scan_en" + text[spare.start(1) + enable.end(1):]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"scan shift: {args.output} has a spare flip-flop's scan enable on scan_en")


# Tie the test enable of one inferred clock gate low, as synthesis leaves it, to stop its registers in shift.
def tie_gate(args):
    text = Path(args.netlist).read_text()
    instances = list(INSTANCE.finditer(text))
    print(f"scan shift: {len(instances)} cell instances in {args.netlist}")

    # map each net to its loads
    loads = {}
    outputs = {}
    scan_data = {}
    for instance in instances:
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(instance.group(3))}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))
        if CLOCK_PASSING.match(cell):
            outputs[name] = [pins[pin] for pin in ("X", "Y") if pin in pins]
        if "SCD" in pins:
            scan_data[name] = pins["SCD"]

    # Follow a gated clock through the tree buffers to the scan flip-flops whose scan data input is
    # stitched, which puts them on a chain.
    def chained_flops(net):
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in loads.get(net, []):
                if CLOCK_PASSING.match(cell) and pin == "A":
                    nets.extend(outputs[name])
                elif SCAN_CELL.match(cell) and pin in ("CLK", "CLK_N") and not scan_data[name].startswith("1'b"):
                    found.append(name)
        return found

    # take the first inferred gate in netlist order with chained registers behind it
    inferred = 0
    for instance in instances:
        name = instance.group(2).lstrip("\\")
        if not instance.group(1).startswith("sky130_fd_sc_hd__sdlclkp") or not INFERRED_GATE.search(name):
            continue
        inferred += 1
        pins = dict(CONNECTION.findall(instance.group(3)))
        flops = chained_flops(pins.get("GCLK", "").strip())
        if flops:
            break
    else:
        fail(f"{args.netlist} has {inferred} inferred clock gates and none drives a register on a chain")

    # write the copy
    test_enable = re.search(r"\.SCE\(([^()]*)\)", instance.group(3))
    if not test_enable:
        fail(f"{name} in {args.netlist} has no SCE connection")
    start = instance.start(3) + test_enable.start(1)
    end = instance.start(3) + test_enable.end(1)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + "1'b0" + text[end:])
    print(f"scan shift: {args.output} has the test enable of {name}, inferred gate {inferred} in netlist order, "
          f"tied to 1'b0 in place of {test_enable.group(1).strip()}")
    print(f"scan shift: {len(flops)} scan flip-flops on the chains sit behind {name}, such as {', '.join(flops[:3])}")

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--stitch-log", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("tie-gate")
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("spare-on-scan-en")
    command.add_argument("--netlist", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "break": break_chain, "tie-gate": tie_gate,
     "spare-on-scan-en": spare_on_scan_en}[args.command](args)


if __name__ == "__main__":
    main()
