Layout 6: one make signoff from a clean checkout, with three ECO rounds
=======================================================================

Run: ``git clone`` of main at 3a144b8 into an empty folder, ``build`` linked
to an empty cache folder, HOME unset, then ``make signoff`` (8 threads, the
default), started at 06:23 and ended at 11:14. The Makefile of 3a144b8 has
the third ECO round as a stage (flow variant eco3). The checkout was brought
to f0d5677 with ``git pull`` at 07:51, during the base flow's detailed route
and before the first ECO round started; that commit changes only
``flow/eco_repair.tcl`` (round 3's trunk split, setup margin and slew on
global routes, runs/eco_4.rst). It was brought to 5ec5e2e at 08:15, 35 s
after the first ECO round had started; that commit changes only views/
(released from the same layout, below) and signoff/pending, which only the
sign-off stage reads. Every stage's stamp hashes the content of its inputs,
and make read the same Makefile in all three commits, so the layout is that
of 5ec5e2e.

The base stages repeated layouts 3 to 5 to the same databases
(``5_route.odb`` 04825b76...). The first two ECO rounds gave the same
databases as in layout 5 (``eco/6_final.odb`` 9aedf837..., ``eco2/6_final.odb``
6f155867...), which shows that round 3's new steps leave rounds 1 and 2 alone. The
third round gave ``eco3/6_final.odb`` d002e13f..., the database of trial eco3
(runs/eco_4.rst) from which views/ were released.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement, clock tree
     - 4, 1, 24 and 11 min
     - as layouts 3 to 5
   * - global route, detailed route, antennas, final report and GDS
     - 62 and 4 min
     - as layouts 3 to 5, 0 violations
   * - sign-off extraction, ECO round 1 repair and route
     - 6, 4 and 38 min
     - as layout 5: 1,804 cells new or changed, 4,270 nets routed again;
       18 long routes buffered, 15 clock leaf groups given useful skew;
       antennas 7, 1, 0 nets over three rounds
   * - sign-off extraction, ECO round 2 repair and route
     - 6, 4 and 28 min
     - as layout 5: 235 cells new or changed, 602 nets routed again; 13
       long routes buffered (157 diodes taken off); antennas 7, 1, 0 nets
   * - sign-off extraction, ECO round 3 repair and route
     - 6, 5 and 18 min
     - 609 cells new or changed, 1,532 nets routed again; one clock trunk
       split with its clkbuf_1, 7 clock leaf groups given useful skew, 3
       drivers sized up for their routed slew; 0 violations, no antenna net
   * - IHP synthesis, extraction, hand-off views
     - 5, 7 and 3 min
     - views equal to the released ones
   * - signoff whole (recorded), IHP checks and own checks beside it
     - 46 min (10:21 to 11:07), then 7 min of own checks on the extraction
     - below

The machine was shared with the checkout of layout 4 (trials eco3a to eco3,
their sign-off runs, a whole sign-off preview of eco3 and CI) until 08:55;
the run was held to eight cores of its own.

Sign-off
--------

``signoff run signoff/longclaw_gtc.toml -j 8 --record`` on the third ECO
round's layout, started by ``scripts/signoff.sh`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - layout 5
     - layout 6
   * - setup, func, ss
     - -0.254 ns, 37 endpoints, TNS -3.30 ns
     - met, +0.055 ns (``free_map[158]`` to ``free_map[29]``)
   * - hold, func and shift, every corner
     - met (worst 0.106 ns)
     - met (worst 0.124 ns)
   * - clock-pin slew at tt
     - met
     - met (worst 131.2 ps at ``u_keystream/request_key[18]``)
   * - port registers against their clock's mean, ss, func
     - met
     - clk_core 0.440 ns (limit 0.5), clk_cfg 0.119 ns (limit 0.772)
   * - slew over 0.75 ns
     - 11 pins at ss, all on ``clknet_1_1_0_clk_core``
     - none
   * - capacitance, antenna
     - none
     - none
   * - released views against the rebuilt ones
     - 4 of 4
     - 4 of 4
   * - LVS
     - error: Magic stopped at start-up with HOME unset
     - pass, 12 of 12 (HOME set by scripts/signoff.sh)
   * - DRC, RTL comparison, equivalence, gatesim, crossings, IR, grid,
       routing, placement, macros, power, corners, sdc, goals
     - pass
     - pass (power 168.58 mW at tt, IR drop 0.171% on VDD and 0.154% on
       VSS, cell area 1.4451e6 um2, all estimates where the SRAMs count)

The verdict was ``SIGNOFF PASS longclaw_gtc: 30 passed; not applicable:
frozen, levels, faults, record``; the run wrote its figures to
runs/signoff.csv (record is not compared in a run that records).

Own checks
----------

Run by scripts/signoff.sh inside the same make signoff (the IHP checks and
the checks that read no extraction beside the whole run, the rest after it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IHP: lock, design, size, bench, coverage, mutants
     - pass; gatesim 12 of 13, open on its pending row (synthesis only)
   * - IHP: --early on the synthesized netlist
     - pass (sdc, constrained, exceptions; 29,926 endpoints)
   * - scan shift through the eight chains, four-state reset, strobe latency
       on the RTL and the final netlist
     - pass (latency 3 cycles at every offset and sync state)
   * - floorplan and scan targets, placement
     - pass (45.21%; chains of 1,625 flops and one of 1,626, chain 7 into
       clk_cfg through one lock-up latch)
   * - clock trees at three corners and both modes
     - pass; clk_core at ss 6.007 to 7.487 ns (mean 6.656, skew 1.481 ns
       with SRAM pins), at ff 2.247 to 2.718 ns; clk_cfg at ss 6.111 to
       6.358 ns
   * - known risks at ss and ff
     - pass; half-cycle reads 0.958 ns at ss and 4.022 ns at ff
       (estimates), delineation loop 4.934 ns at ss

``make signoff`` ended with ``OWN CHECKS PASS``. The skew of clk_core at ss
rose from 1.39 ns (layout 5) to 1.48 ns: round 3's useful skew delays seven
more groups of registers on purpose, and setup and hold count it.
