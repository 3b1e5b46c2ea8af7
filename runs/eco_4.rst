ECO 4: a third ECO round, the clock trunk and slew on global routes
=====================================================================

Runs: the second ECO round's layout of layout 5 (``eco2/6_final.odb``
6f155867..., runs/layout_5.rst), rebuilt to the same hash in the checkout of
layout 4, and its sign-off extraction (the same content as
``build/signoff/eco2_parasitics`` of ``make eco3``, which differs only in the
``*DATE`` line). Each trial ran ``flow/eco_repair.tcl`` and
``flow/eco_route.tcl`` with ECO_ROUND=3, eight threads, and the flow's final
report and GDS, as the ``eco3`` stage of the Makefile does; it was judged with
``signoff run signoff/longclaw_gtc.toml -j 4 -D variant=<trial> --only
parasitics,slack,electrical,clocks,antenna`` (trial eco3c without clocks and
antenna). The checkout still held the pending rows of layout 5, so a check
under which nothing fails any more shows as failed on its row; the figures
below are those of the checks.

Causes
------

- Slew: after round 2 the only slew misses were 11 pins of
  ``clknet_1_1_0_clk_core`` (0.790 ns against 0.75 at ss): its clkbuf_16
  drives four clkbuf_16 inputs and six antenna diodes over 474 fF of wire,
  one of the buffers (``clkbuf_leaf_9_clk_core``) 1.27 mm away to the west.
  The ECO's clock splits act only on nets with register clock pins, so this
  trunk net was left. Round 3 gives such a net (a clock net that drives only
  buffers, one input over 0.70 ns) a copy of its driver beside it; the
  buffers are parted in two by the partition whose larger box, driver
  included, is smallest, and the diodes go with the nearest buffer.
- Insertion: the lighter loads make both drivers faster. Estimated, every
  buffer behind the net switched 0.42 to 0.50 ns earlier (trial eco3a, where
  28 leaf groups of useful skew and 909 changed cells followed). A clkbuf_1
  in front of both drivers gives that delay back: estimated, three of the
  four buffers behind the net then switch within 0.01 ns of before and the
  fourth 0.08 ns early. In its place, clkbuf_2 to clkbuf_16 left the
  buffers 0.14 to 0.29 ns early, clkdlybuf4s15_2 0.04 ns late, and
  clkdlybuf4s18_2 gave the same as clkbuf_1 (OpenROAD probes on
  placement estimates of the changed nets).
- Setup margin: round 2's extraction read 0.35 ns below its estimate on the
  free_map path, and trial K's third round 0.125 ns below it. Round 3 repairs
  to 0.25 ns; trial eco3b then estimated +0.220 ns and read +0.053 ns.
- Slew on detours: in trial eco3b, a net that the timing repair had made (a
  buf_4 driving six loads within 88 x 68 um) read 41 fF of wire on its
  placement estimate and 165 fF in the extraction, 0.807 ns of slew at ss;
  the global router had taken it round a crowded area. Round 3 now reads the
  nets that it routed again on their global routes, sizes up each driver
  over 90% of the limit within its family (at least twice the drive), and
  routes the nets of the sized cells again.

Rounds 1 and 2 are unchanged: the new steps run only with ECO_ROUND of 3 or
more.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells changed, nets rerouted
     - estimate after repair
     - setup at ss
     - hold
     - slew over 0.75 ns
   * - K (layout 5, four threads)
     - round 2's script once more
     - 71, 200
     - +0.100 ns
     - -0.025 ns, 2 endpoints
     - 0.121 ns
     - the 11 trunk pins
   * - eco3a
     - trunk split, no delay stage, setup margin 0.25 ns
     - 909, 2,251
     - +0.147 ns
     - -0.326 ns, 63 endpoints, TNS -8.77 ns
     - 0.116 ns
     - 4 pins, 0.899 ns, on a repair buffer of the free_map search
   * - eco3b
     - trunk split with the clkbuf_1, setup margin 0.25 ns
     - 609, 1,532
     - +0.220 ns
     - met, +0.053 ns
     - 0.124 ns
     - 7 pins, 0.814 ns, all on one repair buffer's net (above)
   * - eco3c
     - as eco3b, setup margin 0.1 ns
     - 217, 489
     - +0.100 ns
     - -0.047 ns, 3 endpoints (ks_data)
     - 0.110 ns
     - none
   * - eco3
     - as eco3b, with the driver sizing on global routes (f0d5677)
     - 609, 1,532; 3 drivers sized up
     - +0.220 ns
     - met, +0.055 ns
     - 0.124 ns
     - none

Clock-pin slew and antennas passed in eco3a, eco3b and eco3. In eco3 the
global routes read three rerouted nets over 90% of the limit: the repair
buffer's net of eco3b at 0.871 ns (buf_4 to buf_8), and two keystream nets at
0.890 and 0.692 ns (o21ai_1 to o21ai_2, mux2i_1 to mux2i_2). Its detailed
route ended with 0 violations and its three antenna checks found no net.

Trial eco3 ran in the flow variant ``eco3`` with the committed scripts, so
that its database is the one that the ``eco3`` stage of ``make signoff``
rebuilds (``eco3/6_final.odb`` d002e13f...): the views in views/ were
released from it (commit 5ec5e2e), and the setup and slew rows left
signoff/pending.
