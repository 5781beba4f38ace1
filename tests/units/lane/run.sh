#!/bin/sh
# Run the lane testbench in Verilator and in the simulator at LANES 4 and 5

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/lane/lane}
model=${MODEL:-$root/model/lrr_model_pkg.sv}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

# Copy the functional model of the clock gate cell out of the kit, to keep builds short
sed -n '/^primitive sky130_fd_sc_hd__udp_dlatch\$P (/,/^endprimitive/p' "$cells/primitives.v" > "$out/cells.v"
sed -n '/ifndef SKY130_FD_SC_HD__SDLCLKP_1_FUNCTIONAL_V/,/endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_FUNCTIONAL_V/p' \
  "$cells/sky130_fd_sc_hd.v" >> "$out/cells.v"

# List the sources
cat > "$out/lane.f" <<LIST
$out/cells.v
$model
$root/rtl/lrr_clock_gate.sv
$root/rtl/lrr_lane.sv
$root/tests/units/lane/lrr_lane_tb.sv
LIST

status=0
for lanes in 4 5; do
  echo "== lane bench, Verilator, LANES=$lanes"
  rm -rf "$out/verilator$lanes"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module lrr_lane_tb -GLANES=$lanes -f "$out/lane.f" \
    --Mdir "$out/verilator$lanes" -o lane_tb > "$out/verilator$lanes.build.log" 2>&1 ||
    { echo "Verilator build failed, see $out/verilator$lanes.build.log"; status=1; continue; }
  "$out/verilator$lanes/lane_tb" +verilator+seed+$lanes | tee "$out/verilator$lanes.log" | grep -v "^ *$" | tail -6
  grep -q "LANE TEST PASS" "$out/verilator$lanes.log" || status=1

  echo "== lane bench, simulator, LANES=$lanes"
  (cd "$out" && "$root/tools/simulate" lrr_lane_tb $lanes --timescale 1ns/1ps -f "$out/lane.f" -G LANES=$lanes --threads 2 \
    > "$out/sim$lanes.log" 2>&1) || status=1
  tail -6 "$out/sim$lanes.log"
  grep -q "LANE TEST PASS" "$out/sim$lanes.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "lane benches passed"
else
  echo "lane benches FAILED"
fi
exit $status
