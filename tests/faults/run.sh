#!/bin/bash
# Each fault must make its check fail with the expected message, which the clean input does not give.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
results=${FAULT_RESULTS:-build/flow/results/sky130hd/longclaw_gtc/base}
work=$root/build/checks/faults
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Runs a check on a fault and judges it: name, expected pattern, clean log (or -), then the command
expect_failure() {
  local name=$1 pattern=$2 clean=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed"
    failed=$((failed + 1))
  elif ! grep -qE "$pattern" "$work/$name.log"; then
    echo "FAIL $name: exit $status without '$pattern' (log in $work/$name.log)"
    failed=$((failed + 1))
  elif [ "$clean" != - ] && grep -qE "$pattern" "$clean"; then
    echo "FAIL $name: the clean input gives '$pattern' too"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -E "$pattern" "$work/$name.log" | head -1)"
    passed=$((passed + 1))
  fi
}

damage() {
  FAULT=$1 FAULT_IN=$2 FAULT_OUT=$work/$1.odb openroad -exit tests/faults/floorplan_damage.tcl > "$work/$1.damage.log" 2>&1
}

floorplan() {
  env "$@" openroad -exit scripts/check_floorplan.tcl
}

# MACROS AND SUPPLIES
placed=$results/3_place.odb
if [ -f "$placed" ]; then
  CHECK_ODB=$placed openroad -exit scripts/check_placed.tcl > "$work/placed_clean.log" 2>&1
  for fault in macros_overlap supply_unconnected; do
    damage $fault "$placed"
  done
  expect_failure macros_overlap "macros .* overlap" "$work/placed_clean.log" \
    env CHECK_ODB="$work/macros_overlap.odb" openroad -exit scripts/check_placed.tcl
  expect_failure supply_unconnected "unconnected supply pin" "$work/placed_clean.log" \
    env CHECK_ODB="$work/supply_unconnected.odb" openroad -exit scripts/check_placed.tcl
else
  echo "FAIL placed checks: $placed is missing"
  failed=$((failed + 1))
fi

# FLOORPLAN
if [ -f "$placed" ] && [ -f "$results/2_floorplan.odb" ]; then
  CHECK_ODB=$placed openroad -exit scripts/check_floorplan.tcl > "$work/floorplan_clean.log" 2>&1
  clean=$work/floorplan_clean.log
  for fault in macro_at_edge pins_swapped pool_not_mirrored chain_cut chain_ends_on_synchronizer chain_short lockup_missing \
      lockup_wrong_clock cells_removed; do
    damage $fault "$([ $fault = cells_removed ] && echo "$results/2_floorplan.odb" || echo "$placed")"
  done
  expect_failure macro_at_edge "side faces .* less than 40 um" "$clean" \
    floorplan CHECK_ODB="$work/macro_at_edge.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure pins_swapped "rx_data.* is not after" "$clean" \
    floorplan CHECK_ODB="$work/pins_swapped.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure pool_not_mirrored "column is R0, expected MY" "$clean" \
    floorplan CHECK_ODB="$work/pool_not_mirrored.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure chain_cut "chain 0 after 1 flops reaches 0" "$clean" \
    floorplan CHECK_ODB="$work/chain_cut.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure chain_ends_on_synchronizer "ends on the reset synchronizer" "$clean" \
    floorplan CHECK_ODB="$work/chain_ends_on_synchronizer.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure chain_short "not balanced within 10%" "$clean" \
    floorplan CHECK_ODB="$work/chain_short.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure lockup_missing "chain 7 passes from .* without a lock-up latch" "$clean" \
    floorplan CHECK_ODB="$work/lockup_missing.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure lockup_wrong_clock "scan_lockup_7 is on 'clk_cfg'" "$clean" \
    floorplan CHECK_ODB="$work/lockup_wrong_clock.odb" CHECK_FLOORPLAN_ODB="$results/2_floorplan.odb"
  expect_failure cells_removed "not within one point of 45" "$clean" \
    floorplan CHECK_ODB="$placed" CHECK_FLOORPLAN_ODB="$work/cells_removed.odb"
  sed -e 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' flow/config.mk > "$work/config_met5.mk"
  expect_failure signal_layer_met5 "MAX_ROUTING_LAYER is 'met5'" "$clean" \
    floorplan CHECK_ODB="$placed" CHECK_FLOW_CONFIG="$work/config_met5.mk"

  # SCAN SHIFT
  damage scan_enable_tied "$placed"
  expect_failure scan_enable_tied "chain 1, .* bits wrong" - \
    env SCAN_BUILD="$work/scan_shift" scripts/scan_shift.sh "$work/scan_enable_tied.odb"
  damage lockup_closed "$placed"
  expect_failure lockup_closed "chain 7, .* bits wrong" - \
    env SCAN_BUILD="$work/scan_shift" scripts/scan_shift.sh "$work/lockup_closed.odb"
  expect_failure scan_flops_unchained "399 scan flops are on no chain" - \
    env SCAN_BUILD="$work/scan_shift" scripts/scan_shift.sh "$work/chain_short.odb"
else
  echo "FAIL floorplan faults: no placed database in $results"
  failed=$((failed + 1))
fi

# CLOCK TREE
cts=${FAULT_CTS_ODB:-$results/4_cts.odb}
if [ -f "$cts" ]; then
  cp constraints/longclaw_gtc_func.sdc "$work/tight_clock_slew.sdc"
  echo "set_max_transition 0.05 -clock_path [all_clocks]" >> "$work/tight_clock_slew.sdc"
  expect_failure tight_clock_slew "slew .* is over the limit" - \
    env CLOCK_ODB="$cts" CLOCK_CORNER=ss_100C_1v60 CLOCK_SDC="$work/tight_clock_slew.sdc" \
    openroad -exit scripts/clock_tree_report.tcl
else
  echo "FAIL tight_clock_slew: no database after clock tree synthesis ($cts)"
  failed=$((failed + 1))
fi

# KNOWN RISKS
# Pool bank 2 with its read data open must leave the half-cycle table without a path
if [ -f "$cts" ] && [ -d build/flow/macros ]; then
  env RISK_ODB="$cts" RISK_CORNER=ss_100C_1v60 openroad -exit scripts/known_risks.tcl > "$work/known_risks_clean.log" 2>&1
  damage sram_read_open "$cts"
  expect_failure sram_read_open "no timed path from the read data of u_reassembly/g_bank\\[2\\]" "$work/known_risks_clean.log" \
    env RISK_ODB="$work/sram_read_open.odb" RISK_CORNER=ss_100C_1v60 openroad -exit scripts/known_risks.tcl
else
  echo "FAIL sram_read_open: no database after clock tree synthesis ($cts) or no SRAM views (make views)"
  failed=$((failed + 1))
fi

# STROBE LATENCY
# Flywheel strobes dropped, so a corrupted PSync gives none
mkdir -p "$work/no_flywheel/kit"
cp rtl/*.sv "$work/no_flywheel/"
cp -r rtl/kit/sky130 "$work/no_flywheel/kit/"
sed -i 's/us_frame_strobe <= expected ||/us_frame_strobe <= (expected \&\& hit) ||/' "$work/no_flywheel/gtc_frame_sync.sv"
if grep -q "expected && hit) ||" "$work/no_flywheel/gtc_frame_sync.sv"; then
  expect_failure no_flywheel "SYNC miss, no strobe" - env RTL_DIR="$work/no_flywheel" scripts/strobe_latency.sh --unit 0 3
else
  echo "FAIL no_flywheel: the frame sync no longer has the line the fault edits"
  failed=$((failed + 1))
fi

# Strobe output buffer of the final netlist cut from its flop and the port tied low
netlist=${FAULT_NETLIST:-$results/6_final.v}
if [ -f "$netlist" ]; then
  sed -e 's/\.X(us_frame_strobe))/.X(us_frame_strobe_cut))/' \
      -e 's/^endmodule$/  assign us_frame_strobe = 1'"'"'b0;\nendmodule/' "$netlist" > "$work/strobe_stuck.v"
  if grep -q "us_frame_strobe_cut" "$work/strobe_stuck.v"; then
    expect_failure strobe_stuck "HUNT, no strobe" - \
      env STROBE_NETLIST="$work/strobe_stuck.v" STROBE_BUILD="$work/strobe_stuck" scripts/strobe_latency.sh --netlist 0 0
  else
    echo "FAIL strobe_stuck: the netlist has no buffer that drives us_frame_strobe"
    failed=$((failed + 1))
  fi
else
  echo "FAIL strobe_stuck: $netlist is missing"
  failed=$((failed + 1))
fi

# FOUR-STATE RESET
# Reset synchronizers that never assert leave every control register unknown
mkdir -p "$work/no_reset/kit"
cp rtl/*.sv "$work/no_reset/"
cp -r rtl/kit/sky130 "$work/no_reset/kit/"
sed -i 's/^  assign rst_n = .*$/  assign rst_n = 1'"'"'b1;/' "$work/no_reset/kit/sky130/reset_sync.sv"
scripts/fourstate_reset.sh > "$work/fourstate_clean.log" 2>&1
expect_failure no_reset "irq_event unknown in" "$work/fourstate_clean.log" env RTL_DIR="$work/no_reset" scripts/fourstate_reset.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
