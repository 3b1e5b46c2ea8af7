ECO 5: driver isolation only where the wire is the load
========================================================

Runs: layout 7's routed base layout (``base/6_final.odb``, a detached
checkout of 689b063, runs/layout_7.rst) and its sign-off extraction
(``build/signoff/base_parasitics``). Each trial ran ``flow/eco_repair.tcl``
and ``flow/eco_route.tcl`` as the Makefile's ECO stages do, but at seven
threads on seven cores beside the release run, under a flow variant of its
own (``ecot1`` on the base layout with ECO_ROUND=1, ``ecot2`` on ecot1 with
ECO_ROUND=2, ``ecot3`` on ecot2 with ECO_ROUND=3), then the flow's final
report, and was judged with ``signoff run signoff/longclaw_gtc.toml
-D variant=<trial> --only parasitics``, whose timing files give the figures
below (setup at ss_100C_1v60, hold at ff_n40C_1v95, func mode). Layout 7's
own rounds (``eco``, ``eco2``, eight threads) ran with the script of
689b063.

Cause
-----

Layout 7's rounds did not converge: setup -0.493 ns on the base layout,
-0.255 ns after round 1 and -0.317 ns after round 2, 117 of the 118 failing
endpoints after round 2 in the FEC solver's ``scaled`` and ``slot_omega``
registers, all from the operand selects ``a_select``. The solver's paths
met by +0.141 ns on the base layout. Their worst path after round 2 (OpenSTA
on the extraction) runs through ``u_fec/u_kes/_3894_``, an a222oi_1 of the
operand mux, whose output drove 5.8 fF (one buf_1 of the base flow's wire
repair) at 0.553 ns of slew. Round 1's driver isolation takes any logic cell
within 0.3 ns of failing whose output slew exceeds 0.55 ns and puts a buf_12
beside it; here the slow stage was the a222oi_1's own, so the buffer only
added one (0.72 ns extracted, sized to bufbuf_16 by the timing repair), and
round 2 isolated the same pin again in front of it. From the a222oi_1's
input to the nand2_4 behind the wire buffers the path took 1.51 ns on the
base layout and 2.35 ns after round 1, and rounds 1 and 2 then spent 11 and
33 useful-skew groups on the solver's leaves. The solver's clock gate enable,
named in layout 7's record as a suspect, was not on these paths: its slack
was +2.54 ns after round 2.

The isolation now requires a net of at least 20 fF at the driver (the
keystream's mux4_4 outputs, for which the step was written, drive 90 to
220 fF). The second search also keyed its finds by the database's name, in
which generate-block brackets are escaped, so two keystream round-unit
outputs found by both searches were isolated twice in the same round; it now
keys them by the timer's name (commit 642626a, after trial ecot1).

Trials
------

.. list-table::
   :header-rows: 1

   * - round
     - layout 7's rounds (689b063)
     - trials with the 20 fF rule
   * - base layout
     - -0.493 ns, TNS -3.75 ns, 24 endpoints, hold +0.072 ns
     - the same layout
   * - round 1
     - 43 drivers isolated, 24 useful-skew groups (11 in the solver);
       estimate +0.044 ns; extraction -0.255 ns, TNS -9.71 ns, 78 endpoints,
       hold +0.128 ns, 34 slew pins
     - ecot1: 40 drivers isolated, 13 useful-skew groups (none in the
       solver); estimate +0.044 ns; extraction -0.167 ns, TNS -0.26 ns, 2
       endpoints (a pool bank's read gate enable, one ``ks_data`` bit), the
       solver met; hold +0.128 ns; 119 slew pins, most of them antenna
       diodes of one scan output net at 0.78 ns and the clock trunk that
       round 3 splits
   * - round 2
     - 6 drivers isolated, 33 useful-skew groups (all in the solver);
       estimate +0.103 ns; extraction -0.317 ns, TNS -12.12 ns, 118
       endpoints, hold +0.137 ns, 40 slew pins
     - ecot2: 3 drivers isolated, no useful skew; estimate +0.102 ns;
       extraction -0.143 ns, TNS -0.22 ns, 2 endpoints (the same two),
       hold +0.150 ns, 8 slew pins (the clock trunk and one scan output)
   * - round 3
     - stopped before routing (runs/layout_7.rst)
     - ecot3 (the script of 642626a): 1 driver isolated, no useful skew; the
       repair reached +0.201 ns, and the round ended at +0.004 ns on its
       estimates; stopped during routing for ecot3b. ecot3b (09225e7, the
       gate step below): the read gate's clock delayed by two clock buffers;
       extraction -0.108 ns, TNS -0.25 ns, 7 endpoints, all ``ks_data``
       bits from the keystream's round unit 1; hold +0.104 ns; 1 slew pin
       (``scan_out[3]``, 0.78 ns)

The read gate of pool bank 0 failed in every round (-0.157, -0.167, -0.143
ns): its enable leaves the stream reader 2.2 mm away and passes 30 wire
buffers of the base flow's repair (about 0.21 ns each), and the gate, which
sits beside the SRAM pin, is clocked 2.4 ns before the reader's register. The
timing repair improved its estimate in each round, and the extraction did not
follow. The useful-skew step had passed it over, since a gate's clock pin
launches no path. From round 3 on, a failing clock-gate enable now counts the
room of the clock pins behind the gate (here the SRAM's read clock, whose
read paths keep 2.33 ns), and gets the same chain of clock buffers in front
of its clock pin (commit 09225e7). In ecot3b the gate no longer fails.

What is left on layout 7
------------------------

ecot3b still fails by 0.108 ns on the keystream's output word. Its worst path
is launched by round unit 1, whose clock comes through the clock trunk that
round 3 splits (``clkbuf_1_1_0_clk_core``, 0.82 ns of slew before the split):
the split moved one of its four buffers to a copy, the clkbuf_1 delay stage in
front of both drivers left the remaining driver at 0.58 ns of slew into
385 fF, and the leaf buffer behind it (``clkbuf_leaf_1_clk_core``) switches
in 1.08 ns, so the launch came later than the round's estimate. The trunk
split and its delay stage were written for release 1.0's layout 6, where the
same net was lighter; a lighter split for such a trunk (two buffers to the
copy) was not tried. Layout 7 is a trial of an older commit, and the release
is built from main by a clean ``make signoff``, whose own rounds run on its
own layout; this record judges the ECO's rules, not that layout.
