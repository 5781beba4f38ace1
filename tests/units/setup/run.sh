#!/bin/sh
# Run the setup testbench in Verilator and in the simulator at LANES 4 and 5

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/setup/tests}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# List the sources, kit cell models first
cat > "$out/setup.f" <<LIST
-DFUNCTIONAL
-DUNIT_DELAY=
$cells/primitives.v
$cells/sky130_fd_sc_hd.v
$root/model/lrr_model_pkg.sv
$root/rtl/lrr_clock_gate.sv
$root/rtl/lrr_multiplier.sv
$root/rtl/lrr_divider.sv
$root/rtl/lrr_setup_start.sv
$root/rtl/lrr_setup.sv
$root/tests/units/setup/lrr_setup_tb.sv
LIST

status=0
for lanes in ${LANES_LIST:-4 5}; do
  echo "== setup bench, Verilator, LANES=$lanes"
  rm -rf "$out/verilator$lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module lrr_setup_tb -GLANES=$lanes -f "$out/setup.f" \
    --Mdir "$out/verilator$lanes" -o setup_tb > "$out/verilator$lanes.build.log" 2>&1 ||
    { echo "Verilator build failed, see $out/verilator$lanes.build.log"; status=1; continue; }
  "$out/verilator$lanes/setup_tb" +seed=$seed | tee "$out/verilator$lanes.log" | grep "^lrr_setup_tb\|passed\|SETUP"
  grep -q "SETUP TEST PASS" "$out/verilator$lanes.log" || status=1

  if [ -z "$NO_SIM" ]; then
    echo "== setup bench, simulator, LANES=$lanes"
    (cd "$out" && "$root/tools/simulate" lrr_setup_tb $seed -f "$out/setup.f" -G LANES=$lanes --threads 3 \
      +seed=$seed > "$out/sim$lanes.log" 2>&1) || status=1
    grep "^lrr_setup_tb\|passed\|SETUP" "$out/sim$lanes.log"
    grep -q "SETUP TEST PASS" "$out/sim$lanes.log" || status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "setup benches passed"
else
  echo "setup benches FAILED"
fi
exit $status
