Layout 8: the release 1.1 run from a clean checkout of main
===========================================================

Run: ``git clone`` of main at eb3c2d8 into a fresh folder, ``build`` linked to
an empty cache folder, HOME unset, ``make signoff NUM_CORES=8`` pinned to
eight cores, started at 23:12. It is the release candidate of 1.1: every
lever of runs/power_2.rst, the control-unit gates included. The clone was
brought forward to later commits of main while the run went on, each time
before the stage that its change reads, and each such commit changes only ECO
scripts (the stamps hash the content of each stage's inputs, so the stages
before kept their results):

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - change, and the first stage that reads it
   * - 00:07
     - 642626a
     - isolation only for drivers of 20 fF or more (runs/eco_5.rst); round 1
   * - 01:51
     - 09225e7
     - useful skew for a failing clock-gate enable, round 3 only; round 1
       was running, and rounds 1 and 2 run the same code as before
   * - 02:16
     - de8d5f3
     - after round 1's route stopped with DRT-1231 at 01:56: a second route
       in the same session. Round 1's repair ran again and rebuilt its
       database to the same hash (``eco/6_eco_grt.odb`` 619c20bf...); the
       second route kept 5,967 shorts and spacing errors through 64
       iterations and was stopped at 02:48
   * - 02:51
     - 7e06c98
     - the route stage starts again from the repair's database with the
       named net unrouted (scripts/eco_route_attempts.sh); round 1's route

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 23:12 to 23:17
     -
   * - placement
     - 23:17 to 23:42
     - repair ended at -4.17 ns on its estimates
   * - clock tree and repair
     - to 00:03 (21 min)
     - setup -0.171 ns on the estimates (``u_fec/u_count``), as the 4-thread
       tree of the same RTL in runs/power_2.rst; 1,708 hold buffers
   * - global route
     - to 00:10
     - 254 gcells over capacity (met3 97, met4 153; layout 7: 0)
   * - detailed route and antennas
     - to 01:28
     - 0 violations after 40 min; antennas 72, 2, 1 and 1 nets over the
       rounds, one left for the ECO rounds
   * - sign-off extraction of the base layout
     - to 01:40
     - setup -0.510 ns, TNS -7.36 ns on 34 endpoints (18 ``ks_data``, 7
       round-unit ``inverted``, 6 ``locator_value_1``, 3 ``round_key``);
       hold -0.064 ns at ff on 10 endpoints (``u_regs`` Alloc-ID entry 5);
       950 slew and 2 capacitance pins on the ECO's count
   * - ECO round 1
     - 01:41 to 03:28
     - 17 clock nets split (37 driver copies), 57 drivers isolated, 10
       useful-skew groups, estimate +0.090 ns; its route stopped twice with
       DRT-1231 (above); from 02:51 the first attempt stopped again at the
       same pin, and the second, with ``net25957`` unrouted, routed with 0
       violations and cleared 32 antenna nets in one round
   * - sign-off extraction of round 1
     - to 03:35
     - setup -0.139 ns, TNS -0.32 ns on 4 endpoints, all the FEC solver's
       operand selects from the queued syndromes (``u_syndrome/syn_data`` to
       ``u_kes/a_select`` and ``b_select``, through the zero-syndrome test
       and the next state); hold -0.214 ns at ff (a keystream ring entry's
       scan input); 483 slew and 5 capacitance pins on the ECO's count,
       the worst 3.65 ns behind a hold buffer of round 1 in ``u_regs``
   * - ECO round 2
     - 03:36 to 04:12
     - 2 clock nets split, 4 drivers isolated, 2 useful-skew groups;
       estimate +0.105 ns, hold +0.150 ns, 88 slew and 1 capacitance pins
       left on its estimates; routed on the first attempt, antennas 12 and 1
       nets
   * - sign-off extraction of round 2
     - to 04:20
     - **setup met, +0.100 ns at ss** (``u_stream/tail_bytes``), hold met in
       both modes at every corner (worst +0.136 ns at ff); 139 slew pins
       left (the ECO's count and an OpenSTA check on the same extraction
       agree), the worst 1.61 ns in the stream reader and 1.46 ns on a
       keystream ring entry's gated clock
   * - ECO round 3
     - from 04:20
     - 1 clock trunk split, 2 drivers isolated, no useful skew; estimate
       +0.111 ns, hold +0.150 ns, and **80 slew pins left on its own
       estimates** (release 1.0's round 3: 0); its layout is the one that
       the release signs off

Of round 2's 139 slew pins, 79 are antenna diodes on the same nets; of the
other 60, most lie in the keystream ring's gated clock trees: the clock
pins of ring entry 5's flops at 0.84 to 0.87 ns at ss, the copies that round
1's clock splits made of the entry clocks' first buffers (entries 3 and 8,
0.76 to 0.86 ns at their inputs, behind a first buffer that now drives them
all), entry 9's gate output at 1.46 ns, and three ring gates' enables at 0.80
to 1.05 ns. The rest are a hold buffer of round 1 in ``u_regs`` (1.22 ns),
wire buffers of the stream reader (up to 1.61 ns), the clock trunk that
round 3 splits, and ``scan_out[3]``. A clock pin at 0.86 ns at ss is far
over the 150 ps limit at tt, so the clocks check would fail on this layout
unless round 3 mends those trees, which its own estimates do not show.

Power
-----

``signoff run signoff/longclaw_gtc.toml -D variant=base --only power -j 6``
on the routed base layout, beside the run on the other seven cores: **116.28
mW** for the workload, every pin annotated, within the 145 mW goal (release
1.0: 168.58 mW). ``python3 scripts/power_split.py`` splits it as follows.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.0, layout 6
     - layout 7, base
     - layout 8, base
   * - SRAM macros, Liberty part
     - 30.38
     - 3.57
     - 3.57
   * - SRAM macros, the limits' 6 mW each
     - 48.00
     - 48.00
     - 48.00
   * - clock-tree buffers
     - 34.00
     - 25.03
     - 20.92
   * - clock gates
     - 0.10
     - 0.17
     - 0.25
   * - flops
     - 31.23
     - 24.77
     - 19.01
   * - repair buffers
     - 14.00
     - 13.13
     - 13.54
   * - other logic
     - 10.88
     - 10.84
     - 10.99
   * - total
     - 168.58
     - 125.50
     - 116.28

The same check on the locked fec and random runs
(``signoff/longclaw_gtc_power.toml -D variant=base -D run=fec``, ``run=random``,
three threads each) read 123.31 mW and 124.33 mW (release 1.0: 175.36 and
176.12 mW). The ECO rounds change a few thousand cells and will move the figure by
little; the release's own figure is the one that its sign-off run reports.

Round 3's layout
----------------

``signoff run signoff/longclaw_gtc.toml -D variant=eco3 --only parasitics -j 7``
on round 3's layout (04:55 to 05:02, beside the run), its timing files read,
and an OpenSTA check of slew and capacitance on the same extraction
(``report_check_types -max_slew -max_capacitance -violators`` at ss with the
func SDC): setup **-0.017 ns** at ss on one endpoint (``g_unit[2].u_round``
``inverted[77]``, within the round unit), hold met in both modes at every
corner (worst +0.143 ns at ff), and 82 slew pins, 43 of them not antenna
diodes. This layout, the one that the release would sign off, therefore
misses setup by 0.017 ns and the slew limit, and the whole sign-off run
could not pass on it; round 2 had met setup by +0.100 ns, so round 3's
changes to the clock trunk and its slew repairs cost the round unit its
margin. It is not a release.

Where the run stood
-------------------

This record was written after round 3 had routed. The timing figures above are from
the sign-off command's extraction runs that the Makefile makes between the
rounds (``--only parasitics``, whose timing files were read here); they are
not a sign-off verdict. Layout 7's rounds had ended at -0.255 and -0.317 ns
with the script before 642626a (runs/eco_5.rst); layout 8's reached -0.139,
+0.100 and -0.017 ns. The IHP synthesis, the hand-off views, the whole
sign-off run with the project's own checks and ``signoff run --release`` had
not run when the work on it stopped. The stages are stamped by the content of
their inputs, so ``make signoff`` in a clone of the same commit with ``build``
linked to the same cache folder continues from the last stage that
finished; a clone with an empty ``build`` runs all of it again.
