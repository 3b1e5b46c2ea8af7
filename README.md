# Longclaw-GTC

Longclaw-GTC is the GPON GTC downstream deframer of an ONU SoC. It takes the
recovered 32-bit SerDes word at 77.76 MHz, finds the 125 us frame, descrambles
it, checks BIP-8, corrects it with RS(255,239), parses the PCBd, delineates GEM
frames with HEC correction, decrypts unicast payload with AES-128 in counter
mode, reassembles fragments in a 12 KB page pool and hands complete GEM frames
to the PON MAC hub on AXI4-Stream. It is one flat block on sky130hd with eight
SRAM macros, and the same RTL is synthesized for IHP SG13G2 as a reference.

<img src="runs/routed.png" alt="routed layout" width="260">

**Release 1.0: signed off (layout 6, commit 5ec5e2e; release run at 42baf68,
runs/release_1.rst).** Layout 6 (runs/layout_6.rst) was built by one `make
signoff` from a clean checkout: the RTL after freeze (42a2545) through the
flow of layout 3, then three ECO rounds, each on the sign-off extraction of the
layout before it (runs/eco_3.rst, runs/eco_4.rst). Its whole sign-off run, in
both modes at three corners, gave SIGNOFF PASS, and the project's own checks
and the IHP reference checks passed inside the same run. `signoff run
--release` on the same layout then passed with nothing open (31 checks, the
figures equal to the record). Its synthesis has 81,919 logic cells against
the specification's ceiling of 82,000, which the limits hold again
(runs/repair_1.rst). Release 1.0 builds from its commit, 29d26e0.

Release 1.0's RTL has four faults that deliver wrong data or lose data, all
shown at the ports (doc/design_review.rst, rows 16 to 19): a PSync that slips
within the rx word of a terminal miss is not taken, so a traffic frame is
lost; tails of user frames whose first fragment the block never saw leave as
frames; completed frames hold the 16 contexts while a long frame leaves, so
short frames are dropped with `gem_tready` high; and a rejected fragment
leaves a hole in, or joins an old part to, a frame on its Port-ID.

**Main: the repaired RTL, routed but not signed off.** Main mends the
four faults (runs/repair_1.rst): the frame sync takes the PSync found in the
window of a terminal miss, every Port-ID has a boundary bit so that no
Port-ID delivers a frame it did not see begin, completed frames wait in an
output queue with an entry for each of the pool's 192 pages and hold only
their pages (runs/repair_2.rst), and rejected fragments reach the reassembly
and drop their Port-ID's open frame. At 075dc9b the testbench (17 cases in 12
runs) and mutants pass at both levels, and coverage on sky130 (figures in the
table below). The repairs take main to 101,182 logic cells against the
ceiling of 82,000 (120,799 against 115,000 on IHP), and in the fixed outline
to 50.69% utilization at the floorplan against 45%. Both misses stand in signoff/pending, so main cannot
be signed off as it stands.

No layout of main is signed off. Layout 18 (runs/layout_18.rst), `make
signoff` of main at cfbfa68 (the flow of 67c863a, three ECO rounds), is
main's latest layout at sign-off. Its whole sign-off run meets setup (+0.167
ns) and hold (+0.026 ns), and passes drc, lvs, antenna, routing, equivalence,
gatesim, crossings and the rest, but misses beside the size rows: slew at 34
pins at ss and 6 at tt (worst 1.162 ns, the inputs of the clk_core leaf
buffers on one trunk net), clk_core port skew (0.683 ns against 0.5),
clock-pin slew at tt (735.55 ps against 150, 55 pins of a few reassembly
context leaves), the power goal (150.38 mW against 145), and the released
views, which are release 1.0's. Each stands in signoff/pending with that run's
figure; the pending rows were set to that run's failures and checked by
`signoff --only rebuilt` on its build, but the whole run was not repeated
with them. The slew and clock-slew misses come from routes: signals route on
met1 to met4, which the SRAM banks' obstructions cover, and each ECO round's
incremental route places the nets it changes where the channels between the
banks have room left, some of them far longer than their pins' box; nothing
repairs slew after the third round's route. Layouts 9 to 18 and what stopped
each are in runs/table.rst. A whole run takes longer than one working session
(layout 18: base layout 2 h 26 min from the clock tree, ECO rounds 2 h 24 min,
59 min and 56 min, sign-off run 1 h 2 min), so a run resumes from its cache,
whose stage hashes follow content and the checkout's path.

**Release 1.1 (power): deferred.** Its goal, at most 145 mW on the workload,
stays in signoff/longclaw_gtc.toml, and main keeps every power lever
(runs/power_2.rst): the memory ports' clocks gated by their selects, 79 clock
gates over registers that load rarely, a zero-syndrome skip in the FEC, a
clock tree without dummy loads, a shorter free-page search and macros aligned
for global routing (runs/route_1.rst). Layout 8 (runs/layout_8.rst), one
`make signoff` of main before the repair, met setup and hold after its second
ECO round, but its third round missed setup by 0.017 ns and kept 82 slew pins,
most in the keystream ring's gated clock trees, so it was not released.

| power on the bench run | release 1.0 (layout 6 at 29d26e0, signoff power check) | layout 7 at 689b063, routed base (signoff power check) | layout 8, main before the repair, routed base (signoff power check) |
|---|---|---|---|
| workload | 168.58 mW | 125.50 mW | 116.28 mW |
| fec | 175.36 mW | 132.75 mW | 123.31 mW |
| random | 176.12 mW | 133.76 mW | 124.33 mW |

The 1.0 figures are signoff's power check on layout 6 (runs/power_1.rst).
Layout 7 is a trial of every lever but the control-unit gates, and layout 8
the release run of main with every lever, each measured by the same check on
its routed layout before the ECO rounds (runs/layout_7.rst,
runs/layout_8.rst). These runs used the testbench and cases of release 1.0,
before the repair changed the cases. Every figure that includes the SRAMs
rests on their typical-only Liberty views, and the SRAM clock saving (about
27 mW) rests on that view's clock-pin power, so it is an estimate. The
workload has no symbol errors, so the zero-syndrome skip saves more there
than on the fec run.

## Targets and results

Release 1.0's layout figures are from the whole sign-off run of layout 6
(runs/layout_6.rst, recorded in runs/signoff.csv), and main's from sign-off's
RTL checks on a clean clone of main at 075dc9b (runs/layout_16.rst), unless the
row names another run. Main's layout figures are those of layout 18's `make
signoff` (cfbfa68, whole sign-off run of 30 December, runs/layout_18.rst).

| target | specification | release 1.0 | main | run |
|---|---|---|---|---|
| line rate, workload run | at least 2.488 Gbps | 2.4883 Gbps | 2.4883 Gbps (bench) | layout 6 sign-off; runs/repair_1.rst |
| testbench on the RTL, the synthesized and the final netlist | all pass | bench 16 of 16, gatesim 24 of 24 (both netlists, random starts and all ones) | bench 16 of 16, gatesim 24 of 24 on layout 18 | layout 6 and layout 18 sign-off |
| testbench on the IHP synthesized netlist | all pass | 12 of 12, from random starts and all ones | not run: the IHP gatesim item stands in signoff/pending (synthesis only, no final netlist); the IHP checks passed as far as they ran, in layout 18's signoff script | layout 6 run, IHP checks |
| line and branch coverage | 90% | 99.9% of lines, 99.6% of branches | 99.9% of lines, 99.6% of branches | layout 6 sign-off; runs/repair_2.rst |
| mutants | 26 of 30, 14 of 20 in control | pass, 27 of 30 and 18 of 20 | pass, 27 of 30 and 18 of 20 at both levels; the five survivors cannot change an output (runs/bench.rst) | layout 6 sign-off; runs/repair_2.rst |
| logic cells, sky130 (buffers and ties aside) | about 41,000 planned; at most 82,000 | 81,919 (88,159 with buffers and ties), met | **missed**: 101,182 at 57762f8 (108,748 with buffers and ties; 100,813 at c55bb80, 91,554 at cfa948c), in signoff/pending | signoff --only size on layout 16's synthesis; runs/layout_16.rst |
| logic cells, IHP | at most 115,000 | not read at 1.0's commit | **missed**: 120,799 at 075dc9b (137,122 with buffers and ties; 120,063 at c55bb80, 104,693 before the page-bounded queue), in signoff/pending | make ihp-synth and signoff --only size, runs/layout_16.rst |
| die area | at most 6.93e6 um2 | 6.8587e6 um2 (2073.68 x 3307.52 um, fixed at the freeze) | same outline | layout 6 sign-off |
| utilization at the floorplan, (cells + macros) / core | 45% | 45.21% | **missed**: 50.69% at 57762f8, in signoff/pending | scripts/check_floorplan.tcl on layout 6 and on layout 16's floorplan |
| setup, func, ss_100C_1v60 | 0 or better | met, +0.055 ns (layout 5: -0.254 ns on 37 endpoints) | met, +0.167 ns (layout 17: -0.415 ns) | layout 6 and layout 18 sign-off |
| hold, func and shift, every corner | 0 or better | met, worst 0.124 ns | met, worst 0.026 ns | layout 6 and layout 18 sign-off |
| removal and hold of the resets, shift | 0 or better | met | met (slack check) | layout 6 and layout 18 sign-off |
| clock-pin slew at tt | at most 150 ps | met, worst 131.2 ps | **missed**: 735.55 ps, 55 pins, in signoff/pending | layout 6 and layout 18 sign-off |
| port registers' clock arrival, every corner | within 2% of the period or 300 ps of the mean (3% or 500 ps with macros) | met | **missed** at ss for clk_core: 0.683 ns (limit 0.5), 2 of 306 registers, in signoff/pending; clk_cfg met | layout 18 sign-off |
| slew and capacitance | Liberty and 0.75 ns | met (layout 5: 11 slew pins on one clock-tree net) | **missed**: slew 1.162 ns at ss, 34 pins at ss and 6 at tt, in signoff/pending; capacitance met | layout 6 and layout 18 sign-off |
| antenna | no violation | met | met | layout 6 and layout 18 sign-off |
| RTL against netlist from a random start | equal | pass | pass | layout 6 and layout 18 sign-off |
| equivalence, final against synthesized netlist | proved | pass | pass (6 of 6) | layout 6 and layout 18 sign-off |
| clock-domain crossings | listed schemes | pass | pass | layout 6 and layout 18 sign-off |
| routing, DRC, LVS, IR drop, power grid, placement, macros | clean | pass; IR drop 0.171% on VDD, 0.154% on VSS (estimates) | pass | layout 6 and layout 18 sign-off |
| released views against the rebuilt ones | equal | 4 of 4 | **missed**: 0 of 4, views/ hold release 1.0's views, in signoff/pending | layout 6 and layout 18 sign-off |
| power, workload | at most 145 mW (release 1.1 goal) | 168.58 mW (estimate, typical-only SRAM views) | **missed**: 150.38 mW (estimate), in signoff/pending | layout 6 and layout 18 sign-off |
| frame strobe latency | at most 4 cycles, constant | 3 cycles at every bit offset and sync state, on the RTL and the final netlist | 3 cycles on the RTL and on layout 18's final netlist (224 strobes, offsets 0 to 31, 0 errors) | scripts/strobe_latency.sh in layout 18's signoff script |
| no control output unknown after reset | four-state simulation | passes on the RTL as elaborated by Yosys | passes (layout 18's signoff script, cfbfa68) | scripts/fourstate_reset.sh |
| scan chains | 8, balanced within 10% | 8 chains of 1,625 or 1,626 flops, chain 7 into clk_cfg through one lock-up latch | the floorplan check with scan required passes on layout 18; chain lengths not read | runs/layout_6.rst; layout 18's own checks |
| scan shift through every chain, both clocks at 50 ns | all chains | pass on layout 6 | pass on layout 18 (8 chains, 200 bits each) | scripts/scan_shift.sh in layout 18's signoff script |
| half-cycle SRAM reads | positive slack | 0.958 ns at ss, 4.022 ns at ff (estimates) | 1.424 ns at ss, 4.201 ns at ff on layout 18 (estimates) | scripts/known_risks.tcl on layout 6 and in layout 18's signoff script |
| CI | about 20 minutes | 17 minutes on 4 threads at 5ec5e2e and 24 minutes at 7747217, both with the machine busy with layout and sign-off runs | pass at 9a31767, about 48 minutes on 3 cores beside a layout run (empty HOME, clean clone); later commits change only records | .ci/run |

Figures that rest on the SRAMs' typical-only Liberty views (with a 10% derate)
are estimates.

## RTL freeze

The RTL was frozen at commit 70212bf, the RTL of layouts 1 and 2. Four changes
followed, each with a report line as its reason (doc/design_review.rst): the
keystream's key SubWord, the reassembly's output queue decodes, and two
changes for the RTL comparison (response and keep bits, packed FEC arrays).

## What is closed and what is open

Closed: the specification and interface, the reference model, the full RTL
with the repair of four faults, the testbench, coverage, the constraints for
both modes, the flow from synthesis to GDS with a fixed outline, power grid,
balanced scan chains and clock trees to a budget, three ECO rounds on the
routed layout, the hand-off views, the IHP synthesis, and whole sign-off runs
of six layouts, the last three from one `make signoff` on a clean checkout;
layout 6 is signed off as release 1.0. signoff/pending holds nine rows: the
IHP reference is synthesis only, so it has no final netlist for gatesim; main
has 101,182 logic cells against 82,000, and 120,799 on IHP against 115,000;
main starts at 50.69% utilization against 45% in the fixed outline; views/
hold release 1.0's views, not those of main's layout; and four rows carry
layout 18's sign-off misses (slew, clk_core port skew, clock-pin slew,
power).

Open: the layout of the repaired RTL and its sign-off. Layout 18 reached the
sign-off run and missed the items above (runs/layout_18.rst). What is traced
of their causes: signals route on met1 to met4, which the SRAM banks'
obstructions cover, so every net between the channels of the pool's bank
array goes round a bank through channels that the base layout already fills
(global route overflow 527); each ECO round's repair meets timing and slew on
its estimates, and its incremental route then puts the changed nets where room
is left, some far longer than their pins' box (round 1: 77 of 2,476 nets more
than 300 um over it). The worst slew pins sit on one clk_core trunk net whose
driver stands about 500 um west of and up to 1,080 um north of its eight leaf
buffers; the worst clock pins on a context leaf that round 1's route took
over about 500 by 360 um for five registers within 200 um; the reassembly
contexts' registers lie spread over about 600 by 600 um, so their gated
clocks' leaves are long before any route. Nothing repairs the nets that the
third ECO round routes again. The clk_core port skew at a queue entry passes
on the base layout (0.354 ns) and fails only after the ECO rounds (0.683
ns); that and the power are not traced. A whole run takes longer than a
working session, so a run is resumed from its cache.
Layout 7's ECO rounds did not converge (-0.255 ns after round 1, -0.317 ns
after round 2): the rounds had isolated a weak a222oi_1 of the FEC solver
behind a buffer twice, which put 0.84 ns on the solver's paths, and a pool
bank's read gate, whose enable crosses 2.2 mm through 30 wire buffers, failed
in every round. The ECO now isolates only drivers of 20 fF or more, gives
useful skew to a failing clock-gate enable from round 3 on, and starts a
route that stops with DRT-1231 again from the repair's database
(runs/eco_5.rst); on layout 7 the rounds then reached -0.167, -0.143 and
-0.108 ns, and on layout 8 -0.139 and +0.100 ns after rounds 1 and 2.

Seen and left alone:

- The Makefile's stage hashes list each input by its absolute path, so a
  clone at another path reruns every stage from synthesis even where every
  input is equal (layout 18's cache was seeded by rewriting the paths in a
  copy of the stamps; runs/layout_18.rst).
- After the core reset and after every loss, each Port-ID throws away what
  it carries up to and including its first last fragment, because the block
  cannot tell whether that fragment begins a frame. This is the cost of never
  delivering a tail, and every older case lost frames to it.
- A 12,288-byte frame fills every page, so a frame that starts within about
  22 cycles of its completion is dropped for pages.
- The output queue is 6,528 flops, and with it the block is large for its
  fixed outline: at 0.60 the global route overflowed by 138,401 (layout 14),
  and at 0.50 the queue's entry clocks overflowed it by 74,742 (layout 15)
  until the queue was placed as a register file (layout 16). Chaining queued
  frames through the link of each frame's last page would save the head page
  of every entry (1,536 flops); it was not tried.
- The page allocator's 192 links sit behind 12 gated clocks in the same way
  as the queue's entries did, and took 1.7% of the east strip's met3 and
  met4 on layout 15; they are left to the placer.
- The queue's entry flops stay in gem_frame_queue. Moved into the group
  module behind a port, they took the next pending word under Verilator
  in the cycle it was loaded (runs/layout_16.rst); the cause in the
  simulator's scheduling was not traced further.
- A single bit error on Ident bit 31 of an FEC-off frame makes codeword 0
  uncorrectable, so the raw indication (1) is taken and parity is removed from
  a frame that has none. A fragment then crosses a removed 16-byte block and
  leaves with a hole and foreign bytes before the delineation fails. The FEC
  decision rule of the specification causes it; it was not changed.
- Inside an uncorrectable codeword, a GEM header with several errors can be
  corrected to a wrong PTI bit with its PLI and Port-ID intact, so a first
  fragment leaves as a frame and its last fragment later leaves as another.
  Headers are not judged against the codeword's result.
- Four mutants of the drawn 30 survived on main at 2e28663, and the draw
  passed at exactly 26 of 30 at both levels; at d321519 three survive and
  both levels pass at 27 of 30. Three cannot change any output:
  a HEC decoder mutant forces bit 0 in `product >= 32` and a solver mutant
  inverts `round[2]` in `round >= 8`, and each comparison reads only the top
  bit; the delineator's `slot_valid` stuck at 1 in its hunt term acts only in
  a cycle without a valid word, where no lane fits (none of 17 cases has such
  a cycle with a lane that fits, by a monitor in a scratch copy). The fourth,
  a PLOAM FIFO bit that no message set, is caught since the pcbd case pads its
  messages with 0xFF (b2eb3d9).
  At 57ba055 the same three survive the main draw, and the control draw
  passes 18 of 20 with two survivors, both with a reason in runs/bench.rst:
  `u_keystream.ks_error` never reset differs only in the first cycle of the
  internal core reset, when its readers are themselves in reset, and
  `index[1]` of the Chien and Forney pass cleared on a flush is reloaded by
  the next frame start before any use. A case with a keystream error timed
  onto the edge at which the core reset asserts was written and run: it
  fails on a hand-made form of the first mutant (the reset branch removed)
  that `reset_core` already catches, and passes on the mutant that the check
  draws, so it was not added.
- Three unit benches fail to build, as they did before the repair:
  tb/unit/front's PCBd parser and PLOAM FIFO benches and tb/unit/gem's
  Port-ID table bench do not drive `scan_en`, and their run scripts do not
  list the clock-gate wrapper (tb/unit/front/run.sh: 4 passed, 2 failed;
  tb/unit/gem/run.sh: 5 passed, 2 failed).
- The testbench's runs take about 70 to 106 s together on sky130 and 56 to
  75 s on IHP (sign-off's RTL checks at d5801e2 and c55bb80, the machine busy), against the 40 s that signoff asks
  for, which slows gate-level simulation and mutants.
- The latencies in the specification were read at the ports before the
  repair (runs/repair_1.rst). The frame latency now adds the reassembly's
  input stage (one cycle, checked by its unit bench). The output queue of
  runs/repair_2.rst sends a frame that completes into an empty queue to the
  head registers at once, so its first beat keeps the same cycle by design;
  neither latency was read at the ports again on main.
- Release 1.0 passes setup at ss by 0.055 ns, on the page allocator's
  free-page search (free_map to free_map). Main searches one-hot instead
  (16 to 8 cells on that path); on layout 7 the base layout's extraction read
  -0.493 ns before the ECO rounds, against -0.983 ns for release 1.0's base.
- Release 1.0's base flow left 563 gcells over capacity at global routing,
  along the macro top edges. Main places those edges 0.3 um above a 6.9 um
  gcell line, and layout 7's global route ended with none (runs/route_1.rst).
- The ECO's estimates of the nets that it changes read 0.13 to 0.35 ns
  optimistic against the extraction; the third round repairs to a 0.25 ns
  setup margin and checks slew on the global routes to cover it.
- clk_core skew at ss is 1.48 ns with the SRAM pins in release 1.0, because
  the ECO's useful skew delays the clocks of chosen registers on purpose;
  setup and hold count it.
- The FEC unit bench (tb/unit/fec/run.sh) reports its Icarus elaboration step
  as failing, because Icarus 13 cannot elaborate the solver's packed arrays;
  the four-state check elaborates the RTL with Yosys for that reason.
- On layout 8 the FEC solver's operand selects, reached from the queued
  syndromes through the zero-syndrome test (an OR over 128 bits) and the
  next state, were the only setup misses after ECO round 1 (-0.139 ns); round
  2 met them. A syndrome-zero flag registered with the queued set, whose own
  paths keep 3.6 ns, would take the OR off those paths; it is not in the RTL.
- The detailed router stopped an ECO route with DRT-1231 on a pin of a cell
  that the repair had not touched (layout 8, round 1, twice at the same pin);
  the stage now starts again with that net unrouted, and routed on the next
  attempt. Routing again inside the same session after the error left 5,967
  shorts, so that is not done.
- Layout 8's global route left 254 gcells over capacity on met3 and met4,
  where layout 7's left none with the same macro placement; its detailed
  route ended with no violation.
- signoff help closing still says a top edge 0.8 um above 6.9 um routed; with
  this router 0.3 um gave zero global-route overflow on layout 7 and 0.8 left
  563 (runs/route_1.rst).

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
placement, and `make final` through GDS and three ECO rounds on the routed
layout (flow variants eco, eco2 and eco3; eco3 is the layout that is signed off;
scripts/eco_route_attempts.sh runs each round's route),
with the routed picture and the congestion map. `make handoff` writes the hand-off views into build/handoff
(GDS, abstract, timing models at three corners, netlist, SPEF and a
stand-alone SDC for each mode, see doc/integration.rst), and `make
ihp-summary` writes the figures of runs/ihp.rst. `make signoff` builds every
level from the checkout and the hand-off views, runs `signoff` on the block
(whole, recorded) and on the IHP netlist, and then the project's
own checks (scripts/signoff.sh): scan shift, four-state reset, strobe latency,
floorplan, pins and utilization, placement, and the clock-tree report at every
corner and mode. `tb/run.sh` runs the testbench alone. `signoff run
signoff/longclaw_gtc_power.toml -D run=fec --only power` gives signoff's power
figure on another run of the bench, and `bash scripts/power_estimate.sh DB
[run]` is the project's own estimate on a database from the clock tree on
(runs/power_estimate.rst). `build/` is a working
folder; it may be a link to a cache folder.

The project needs these tools on the machine: the `signoff` command, which is
the project's sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, and the sky130A and ihp-sg13g2
kits. `.ci/run` installs Debian's packages that are missing and runs
`make check`.
