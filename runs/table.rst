Runs
====

Setup figures are at ss_100C_1v60 and hold at ff_n40C_1v95, in the func mode.
Placement and clock-tree runs use the flow's estimated parasitics, and routed
runs the sign-off extraction. Area is the standard-cell area without taps.
Overflow is counted in gcells after global routing, and DRC after detailed
routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - stand-in top with the eight macros
     - detailed placement
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - stand-in
     - flow bring-up, early sign-off passed
   * - placement 0
     - resize (stopped)
     - none
     - none
     - none
     - not run
     - not run
     - 
     - place_1.rst (scan_en with 12,884 sinks)
   * - placement 1
     - detailed placement
     - -4.004
     - -1142.4
     - +0.084
     - not run
     - not run
     - 1,141,114
     - place_1.rst
   * - placement 2
     - detailed placement
     - -2.135
     - -368.1
     - +0.104
     - not run
     - not run
     - 1,133,891
     - place_2.rst
   * - placement 3
     - detailed placement
     - -1.146
     - -41.3
     - +0.116
     - not run
     - not run
     - 1,136,155
     - place_3.rst
   * - placement 4
     - detailed placement
     - -2.076
     - -161.2
     - +0.106
     - not run
     - not run
     - 1,143,489
     - place_4.rst
   * - placement 5
     - detailed placement
     - -0.652
     - -15.1
     - +0.109
     - not run
     - not run
     - 1,141,559
     - place_5.rst
   * - placement 6 (RTL trial, not taken)
     - detailed placement
     - -1.546
     - -144.6
     - +0.108
     - not run
     - not run
     - not recorded
     - place_6.rst
   * - clock tree 1 (placement 5)
     - clock tree and repair
     - -0.077
     - not recorded
     - +0.150
     - not run
     - not run
     - not recorded
     - cts_1.rst
   * - layout 1 (placement 5, clock tree 1)
     - GDS and sign-off
     - -1.291
     - -242.3
     - passes (shift: -0.224 at ss)
     - 268
     - 0
     - 1,219,691
     - layout_1.rst
   * - ECO trial on layout 1, before the barred cells were set
     - ECO routed, final report stopped (PSM-0069)
     - -0.254 (estimate on the extraction)
     - not recorded
     - not measured
     - not run
     - 0
     - not recorded
     - layout_1.rst
   * - clock trees 2 (placement 5, ea4c358)
     - clock tree with repair
     - -0.039
     - -0.039
     - +0.150
     - not run
     - not run
     - 1,216,534
     - cts_2.rst
   * - scan 1, balanced chains
     - clock tree
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - scan_1.rst
   * - ECO 1 on layout 1 (sign-off extraction)
     - GDS
     - -6.218
     - -1134.0
     - +0.077
     - not measured
     - 0
     - 1,234,325
     - eco_1.rst
   * - placement 7, timing-driven global placement
     - global placement (stopped)
     - not measured
     - not measured
     - not measured
     - not run
     - not run
     - not measured
     - layout_2.rst
   * - layout 2 (RTL 70212bf, flow of ca88f07)
     - GDS and sign-off
     - -0.829
     - -109.3
     - +0.059 (shift met)
     - 323
     - 0
     - 1,359,300
     - layout_2.rst
   * - layout 3 (RTL 42a2545, flow of 4afc6b0)
     - GDS and sign-off
     - -0.983
     - -17.3
     - -0.007 (1 endpoint at ff)
     - 563
     - 0
     - 1,432,100
     - layout_3.rst
   * - ECO 2 trial C on layout 3 (placement estimates under the extraction)
     - GDS
     - -0.561
     - -1.476
     - -0.049 (6 endpoints; -0.114 at ss)
     - not run
     - 0
     - not measured
     - eco_2.rst
   * - ECO 2 trial E on layout 3 (driver isolation)
     - GDS
     - -0.256
     - -0.734
     - -0.052 (6 endpoints; -0.131 at ss)
     - not run
     - 0
     - not measured
     - eco_2.rst
   * - ECO 2 trial G on layout 3 (the ECO of make signoff)
     - GDS
     - -0.676
     - -6.012
     - met
     - not run
     - 0
     - not measured
     - eco_2.rst
   * - layout 4 (make signoff from a clean checkout, 8cc44a9)
     - GDS, ECO and sign-off
     - -0.676
     - -6.012
     - met
     - 563 (base)
     - 0
     - 1,442,370
     - layout_4.rst
   * - ECO 2 trial H, a second round on trial G
     - GDS
     - -0.331
     - -3.321
     - met
     - not run
     - 0
     - not measured
     - eco_2.rst
   * - ECO 3 round 1 (make eco at bf6154f on layout 4's base)
     - GDS
     - -0.250
     - -0.403
     - met (+0.095 at ss)
     - not run
     - 0
     - not measured
     - eco_3.rst
   * - ECO 3 round 2 (make eco2 at bf6154f), sign-off preview
     - GDS and sign-off without record
     - -0.254
     - -3.295
     - met
     - not run
     - 0
     - not measured
     - eco_3.rst
   * - layout 5 (make signoff from a clean checkout, bf6154f)
     - GDS, two ECO rounds and sign-off
     - -0.254
     - -3.295
     - met (+0.106)
     - 563 (base)
     - 0
     - 1,443,170
     - layout_5.rst
   * - ECO 3 trial K, a third round on layout 5
     - GDS
     - -0.025
     - -0.037
     - met (+0.121)
     - not run
     - 0
     - not measured
     - layout_5.rst
   * - ECO 4 trial eco3a (trunk split without a delay stage, margin 0.25 ns)
     - GDS
     - -0.326
     - -8.772
     - met (+0.116)
     - not run
     - 0
     - not measured
     - eco_4.rst
   * - ECO 4 trial eco3b (trunk split with a clkbuf_1, margin 0.25 ns)
     - GDS
     - +0.053
     - 0
     - met (+0.124)
     - not run
     - 0
     - not measured
     - eco_4.rst
   * - ECO 4 trial eco3c (as eco3b, margin 0.1 ns)
     - GDS
     - -0.047
     - -0.071
     - met (+0.110)
     - not run
     - 0
     - not measured
     - eco_4.rst
   * - ECO 4 trial eco3 (round 3 at f0d5677, the released views)
     - GDS
     - +0.055
     - 0
     - met (+0.124)
     - not run
     - 0
     - not measured
     - eco_4.rst
   * - layout 6 (make signoff from a clean checkout, 5ec5e2e), signed off
     - GDS, three ECO rounds and sign-off (SIGNOFF PASS)
     - +0.055
     - 0
     - met (+0.124)
     - 563 (base)
     - 0
     - 1,445,050
     - layout_6.rst
   * - release 1.0 (signoff --release on layout 6, 42baf68)
     - sign-off with the release bars (SIGNOFF PASS)
     - +0.055
     - 0
     - met (+0.124)
     - 563 (base)
     - 0
     - 1,445,050
     - release_1.rst
   * - global route trials on layout 6's clock-tree database, macros 0.5 um lower
     - global route
     - not measured
     - not measured
     - not measured
     - 0 (563 as built)
     - not run
     - 1,445,050
     - route_1.rst
   * - clock-tree stage of the SRAM-gated RTL (53168eb), release 1.1 trial S
     - clock tree and repair
     - -0.011
     - not measured
     - met (+0.150)
     - 553 (global route, macros as in 1.0)
     - not run
     - not measured
     - power_2.rst; power estimate 142.08 mW at the clock tree
   * - clock-tree trials on trial S's placement (dummy loads, leaf buffers)
     - clock tree, no repair
     - -3.138 to -3.043
     - not measured
     - -0.362 to -0.256
     - not run
     - not run
     - not measured
     - power_2.rst; no dummy loads taken
   * - layout 7 (689b063: all levers but the control-unit gates), release 1.1 trial
     - global and detailed route, ECO rounds (see record)
     - -0.493 (base, before the ECO rounds)
     - -3.75
     - met (+0.072)
     - 0
     - 0
     - not measured
     - layout_7.rst; power 125.5 mW (signoff power check on the base layout)
   * - clock-tree stage of main (3ffd1ce, every lever), release 1.1 trial
     - clock tree and repair
     - -0.171
     - not measured
     - met (+0.150)
     - not run
     - not run
     - not measured
     - power_2.rst; power estimate 117.52 mW (fec 124.51, random 125.51)
   * - layout 7, ECO round 1 (own script, 689b063)
     - ECO round 1, routed
     - -0.255
     - -9.71
     - met (+0.128)
     - not run
     - 0
     - not measured
     - layout_7.rst, eco_5.rst
   * - layout 7, ECO round 2 (own script, 689b063)
     - ECO round 2, routed
     - -0.317
     - -12.12
     - met (+0.137)
     - not run
     - 0
     - not measured
     - layout_7.rst, eco_5.rst
   * - trial ecot1: layout 7's round 1, isolation of 20 fF drivers only
     - ECO round 1, routed
     - -0.167
     - -0.26
     - met (+0.128)
     - not run
     - 0
     - not measured
     - eco_5.rst
   * - trial ecot2: round 2 on ecot1
     - ECO round 2, routed
     - -0.143
     - -0.22
     - met (+0.150)
     - not run
     - 0
     - not measured
     - eco_5.rst
   * - trial ecot3b: round 3 on ecot2, useful skew for a gate enable
     - ECO round 3, routed
     - -0.108
     - -0.25
     - met (+0.104)
     - not run
     - 0
     - not measured
     - eco_5.rst
   * - layout 8, base (release 1.1 run, clean clone of main)
     - detailed route and antennas
     - -0.510
     - -7.36
     - -0.064
     - 254
     - 0
     - not measured
     - layout_8.rst; power 116.28 mW (fec 123.31, random 124.33), signoff power check on the base layout
   * - layout 9, repaired RTL (clean clone of main at 5d980a1)
     - placement repair, stopped
     - -8.808 (flow view, scan_en free); -7.83 on the boundary read after repair_design
     - -2187.3 (flow view)
     - not measured
     - not run
     - not run
     - not measured
     - layout_9.rst; 91,038 logic cells, 47.85% at the floorplan
   * - layout 10, two-cycle boundary read (clean clone of main at d321519)
     - global route, stopped
     - -0.354 after the tree (estimates); -6.951 at global route
     - -127.1 after the tree
     - met after the tree (5,069 hold buffers)
     - 30,133
     - not run
     - not measured
     - layout_10.rst; overflow in the boundary table's block of the east strip
   * - layout 11, table on enable flops (clean clone of main at 3ec01d3)
     - detailed route, stopped in its eleventh iteration
     - -0.417 after the tree (estimates); -1.570 at global route
     - -147.5 after the tree
     - met after the tree (3,426 hold buffers)
     - 3,769 tracks (2,572 gcells)
     - 3,720 after ten iterations
     - not measured
     - layout_11.rst; 93,147 logic cells, 48.46% at the floorplan; overflow in the table's block
   * - layout 12, banked table (clean clone of main at cfa948c)
     - global route; detailed route stopped before its first iteration ended
     - -0.418 after the tree (estimates); -2.130 at global route
     - -255.2 after the tree
     - met after the tree (2,478 hold buffers)
     - 2,407 tracks
     - not known
     - not measured
     - layout_12.rst; 91,554 logic cells, 48.48% at the floorplan; no block at the table
   * - trial 5, pin regions 25 um deep (make place of cfa948c's RTL, 4 threads)
     - placement
     - -3.761 (flow report, scan_en free)
     - -2,161.3
     - not measured
     - 0 tracks (global route of 3_place.odb)
     - not run
     - not measured
     - layout_13.rst; pin regions of 60 um gave 3,132
   * - layout 13, page-bounded output queue (clean clone of main at 850d1ca)
     - tree stage (stopped in its repair)
     - -12.60 at global placement (func view); -3.315 in the tree's repair
     - -12,297 at global placement (func view)
     - not measured
     - not run
     - not run
     - not measured
     - layout_13.rst; 101,335 logic cells, 50.80% at the floorplan; allocator and queue spread
   * - trial 6, 94ead6f's RTL, global placement at density 0.50, 0.60 and 0.65
     - global placement
     - -16.81, -4.44, -4.60 (func view)
     - -1,473, -652, -550 (func view)
     - not measured
     - not read, 1,160 and 4,881 tracks (global route of the global placement)
     - not run
     - not measured
     - layout_13.rst; density 0.60 taken
   * - layout 14, density 0.60 (clean clone of main at d5801e2)
     - global route (stopped)
     - -14.15 at global placement (func view); -4.876 after placement repair; -0.582 after the tree
     - -1,768 at global placement (func view); -197.6 after the tree
     - met after the tree (5,909 hold buffers)
     - 138,401 tracks
     - not run
     - not measured
     - layout_14.rst; 101,017 logic cells, 50.71% at the floorplan; density 0.60 not routable
   * - layout 15, density 0.50 (clean clone of main at c55bb80, resumed from its placement)
     - global route (stopped)
     - -8.89 at global placement (func view); -5.610 after placement repair; -0.356 after the tree (17 endpoints)
     - -1,779 at global placement (func view); -129.4 after the tree
     - met after the tree (1,562 hold buffers)
     - 74,742 tracks
     - not run
     - not measured
     - layout_15.rst, layout_16.rst; 100,813 logic cells, 50.72% at the floorplan; the queue's entry clocks across the east strip
   * - trial 7, the queue as a register file (c55bb80's RTL, then 075dc9b's)
     - global placement
     - -2.97 with 075dc9b's RTL (func view)
     - -385 (func view)
     - not measured
     - 359 tracks with 075dc9b's RTL (global route of the global placement; layout 15's: 17,794)
     - not run
     - not measured
     - layout_16.rst; with c55bb80's randomly paired read select the flops' output nets grew to 5,701 mm
   * - layout 16, queue array and grouped read select (clean clone of main at 57762f8)
     - ECO round 1's detailed route; the cache was lost, and the second run below repeats it
     - -2.97 at global placement (func view); -4.882 after placement repair (scan enable); -0.090 after the tree (4 endpoints); -0.766 at global route (flow's view); -0.689 on the routed base (sign-off extraction)
     - -385 at global placement (func view); -101.9 after the tree; -4.641 on the routed base
     - met after the tree (3,921 hold buffers); +0.008 on the routed base
     - 568 tracks
     - routed base: 14 shorts against pool bank 5's abstract (router); signoff drc and routing pass, one antenna net
     - not measured
     - layout_16.rst; 101,182 logic cells, 50.69% at the floorplan
   * - layout 16, second run (clean clone of main at 0e8de28, flow inputs of 57762f8; ECO rounds again with 9a31767)
     - ECO round 1 again (9a31767): route at 52 shorts against the abstracts after 64 iterations, 50 antenna nets; antenna rounds running when the records landed
     - equal to the first run up to round 1's route; -1.350 after the first ECO round 1 (sign-off extraction)
     - -23.03 after the first ECO round 1
     - +0.047 after the first ECO round 1
     - 568 tracks
     - routed base: LVS pass; first round 1: 42 shorts against the abstracts of banks 5 and 3 (router), signoff routing pass, antenna fail on 2 nets
     - not measured
     - layout_16.rst; 418 slew and 3 capacitance violations after the first round 1; 107 of its 6,755 rerouted nets detoured over 300 um (2,850 and 126 with 9a31767)
   * - layout 17 (bfa4157, repair on the global routes; make signoff on a clean checkout of 897f288)
     - sign-off run: SIGNOFF FAIL on slew, setup, port skew, clock-pin slew and power beside the listed rows (runs/layout_18.rst)
     - -0.479 (global routes, after three repair passes); -0.415 at sign-off (40 endpoints)
     - -35.9 (global routes); -5.815 at sign-off
     - +0.043 (global routes); not among the sign-off failures
     - 568 before the repair
     - 314 after 6 iterations; not among the sign-off failures
     - not recorded
     - layout_17.rst, layout_18.rst; power 151.19 mW; port skew clk_core 0.659 ns, clk_cfg 1.152 ns; clock-pin slew 558.8 ps at tt; slew 2.684 ns at ss
   * - layout 18 (67c863a, clock balance mended; cache seeded with layout 17's placement; make signoff of main at cfbfa68)
     - sign-off run: SIGNOFF FAIL on the pending setup row (nothing failed under it) and on the released views (0 of 4), open on slew, clk_core port skew, clock-pin slew, power and size (runs/layout_18.rst)
     - -0.090 after the tree (4 endpoints); -0.529 after the global-route repair (flow's view); -0.373 on the routed base, -0.338, -0.659 after rounds 1 and 2; +0.167 at sign-off
     - -94.8 after the tree; -34.9 after the global-route repair; -1.63 on the routed base; met at sign-off
     - met after the tree (3,187 hold buffers); +0.056 on the routed base, -0.638 after round 1, +0.087 after round 2; +0.026 at sign-off
     - 527 tracks
     - rounds 1, 2, 3: 58, 2, 0 router violations; signoff drc, lvs, antenna and routing pass
     - 1,985,940 (sign-off figure)
     - layout_18.rst; power 150.38 mW; port skew clk_core 0.683 ns, clk_cfg passes; clock-pin slew 735.55 ps at tt (55 pins); slew 34 / 6 / 0 pins at ss / tt / ff, 1.162 ns at ss
