#!/bin/bash
# Run the configuration unit testbench in the simulator and in Verilator
set -e
cd "$(dirname "$0")/../../.."

seed=${1:-1}
out=build/config
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="-DFUNCTIONAL -DUNIT_DELAY= $cells/primitives.v $cells/sky130_fd_sc_hd.v
  $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
mkdir -p $out

echo "config: lint"
verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module lrr_ahb_slave tests/units/config/lint.vlt \
  rtl/lrr_ahb_slave.sv rtl/lrr_sync.sv
verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module lrr_config tests/units/config/lint.vlt \
  rtl/lrr_config.sv rtl/lrr_sync.sv rtl/lrr_reset_sync.sv rtl/lrr_clock_gate.sv $models
for wrapper in lrr_sram_512x32 lrr_sram_256x32 lrr_clock_gate lrr_sync lrr_reset_sync; do
  verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $wrapper tests/units/config/lint.vlt rtl/$wrapper.sv $models
done

echo "config: simulator, seed $seed"
tools/simulate tb_config $seed -f tests/units/config/config.f $models --timescale 1ns/1ps \
  --threads 2 +seed=$seed > $out/simulator.log 2>&1 || status=$?
grep '^tb_config' $out/simulator.log
if [ -n "$status" ] || ! grep -q ' 0 failed' $out/simulator.log; then
  echo "config: simulator run failed, see $out/simulator.log"
  exit 1
fi

echo "config: Verilator, seed $seed"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_config \
  -Mdir $out/verilator -j 2 -f tests/units/config/config.f $models > $out/verilator_build.log 2>&1; then
  echo "config: Verilator build failed, see $out/verilator_build.log"
  exit 1
fi
$out/verilator/Vtb_config +seed=$seed > $out/verilator.log 2>&1 || status=$?
grep '^tb_config' $out/verilator.log
if [ -n "$status" ] || ! grep -q ' 0 failed' $out/verilator.log; then
  echo "config: Verilator run failed, see $out/verilator.log"
  exit 1
fi
