#!/bin/bash
# Input and fetch unit benches

cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
benches=${*:-event_buffers hit_rx cand_in fetch event_lead event_lead_1_7 event_lead_bound event_lead_mispair event_lead_hold_stuck
  stop_after_reset stop_after_reset_passed_at_3 stop_after_reset_none_closed_inverted
  stop_after_reset_close_any_beat}
out=build/input/tests
mkdir -p $out

macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="-DFUNCTIONAL -DUNIT_DELAY= -v $cells/primitives.v -v $cells/sky130_fd_sc_hd.v
  $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
passed=0
failed=0

# Benches on a bad input, which must fail with the finding given: release 1.7's lead is never set right again,
# recoveries from a wrong lead exceed the interface's bound for a reset within the rules, a beat given
# another event's number is taken against that event's hits, and a candidate hold that ignores the other
# buffer (the mutant that the sign-off's mutant check left alive) stops both streams at a lead of -2, and
# a head beat counted as passed by the hit stream only at a lead of 3 (the release rule) waits forever
# after a core reset that lost its event's hits, so no stop completes. The same beat waits forever when
# none_closed is inverted, or when any written hit beat clears it while the event after a discarded one
# is still open (the two mutants of none_closed that the sign-off's mutant check left alive).
declare -A finding=([event_lead_1_7]="lead register" [event_lead_bound]=", bound "
  [event_lead_mispair]="taken against the hits" [event_lead_hold_stuck]="no take for"
  [stop_after_reset_passed_at_3]="still in the input register"
  [stop_after_reset_none_closed_inverted]="still in the input register"
  [stop_after_reset_close_any_beat]="still in the input register")
declare -A options=([event_lead_bound]="+bound_events_one=4 +bound_cycles_one=13 +bound_events_two=4 +bound_cycles_two=24"
  [event_lead_mispair]="+mispair")

# Report a run from its log; the macro models log every access, so those lines are left out
check() {
  grep -v "Reading\|Writing\|warning" $2 | grep "bench:\|ERROR" | tail -4
  if [ -n "${finding[$1]}" ]; then
    if grep -q "bench: FAIL" $2 && grep -q "${finding[$1]}" $2; then
      echo "$1: failed the bad input, as it must"
      passed=$((passed + 1))
    else
      echo "$1: passed the bad input or failed for another reason, see $2"
      failed=$((failed + 1))
    fi
  elif grep -q "bench: PASS" $2; then
    passed=$((passed + 1))
  else
    echo "$1: FAIL, see $2"
    failed=$((failed + 1))
  fi
}

# Lint the units and the top
echo "input: lint"
for unit in lrr_event_buffers lrr_hit_rx lrr_cand_in lrr_event_lead lrr_fetch yecla_lrr; do
  if verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module $unit tests/units/input/lint.vlt \
      $models -f rtl/yecla_lrr.f > $out/lint_$unit.log 2>&1; then
    passed=$((passed + 1))
  else
    grep "%" $out/lint_$unit.log | head -10
    echo "input: lint of $unit failed"
    failed=$((failed + 1))
  fi
done

# Write the lead with the candidate hold's other-buffer term stuck at 0
mkdir -p $out/cases
sed -f tests/cases/event_lead_hold_stuck.sed rtl/lrr_event_lead.sv > $out/cases/lrr_event_lead.sv
if cmp -s rtl/lrr_event_lead.sv $out/cases/lrr_event_lead.sv; then
  echo "input: tests/cases/event_lead_hold_stuck.sed no longer changes rtl/lrr_event_lead.sv"
  failed=$((failed + 1))
fi

# Write the lead with the head passed only at a lead of 3
mkdir -p $out/cases/passed_at_3
sed -f tests/cases/event_lead_passed_at_3.sed rtl/lrr_event_lead.sv > $out/cases/passed_at_3/lrr_event_lead.sv
if cmp -s rtl/lrr_event_lead.sv $out/cases/passed_at_3/lrr_event_lead.sv; then
  echo "input: tests/cases/event_lead_passed_at_3.sed no longer changes rtl/lrr_event_lead.sv"
  failed=$((failed + 1))
fi

# Write the event buffers with none_closed inverted
mkdir -p $out/cases/none_closed_inverted
sed -f tests/cases/event_buffers_none_closed_inverted.sed rtl/lrr_event_buffers.sv \
  > $out/cases/none_closed_inverted/lrr_event_buffers.sv
if cmp -s rtl/lrr_event_buffers.sv $out/cases/none_closed_inverted/lrr_event_buffers.sv; then
  echo "input: tests/cases/event_buffers_none_closed_inverted.sed no longer changes rtl/lrr_event_buffers.sv"
  failed=$((failed + 1))
fi

# Write the event buffers with none_closed cleared by any written hit beat
mkdir -p $out/cases/close_any_beat
sed -f tests/cases/event_buffers_close_any_beat.sed rtl/lrr_event_buffers.sv > $out/cases/close_any_beat/lrr_event_buffers.sv
if cmp -s rtl/lrr_event_buffers.sv $out/cases/close_any_beat/lrr_event_buffers.sv; then
  echo "input: tests/cases/event_buffers_close_any_beat.sed no longer changes rtl/lrr_event_buffers.sv"
  failed=$((failed + 1))
fi

for bench in $benches; do
  top=tb_${bench%_1_7}
  top=${top%_bound}
  top=${top%_mispair}
  top=${top%_hold_stuck}
  top=${top%_passed_at_3}
  top=${top%_none_closed_inverted}
  top=${top%_close_any_beat}
  echo "input: $bench in Verilator, seed $seed"
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
      --top-module $top -Mdir $out/$bench.obj -o tb $models -f tests/units/input/$bench.f \
      > $out/$bench.build.log 2>&1; then
    $out/$bench.obj/tb +verilator+seed+$seed ${options[$bench]} > $out/$bench.verilator.log 2>&1
    check $bench $out/$bench.verilator.log
  else
    echo "$bench: Verilator build failed, see $out/$bench.build.log"
    failed=$((failed + 1))
  fi

  echo "input: $bench in the simulator, seed $seed"
  tools/simulate $top $seed $models -f tests/units/input/$bench.f ${options[$bench]} > $out/$bench.sim.log 2>&1
  check $bench $out/$bench.sim.log
done

echo "input: $passed passed, $failed failed"
[ $failed -eq 0 ]
