# Longclaw-GTC

Longclaw-GTC is the GPON GTC downstream deframer of an ONU SoC. It takes the
recovered 32-bit SerDes word at 77.76 MHz, finds the 125 us frame, descrambles
it, checks BIP-8, corrects it with RS(255,239), parses the PCBd, delineates GEM
frames with HEC correction, decrypts unicast payload with AES-128 in counter
mode, reassembles fragments in a 12 KB page pool and hands complete GEM frames
to the PON MAC hub on AXI4-Stream. It is one flat block on sky130hd with eight
SRAM macros, and the same RTL is synthesized for IHP SG13G2 as a reference.

<img src="runs/routed.png" alt="routed layout" width="260">

**The block is not signed off.** The best layout so far is layout 2
(runs/layout_2.rst), routed and streamed to GDS from the frozen RTL (70212bf)
with the flow of commit ca88f07, and signed off as a whole in both modes at
three corners: SIGNOFF FAIL with 24 checks passing. It misses setup at the
slow corner by 0.83 ns, and slew on 402 pins, one clock pin, one antenna net
and the RTL comparison, each listed in signoff/pending. The RTL changes after
freeze, the clock trees built to the budget, the fitted wire RC and the
balanced scan chains are on main and have not yet been laid out and signed
off together. The block is flat, so flat timing is signoff's own timing check.

## Targets and results

Layout figures are from the whole sign-off run of layout 2 unless the row
names another run.

| target | specification | measured | run |
|---|---|---|---|
| line rate, workload run | at least 2.488 Gbps | 2.4883 Gbps | layout 2 sign-off, runs/bench.rst |
| testbench on the RTL, the synthesized and the final netlist | all pass | bench 16 of 16, gatesim 24 of 24 (both netlists, random starts and all ones) | layout 2 sign-off |
| testbench on the IHP synthesized netlist | all pass | 12 of 12, from three random starts and all ones | runs/ihp.rst |
| line and branch coverage | 90% | 99.9% of lines, 99.6% of branches | layout 2 sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 (six survivors with reasons) | runs/bench.rst |
| cells, sky130 | at most 164,000 (planned 82,000) | 86,159 synthesized (80,289 logic) at 70212bf | layout 2 sign-off |
| cells, IHP | at most 216,000 (planned 108,000) | 107,769 (94,214 without buffers and ties) at 70212bf | runs/ihp.rst |
| die area | at most 6.93e6 um2 | 6.8587e6 um2 (2073.68 x 3307.52 um, fixed at the freeze) | layout 2 sign-off |
| utilization at the floorplan, (cells + macros) / core | 45% | 45.0% | scripts/check_floorplan.tcl |
| setup, func, ss_100C_1v60 | 0 or better | -0.829 ns, 481 endpoints, TNS -109.3 ns | runs/layout_2.rst |
| hold, func, every corner | 0 or better | met, +0.059 ns worst | runs/layout_2.rst |
| removal and hold, shift | 0 or better | met | runs/layout_2.rst |
| clock-pin slew at tt | at most 150 ps | 159.7 ps at 1 of 12,965 pins | runs/layout_2.rst |
| slew and capacitance | Liberty and 0.75 ns | 402 pins over in slew and 1 in capacitance at ss | runs/layout_2.rst |
| antenna | no violation | 1 net (an SRAM address pin on met4) | runs/layout_2.rst |
| RTL against netlist from a random start | equal | 2 outputs and 487 registers differ (fixed in the RTL after freeze, not yet laid out) | runs/layout_2.rst |
| routing, DRC, LVS, IR drop, power grid, placement, macros | clean | pass | runs/layout_2.rst |
| power, workload | reported | 165.47 mW (estimate, typical-only SRAM views) | layout 2 sign-off |
| equivalence, final against synthesized netlist | proved | pass | layout 2 sign-off |
| clock-domain crossings | listed schemes | pass | layout 2 sign-off |
| frame strobe latency | at most 4 cycles, constant | 3 cycles at every bit offset and sync state, on the RTL and on the final netlist of layout 1 | scripts/strobe_latency.sh |
| no control output unknown after reset | four-state simulation | passes on the RTL | scripts/fourstate_reset.sh |
| scan chains | 8, balanced within 10% | 8 chains of 1,620 to 1,621 flops, chain 7 into clk_cfg through one lock-up latch (after the clock tree) | runs/scan_1.rst |
| scan shift through every chain, both clocks at 50 ns | all chains | the balanced chains pass after global placement and after the clock tree | runs/scan_1.rst |
| CI | about 20 minutes | 19 minutes on 4 threads at 98bc158 | .ci/run |

Figures that rest on the SRAMs' typical-only Liberty views (with a 10% derate)
are estimates.

## RTL freeze

The RTL was frozen at commit 70212bf, the RTL of layouts 1 and 2. Four changes
followed, each with a report line as its reason (doc/design_review.rst): the
keystream's key SubWord, the reassembly's output queue decodes, and two
changes for the RTL comparison (response and keep bits, packed FEC arrays).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL,
the testbench, coverage, the constraints for both modes, the flow from
synthesis to GDS with a fixed outline, power grid, scan chains and clock
trees, the hand-off views, the IHP synthesis, and whole sign-off runs of two
layouts. Open items, each with its figure, are listed in signoff/pending. The
main ones:

- Setup at the slow corner misses by 0.83 ns on 481 endpoints of layout 2,
  in the reassembly, the FEC and the keystream. No timing repair runs after
  global routing, since the stock one is too slow at this size.
- The ECO on the routed layout (`make eco`) runs to GDS, but the nets that it
  routes again take long detours and setup read -6.22 ns on layout 1
  (runs/eco_1.rst), so it is not part of `make signoff`.
- Global routing leaves 323 gcells over capacity along the top edges of the
  macros, where the read-data pins are reached (runs/layout_2.rst).
- Slew fails on 402 pins at ss, one clock pin is 9.7 ps over the tt limit and
  one SRAM address net breaks the antenna rule.
- The RTL comparison fails on layout 2, whose RTL predates the fixes.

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
placement, and `make final` through GDS with the routed picture and the
congestion map. `make handoff` writes the hand-off views into build/handoff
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
