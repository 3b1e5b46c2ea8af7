#!/bin/sh
# Sign-off of the built layout: the signoff command on the block and the IHP reference, then the project's own checks.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
# Magic, which the signoff command's lvs check runs, stops with a segmentation fault at start-up when HOME is unset
# (layout 5's run, started with HOME unset; the same check passed with HOME set to an empty folder). An unset HOME is
# therefore set to an empty folder of the build.
if [ -z "${HOME:-}" ]; then
  export HOME="$PWD/build/home"
  mkdir -p "$HOME"
fi
threads=${NUM_CORES:-8}
# Layout checks read the third ECO round's result, the layout that is signed off.
results=build/flow/results/sky130hd/longclaw_gtc/eco3
ihp_netlist=build/flow/results/ihp-sg13g2/longclaw_gtc/base/1_2_yosys.v
out=build/signoff_checks
mkdir -p $out
rm -f $out/background.failures

failures=0
step() {
  name=$1
  shift
  echo "== $name"
  if "$@" > $out/$name.log 2>&1; then
    echo "   pass"
  else
    echo "   FAIL ($out/$name.log)"
    tail -8 $out/$name.log
    failures=$((failures + 1))
  fi
}

# The IHP reference is not laid out: the checks that need no layout, and the early run on its netlist. They and the
# own checks that read no extraction run beside the whole sky130 run, each in its own folder; their failures are
# counted from the files that the background steps leave.
(
  step signoff_ihp signoff run signoff/longclaw_gtc_ihp.toml -j 4 --only lock,design,bench,coverage,mutants,gatesim,size \
    --out build/signoff/longclaw_gtc_ihp
  step signoff_ihp_early signoff run signoff/longclaw_gtc_ihp.toml -j 4 --early $ihp_netlist --out build/signoff/longclaw_gtc_ihp.early
  step scan_shift bash scripts/scan_shift.sh $results/6_final.odb
  # Icarus 13 cannot elaborate the FEC solver's packed register arrays, so the RTL is elaborated by Yosys first.
  step fourstate_reset bash scripts/fourstate_reset.sh --yosys
  step strobe_latency bash scripts/strobe_latency.sh
  step strobe_latency_netlist env STROBE_NETLIST=$results/6_final.v bash scripts/strobe_latency.sh --netlist
  # The ECO's variants hold no floorplan database of their own.
  step floorplan env CHECK_ODB=$results/6_final.odb CHECK_FLOORPLAN_ODB=build/flow/results/sky130hd/longclaw_gtc/base/2_floorplan.odb \
    CHECK_REQUIRE_SCAN=1 openroad -exit scripts/check_floorplan.tcl
  step placed env CHECK_ODB=$results/6_final.odb openroad -exit scripts/check_placed.tcl
  echo $failures > $out/background.failures
) > $out/background.txt 2>&1 &
background=$!

# SIGN-OFF COMMAND
# Exit 0 also for SIGNOFF OPEN, where every failure stands in signoff/pending.
step signoff signoff run signoff/longclaw_gtc.toml -j $threads --record --out build/signoff/longclaw_gtc
grep "^SIGNOFF" $out/signoff.log

wait $background
cat $out/background.txt
grep "^SIGNOFF" $out/signoff_ihp.log $out/signoff_ihp_early.log
if [ -s $out/background.failures ]; then
  failures=$((failures + $(cat $out/background.failures)))
else
  echo "   FAIL: the background steps left no count"
  failures=$((failures + 1))
fi

# Clock trees at every corner and mode, on the sign-off run's extracted parasitics.
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  for mode in func shift; do
    step clock_tree_${corner}_$mode env CLOCK_ODB=$results/6_final.odb CLOCK_CORNER=$corner CLOCK_MODE=$mode \
      CLOCK_SPEF=build/signoff/longclaw_gtc/parasitics/$corner.spef openroad -exit scripts/clock_tree_report.tcl
    grep "^clock_tree: .*insertion" $out/clock_tree_${corner}_$mode.log
  done
done

# Half-cycle SRAM reads and the delineation loop at the slow and fast corners, on the same extraction.
for corner in ss_100C_1v60 ff_n40C_1v95; do
  step known_risks_$corner env NUM_CORES=$threads RISK_ODB=$results/6_final.odb RISK_CORNER=$corner \
    RISK_SPEF=build/signoff/longclaw_gtc/parasitics/$corner.spef openroad -exit scripts/known_risks.tcl
  grep "^known_risks: .*\(u_sram\|loop\|half-cycle reads:\)" $out/known_risks_$corner.log
done

if [ $failures -gt 0 ]; then
  echo "OWN CHECKS FAIL: $failures steps"
  exit 1
fi
echo "OWN CHECKS PASS"
