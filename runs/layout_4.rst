Layout 4: one make signoff from a clean checkout, with the ECO
===============================================================

Run: ``git clone`` of main at 3064b0d into an empty folder, ``build`` linked
to an empty cache folder, HOME empty, then ``make signoff`` (8 threads, the
default). Before the ECO stage started, the checkout was brought to 8cc44a9
with ``git pull``, which changes only ``flow/eco_repair.tcl`` (the script of
trial G in runs/eco_2.rst) and runs/bench.rst. The Makefile that make had read
is the same in both commits. Every stage's stamp hashes the content of its
inputs, so the results are those of a run of 8cc44a9.

The base stages repeated layout 3 exactly: synthesis gave the same netlist,
and detailed routing went through the same violation counts (51,139 in the
first iteration, 0 after the fourteenth). The ECO then ran on the sign-off
extraction of that layout, as runs/eco_2.rst describes, and sign-off judged
the ECO's layout (flow variant eco).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement, clock tree
     - 4, 0.3, 25 and 11 min
     - as layout 3
   * - global route, detailed route and antenna rounds
     - 7 and 62 min
     - as layout 3, 0 violations
   * - final report and GDS of the routed layout
     - 5 min
     - variant base
   * - sign-off extraction of the routed layout
     - 8 min
     - read by the ECO
   * - ECO repair
     - 8 min
     - 12 clock nets split (39 driver copies), 15 nets and 67 drivers
       isolated, 63 repair and 292 hold buffers, 2,005 cells new or changed;
       estimate -0.007 ns setup, +0.150 ns hold
   * - ECO route, antennas and fill
     - 29 min
     - 4,623 nets routed again, 14,132 violations to 0 in seven iterations;
       one antenna round, 18 diodes
   * - final report and GDS of the ECO
     - 4 min
     - variant eco, judged by sign-off

Sign-off
--------

``signoff run signoff/longclaw_gtc.toml -j 8 --record`` on the ECO's layout,
started by ``scripts/signoff.sh`` inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - layout 3
     - layout 4
   * - setup, func, ss
     - -0.983 ns, 51 endpoints, TNS -17.3 ns
     - -0.676 ns, 24 endpoints, TNS -6.01 ns
   * - hold, func and shift, every corner
     - -0.007 ns on 1 endpoint at ff
     - met
   * - clock-pin slew at tt
     - 22 pins, 272.5 ps
     - met
   * - slew over 0.75 ns
     - 432 pins at ss, 86 at tt
     - 246 pins at ss, 3 at tt
   * - capacitance, ss
     - 1 pin
     - 2 pins (``hold32499/X`` 123.8 against 100.7 fF, ``u_reassembly/_6198_/Y``)
   * - antenna
     - none
     - 1 net (``net7960``, met1, 610 against 400)
   * - released views against the rebuilt ones
     - 4 of 4
     - 0 of 4 (the committed views were layout 3's)
   * - RTL comparison, equivalence, gatesim, crossings, LVS, IR, grid, routing,
       placement, macros, power, corners, goals
     - pass
     - pass (25 checks; power 168.33 mW, cell area 1.4424e6 um2)
   * - DRC
     - pass
     - pass

The worst setup path is the same kind as in layout 3, from a round unit's
state through the keystream's output select into ``ks_data``::

    setup/func/ss_100C_1v60: -0.67603 ns, u_keystream/g_unit[3].u_round/inverted[44]$_DFF_P_/Q
      to u_keystream/ks_data[4]$_DFF_P_/D; 24 of 31218 endpoints miss, by 6.012 ns in all

On it, a repair buffer of the ECO (``rebuffer32273``, buf_2) drives 92 fF at
0.71 ns of slew, and the second mux4_4 of the select takes 1.61 ns; the ECO's
estimate of the same layout was -0.007 ns (runs/eco_2.rst). The rebuilt
check failed because views/ still held the views of layout 3. They were
released again from this run's hand-off build (the copy that ``make
release-views`` makes), and ``signoff run signoff/longclaw_gtc.toml --only
rebuilt`` then passed 4 of 4 (``build/so_rebuilt``).

The verdict was SIGNOFF FAIL with 25 checks passing; failed: antenna, slack,
clocks and rebuilt; open: electrical. Clocks and slack also failed on two
pending rows of layout 3 with nothing left under them (clock-pin slew and
hold), which are now removed.

Own checks
----------

``scripts/signoff.sh`` runs the project's checks one after another once the
sign-off command ends. To have their figures in this record, the same
commands were also run by hand beside it, on the same layout and extraction
(``build/own_par`` in the run's checkout):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - pass, chains of 1,625 or 1,626 flops, chain 7 through one lock-up latch
   * - four-state reset, strobe latency on the RTL
     - pass
   * - floorplan and placed checks
     - pass, utilization 45.21%
   * - clock trees, three corners and two modes
     - pass; clk_core insertion 6.00 to 7.10 ns at ss (skew 1.09 ns), 3.36 to
       3.96 ns at tt, 2.21 to 2.62 ns at ff
   * - half-cycle SRAM reads (estimates)
     - 0.959 ns at ss, 4.021 ns at ff
   * - delineation loop
     - 4.934 ns at ss

The floorplan check failed in its first form, both by hand and inside ``make
signoff``, because it looked for the floorplan database beside the checked
one and the ECO's variant has none. scripts/signoff.sh now names the base
variant's floorplan, and the check passed with it by hand.

``make signoff`` itself then ran the same checks in scripts/signoff.sh and
ended with ``OWN CHECKS FAIL: 2 steps`` (exit 1): the sign-off verdict above
and the floorplan check. Every other step passed, including the IHP checks
(``--only lock,design,bench,coverage,mutants,gatesim,size``: 6 passed, gatesim
open on its pending row; ``--early`` on the IHP netlist passed) and the strobe
latency on the ECO's final netlist.

Not checked
-----------

- The ECO as committed after this run (three antenna rounds) has not run in a
  whole ``make signoff``.
- The hand-off views were released from this run; ``make signoff`` has not
  been run again at the commit that holds them.
