#!/usr/bin/env python3
# Yecla-LRR reset check from an unknown state

import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# minimum reset lengths in clock edges, and the cycles checked after both releases
CORE_RESET_EDGES = 8
BUS_RESET_EDGES = 4
CHECKED_CYCLES = 100


def fail(message):
    print(f"reset x: FAIL {message}")
    sys.exit(1)


TESTBENCH = """// Yecla-LRR reset testbench

module reset_x_tb;
  localparam real CORE_HALF = 6.6665;
  localparam real BUS_HALF = 10.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;
  logic released = 1'b0;
  int   findings = 0;
  int   checks = 0;

  wire       cand_ready, hit_ready, res_valid, hreadyout, hresp;
  wire [7:0] scan_out;

  yecla_lrr dut (
    .core_clk(core_clk), .hclk(hclk), .core_rst_n(core_rst_n), .hresetn(hresetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .cand_valid(1'b0), .cand_event(4'd0), .cand_road(8'd0), .cand_hits(72'd0), .cand_last(1'b0), .cand_empty(1'b0),
    .hit_valid(1'b0), .hit_event(4'd0), .hit_addr(9'd0), .hit_data(32'd0), .hit_last(1'b0), .hit_empty(1'b0),
    .res_ready(1'b0),
    .hsel(1'b0), .haddr(14'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0), .hready(1'b1),
    .cand_ready(cand_ready), .hit_ready(hit_ready), .res_valid(res_valid),
    .res_event(), .res_road(), .res_signs(), .res_dropped(),
    .res_offset(), .res_slope(), .res_chi2(), .res_pass(), .res_last(), .res_empty(),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata()
  );

  // clocks, apart in phase
  always #(CORE_HALF) core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #(BUS_HALF) hclk = ~hclk;
  end

  // Judge an output once both resets are released, just ahead of each edge of its clock.
  task automatic judge(string name, logic [7:0] value);
    checks++;
    if ($isunknown(value)) begin
      findings++;
      if (findings <= 20 && name == "scan_out")
        $display("reset x: FAIL %s is %b at %0t ps", name, value, $time);
      else if (findings <= 20)
        $display("reset x: FAIL %s is %b at %0t ps", name, value[0], $time);
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      judge("cand_ready", {7'd0, cand_ready});
      judge("hit_ready", {7'd0, hit_ready});
      judge("res_valid", {7'd0, res_valid});
      judge("scan_out", scan_out);
    end
  end

  always @(posedge hclk) begin
    if (released) begin
      judge("hreadyout", {7'd0, hreadyout});
      judge("hresp", {7'd0, hresp});
    end
  end

  // Assert both resets from the unknown start, hold each for its minimum length, and release them.
  initial begin
    core_rst_n = 1'bx;
    hresetn = 1'bx;
    #2 core_rst_n = 1'b0;
    hresetn = 1'b0;
    $display("reset x: both resets asserted at %0t ps", $time);
    fork
      begin
        repeat (@CORE_EDGES@) @(posedge core_clk);
        #2 core_rst_n = 1'b1;
        $display("reset x: core_rst_n released after @CORE_EDGES@ core_clk edges at %0t ps", $time);
      end
      begin
        repeat (@BUS_EDGES@) @(posedge hclk);
        #0.2 hresetn = 1'b1;
        $display("reset x: hresetn released after @BUS_EDGES@ hclk edges at %0t ps", $time);
      end
    join
    released = 1'b1;
    repeat (@CYCLES@) @(posedge core_clk);
    #1;
    if (findings == 0)
      $display("reset x: PASS, %0d samples of the control outputs known over @CYCLES@ cycles", checks);
    else
      $error("reset x: FAIL, %0d of %0d samples unknown", findings, checks);
    $finish;
  end
endmodule
"""


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = []
    if args.rtl:
        listing = Path(args.rtl)
        if not listing.is_file():
            fail(f"no RTL file list at {listing}")
        for line in listing.read_text().splitlines():
            line = line.split("//")[0].strip()
            if line:
                if not Path(line).is_file():
                    fail(f"{listing} names {line}, which is missing")
                sources.append(Path(line))
        print(f"reset x: RTL, {len(sources)} sources from {listing}")
    else:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist at {netlist}")
        sources.append(netlist)
        print(f"reset x: netlist {netlist}")

    text = TESTBENCH
    for key, value in (("CORE_EDGES", CORE_RESET_EDGES), ("BUS_EDGES", BUS_RESET_EDGES), ("CYCLES", CHECKED_CYCLES)):
        text = text.replace(f"@{key}@", str(value))
    (out / "reset_x_tb.sv").write_text(text)
    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1",
             str(CELL_MODELS / "primitives.v"), str(CELL_MODELS / "sky130_fd_sc_hd.v")]
    lines += [str(SRAM_MODELS / f"{sram}.v") for sram in SRAMS]
    lines += [str(source.resolve()) for source in sources]
    lines.append(str((out / "reset_x_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"reset x: testbench in {out}, resets of {CORE_RESET_EDGES} core_clk and {BUS_RESET_EDGES} hclk edges")


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        fail(f"no simulation log at {log}")
    text = log.read_text(errors="replace")
    for line in re.findall(r"^reset x: .*$", text, re.M):
        print(line)
    if args.status != 0:
        fail(f"the simulation exited with {args.status}, see {log}")
    if not re.search(r"^reset x: PASS", text, re.M):
        fail(f"no PASS line in {log}")


# Write a copy of a netlist in which the flip-flop that drives a port has no reset.
def strip(args):
    text = Path(args.netlist).read_text()
    statements = text.split(";")
    for index, statement in enumerate(statements):
        if re.search(r"\.Q\(\s*" + re.escape(args.port) + r"\s*\)", statement) and \
                re.search(r"sky130_fd_sc_hd__df[rs]tp_\d", statement):
            break
    else:
        fail(f"no flip-flop with a reset drives {args.port} in {args.netlist}")
    statement = re.sub(r"sky130_fd_sc_hd__df[rs]tp_(\d)", r"sky130_fd_sc_hd__dfxtp_\1", statement)
    statement = re.sub(r"\.(RESET_B|SET_B)\([^()]*\)\s*,?", "", statement)
    statement = re.sub(r",(\s*)\)(\s*)$", r"\1)\2", statement)
    statements[index] = statement
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(";".join(statements))
    print(f"reset x: {args.output} has the reset taken off the flip-flop that drives {args.port}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    source = command.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl")
    source.add_argument("--netlist")
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command = commands.add_parser("strip")
    command.add_argument("--netlist", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--output", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "judge": judge, "strip": strip}[args.command](args)


if __name__ == "__main__":
    main()
