#!/bin/bash
# Unit tests of the AES keystream: golden, round unit, keystream runs and the checks that must fire.
set -u
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/../../.."
out=build/aes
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

# GOLDEN AND VECTORS
(cd tb/unit/aes && timeout 60 python3 check_aes_golden.py)
result $? golden
(cd tb/unit/aes && timeout 60 python3 field_basis.py ../../../rtl/aes_field_pkg.sv ../../../rtl/aes_round_unit.sv ../../../rtl/aes_keystream.sv)
result $? field_constants
(cd tb/unit/aes && timeout 60 python3 gen_keystream.py "../../../$out/vectors")
result $? vectors

# BUILDS
# Earlier builds are removed, so that a failed build cannot leave an old binary to run.
rm -rf "$out"/obj_unit "$out"/obj_keystream "$out"/obj_six_units "$out"/*.vvp
rtl="rtl/aes_field_pkg.sv rtl/aes_keystream.sv rtl/aes_round_unit.sv rtl/kit/sky130/clock_gate.sv tb/unit/aes/icg_model.sv"
flags="--binary --timing --assert -Wno-fatal -j 2"
timeout 600 verilator $flags --top-module tb_aes_round_unit -Mdir "$out/obj_unit" $rtl tb/unit/aes/tb_aes_round_unit.sv > "$out/build_unit.log" 2>&1
result $? build_unit
timeout 600 verilator $flags --top-module tb_aes_keystream -Mdir "$out/obj_keystream" tb/unit/aes/tb_aes_keystream.sv $rtl > "$out/build_keystream.log" 2>&1
result $? build_keystream
timeout 600 verilator $flags --top-module tb_aes_keystream -Mdir "$out/obj_six_units" -GAES_UNITS=6 tb/unit/aes/tb_aes_keystream.sv $rtl > "$out/build_six_units.log" 2>&1
result $? build_six_units

# RUNS
run() {
  timeout 30 $1 "+test=$2" > "$out/run_$3.log" 2>&1
  grep -q "^BENCH PASS$" "$out/run_$3.log" && ! grep -q -E "BENCH FAIL|Assertion failed|%Error" "$out/run_$3.log"
}

run "$out/obj_unit/Vtb_aes_round_unit" fips unit
result $? unit_known_answer
for test in fragments burst switch invalid; do
  run "$out/obj_keystream/Vtb_aes_keystream" "$test" "$test"
  result $? "keystream_$test"
done

# Four-state runs, where an unknown control output after reset fails the compare.
timeout 300 iverilog -g2012 -gsupported-assertions -o "$out/unit_4state.vvp" $rtl tb/unit/aes/tb_aes_round_unit.sv > "$out/build_unit_4state.log" 2>&1
result $? build_unit_4state
timeout 300 iverilog -g2012 -gsupported-assertions -o "$out/keystream_4state.vvp" tb/unit/aes/tb_aes_keystream.sv $rtl > "$out/build_keystream_4state.log" 2>&1
result $? build_keystream_4state
run "vvp -n $out/unit_4state.vvp" fips unit_4state
result $? unit_known_answer_4state
run "vvp -n $out/keystream_4state.vvp" switch switch_4state
result $? keystream_switch_4state

# The keystream check must fire when block starts come closer than six bytes, and with six units.
timeout 30 "$out/obj_keystream/Vtb_aes_keystream" +test=overload > "$out/run_overload.log" 2>&1
grep -q "Assertion failed" "$out/run_overload.log"
result $? assertion_fires_on_overload
timeout 30 "$out/obj_six_units/Vtb_aes_keystream" +test=burst > "$out/run_six_units.log" 2>&1
grep -q "Assertion failed" "$out/run_six_units.log"
result $? assertion_fires_with_six_units

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
