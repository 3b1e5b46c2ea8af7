Layout 7: a release 1.1 trial through routing and the first ECO round
=====================================================================

Run: ``make final`` (8 threads) in a detached checkout of 689b063, ``build``
linked to an empty cache folder, started at 19:42. That commit holds every
release 1.1 lever except the control-unit clock gates (PLOAM FIFO, PLOAMd
words, error counters, Alloc-ID entries and key words), which landed after it
(3ffd1ce). It is a trial, not a sign-off run: the release still needs one
``make signoff`` from a clean checkout of the release commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, placement
     - 4, 1 and 28 min
     - SRAM top edges 0.3 um above a 6.9 um line; placement repair ended at
       -3.964 ns on its estimates, as release 1.0's placement did
   * - clock tree and repair
     - 11 min
     - 15 SRAM port gates moved beside their pins, their pins 0.78 to 1.10 ns
       ahead of the register mean before the balance (161 buffers); no dummy
       loads; setup -0.062 ns on 2 endpoints (``ks_data``), hold +0.150 ns
   * - global route and antennas
     - 6 min
     - **0 gcells over capacity** on every layer (release 1.0: 563); setup
       -1.191 ns on global-route estimates
   * - detailed route and antennas
     - 58 min
     - 0 violations; antennas 58, 9 and 1 nets over three rounds, 0 left
   * - sign-off extraction of the base layout, ECO round 1
     - from 21:32
     - setup -0.493 ns (TNS -3.75 ns), hold +0.072 ns before repair; 536
       slew and 2 capacitance pins (release 1.0's base: -0.983 ns, TNS
       -17.3 ns)

The global-route congestion map (runs/layout_7_congestion.png, made by
flow/congestion_map.tcl from ``5_1_grt.odb``) shows no gcell over capacity,
where release 1.0's (runs/congestion.png) had them along every macro top
edge. runs/layout_7_routed.png is the routed base layout, drawn by
flow/picture_routed.py from its GDS.

Power
-----

``signoff run signoff/longclaw_gtc.toml -D variant=base --only power -j 4``
on the routed base layout, before the ECO rounds, passed with
``power_mw=125.5``, every pin annotated. ``python3 scripts/power_split.py``
splits it as follows (release 1.0 from runs/power_1.rst).

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.0, layout 6
     - layout 7, base
   * - SRAM macros, Liberty part
     - 30.38
     - 3.57
   * - SRAM macros, the limits' 6 mW each
     - 48.00
     - 48.00
   * - clock-tree buffers
     - 34.00
     - 25.03
   * - clock gates
     - 0.10
     - 0.17
   * - flops
     - 31.23
     - 24.77
   * - repair buffers
     - 14.00
     - 13.13
   * - other logic
     - 10.88
     - 10.84
   * - total
     - 168.58
     - 125.50

The same figure on the locked fec and random runs
(``signoff/longclaw_gtc_power.toml -D run=fec``, ``-D run=random``) is
132.75 mW and 133.76 mW (release 1.0: 175.36 and 176.12 mW). The ECO rounds change a few hundred cells and
will move these figures by little. With the control-unit gates that this
trial lacks (3ffd1ce) the estimate at the clock tree goes from 126.79 to
117.52 mW, 5.0 mW of it in the top-level clock tree above those registers
(runs/power_2.rst).

Sign-off preview of the base layout
-----------------------------------

``signoff run signoff/longclaw_gtc.toml -D variant=base -j 6`` on the routed
base layout, before any ECO round, beside the ECO's own run. It is a preview:
the layout that the release signs off is the third ECO round's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, crossings, coverage, mutants
     - pass (mutants on 689b063's RTL)
   * - gatesim
     - pass, 24 of 24 (synthesized and final netlists, with the gated SRAM
       clocks)
   * - equiv, rtl
     - pass
   * - antenna, placement, grid, macros, routing, LVS, IR drop
     - pass
   * - parasitics, corners, sdc, constrained, exceptions, power
     - pass (power 125.5 mW)
   * - slack
     - setup at ss -0.493 ns on 24 of 30,993 endpoints, all in
       ``u_fec/u_count`` (``new_slot_select`` to ``locator_value_1``); hold
       met
   * - electrical
     - 536 slew pins and 2 capacitance pins at ss, the worst 1.907 ns on a
       wire buffer of the FEC count pass
   * - clocks
     - one clock pin at 248.6 ps at tt (limit 150), in a round unit's gated
       leaf (``g_unit[5].u_round/round_key[38]``)
   * - drc
     - pass
   * - goals
     - pass, 3 of 3 (line rate, die area, power_mw at most 145 mW)
   * - rebuilt
     - error: no hand-off views were built for this layout
   * - record
     - fail against release 1.0's recorded figures (power 125.5 against
       168.58 mW, setup, wire length), as a new layout must until it is
       recorded

The verdict was SIGNOFF FAIL with 26 checks passing; failed: slack, clocks,
electrical, rebuilt, record.

The project's own checks on the same extraction, with the scripts of
689b063: the clock-tree report at ss in func passes (clk_core 12,332 sinks
with 15 SRAM clock pins, insertion 6.015 to 7.939 ns, mean 6.624 ns; clk_cfg
mean 6.361 ns), the known risks pass with the half-cycle SRAM reads at a worst
setup slack of 2.074 ns at ss (release 1.0: 0.958 ns) and the delineation loop
at 4.068 ns, and the floorplan check passes (chains of 1,626 to 1,627 flops).

ECO rounds
----------

Round 1 ran on the base layout's extraction: 24 long routes buffered, 43
drivers isolated, 2 clock leaf nets split and 24 leaf groups given useful
skew. Its own layout, extracted for round 2, read setup -0.255 ns (TNS
-9.71 ns), hold +0.128 ns and 34 slew pins at ss (release 1.0's round 1:
-0.250 ns, TNS -0.40 ns, 215 slew pins).

Round 2 left setup at -0.317 ns (TNS -12.12 ns), hold +0.137 ns and 40 slew
pins at ss in its own extraction, so the rounds did not converge as they did
on release 1.0 (round 2 there: -0.254 ns, TNS -3.30 ns). The worst endpoints
moved into the FEC solver: round 2 began at the enable of a pool bank's read
gate (``g_bank[0].u_bank/u_read_gate``) on its estimates and round 3 at
``u_fec/u_kes/delta``, and round 3 delays the clocks of several
``u_fec/u_kes`` leaf groups by 0.55 to 0.62 ns. This record first named the
solver's gate enable, which carries the zero-syndrome test, as the likely
cause; the paths of round 2's extraction show otherwise (runs/eco_5.rst): that
enable kept +2.54 ns, and the failing paths run from the operand selects
through an a222oi_1 that rounds 1 and 2 had each given an isolation buffer,
which added 0.84 ns to them. The ECO's isolation rule was changed for it
(642626a).

What did not run
----------------

Round 3 was stopped with the session that ran it, before its routing, so the
layout that make final signs off was never built or judged; layout 7 stays a
trial. The IHP reference of main (3ffd1ce)
was synthesized in another checkout: 109,670 cells (signoff's
``synth_cells``) against the 216,000 ceiling, bench 16 of 16, gatesim 12 of 13
with its pending row.
