#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/${SIM_OUT:-build/reasm/sim}"
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module gem_reassembly_tb -Mdir "$out/obj" -o gem_reassembly_tb \
  tb/unit/reasm/kit_models.sv rtl/kit/sky130/mem_pool_bank.sv rtl/kit/sky130/clock_gate.sv \
  rtl/page_allocator.sv rtl/gem_stream_out.sv rtl/gem_boundary_bank.sv rtl/gem_boundary_table.sv \
  rtl/gem_queue_read.sv rtl/gem_frame_queue.sv rtl/gem_reassembly.sv \
  tb/unit/reasm/gem_reassembly_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "build failed"; exit 1; }

tests=${*:-"random unfragmented lanes one_byte pool contexts lost error mixed boundary reject queue spill spill_page burst reset"}
passed=0
failed=0
for test in $tests; do
  start=$(date +%s)
  if timeout 60 "$out/obj/gem_reassembly_tb" +test="$test" +seed=${SEED:-1} > "$out/$test.log" 2>&1 \
     && grep -q "^TEST PASS" "$out/$test.log"; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  echo "$test: $result in $(( $(date +%s) - start )) s: $(grep -m1 ' seed ' "$out/$test.log")"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
