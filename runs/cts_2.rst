Clock trees 2: SRAM branches, stray sinks and a balance to the register mean
============================================================================

Runs: trials with ``flow/cts_trial.tcl`` on placement 5 (``3_place.odb`` of
layout 1, tree only, no repair, placement parasitics), then ``do-cts`` with the
repair of ``flow/post_cts.tcl`` at commit c992c21 (before) and ea4c358
(after), both on the same placed database, 1 to 3 threads. Clock figures come
from ``scripts/clock_tree_report.tcl`` on each ``4_cts.odb`` with placement
parasitics; clock-pin slew at tt is the largest slew over every register,
clock-gate and SRAM clock pin at tt_025C_1v80 in the same session.

The trees of layout 1 (runs/layout_1.rst) had three faults, seen again in
trial t1 on the same placement:

- Each SRAM clock pin got one clkbuf_8 beside the pin, fed from the net above
  the nearest register leaf. That leaf was up to 1.8 mm away for the pool's
  west column, so six SRAM buffers hung on one net over 1.5 mm, with 1.075 ns
  of slew at ss on the extracted layout. The SRAM clock pins were the earliest
  and latest sinks of clk_core (1.35 ns of skew).
- The balance padded every group up to the latest one. The latest were the
  reassembly context gates, whose branches started 420 um from their
  registers, so every other group and the whole clk_cfg tree got chains to
  reach them (138 buffers in the trial).
- ``u_fec/write_pointer[0]`` sat on an inner net of the register tree, one
  that also drives six leaf buffers over 670 um, with 387 ps of slew at tt.

The trees are now built to the budget in the specification's clock
paragraph. The changes, all in ``flow/clock_tree.tcl``:

- Each SRAM clock pin gets a chain of clkbuf_16, one beside the tap and one
  every 600 um on to the pin. The tap is the register-tree buffer whose
  arrival plus 0.42 ns a stage comes closest to 0.6 ns before the register
  mean, and ``::clock_balance`` then pads each SRAM pin to 0.3 ns before the
  mean. Chains of clkbuf_8 every 350 um (0.40 ns a stage) could not reach
  bank 0 in time, and taps aimed at the lead itself put the SRAM pins from
  0.6 ns early to 1.1 ns late.
- Register clock pins on inner nets of the tree are moved to the output of
  the nearest buffer on that net (58 pins).
- The balance target is the clk_core free registers' mean, and a group later
  than that is left late. Each round runs detailed placement before it
  measures: the buffers of the clk_cfg chain stack where they are
  inserted, and spreading them afterwards had left clk_cfg 0.41 ns behind
  its balance.

The post-CTS hook keeps its order, with one new line (``::clock_stray_sinks``
before the port buffers).

Before and after
----------------

``do-cts`` on placement 5. Setup and hold are the resizer's own figures, setup
at ss and hold over both corners, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - c992c21 (before)
     - ea4c358 (after)
   * - clk_core insertion at ss, min / mean / max (ns)
     - 5.204 / 5.861 / 6.408
     - 5.414 / 5.643 / 6.016
   * - clk_core skew with SRAM pins, ss / tt / ff (ns)
     - 1.204 / 0.765 / 0.554
     - 0.602 / 0.347 / 0.255
   * - clk_cfg insertion at ss, min / mean / max (ns)
     - 5.689 / 6.162 / 6.372
     - 5.515 / 5.652 / 5.875
   * - clk_cfg skew, ss / tt / ff (ns)
     - 0.683 / 0.403 / 0.276
     - 0.360 / 0.226 / 0.158
   * - clk_core insertion at tt and ff, mean (ns)
     - 3.385, 2.328
     - 3.274, 2.256
   * - clk_cfg insertion at tt and ff, mean (ns)
     - 3.452, 2.337
     - 3.173, 2.153
   * - earliest and latest clk_core sink at ss
     - port table clk0, pool bank 0 clk1
     - keystream registers at both ends
   * - clock pins above 150 ps at tt, worst
     - 2, 447 ps (``u_fec/write_pointer[0]``)
     - 2, 152 ps (``u_reassembly/pool_write``)
   * - setup WNS / TNS before repair (ns)
     - -1.410 / -104.3 (323 endpoints)
     - -1.328 / -87.4 (276 endpoints)
   * - setup WNS after repair (ns)
     - -0.077 (3 endpoints)
     - -0.039 (1 endpoint)
   * - hold after repair, buffers added
     - +0.150, 1,618
     - +0.150, 1,588
   * - standard-cell area without taps (um2)
     - 1,214,979
     - 1,216,534

Against the budget (``::clock_group_means`` at the end of trial g3, the same
flow as ea4c358, ss):

- clk_core free registers 5.367 ns, within the 5.5 ns budget.
- clk_cfg 5.383 ns, 0.016 ns from clk_core (budget 0.1 ns).
- Clock-gate branches 5.229 to 5.586 ns, so 0.14 ns below to 0.22 ns above the
  free mean. The earliest is 0.04 ns outside the budget, left there by the
  placement of the last round.
- SRAM clock pins 4.937 to 5.075 ns, 0.29 to 0.43 ns before the mean, so one
  pin is 0.03 ns outside the budget.

Trials
------

Trials on the same placed database, medians of the registers' latency at ss
from the trial's own report, and its setup and hold before repair. Trial t1 is
the flow of c992c21.

.. list-table::
   :header-rows: 1

   * - trial
     - clk_core / clk_cfg median (ns)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - tt clock pins above 150 ps
   * - t1: c992c21
     - 5.483 / 5.710
     - -1.554 / -117.6
     - -0.112
     - 2 (447 ps)
   * - u2: as t1, plus a clkbuf_16 trunk every 400 um from each port buffer
       and the clock gates moved to their registers
     - 6.813 / 7.163
     - -1.367 / -101.3
     - -0.356
     - not measured
   * - w2: no insertion delay, clock gates re-tapped from the register tree
     - 4.202 / 4.175
     - -2.239 / -234.2
     - -1.257
     - not measured
   * - f2: no sink clustering, SRAM branches, target at the free mean
     - 4.867 / 5.095
     - -1.228 / -79.4
     - -0.136
     - 287 (279 ps)
   * - g1: as f2 with sink clustering
     - 5.411 / 5.785
     - -1.339 / -96.4
     - -0.163
     - not measured
   * - g3: g1, stray sinks moved, balance on legal placement
     - 5.337 / 5.352
     - -1.334 / -85.6
     - -0.216
     - 2 (152 ps)

The trunk made things worse: at ss a clkbuf_16 stage costs 0.35 to 0.42 ns
whatever its load, and the port buffer drove the same 1.6 mm faster alone.
Re-tapping the clock gates from the register tree, so that the tree builder's
1.1 ns of insertion delay could go, put the free registers at 4.1 ns but left
the gate branches up to 2 ns late, since no tap near the root sits early
enough for a branch of 1.0 to 1.5 ns below the gate. Without sink clustering
the register tree is 0.5 ns earlier and setup better, but 287 clock pins
break the 150 ps limit at tt, so the flow keeps the tree builder's clustering.
Moving the clock gates to the centre of their registers before the tree
changed nothing measurable and was dropped.

Not done
--------

- The tree pin ``clkbuf_0_clk_core/A``, the root of the tree builder's
  clock-gate tree, has 0.865 ns of slew at ss (0.841 ns before), over the
  SDC's 0.75 ns. It sits at the end of the port buffer's wire to the two tree
  roots, and a repeater there would make the gate branches later still.
- Two clock pins remain just above 150 ps at tt (152 ps worst).
- The latency budget is met only with placement parasitics; the extracted
  layout 1 read 0.45 ns later than its trial. No routed layout or sign-off
  run has this tree yet.
- Hold before repair got worse (-0.216 ns in g3 against -0.112 ns), because
  the late clock-gate branches are no longer padded over. The repair needed
  30 fewer hold buffers all the same.
- The SRAM figures rest on the typical-only SRAM model and are estimates.
