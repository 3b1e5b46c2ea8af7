#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "power_estimate: $1"
  exit 1
}

spef=
if [ "${1:-}" = "--spef" ]; then
  spef=${2:-}
  shift 2
fi
odb=${1:-}
run=${2:-workload}
[ -f "$odb" ] || fail "usage: scripts/power_estimate.sh [--spef FILE] ODB [RUN]"
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing $spef"
out=${POWER_OUT:-build/power_estimate/$(basename "$(dirname "$odb")")_$(basename "$odb" .odb)}
mkdir -p "$out/models"
echo "power_estimate: $odb, run $run, folder $out"

# NETLIST
openroad -no_init -exit <<EOF > "$out/netlist.log" 2>&1 || fail "netlist not written (log in $out/netlist.log)"
read_db $odb
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $out/netlist.new.v
EOF

# A netlist equal to the last one keeps its simulator and the activity of each run made on it.
if cmp -s "$out/netlist.new.v" "$out/netlist.v"; then
  rm "$out/netlist.new.v"
else
  mv "$out/netlist.new.v" "$out/netlist.v"
  rm -rf "$out/obj" "$out"/activity_*.saif
fi

# BUILD
if [ ! -x "$out/obj/sim" ] && [ ! -s "$out/activity_$run.saif" ]; then
  sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $sram/$name.v > $out/models/$name.v
  done

  # Verilator 5.046 stops with an internal error in V3Localize on the traced netlist unless forked tasks are
  # made tasks. The flat netlist takes about 4 minutes to compile at -O1, against 20 at the default -Os.
  start=$(date +%s)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique -O1 -j 3 -ftaskify-all-forked --trace-saif --trace-underscore \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir $out/obj --top-module power_estimate_top -o sim \
    scripts/power_estimate_cells.v $cells/primitives.v $cells/sky130_fd_sc_hd.v $out/models/*.v $out/netlist.v \
    tb/axi_lite_master.sv tb/longclaw_gtc_tb.sv scripts/power_estimate_top.sv \
    > $out/build.log 2>&1 || { grep -m 10 '%Error' $out/build.log; fail "Verilator build failed (log in $out/build.log)"; }
  echo "power_estimate: built in $(( $(date +%s) - start )) s"
fi

# SIMULATION
if [ -s "$out/activity_$run.saif" ]; then
  echo "power_estimate: activity of run $run kept from the last simulation of this netlist"
else
  start=$(date +%s)
  $out/obj/sim +verilator+seed+1 +test=$run +period_ns=12.86 +saif=$out/partial.saif > $out/run_$run.log 2>&1
  code=$?
  last=$(grep -v '^- \|^FIGURE ' $out/run_$run.log | grep -v '^\s*$' | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|%Fatal' $out/run_$run.log; then
    grep -m 5 'BENCH FAIL\|%Error\|%Fatal' $out/run_$run.log
    fail "bench run $run failed on the netlist (log in $out/run_$run.log)"
  fi
  mv $out/partial.saif $out/activity_$run.saif
  echo "power_estimate: run $run passed in $(( $(date +%s) - start )) s"
fi

# POWER
make -s views || fail "SRAM views not built"
log=$out/power_$run${spef:+_spef}.log
POWER_ODB=$odb POWER_SAIF=$out/activity_$run.saif POWER_SPEF=$spef \
  openroad -no_init -threads 3 -exit scripts/power_estimate.tcl > $log 2>&1
code=$?
grep -A 100 '^ESTIMATE' $log
[ $code -eq 0 ] || fail "power report failed (log in $log)"
