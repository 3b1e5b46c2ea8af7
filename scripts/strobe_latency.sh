#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=rtl
if [ "${1:-}" = "--unit" ]; then
  mode=unit
  shift
elif [ "${1:-}" = "--netlist" ]; then
  mode=netlist
  shift
fi
first=${1:-0}
last=${2:-31}

fail() {
  echo "strobe_latency: $1"
  echo "STROBE LATENCY FAIL"
  exit 1
}

# SOURCES
rtl=${RTL_DIR:-rtl}
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
build_options=()
run_options=()
case $mode in
  unit)
    build=${STROBE_BUILD:-$root/build/checks/strobe_latency_unit}
    sources=("$rtl"/gtc_frame_sync.sv)
    build_options=(-DUNIT)
    ;;
  rtl)
    build=${STROBE_BUILD:-$root/build/checks/strobe_latency}
    sources=("$rtl"/*.sv "$rtl"/kit/sky130/*.sv scripts/clock_gate_cells.v
      "$sram_models"/sky130_sram_2kbyte_1rw1r_32x512_8.v
      "$sram_models"/sky130_sram_1kbyte_1rw1r_32x256_8.v
      "$sram_models"/sky130_sram_1kbyte_1rw1r_8x1024_8.v)
    ;;
  netlist)
    build=${STROBE_BUILD:-$root/build/checks/strobe_latency_netlist}
    netlist=${STROBE_NETLIST:-build/flow/results/sky130hd/longclaw_gtc/base/6_final.v}
    [ -f "$netlist" ] || fail "missing netlist $netlist"
    mkdir -p "$build/models"

    # Standard cells from the typical Liberty's functions, clock gates behavioural, as in the scan shift simulation
    liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    [ -f "$liberty" ] || fail "missing $liberty"
    yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/models/cells.v" \
      > "$build/models.log" 2>&1 || fail "yosys could not write cell models (log in $build/models.log)"
    sources=("$netlist" "$build/models/cells.v" scripts/clock_gate_cells.v)
    for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
      [ -f "$sram_models/$sram.v" ] || fail "missing SRAM model $sram_models/$sram.v"
      sed -e 's/^\( *parameter VERBOSE *=\) *1/\1 0/' "$sram_models/$sram.v" > "$build/models/$sram.v"
      sources+=("$build/models/$sram.v")
    done

    # Registers without reset start random, so the result cannot rest on a zero start.
    build_options=(-Wno-MULTIDRIVEN --x-assign unique --x-initial unique)
    run_options=(+verilator+rand+reset+2 +verilator+seed+7)
    ;;
esac
for file in "${sources[@]}" scripts/strobe_latency_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
echo "strobe_latency: $mode, sources ${sources[*]}"

# BUILD
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module strobe_latency_tb "${build_options[@]}" \
     -Mdir "$build/obj" -o sim "${sources[@]}" scripts/strobe_latency_tb.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  fail "Verilator build failed (log in $build/build.log)"
fi

# RUN
# The SRAM models print every access; only the bench's own lines are shown.
timeout ${STROBE_TIMEOUT:-3600} "$build/obj/sim" "${run_options[@]}" +first="$first" +last="$last" > "$build/run.log" 2>&1
status=$?
grep -E "^strobe_latency:|^STROBE LATENCY|%Error|%Fatal|Assertion" "$build/run.log" | head -200
if [ "$status" -ne 0 ] || [ "$(grep -E '^STROBE LATENCY' "$build/run.log" | tail -1)" != "STROBE LATENCY PASS" ]; then
  echo "strobe_latency: failed (exit $status, log in $build/run.log)"
  exit 1
fi
