#!/bin/sh
# Run the setup and merge testbench in Verilator and in the simulator at LANES 4 and 5

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/setup_merge}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Copy the functional model of the clock gate cell out of the kit, to keep builds short
sed -n '/^primitive sky130_fd_sc_hd__udp_dlatch\$P (/,/^endprimitive/p' "$cells/primitives.v" > "$out/cells.v"
sed -n '/ifndef SKY130_FD_SC_HD__SDLCLKP_1_FUNCTIONAL_V/,/endif  \/\/ SKY130_FD_SC_HD__SDLCLKP_1_FUNCTIONAL_V/p' \
  "$cells/sky130_fd_sc_hd.v" >> "$out/cells.v"

# Apply the sed script named by SED to copies of the setup and the merge
setup=$root/rtl/lrr_setup.sv
merge=$root/rtl/lrr_merge.sv
if [ -n "$SED" ]; then
  mkdir -p "$out/cases"
  sed -f "$SED" "$setup" > "$out/cases/lrr_setup.sv" || exit 1
  sed -f "$SED" "$merge" > "$out/cases/lrr_merge.sv" || exit 1
  if cmp -s "$setup" "$out/cases/lrr_setup.sv" && cmp -s "$merge" "$out/cases/lrr_merge.sv"; then
    echo "setup_merge: $SED changes neither rtl/lrr_setup.sv nor rtl/lrr_merge.sv"
    echo "setup_merge benches FAIL"
    exit 1
  fi
  echo "setup_merge: setup and merge edited by $SED"
  setup=$out/cases/lrr_setup.sv
  merge=$out/cases/lrr_merge.sv
fi

# List the sources
cat > "$out/setup_merge.f" <<LIST
$out/cells.v
$root/model/lrr_model_pkg.sv
$root/rtl/lrr_clock_gate.sv
$root/rtl/lrr_multiplier.sv
$root/rtl/lrr_divider.sv
$root/rtl/lrr_setup_start.sv
$setup
$root/rtl/lrr_lane.sv
$merge
$root/tests/units/setup_merge/lrr_setup_merge_tb.sv
LIST

# Show the verdict of each case, the failures and the totals
shown="case .* (passed|FAILED)|FAIL|PASS$|watchdog|^[0-9]+ passed|Assert|Error"

runs=0
failures=0
for lanes in ${LANES_LIST:-4 5}; do
  echo "== setup and merge bench, Verilator, LANES=$lanes"
  runs=$((runs + 1))
  rm -rf "$out/verilator$lanes"
  if verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module lrr_setup_merge_tb -GLANES=$lanes -f "$out/setup_merge.f" \
      --Mdir "$out/verilator$lanes" -o setup_merge_tb > "$out/verilator$lanes.build.log" 2>&1; then
    "$out/verilator$lanes/setup_merge_tb" +seed=$seed +verilator+seed+$seed 2>&1 | tee "$out/verilator$lanes.log" |
      grep -E "$shown"
    grep -q "SETUP MERGE TEST PASS" "$out/verilator$lanes.log" || failures=$((failures + 1))
  else
    echo "Verilator build failed, see $out/verilator$lanes.build.log"
    failures=$((failures + 1))
  fi

  if [ -z "$NO_SIM" ]; then
    echo "== setup and merge bench, simulator, LANES=$lanes"
    runs=$((runs + 1))
    (cd "$out" && "$root/tools/simulate" lrr_setup_merge_tb $seed --timescale 1ns/1ps -f "$out/setup_merge.f" \
      -G LANES=$lanes --threads 2 +seed=$seed 2>&1) | tee "$out/sim$lanes.log" | grep -E "$shown"
    grep -q "SETUP MERGE TEST PASS" "$out/sim$lanes.log" || failures=$((failures + 1))
  fi
done

echo "setup_merge: $((runs - failures)) passed, $failures failed"
if [ $failures -eq 0 ]; then
  echo "setup_merge benches PASS"
else
  echo "setup_merge benches FAIL"
fi
[ $failures -eq 0 ]
