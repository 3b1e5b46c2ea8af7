ECO 3: two ECO rounds, long routes and useful skew
==================================================

Runs: ``make eco2`` and then ``make handoff`` in the checkout of layout 4
(runs/layout_4.rst), brought to commit bf6154f, eight threads. Its base
stages did not rerun: their inputs are the same by content, and the clean run
of layout 5 rebuilt them to the same ``6_final.odb`` (SHA-256 46a6f542...)
and its first ECO round's repair to the same ``6_eco_grt.odb`` (2922b73d...).
The first round's routed layout was judged from the sign-off extraction that
``make eco2`` makes of it (``build/signoff/eco_parasitics``), read in an
OpenROAD session with the flow's SDC at ss (the figures that the second
round prints as ``eco: before``); the second round's layout by ``signoff run
signoff/longclaw_gtc.toml -j 4`` without ``--record`` (preview, folder
``build/signoff/preview``).

Causes found on layout 4 and trial H
------------------------------------

- Slew: 192 of the 231 pins over 0.75 ns in trial H sat on six nets of the
  reassembly stream. Each is a wire buffer below pool bank 5 driving one
  nor2b above it, 450 um away; the router went round the bank, 1.4 to 1.7 mm
  of met1 to met3 (3.3 kOhm and 266 fF on the worst), and the base flow's
  antenna rounds had put 26 to 43 diodes on each. repair_design keeps such a
  net, since it estimates the straight Steiner tree, and the slew isolation
  skips nets that a buffer drives already. Such a net (over the slew limit,
  a buffer or inverter driving one to three loads besides diodes, over 300 um
  of routed wire) now gets a buf_12 at the middle of its route, found by
  decoding the routed wire, and its diodes are taken off.
- Setup: the worst endpoints of trial H were the keystream's ks_data
  registers (-0.331 ns). Their launching round units are clocked about 1.2 ns
  after them through the units' clock gates, while the paths that start at
  ks_data have 10 to 11 ns to spare. A register that fails by up to 1 ns and
  whose outgoing paths keep 0.3 ns beyond the need now gets a later clock: a
  clkbuf_8 on its clock pin with clkbuf_2 in front, about 0.18 ns a stage at
  ss, shared by the registers of one leaf net.
- A crash: taking diodes off left gaps in the ``ANTENNA_<n>`` names. The
  antenna repair starts at the first free number and creates the names after
  it without a check, so its second diode collided with an existing one and
  the ECO route stopped in ``insertDiode`` (segmentation fault). The ECO now
  gives the free numbers to the diodes with the highest ones.
- A second round on the first round's own extraction is a make stage (flow
  variant eco2), since trial H had shown that a round on the extraction
  mends much of what the first one's estimates got wrong.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 4 (one round)
     - round 1 (bf6154f)
     - round 2 (bf6154f)
   * - long routes buffered, diodes taken off
     - none
     - 18, 44
     - 13, 157
   * - clock leaf groups given useful skew
     - none
     - 15 (9 leaf nets of the register tree, 6 of round units' gated clocks)
     - 0
   * - new or changed cells, rerouted nets
     - 2,041, 4,623
     - 1,804, 4,270
     - 235, 602
   * - estimate after repair: setup, hold at ss
     - -0.007, 0.150 ns
     - +0.100, 0.150 ns
     - +0.100, 0.150 ns
   * - antenna nets after detailed route, after each round
     - 1 left after one round
     - 7, 1, 0
     - 7, 1, 0
   * - extracted setup WNS, TNS at ss
     - -0.676 ns, -6.01 ns (24 endpoints)
     - -0.250 ns, -0.40 ns
     - -0.254 ns, -3.30 ns (37 endpoints)
   * - extracted hold at ss, at ff
     - met
     - +0.095 ns at ss
     - met (preview); +0.106 ns at ff in the OpenROAD session
   * - slew pins over 0.75 ns at ss
     - 246
     - 215
     - 11, all on clknet_1_1_0_clk_core
   * - capacitance pins over the limit
     - 2
     - 2
     - 0
   * - antenna nets in sign-off
     - 1
     - not run
     - 0

The preview of round 2 failed only setup and slew, and the pending rows of
capacitance and antennas, under which nothing failed any more (the rows
are removed). Equivalence, LVS, grid, placement, parasitics, corners,
crossings, structure, bench, coverage, power, gatesim, IR, macros, routing,
DRC, mutants, sdc and exceptions passed, and rebuilt passed 4 of 4 with the
views released from this layout (commit 537be55). The clean run of layout 5
(runs/layout_5.rst) judged the same layout, recorded.

What is left
------------

- Setup: all 37 endpoints are the page allocator's ``free_map`` registers,
  reached from the reassembly's ``hit_open`` flops through a nor4
  (``u_reassembly/_3658_``) and a chain of the base flow's wire buffers. The
  first round ended at -0.250 ns with TNS -0.40 ns; the second estimated
  +0.100 ns after its repair and read -0.254 ns with TNS -3.30 ns. Its upsizing
  of ``_3658_`` to nor4_4 loads the hit_open outputs more, and its new
  isolation buffer was legalized 31 um from the driver, so that the nor4 still
  drives 19 fF at 0.735 ns. The ECO's estimates of the nets it changes stay
  about 0.35 ns optimistic on this path: a repair on global-route parasitics
  of the changed nets, or a third round, are the next steps, not yet tried.
- Slew: the 11 pins (0.790 ns) are the driver output, four buffer inputs and
  six antenna diodes of ``clknet_1_1_0_clk_core``, a clock-tree net of about
  510 fF over 1.1 x 0.7 mm behind a clkbuf_16. The clock splits act only on
  nets with a register clock pin over 0.21 ns, so this trunk net is left; a
  split of it moves the insertion of a fifth of the clk_core tree.
