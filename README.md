# Longclaw-GTC

Longclaw-GTC is the GPON GTC downstream deframer of an ONU SoC. It takes the
recovered 32-bit SerDes word at 77.76 MHz, finds the 125 us frame, descrambles
it, checks BIP-8, corrects it with RS(255,239), parses the PCBd, delineates GEM
frames with HEC correction, decrypts unicast payload with AES-128 in counter
mode, reassembles fragments in a 12 KB page pool and hands complete GEM frames
to the PON MAC hub on AXI4-Stream. It is one flat block on sky130hd with eight
SRAM macros, and the same RTL is synthesized for IHP SG13G2 as a reference.

![routed layout](runs/routed.png)

**The block is not signed off.** It has been placed, clocked, routed and
streamed to GDS, and one whole `signoff` run has been made on that layout in
both modes. It passes DRC, LVS, IR drop, equivalence and crossings, and fails on
setup timing, slew and capacitance, shift-mode reset timing, antennas, two
clock pins' slew and the RTL comparison, each listed in signoff/pending. The
block is flat, so flat timing is signoff's own timing check.

## Targets and results

Layout figures are from the first routed layout and its whole sign-off run
(runs/layout_1.rst, recorded in runs/signoff.csv). Setup, slew, capacitance
and antennas are from the ECO on that layout, which sign-off now reads
(runs/eco_1.rst).

| target | specification | measured | run |
|---|---|---|---|
| line rate, workload run | at least 2.488 Gbps | 2.4883 Gbps | runs/bench.rst |
| testbench runs on the RTL | all pass | 12 of 12 | runs/layout_1.rst |
| testbench on the synthesized and final netlists | all pass | all pass, from three random starts and all ones | runs/layout_1.rst |
| testbench on the IHP synthesized netlist | all pass | 12 of 12, from three random starts and all ones | runs/ihp.rst |
| line and branch coverage | 90% | 99.9% of lines, 99.6% of branches | runs/layout_1.rst, CI |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | runs/ihp.rst |
| synthesized cells, sky130 | at most 82,000 logic cells (planned 41,000) | 86,159 with 5,870 buffers and ties (80,289 logic) | runs/synthesis.rst |
| synthesized cells, IHP | at most 216,000 | 107,769 (94,214 without buffers and ties) | runs/ihp.rst |
| utilization at the floorplan, (cells + macros) / core | 45% | 45.0%; 49.2% in the routed layout | scripts/check_floorplan.tcl |
| outline | height to width about 1.6 | core 2.05 x 3.29 mm (1.60), die 2.07 x 3.31 mm | runs/place_5.rst |
| setup, func, ss_100C_1v60 | 0 or better | -6.218 ns, 747 endpoints (-1.291 ns before the ECO) | runs/eco_1.rst |
| hold, func, every corner | 0 or better | met | runs/layout_1.rst |
| removal and hold, shift | 0 or better | -0.613 ns and -0.224 ns at ss, from rst_core_n | runs/layout_1.rst |
| clock-pin slew at tt | at most 150 ps | 387 ps at 2 of 12,965 pins | runs/layout_1.rst |
| routing, DRC, LVS, IR drop, power grid, placement, macros | clean | pass | runs/layout_1.rst |
| slew and capacitance | Liberty and 0.75 ns | 2,005 pins over in slew and 69 in capacitance at ss | runs/eco_1.rst |
| power, workload | reported | 162.35 mW | runs/signoff.csv |
| antenna | no violation | 6 nets | runs/eco_1.rst |
| equivalence, final against synthesized netlist | proved | pass | runs/layout_1.rst |
| clock-domain crossings | listed schemes | pass | runs/layout_1.rst |
| frame strobe latency | at most 4 cycles, constant | 3 cycles at every bit offset and sync state, on the RTL and on the final netlist of layout 1 | scripts/strobe_latency.sh |
| no control output unknown after reset | four-state simulation | passes on the RTL | scripts/fourstate_reset.sh |
| scan shift through every chain, both clocks at 50 ns | all chains | 8 balanced chains pass after global placement and after the clock tree; layout 1 passed with the older chains | runs/scan_1.rst |
| scan chains | 8, balanced within 10% | 8 chains of 1,620 to 1,621 flops, chain 7 into clk_cfg through one lock-up latch (after the clock tree) | runs/scan_1.rst |

Figures that rest on the SRAMs' typical-only Liberty views (with a 10% derate)
are estimates.

## RTL freeze

The RTL is frozen at commit 70212bf, the RTL of the routed layout. After freeze
an RTL change needs a reason from a report, a review or a failing test
(doc/design_review.rst).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL,
the testbench with twelve runs, coverage, the constraints for both modes, the
flow from synthesis to GDS with a designed floorplan, power grid, scan chains
and clock trees, the IHP synthesis, and one whole sign-off run. Open items,
each with its figure, are listed in signoff/pending. The main ones:

- Setup at the slow corner missed by 1.29 ns on the routed layout. The ECO on
  it (`make eco`, part of `make signoff`) now runs to GDS, but the nets that it
  routes again take long detours, and setup reads -6.22 ns on 747 endpoints.
- Slew and capacitance fail on 2,005 and 69 pins after the ECO, most of them
  behind the same detoured nets.
- In shift mode rst_core_n reaches the reset pins through the test-mode
  bypass with no minimum input delay, and misses removal and hold.
- 6 nets break the antenna rule after the ECO's repair round.
- The design is about twice the planned 41,000 cells, because G.984.3 restarts
  the keystream at every GEM fragment and seven AES round units are needed for
  back-to-back one-byte fragments (doc/design_review.rst, second round, case 1).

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
