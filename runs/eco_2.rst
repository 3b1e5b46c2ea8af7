ECO 2: repair of layout 3 on its extraction
============================================

Runs: ``flow/eco_repair.tcl`` and ``flow/eco_route.tcl`` by hand on copies of
layout 3's ``6_final.odb`` (runs/layout_3.rst) and the sign-off extraction of
it, four threads, each trial in a flow variant of its own (ecoA to ecoG).
Routed trials were judged with ``signoff run signoff/longclaw_gtc.toml -j 4
-D variant=ecoX --only parasitics,slack,electrical,clocks,antenna``. The
script of trial G is the one in commit 8cc44a9, which ``make signoff`` runs.

Layout 3 missed setup by 0.983 ns on 51 endpoints, hold by 7 ps on one, and
it had 432 pins over the slew limit, one SRAM output over its capacitance
limit and 22 clock pins over 150 ps at tt. The ECO of runs/eco_1.rst had
made layout 1 worse, so we first looked at why.

Causes found
------------

- With only the extraction read, the resizer estimated every net that it
  changed as a wire of no load (``EST-0027``) and every buffering move failed
  (``RSZ-0075``, about 1,000 times in trial A). Its estimate after repair was
  therefore optimistic, and it could only size cells. Placement estimates are
  now made first and the extraction is read over them, so that changed nets
  are estimated from their Steiner trees with the fitted wire RC.
- Buffer removal merges two routed nets, which stops the incremental global
  router (``GRT-0703``). It is left out.
- The worst paths run through the keystream's output select, where mux4_4
  cells drive 90 to 220 fF of wire and take 1.8 to 2.3 ns at ss. Even with
  buffering available, repair_timing did not buffer their outputs. The ECO
  now puts a buf_12 beside such a driver (driver isolation, three rounds).
- The clock pins over 150 ps at tt sit on 12 leaf and gated nets whose 5 to 17
  sinks are spread over 250 to 600 um, each driven by a clkbuf_16. The ratio
  of tt to ss slew on these pins is 0.62 in the extraction, so nets with a
  sink over 0.21 ns at ss are split into groups of at most 250 um, each with
  a copy of the driver on the same input net (39 copies).
- The copies load the parent nets of the gated reassembly tree, which the
  extraction had without them. Trial C's routed layout then missed hold on
  scan paths into ``u_reassembly/u_stream`` by 0.114 ns at ss. The changed
  nets are now estimated again after the splits, and the hold margin is
  0.15 ns, as after the tree.
- Slew misses that remain after repair_design are driven by cells at their
  largest size (``u_reassembly/_6154_``, a nor4_4 at 1.31 ns), by the
  ``test_mode`` port or by an SRAM output (``dout1[5]`` of bank 5).
  repair_design leaves these alone, so each such net gets a buf_12 beside its
  driver pin.

Raising the global router's capacity for the incremental route (trial B,
adjustments of 0.3, 0.2, 0 and 0 on met1 to met4) changed no guide, so the
adjustments stay as in the base flow. About 50 of the 1,400 to 4,600 rerouted
nets have guides more than 300 um beyond their pins' box. The worst of them
join pins above and below a pool bank, so the detour is the way round the
macro.

Trials
------

Estimates are the ECO's own figures after repair (extraction on unchanged
nets, placement estimates on changed ones), with its 0.1 ns setup margin not
included. Routed figures are the sign-off command's at ss.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - estimate, setup / hold (ns)
     - routed setup (ns)
     - routed hold, ss (ns)
     - slew pins, ss
     - clock pins over 150 ps, tt
   * - layout 3
     - none
     - -0.983 / -0.007
     - -0.983, 51 endpoints
     - met (ff -0.007)
     - 432
     - 22
   * - A
     - extraction only, clock splits
     - -0.544 / +0.053
     - not routed
     - not routed
     - not routed
     - not routed
   * - C
     - placement estimates under the extraction
     - -0.624 / +0.051
     - -0.561, 14 endpoints
     - -0.114, 4 endpoints
     - 237
     - 0
   * - E
     - driver isolation, two rounds
     - -0.224 / +0.051
     - -0.256, 8 endpoints
     - -0.131, 4 endpoints
     - 233
     - 0
   * - G
     - slew isolation, three rounds, changed nets estimated again, hold
       margin 0.15 ns
     - -0.007 / +0.150
     - -0.676, 24 endpoints
     - met
     - 246
     - 0

Trial C routed 1,569 nets again, trial G 4,623 (292 hold buffers among its
2,005 new or changed cells). The routed setup came within 0.07 ns of the
estimate in trials C and E, but 0.67 ns below it in trial G. Its worst path
shows why: ``rebuffer32273``, a buf_2 that repair_timing put on the keystream
round unit's output, drives 92 fF at a slew of 0.71 ns in the extraction, and
the second mux4_4 of the select (``_3394_``, 1.61 ns) was not isolated, since
its output slew of 0.28 ns is under the isolation's threshold. The more cells
the ECO changes, the more of its estimates stand on placement parasitics and
on the new routes. Detailed routing of trial G began with 14,132 violations and
reached none after seven iterations. Its antenna round added 18 diodes and
left one net (``net7960``, a met1 ratio of 610 against 400), which is why
flow/eco_route.tcl now runs up to three rounds.

Trial G also left 246 slew pins (the worst a reassembly context register's
input at 1.83 ns) and two capacitance pins, one of them a hold buffer
(``hold32499``, 123.8 against 100.7 fF). Its hold figures are met at every
corner.

Second round
------------

Trial H ran the same script again on trial G's routed layout and the sign-off
extraction of it (``-D variant=ecoG --only parasitics``), by hand. With the
extraction now covering G's changes, it split no clock net, isolated 9
drivers, added 26 repair and 45 hold buffers and routed 878 nets again
(estimate -0.001 ns). Routed and extracted, setup improved from -0.676 to
-0.331 ns (22 endpoints, TNS -3.32 ns), capacitance and antennas passed,
hold stayed met and slew fell only from 246 to 231 pins (worst 1.03 ns at two
antenna diodes). A second round is therefore worth having in ``make
signoff``, but it is not there yet, and the slew misses need their own cause.

Not checked
-----------

- On the trials, only parasitics, slack, electrical, clocks and antenna were
  run. The whole sign-off of the same script is the run of
  runs/layout_4.rst.
- Trials D and F repeated C and E with one change each and were not routed.
- Trial H ran flow/eco_route.tcl with up to three antenna rounds (one was
  needed); layout 4 ran it with one.
