#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

front=icarus
if [ "${1:-}" = "--yosys" ]; then
  front=yosys
  shift
fi
netlist=${1:-}
build=$root/build/checks/fourstate_reset${netlist:+_netlist}
mkdir -p "$build"

fail() {
  echo "fourstate_reset: $1"
  echo "FOURSTATE RESET FAIL"
  exit 1
}

# KIT MODELS
# Icarus cannot bind the SRAM models' memory before its declaration, so run-time copies declare it first and
# print no access.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
libraries=(-l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v")
[ -f "$cells/primitives.v" ] && [ -f "$cells/sky130_fd_sc_hd.v" ] || fail "missing cell models in $cells"
mkdir -p "$build/models"
models=()
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  [ -f "$srams/$sram.v" ] || fail "missing SRAM model $srams/$sram.v"
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\( *parameter T_HOLD.*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
      -e 's/^\( *parameter VERBOSE *=\) *1/\1 0/' "$srams/$sram.v" > "$build/models/$sram.v"
  grep -q "^  reg \[DATA_WIDTH-1:0\] mem" "$build/models/$sram.v" || fail "could not prepare the model of $sram"
  models+=("$build/models/$sram.v")
  libraries+=(-l "$build/models/$sram.v")
done

# DESIGN
rtl=${RTL_DIR:-rtl}
[ -d "$rtl/kit/sky130" ] || fail "missing RTL folder $rtl"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  design=("$netlist")
  echo "fourstate_reset: gate netlist $netlist"
elif [ "$front" = yosys ]; then
  # Icarus 13 rejects packed-array parameters, so the RTL is elaborated by Yosys first and simulated as its netlist.
  design=("$build/rtl_elaborated.v")
  echo "fourstate_reset: RTL elaborated by yosys read_slang into $build/rtl_elaborated.v"
  printf '(* blackbox *) module %s(%s); endmodule\n' \
    sky130_fd_sc_hd__sdlclkp_1 "output GCLK, input SCE, input GATE, input CLK" > "$build/blackboxes.v"
  yosys -q -l "$build/yosys.log" -p "read_verilog -lib ${models[*]} $build/blackboxes.v; \
    read_slang --top longclaw_gtc $(echo $rtl/*.sv $rtl/kit/sky130/*.sv); bwmuxmap; write_verilog -noattr $build/rtl_elaborated.v" \
    > /dev/null 2>&1 || fail "yosys could not elaborate the RTL (log in $build/yosys.log)"
else
  design=("$rtl"/*.sv "$rtl"/kit/sky130/*.sv)
  echo "fourstate_reset: RTL ${design[*]}"
fi

# BUILD AND RUN
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s fourstate_reset_tb -o "$build/sim.vvp" \
     scripts/fourstate_reset_tb.v "${design[@]}" "${libraries[@]}" > "$build/build.log" 2>&1; then
  grep -v "warning" "$build/build.log" | head -20
  fail "Icarus could not build the simulation (log in $build/build.log)"
fi
timeout 1200 vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^fourstate_reset:|^FOURSTATE RESET|^ERROR|error" "$build/run.log" | head -60
if [ "$status" -ne 0 ] || [ "$(grep -E '^FOURSTATE RESET' "$build/run.log" | tail -1)" != "FOURSTATE RESET PASS" ]; then
  echo "fourstate_reset: failed (exit $status, log in $build/run.log)"
  exit 1
fi
