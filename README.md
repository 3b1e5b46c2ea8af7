# Longclaw-GTC

Longclaw-GTC is the GPON GTC downstream deframer of an ONU SoC. It takes the
recovered 32-bit SerDes word at 77.76 MHz, finds the 125 us frame, descrambles
it, checks BIP-8, corrects it with RS(255,239), parses the PCBd, delineates GEM
frames with HEC correction, decrypts unicast payload with AES-128 in counter
mode, reassembles fragments in a 12 KB page pool and hands complete GEM frames
to the PON MAC hub on AXI4-Stream. It is one flat block on sky130hd with eight
SRAM macros, and the same RTL is synthesized for IHP SG13G2 as a reference.

<img src="runs/routed.png" alt="routed layout" width="260">

**The block is not signed off.** The current layout is layout 5
(runs/layout_5.rst), built by one `make signoff` from a clean checkout: the RTL
after freeze (42a2545) through the flow of layout 3, then two ECO rounds, each
on the sign-off extraction of the layout before it (runs/eco_3.rst), judged
by one whole sign-off run in both modes at three corners with the project's
own checks beside it. It misses setup at the slow corner by 0.25 ns on 37 endpoints and
slew on 11 pins of one clock-tree net, both listed in signoff/pending.
Hold, clock-pin slew, capacitance, antennas, DRC, IR drop, the RTL
comparison and equivalence pass. LVS did not run in that run, because Magic
crashed at start-up with HOME unset; on the same layout with HOME set it
passed, and scripts/signoff.sh now sets an unset HOME. The block is flat, so flat timing is
signoff's own timing check.

## Targets and results

Layout figures are from the whole sign-off run of layout 5 (runs/layout_5.rst,
recorded in runs/signoff.csv) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| line rate, workload run | at least 2.488 Gbps | 2.4883 Gbps | layout 5 sign-off, runs/bench.rst |
| testbench on the RTL, the synthesized and the final netlist | all pass | bench 16 of 16, gatesim 24 of 24 (both netlists, random starts and all ones) | layout 5 sign-off |
| testbench on the IHP synthesized netlist | all pass | 12 of 12, from random starts and all ones | layout 5 run, IHP checks |
| line and branch coverage | 90% | 99.9% of lines, 99.6% of branches | layout 5 sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control | pass, 27 of 30 and 18 of 20 (five survivors, reasons in runs/bench.rst) | layout 5 sign-off |
| cells, sky130 | at most 164,000 (planned 82,000) | 88,159 synthesized | layout 5 sign-off |
| cells, IHP | at most 216,000 (planned 108,000) | 111,470 synthesized | layout 5 run, IHP checks |
| die area | at most 6.93e6 um2 | 6.8587e6 um2 (2073.68 x 3307.52 um, fixed at the freeze) | layout 5 sign-off |
| utilization at the floorplan, (cells + macros) / core | 45% | 45.21% | scripts/check_floorplan.tcl on layout 5 |
| setup, func, ss_100C_1v60 | 0 or better | -0.254 ns, 37 endpoints, TNS -3.30 ns (layout 4: -0.676 ns, 24 endpoints) | runs/layout_5.rst |
| hold, func and shift, every corner | 0 or better | met, worst 0.106 ns | runs/layout_5.rst |
| removal and hold of the resets, shift | 0 or better | met | runs/layout_5.rst |
| clock-pin slew at tt | at most 150 ps | met | runs/layout_5.rst |
| slew and capacitance | Liberty and 0.75 ns | 11 pins over in slew at ss, all on one clock-tree net (layout 4: 246); capacitance met | runs/layout_5.rst |
| antenna | no violation | met | runs/layout_5.rst |
| RTL against netlist from a random start | equal | pass | runs/layout_5.rst |
| equivalence, final against synthesized netlist | proved | pass | layout 5 sign-off |
| clock-domain crossings | listed schemes | pass | layout 5 sign-off |
| routing, DRC, IR drop, power grid, placement, macros | clean | pass | layout 5 sign-off |
| LVS | clean | did not run in the layout 5 run (Magic crashed at start-up with HOME unset); 12 of 12 on the same layout with HOME set (`--only lvs`) | runs/layout_5.rst |
| released views against the rebuilt ones | equal | 4 of 4 | layout 5 sign-off |
| power, workload | reported | 168.47 mW (estimate, typical-only SRAM views) | layout 5 sign-off |
| frame strobe latency | at most 4 cycles, constant | 3 cycles at every bit offset and sync state, on the RTL and the final netlist | scripts/strobe_latency.sh on layout 5 |
| no control output unknown after reset | four-state simulation | passes on the RTL as elaborated by Yosys | scripts/fourstate_reset.sh |
| scan chains | 8, balanced within 10% | 8 chains of 1,625 or 1,626 flops, chain 7 into clk_cfg through one lock-up latch | runs/layout_5.rst |
| scan shift through every chain, both clocks at 50 ns | all chains | pass on layout 5 | scripts/scan_shift.sh |
| half-cycle SRAM reads | positive slack | 0.959 ns at ss, 4.022 ns at ff (estimates) | scripts/known_risks.tcl on layout 5 |
| CI | about 20 minutes | 26 minutes on 4 threads at 1eee49d, with the machine busy with layout runs; 15 minutes at 1939b65 | .ci/run |

Figures that rest on the SRAMs' typical-only Liberty views (with a 10% derate)
are estimates.

## RTL freeze

The RTL was frozen at commit 70212bf, the RTL of layouts 1 and 2. Four changes
followed, each with a report line as its reason (doc/design_review.rst): the
keystream's key SubWord, the reassembly's output queue decodes, and two
changes for the RTL comparison (response and keep bits, packed FEC arrays).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL
with four changes after freeze, the testbench, coverage, the constraints for
both modes, the flow from synthesis to GDS with a fixed outline, power grid,
balanced scan chains and clock trees to a budget, two ECO rounds on the
routed layout, the hand-off views, the IHP synthesis, and whole sign-off runs
of five layouts, the last two from one `make signoff` on a clean checkout. Open items, each with its
figure, are listed in signoff/pending. The main ones:

- Setup at the slow corner misses by 0.25 ns on 37 endpoints of layout 5,
  all into the page allocator's free_map from the reassembly's hit_open
  flops. The second ECO round estimated +0.100 ns after its repair; its
  changes on that path read about 0.35 ns slower in the extraction
  (runs/eco_3.rst). A third round by hand on layout 5 (trial K,
  runs/layout_5.rst) gave the free_map registers useful skew and read
  -0.025 ns on 2 endpoints; it is not yet a stage of `make signoff`.
- LVS did not run in the layout 5 run (Magic crashed with HOME unset); it
  passed on the same layout with HOME set. The fix in scripts/signoff.sh has
  not been through a whole run.
- Slew fails on 11 pins at ss, all on one clock-tree net
  (clknet_1_1_0_clk_core, about 510 fF over 1.1 x 0.7 mm behind a
  clkbuf_16), which the ECO's clock splits do not reach.
- Global routing leaves several hundred gcells over capacity along the top
  edges of the macros, where the read-data pins are reached; detailed routing
  clears them.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | the RTL, one module per file; kit wrappers in rtl/kit/sky130 and rtl/kit/ihp |
| tb/ | the top-level testbench; unit benches in tb/unit |
| model/ | the reference model; `python3 -m model.cases` writes tests/cases |
| constraints/ | SDC per mode and the pin-order file |
| flow/ | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records, pictures and report excerpts |
| views/ | released abstract LEF and timing models, written by `make handoff` |

## Use

The test command is `make check`: the testbench, coverage and mutants through
`signoff`, the flow through global placement on both kits, early sign-off and
the floorplan and scan checks. `make place` runs the flow through detailed
placement, and `make final` through GDS and two ECO rounds on the routed
layout (flow variants eco and eco2; eco2 is the layout that is signed off),
with the routed picture and the congestion map. `make handoff` writes the hand-off views into build/handoff
(GDS, abstract, timing models at three corners, netlist, SPEF and a
stand-alone SDC for each mode, see doc/integration.rst), and `make
ihp-summary` writes the figures of runs/ihp.rst. `make signoff` builds every
level from the checkout and the hand-off views, runs `signoff` on the block
(whole, recorded) and on the IHP netlist, and then the project's
own checks (scripts/signoff.sh): scan shift, four-state reset, strobe latency,
floorplan, pins and utilization, placement, and the clock-tree report at every
corner and mode. `tb/run.sh` runs the testbench alone. `build/` is a working
folder; it may be a link to a cache folder.

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, and the sky130A and ihp-sg13g2
kits. `.ci/run` installs Debian's packages that are missing and runs
`make check`.
