Layout 5: one make signoff from a clean checkout, with two ECO rounds
=====================================================================

Run: ``git clone`` of main at 232e29f into an empty folder, ``build`` linked
to an empty cache folder, HOME unset, then ``make signoff`` (8 threads, the
default), started at 00:37 and ended at 05:16. Before the first ECO round
started, the checkout was brought to bf6154f with ``git pull``, which changes
only ``flow/eco_repair.tcl`` (long routes, useful skew and diode names, see
runs/eco_3.rst). Before the sign-off stage, it was brought to 1eee49d, which
changes only views/ (released from the same layout, below) and
signoff/pending. The Makefile that make had read is the same in all three
commits, and every stage's stamp hashes the content of its inputs, so the
layout is that of bf6154f.

The base stages repeated layouts 3 and 4 to the same databases
(``5_route.odb`` 04825b76..., ``6_final.odb`` 46a6f542...). Both ECO rounds
gave the same databases as ``make eco2`` in the checkout of layout 4 at
bf6154f (runs/eco_3.rst): round 1 ``eco/6_final.odb`` 9aedf837..., round 2
``eco2/6_final.odb`` 6f155867..., the layout that sign-off judged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement, clock tree
     - 4, 1, 27 and 12 min
     - as layout 3
   * - global route, detailed route, antennas, final report and GDS
     - 69 and 5 min
     - as layout 3, 0 violations
   * - sign-off extraction, ECO round 1 repair and route
     - 8, 4 and 49 min
     - 1,804 cells new or changed, 4,270 nets routed again; 18 long routes
       buffered, 15 clock leaf groups given useful skew; antennas 7, 1, 0
       nets over three rounds
   * - sign-off extraction, ECO round 2 repair and route
     - 6, 4 and 30 min
     - 235 cells new or changed, 602 nets routed again; 13 long routes
       buffered (157 diodes taken off); antennas 7, 1, 0 nets
   * - IHP synthesis, extraction, hand-off views
     - 4, 6 and 4 min
     - views equal to the released ones
   * - signoff whole (recorded), IHP checks and own checks beside it
     - 40 min, then 5 min of own checks on the extraction
     - below

The machine was shared with the checkout of layout 4 (make eco2, a sign-off
preview and trial K, runs/eco_3.rst and below) from 00:53 to the end, so
stage times are longer than layout 4's.

Sign-off
--------

``signoff run signoff/longclaw_gtc.toml -j 8 --record`` on the second ECO
round's layout, started by ``scripts/signoff.sh`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - layout 4
     - layout 5
   * - setup, func, ss
     - -0.676 ns, 24 endpoints, TNS -6.01 ns
     - -0.254 ns, 37 endpoints, TNS -3.30 ns
   * - hold, func and shift, every corner
     - met
     - met (worst 0.106 ns)
   * - clock-pin slew at tt
     - met
     - met
   * - slew over 0.75 ns
     - 246 pins at ss, 3 at tt
     - 11 pins at ss, all on ``clknet_1_1_0_clk_core``, worst 0.790 ns
   * - capacitance
     - 2 pins
     - none
   * - antenna
     - 1 net
     - none
   * - released views against the rebuilt ones
     - 0 of 4
     - 4 of 4
   * - LVS
     - pass
     - error: Magic stopped with a segmentation fault at start-up (below)
   * - DRC, RTL comparison, equivalence, gatesim, crossings, IR, grid,
       routing, placement, macros, power, corners, goals
     - pass
     - pass (27 checks; power 168.47 mW, cell area 1.4432e6 um2)

The verdict was SIGNOFF FAIL with 27 checks passing; failed: lvs; open: slack
and electrical, each under its row in signoff/pending. The worst path::

    setup/func/ss_100C_1v60: -0.25391 ns, u_reassembly/hit_open[4]$_DFF_PN0_/Q
      to u_reassembly/u_allocator/free_map[24]$_DFFE_PN1P_/D; 37 of 31218 endpoints miss, by 3.295 ns in all

LVS did not run: ``magic exited with -11`` right after start-up, with
nothing else in its log (the kernel logged a segmentation fault of
magicdnull at address 0). The same layout had passed LVS 12 of 12 in the
preview of runs/eco_3.rst, run with HOME set. ``signoff run --only lvs`` in the
run's checkout crashed again with HOME unset (``build/signoff/lvs_nohome``)
and, with HOME set to an empty folder, gave the result in the next paragraph
(``build/signoff/lvs_home``). scripts/signoff.sh now sets an unset HOME to an
empty folder of the build before it calls the signoff command; that change
has not been through a whole run.

With HOME set, LVS passed 12 of 12 items in 1,057 s (``PASS lvs``), with the
SRAMs as the kit's black boxes. The whole run's verdict stays as it was: lvs
failed in it.

Own checks
----------

Run by scripts/signoff.sh inside the same make signoff (the IHP checks and
the checks that read no extraction beside the whole run, the rest after it):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IHP: lock, design, size, bench, coverage, mutants
     - pass (111,470 cells); gatesim 12 of 13, open on its pending row
   * - IHP: --early on the synthesized netlist
     - pass (sdc, constrained, exceptions; 29,926 endpoints)
   * - scan shift through the eight chains, four-state reset, strobe latency
       on the RTL and the final netlist
     - pass
   * - floorplan and scan targets, placement
     - pass (chains of 1,625 and 1,626 flops)
   * - clock trees at three corners and both modes
     - pass; clk_core at ss 6.002 to 7.393 ns (mean 6.622, skew 1.391 ns
       with SRAM pins), at ff 2.200 to 2.698 ns; clk_cfg at ss 6.111 to
       6.357 ns
   * - known risks at ss and ff
     - pass; half-cycle reads 0.959 ns at ss and 4.022 ns at ff
       (estimates), delineation loop 4.934 ns at ss

``make signoff`` ended with ``OWN CHECKS FAIL: 1 steps``, the sign-off
verdict. The clk_core skew at ss rose from 1.09 to 1.39 ns because the useful
skew delays the clocks of the ks_data and round-key registers on purpose;
setup and hold count it.

A third ECO round, by hand
--------------------------

``flow/eco_repair.tcl`` and ``flow/eco_route.tcl`` at bf6154f were run once
more on this layout and its sign-off extraction (trial K, four threads,
flow variant ecoK), and judged with ``signoff run -j 4 -D variant=ecoK --only
parasitics,slack,electrical,clocks,antenna``. It gave 7 clock leaf groups of
free_map registers useful skew, changed 71 cells and routed 200 nets again;
setup read -0.025 ns on 2 endpoints (TNS -0.037 ns), hold 0.121 ns, clocks
passed, and slew kept the same 11 pins. Its antenna and capacitance checks
failed only on the pending rows that that checkout still had (removed on
main since). A third round is not a make stage yet.
