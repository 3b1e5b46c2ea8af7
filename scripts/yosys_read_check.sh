#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${YS_OUT:-build/yseq}
units=${*:-"front gem aes reasm fec"}    # any of front gem aes reasm fec top
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$1" = 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# KIT STUBS
# Kit cells and macros stay instances in the written netlist and take the testbench's own models.
stubs=$out/kit_stubs.sv
cat > "$stubs" << 'EOF'
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1); endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1,
  output [31:0] dout1); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_8x1024_8 (input clk0, input csb0, input web0, input [0:0] wmask0,
  input [9:0] addr0, input [7:0] din0, output [7:0] dout0, input clk1, input csb1, input [9:0] addr1,
  output [7:0] dout1); endmodule
EOF

srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out/models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$srams/$name.v" > "$out/models/$name.v"
done

# YOSYS READ
# yosys_read NETLIST TOP "PARAMETERS" FILES...
# The written module takes dummy parameters of the same names, so that a testbench override still elaborates.
yosys_read() {
  local netlist=$1
  local top=$2
  local parameters=$3
  shift 3
  local overrides=""
  local declarations=""
  local pair
  for pair in $parameters; do
    overrides="$overrides -G $pair"
    declarations="$declarations${declarations:+, }parameter int $pair"
  done
  mkdir -p "$(dirname "$netlist")"
  cat > "${netlist%.v}.ys" << EOF
read_slang --ignore-assertions $stubs $* --top $top$overrides
hierarchy -top $top
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $netlist
EOF
  timeout 600 yosys -q -l "${netlist%.v}.log" -s "${netlist%.v}.ys" > /dev/null 2>&1 || return 1
  if [ -n "$declarations" ]; then
    sed -i "s/^module $top(/module $top #($declarations) (/" "$netlist"
  fi

  # A variable part-select on the left of an assignment is written as a select at a negative offset, which
  # Verilator reads from offset 0. These are counted here as well, because a testbench may not reach them.
  perl -0777 -ne 'my %negative = map { $_ => 1 } /assign (\S+) = - \$signed/g;
    exit(scalar grep { $negative{$_} } /\[\$signed\((\S+?)\) \+:/g)' "$netlist"
  local count=$?
  [ $count = 0 ] || echo "$netlist: $count selects at a negative offset"
  return $count
}

# Hierarchical references into flattened instances name the escaped wires Yosys keeps.
bench_copy() {
  perl -pe 's/\b((?:dut|u_\w+)\.)(u_\w+)\.(\w+)/$1\\$2.$3 /g' "$1" > "$2"
}

# VERILATOR BUILD AND RUN
# build DIRECTORY TOP "FLAGS" FILES...
build() {
  local directory=$1
  local top=$2
  local flags=$3
  shift 3
  mkdir -p "$directory"
  timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 $flags \
    --top-module "$top" -Mdir "$directory/obj" -o sim "$@" > "$directory/build.log" 2>&1
}

# run LOG PATTERN COMMAND...
run() {
  local log=$1
  local pattern=$2
  shift 2
  timeout 120 "$@" > "$log" 2>&1
  grep -q -E "$pattern" "$log" && ! grep -q -E "%Error|BENCH FAIL|Assertion failed" "$log"
}

# both NAME DIRECTORY TOP "FLAGS" "RTL FILES" "NETLIST FILES" "COMMON FILES"
# Builds a testbench on the RTL and on the Yosys netlists, for the runs that follow.
both() {
  local name=$1
  local directory=$2
  local top=$3
  local flags=$4
  build "$directory/rtl" "$top" "$flags" $7 $5
  result $? "$name build rtl"
  build "$directory/yosys" "$top" "$flags" $7 $6
  result $? "$name build yosys"
}

# runs NAME DIRECTORY PATTERN "PLUSARGS..." (one quoted word per run, or "" for one plain run)
runs() {
  local name=$1
  local directory=$2
  local pattern=$3
  shift 3
  local plusargs
  local variant
  for plusargs in "$@"; do
    for variant in rtl yosys; do
      local label=${plusargs%% *}
      label=${label#+}
      run "$directory/$variant/run${label:+_$label}.log" "$pattern" "$directory/$variant/obj/sim" $plusargs
      result $? "$name ${label:-run} $variant"
    done
  done
}

# FRONT END
if [[ " $units " == *" front "* ]]; then
  declare -A front=(
    [gtc_frame_sync]="rtl/gtc_frame_sync.sv"
    [gtc_descrambler]="rtl/gtc_descrambler.sv"
    [gtc_bip_check]="rtl/gtc_bip_check.sv"
    [gtc_pcbd_parser]="rtl/gtc_pcbd_parser.sv rtl/alloc_filter.sv"
    [ploam_fifo]="rtl/ploam_fifo.sv"
    [alloc_filter]="rtl/alloc_filter.sv"
  )
  # Every module that a testbench instantiates is read on its own.
  for unit in gtc_frame_sync gtc_descrambler gtc_bip_check gtc_pcbd_parser ploam_fifo alloc_filter; do
    directory=$out/front/$unit
    netlists=""
    for file in ${front[$unit]}; do
      module=$(basename "$file" .sv)
      yosys_read "$directory/$module.v" $module "" $file
      result $? "front $unit $module yosys read"
      netlists="$netlists $directory/$module.v"
    done
    both "front $unit" "$directory" tb_$unit "" "${front[$unit]}" "$netlists" "tb/unit/front/tb_$unit.sv"
    runs "front $unit" "$directory" "^TEST PASS" ""
  done
fi

# GEM DELINEATION
if [[ " $units " == *" gem "* ]]; then
  directory=$out/gem
  flags="--timescale 1ns/1ps"
  yosys_read "$directory/gem_hec_decoder.v" gem_hec_decoder "" rtl/gem_hec_decoder.sv
  result $? "gem gem_hec_decoder yosys read"
  yosys_read "$directory/gem_delineator.v" gem_delineator "" rtl/gem_hec_decoder.sv rtl/gem_delineator.sv
  result $? "gem gem_delineator yosys read"
  yosys_read "$directory/port_table.v" port_table "" rtl/kit/sky130/mem_port_table.sv rtl/port_table.sv
  result $? "gem port_table yosys read"
  both "gem hec" "$directory/hec" tb_gem_hec_decoder "$flags" "rtl/gem_hec_decoder.sv" \
    "$directory/gem_hec_decoder.v" "tb/unit/gem/gem_header_pkg.sv tb/unit/gem/tb_gem_hec_decoder.sv"
  runs "gem hec" "$directory/hec" "passed, 0 failed" ""
  both "gem delineator" "$directory/delineator" tb_gem_delineator "$flags" \
    "rtl/gem_hec_decoder.sv rtl/gem_delineator.sv" "$directory/gem_delineator.v" \
    "tb/unit/gem/gem_header_pkg.sv tb/unit/gem/tb_gem_delineator.sv"
  runs "gem delineator" "$directory/delineator" "passed, 0 failed" ""
  both "gem table" "$directory/table" tb_port_table "$flags" "rtl/kit/sky130/mem_port_table.sv rtl/port_table.sv" \
    "$directory/port_table.v" "$out/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/unit/gem/tb_port_table.sv"
  runs "gem table" "$directory/table" "passed, 0 failed" ""
fi

# AES KEYSTREAM
# The keystream testbench reads its vectors from build/aes/vectors below its working directory.
# The checks that an assertion fires are left out, because Yosys reads the RTL without assertions.
if [[ " $units " == *" aes "* ]]; then
  directory=$out/aes
  package="rtl/aes_field_pkg.sv"
  rtl="rtl/aes_keystream.sv rtl/aes_round_unit.sv rtl/kit/sky130/clock_gate.sv"
  mkdir -p "$directory/work/build/aes"
  (cd tb/unit/aes && timeout 60 python3 gen_keystream.py "$root/$directory/work/build/aes/vectors") > /dev/null
  result $? "aes vectors"
  yosys_read "$directory/aes_round_unit.v" aes_round_unit "" $package $rtl
  result $? "aes aes_round_unit yosys read"
  yosys_read "$directory/aes_keystream.v" aes_keystream "AES_UNITS=7" $package $rtl
  result $? "aes aes_keystream yosys read"
  # The package goes with the testbench, since the round unit's testbench forms its load word with it.
  both "aes round" "$directory/round" tb_aes_round_unit "--assert" "$rtl" "$directory/aes_round_unit.v" \
    "$package tb/unit/aes/icg_model.sv tb/unit/aes/tb_aes_round_unit.sv"
  runs "aes round" "$directory/round" "^BENCH PASS$" "+test=fips"
  both "aes keystream" "$directory/keystream" tb_aes_keystream "--assert" "$rtl" "$directory/aes_keystream.v" \
    "$package tb/unit/aes/icg_model.sv tb/unit/aes/tb_aes_keystream.sv"
  for test in fragments burst switch invalid; do
    for variant in rtl yosys; do
      (cd "$directory/work" && run "../keystream/$variant/run_$test.log" "^BENCH PASS$" \
        "$root/$directory/keystream/$variant/obj/sim" "+test=$test")
      result $? "aes keystream test=$test $variant"
    done
  done
fi

# REASSEMBLY
if [[ " $units " == *" reasm "* ]]; then
  directory=$out/reasm
  rtl="rtl/kit/sky130/mem_pool_bank.sv rtl/kit/sky130/clock_gate.sv rtl/page_allocator.sv rtl/gem_stream_out.sv
    rtl/gem_boundary_bank.sv rtl/gem_boundary_table.sv rtl/gem_queue_read.sv rtl/gem_frame_queue.sv rtl/gem_reassembly.sv"
  yosys_read "$directory/gem_reassembly.v" gem_reassembly "" $rtl
  result $? "reasm gem_reassembly yosys read"
  bench_copy tb/unit/reasm/gem_reassembly_tb.sv "$directory/gem_reassembly_tb.sv"
  build "$directory/rtl" gem_reassembly_tb "-Wno-MULTIDRIVEN" tb/unit/reasm/kit_models.sv $rtl \
    tb/unit/reasm/gem_reassembly_tb.sv
  result $? "reasm build rtl"
  build "$directory/yosys" gem_reassembly_tb "-Wno-MULTIDRIVEN" tb/unit/reasm/kit_models.sv \
    "$directory/gem_reassembly.v" "$directory/gem_reassembly_tb.sv"
  result $? "reasm build yosys"
  runs "reasm" "$directory" "^TEST PASS" "+test=random +seed=1" "+test=unfragmented +seed=1" "+test=lanes +seed=1" \
    "+test=one_byte +seed=1" "+test=pool +seed=1" "+test=contexts +seed=1" "+test=lost +seed=1" \
    "+test=error +seed=1" "+test=mixed +seed=1" "+test=boundary +seed=1" "+test=reject +seed=1" \
    "+test=queue +seed=1" "+test=spill +seed=1" "+test=spill_page +seed=1" "+test=burst +seed=1" \
    "+test=reset +seed=1"
fi

# FEC
if [[ " $units " == *" fec "* ]]; then
  directory=$out/fec
  mkdir -p "$directory/vectors"
  timeout 120 python3 tb/unit/fec/rs_model.py "$directory/vectors" > /dev/null
  result $? "fec vectors"
  rtl="rtl/fec_rs_decoder.sv rtl/fec_syndrome.sv rtl/fec_kes.sv rtl/fec_chien_forney.sv rtl/fec_compact.sv
    rtl/kit/sky130/mem_fec_delay.sv rtl/kit/sky130/clock_gate.sv"
  bench_copy tb/unit/fec/tb_fec_rs_decoder.sv "$directory/tb_fec_rs_decoder.sv"
  for mults in ${MULTS:-8 9 17}; do
    yosys_read "$directory/$mults/fec_rs_decoder.v" fec_rs_decoder "RS_KES_MULTS=$mults" $rtl
    result $? "fec $mults fec_rs_decoder yosys read"
    yosys_read "$directory/$mults/fec_syndrome.v" fec_syndrome "" rtl/fec_syndrome.sv rtl/kit/sky130/clock_gate.sv
    result $? "fec $mults fec_syndrome yosys read"
    yosys_read "$directory/$mults/fec_kes.v" fec_kes "RS_KES_MULTS=$mults" rtl/fec_kes.sv rtl/kit/sky130/clock_gate.sv
    result $? "fec $mults fec_kes yosys read"
    build "$directory/$mults/decoder/rtl" tb_fec_rs_decoder "-O2 -GRS_KES_MULTS=$mults" tb/unit/fec/kit_models.sv \
      $rtl tb/unit/fec/tb_fec_rs_decoder.sv
    result $? "fec $mults decoder build rtl"
    build "$directory/$mults/decoder/yosys" tb_fec_rs_decoder "-O2 -GRS_KES_MULTS=$mults" \
      tb/unit/fec/kit_models.sv "$directory/$mults/fec_rs_decoder.v" "$directory/tb_fec_rs_decoder.sv"
    result $? "fec $mults decoder build yosys"
    runs "fec $mults decoder" "$directory/$mults/decoder" "1 passed, 0 failed" \
      "+case=correct +vectors=$directory/vectors" "+case=uncorrectable +vectors=$directory/vectors" \
      "+case=alternate +vectors=$directory/vectors" "+case=indication +vectors=$directory/vectors" \
      "+case=lost +vectors=$directory/vectors"
    both "fec $mults syndrome_kes" "$directory/$mults/syndrome_kes" tb_fec_syndrome_kes "-O2 -GRS_KES_MULTS=$mults" \
      "rtl/fec_syndrome.sv rtl/fec_kes.sv rtl/kit/sky130/clock_gate.sv" \
      "$directory/$mults/fec_syndrome.v $directory/$mults/fec_kes.v" \
      "tb/unit/fec/kit_models.sv tb/unit/fec/tb_fec_syndrome_kes.sv"
    runs "fec $mults syndrome_kes" "$directory/$mults/syndrome_kes" "1 passed, 0 failed" ""
  done
fi

# TOP LEVEL
# The netlist replaces rtl/ and the kit wrappers, and the cell and SRAM models stay, as in tb/run.sh.
if [[ " $units " == *" top "* ]]; then
  directory=$out/top
  cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  yosys_read "$directory/longclaw_gtc.v" longclaw_gtc "" rtl/kit/sky130/*.sv rtl/*.sv
  result $? "top longclaw_gtc yosys read"
  flags="--timescale 1ns/1ps -Wno-UNOPTFLAT -Wno-MODDUP -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=
    --x-initial unique --x-assign unique -O1"
  common="$cells/primitives.v $cells/sky130_fd_sc_hd.v $out/models/*.v"
  build "$directory/rtl" longclaw_gtc_tb "$flags -Irtl -Irtl/kit/sky130" $common rtl/kit/sky130/*.sv rtl/*.sv \
    tb/axi_lite_master.sv tb/longclaw_gtc_tb.sv
  result $? "top build rtl"
  build "$directory/yosys" longclaw_gtc_tb "$flags" $common "$directory/longclaw_gtc.v" \
    tb/axi_lite_master.sv tb/longclaw_gtc_tb.sv
  result $? "top build yosys"
  for test in ${TESTS:-workload fec hec sync pcbd keyswitch pool reset_core reset_cfg axi random random2}; do
    for variant in rtl yosys; do
      log=$directory/$variant/run_$test.log
      timeout 300 "$directory/$variant/obj/sim" +verilator+seed+1 +test=$test +period_ns=12.86 > "$log" 2>&1
      code=$?
      last=$(grep -v '^- \|^FIGURE ' "$log" | grep -v '^\s*$' | tail -1)
      [ $code = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"
      result $? "top test=$test $variant"
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
