Layout 18: the clock balance mended
===================================

What layout 17's sign-off failed
--------------------------------

``make signoff`` on a clean checkout of 897f288 (layout 17: the flow of
bfa4157, three ECO rounds) ended in SIGNOFF FAIL on these items beside the
listed ones; its summary named them as follows and counted three further
electrical items and one further clocks item without naming them:

.. list-table::
   :header-rows: 1

   * - item
     - figure (limit)
     - worst
   * - electrical slew, func, ss / tt / ff
     - 36 / 3 / 1 pins over (0.75 ns)
     - ``u_reassembly/wire28875/A`` 2.684 / 1.823 / 1.267 ns;
       ``u_reassembly/wire41316/A`` 1.193 ns at ss
   * - setup, func, ss
     - -0.415 ns (0); 40 of 55,617 endpoints, -5.815 ns in all
     - ``u_reassembly/word_source[7]`` to the enable of
       ``u_reassembly/g_context[7].u_gate``
   * - port skew, func, ss, clk_core
     - 0.659 ns (0.5); 2 of 306 port registers
     - ``u_reassembly/u_queue/g_group[5].g_entry[3].word[0]`` at 7.113 ns,
       mean 6.455 ns
   * - port skew, func, ss, clk_cfg
     - 1.152 ns (0.772); 101 of 102 port registers
     - ``u_axi/w_data[20]`` at 6.103 ns, mean 7.255 ns
   * - clock-pin slew, func, tt
     - 558.8 ps (150); 69 of 23,689 pins
     - ``u_reassembly/g_context[13].head[2]``
   * - power, workload
     - 151.19 mW (release 1.1 goal 145)
     -

Each stands in signoff/pending with its figure. The unnamed items are taken
there to be the same pins in shift (electrical slew at three corners, clock
slew at tt), since both modes read one layout and the count matches; the
final run's shift items were not read, but on the base layout (below) every
slew item fails alike in both modes. Layout 17's run is deterministic at eight threads, so its
clock-tree database was rebuilt here to trace the causes (make signoff in a
clean clone of 897f288, cores 4 to 11, HOME unset, from 14:27; the tree's log
and figures below are from that run).

clk_cfg: the balance delayed the gated groups twice
---------------------------------------------------

clk_cfg has 696 registers: 232 on its free tree, which holds the AXI port
registers, and 464 behind 24 clock gates in the register file (``g_alloc``,
13 each, and ``g_key_word``, 32 each). ``::clock_balance``
(flow/clock_tree.tcl) delays each group to the clk_core free mean, the gated
groups by buffers in front of their gates and the free tree by buffers in
front of its root. The root lies above the gates, so its buffers delay every
group of the clock; in the same round, the gated groups also got chains of
their own for the deficit measured before the root moved:

.. code-block:: text

   round   clk_cfg free   clk_cfg gated groups   target
   0       3.045          2.84 to 2.95           6.191
   1       4.052          4.70 to 5.11
   2       6.076          7.41 to 7.86
   3       6.255          7.57 to 7.86           (386 buffers in all)

On that tree, read at ss on placement estimates with the func constraints
(derates included), the clk_cfg mean was 7.586 ns against 6.530 ns for
clk_core. The port budgets count from the mean, so the AXI registers, on the
free tree, stood about 1.3 ns before it.

67c863a balances each clock's free tree first: a clock whose root gets
buffers in a round leaves its other groups to the next round. From the same
placed database (layout 18, below):

.. code-block:: text

   round   buffers   clk_cfg
   0       67        free 3.045 ns, 3.146 behind; gated groups wait
   1-5     82, 15, 14, 5, 1
   6       0         25 groups (free and gated) at 6.095 to 6.268 ns

184 balance buffers in six rounds, against 386 in three. Read as sign-off
reads port skew (ss, func constraints with their derates, propagated clocks;
placement estimates, scratch script on each tree):

.. list-table::
   :header-rows: 1

   * - tree
     - clk_cfg mean
     - u_axi clock pins (149)
     - clk_core mean
   * - layout 17
     - 7.586 ns
     - 6.488 to 6.622 ns (0.96 to 1.10 ns before the mean)
     - 6.530 ns
   * - layout 18
     - 6.517 ns
     - 6.488 to 6.622 ns (within 0.11 ns of the mean)
     - 6.530 ns

With clk_cfg no longer late, the tree's hold repair inserted 3,187 buffers
against 3,921; its setup repair ended at -0.090 ns on 4 endpoints, as on
layout 17 (TNS -94.8 ns against -101.9). The clk_core
groups are as before: 42 of the output queue's 192 entry groups end 0.25
to 0.57 ns after the target, which inserted delay cannot mend.

Layout 17's base layout at sign-off
-----------------------------------

The rebuilt layout 17 repeated the earlier run's detailed route (violations
314 after six iterations, as before) and was carried to its base layout
(``6_final.odb`` of the flow variant base, before the ECO rounds). ``signoff
run signoff/longclaw_gtc.toml -D variant=base -j 8 --only
slack,clocks,electrical`` on it (18:24 to 18:46):

.. code-block:: text

   electrical  slew/func and slew/shift at ss, tt, ff: 488, 149, 45 pins over in each mode,
               worst ANTENNA_3675/DIODE 1.636 ns at ss
   slack       setup/func/ss_100C_1v60 -0.258 ns, 7 endpoints, -0.809 ns in all
               (u_keystream/g_unit[3].u_round/inverted[109] to u_keystream/ks_data[2]); hold +0.051 ns
   clocks      port_skew/func/ss_100C_1v60/clk_cfg 1.150 ns (u_axi/w_data[20] at 6.103, mean 7.253)
               slew/func and slew/shift at tt: 742.56 ps, 261 of 23,689 pins over in each mode
               (u_reassembly/g_bank[0].u_bank/rd_data[11])

Every electrical and clock-slew item fails alike in func and shift, with the
same pins, which supports the pending rows' reading of the final run's
unnamed items as the shift twins of the named ones. clk_cfg's port skew is
already 1.150 ns on the base (1.152 ns after the ECO rounds), so it comes
from the tree; clk_core's port skew passes on the base and fails only after
the ECO rounds. The worst clock pin on the base is on
``clknet_leaf_847_clk_core_regs``: a clkbuf_16 in the middle channel at
(755, 794) um drives two registers on opposite sides of pool bank 2, at
(575, 571) and (575, 1017) um, and its route needed 22 antenna diodes.

Traced on the tree, not mended
------------------------------

- clk_core port skew: ``g_group[5].g_entry[3]``'s group ends within 0.03 ns
  of the target after the tree, so the 0.66 ns that layout 17's sign-off read
  at that entry comes from routing or the ECO rounds. Not traced further: no
  routed layout of this stop reached sign-off.
- Clock-pin slew: the registers of each reassembly context lie spread over
  about 600 by 600 um, so the tree builder's leaves of a context's gated clock
  span up to 354 um (``g_context[12]``, five sinks) and already read up to
  0.216 ns at tt on placement estimates. The ECO's leaf splits (span 250 um)
  act on the layout before each round's route; after the third round's route
  nothing repairs them. On the tree, ``g_context[13].head[2]`` is one of nine
  sinks of a clkbuf_16 leaf that spans 216 by 163 um at x 1,595 to 1,811 um,
  y 984 to 1,148 um, east of banks 3 and 5 and among the output queue's
  register array; how its net reached 558.8 ps on the final layout was not
  read (no final database of layout 17 here).
- Setup: the worst path ends at a clock gate's enable, which is timed against
  the gate's clock pin. At tt on placement estimates, that pin is reached
  1.16 ns before the launching register's (the gate and three levels of its
  gated tree lie below it), and the worst such path there (from
  ``word_source[15]`` to ``g_context[7]``'s gate) passes seventeen wire, load
  and capacitance buffers, four of them in front of the gate.
- Slew at ``wire28875``: that buf_16 exists from the placement repair on.
  Its input net (``u_reassembly/net28874``) comes from ``wire28876``, a buf_8
  at (1067.7, 1528.6) um, just above pool bank 5's top edge (1525.2), and
  ``wire28875`` sits at (1069.0, 1098.9), just below its bottom edge
  (1108.7): 430 um straight across the bank on the placed database, the same
  on the global-route database. The banks' obstructions cover met1 to met4,
  the top routing layer, so the route goes round the bank (255 um to its
  west edge), while the placement's repair and estimates take the straight
  line. The ECO's long-route step buffers such nets on the layout before each
  round, and nothing after the third round's route. ``wire41316`` is not in
  the tree's or the global route's database (an ECO buffer); not traced.
  Such nets are many: on layout 17's global-route database, 252 driver-load
  pairs on 239 nets (antenna diodes aside) have both L-shaped routes across a
  macro, 97 of them over bank 5, 79 over bank 3, 33 over bank 1, 16 each over
  banks 0 and 2, and 11 over the Port-ID table's SRAM (scratch script on the
  pin positions).
- Power: not traced. The mend removes 202 clkbuf_2 from clk_cfg's tree.

Found on the way
----------------

The stage hashes of the Makefile list absolute paths (``sha256sum`` of
``$(CURDIR)/...``), so a clone at another path reruns every stage from
synthesis even where the content is equal. Layout 18's cache was seeded from
the rebuilt layout 17's by rewriting the paths in its stamps; not mended.

Layout 18
---------

``make signoff NUM_CORES=8`` in a clone of main with the flow of 67c863a
(cores 0 to 3 and 12 to 14, HOME unset; the clone was brought to f309b8f,
which changes only records and pending rows, while it ran), its cache seeded
with the synthesis, floorplan and placement of the rebuilt layout 17 (same
inputs, byte for byte equal results), from the clock tree on at 16:05.

Global route of layout 18 against layout 17's (flow's view, ss, global-route
parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - layout 17
     - layout 18
   * - overflow (tracks)
     - 568
     - 527
   * - setup before the repair passes, WNS / TNS
     - -0.766 / -95.9 ns
     - -0.712 / -92.5 ns
   * - hold before the repair passes
     - -0.036 ns
     - -0.017 ns
   * - after three repair passes, WNS / TNS / slew pins / hold
     - -0.479 / -35.9 ns / 63 / +0.043 ns
     - -0.529 / -34.9 ns / 72 / +0.042 ns

Its base layout was written at 18:31 and its first ECO round's repair
(on the base's sign-off extraction: -0.373 ns before, -0.005 ns on the
changed nets' estimates after) ended at 18:48; round 1's route was running
when these records landed, and rounds 2 and 3 and the whole sign-off run
were not reached.

Layout 18's base layout against layout 17's, each by ``signoff run
signoff/longclaw_gtc.toml -D variant=base --only slack,clocks,electrical``
(layout 18: -j 4, 19:08 to 19:30):

.. list-table::
   :header-rows: 1

   * - item (base layouts, before the ECO rounds)
     - layout 17
     - layout 18
   * - port skew, func, ss, clk_cfg (at most 0.772 ns)
     - 1.150 ns, 101 of 102 over (mean 7.253 ns)
     - 0.065 ns, none over (mean 6.175 ns)
   * - port skew, func, ss, clk_core (at most 0.5 ns)
     - 0.352 ns
     - 0.354 ns
   * - clock-pin slew at tt, func and shift (at most 150 ps)
     - 742.56 ps, 261 pins
     - 475.1 ps, 234 pins
   * - setup, func, ss
     - -0.258 ns, 7 endpoints, -0.809 ns in all
     - -0.373 ns, 7 endpoints, -1.63 ns in all (keystream ks_data)
   * - hold
     - +0.051 ns
     - +0.056 ns
   * - slew at ss / tt / ff, func and shift alike
     - 488 / 149 / 45 pins
     - 526 / 150 / 12 pins
   * - capacitance
     - none over
     - 1 pin at ss and tt, func and shift: pool bank 3's ``dout1[2]``,
       29.62 fF at ss against 27.56

Every port-skew item of layout 18's base passes, so that partial run also
failed on the pending row for port skew (signoff fails on a row under which
nothing fails). On the final layout clk_core's port skew fails again (below).

The ECO rounds
--------------

The run stopped during round 1's route. Started again,
``make signoff NUM_CORES=8`` in a clone of cfbfa68 at the same path
(cores 0 to 7, HOME unset) found every stage up to round 1's repair current
by its hashes and went on from round 1's route at 21:48. Round 1's route,
with two antenna rounds, ended at 23:49 (58 router violations, no antenna
violation); round 2 ran from 23:55 to 00:54 (2 router violations, no antenna
violation), round 3 from 00:54.

Each round's repair reads the sign-off extraction of the layout before it,
and its view of that layout equals sign-off's: before round 2 it read
-0.338 ns setup and -0.638 ns hold, before round 3 -0.659 ns setup, as the
sign-off checks below. On its estimates each repair ended with no miss
(round 2: +0.080 ns setup, +0.150 ns hold; round 3: +0.138 and +0.150 ns).
The misses come back with each round's route.

Each round's layout at sign-off, by ``signoff run signoff/longclaw_gtc.toml
-D variant=eco -j 6 --only slack,clocks,electrical`` (round 1, 00:06 to
00:29) and the same with ``variant=eco2`` (round 2, 01:10 to 01:34), cores 8
to 14 beside the run:

.. list-table::
   :header-rows: 1

   * - item
     - base layout
     - round 1
     - round 2
   * - slew at ss / tt / ff (func and shift alike)
     - 526 / 150 / 12 pins
     - 218 / 57 / 51 pins, worst ``u_reassembly/eco_route_2340270/A``
       3.99 ns at ss
     - 72 / 20 / 9 pins, worst ``u_reassembly/wire4363/A`` 2.82 ns at ss
   * - setup, func, ss
     - -0.373 ns, 7 endpoints
     - -0.338 ns, 30 endpoints, -3.633 ns in all
     - -0.659 ns, 15 endpoints, -2.061 ns in all
       (``word_source[10]`` to ``write_a_data[27]``)
   * - hold, func and shift
     - +0.056 ns
     - -0.638 / -0.400 / -0.248 ns at ss / tt / ff
       (``g_context[12].head[0]`` to ``g_context[1].head[0]``'s scan input)
     - +0.087 ns
   * - clock-pin slew at tt (func and shift alike)
     - 475.1 ps, 234 pins
     - 737.05 ps, 55 pins (``g_context[5].head[1]``)
     - 734.6 ps, 55 pins (the same pin)
   * - port skew, clk_core and clk_cfg
     - pass
     - pass
     - pass

Why the routes undo the repairs
-------------------------------

Signals route on met1 to met4 only, and the SRAM banks' obstructions cover
all four, so a net between two channels of the pool's bank array has to go
round a bank, through channels that the base layout already fills (global
route overflow 527). Each round's repair buffers long routes at their middle
and resizes on the extraction, and its incremental global route then puts the
new nets where capacity is left. Round 1's repair logged guide excess (the half
perimeter of the box round a net's guides over that of the box round its pins) above 300 um on 77 of the 2,476
nets it routed again, up to 1,655 um; round 2's on 29 of 698, round 3's on 3
of 704. Read on round 1's database:

- ``u_reassembly/eco_route_net_2340268`` runs from ``wire28907`` (buf_12 at
  1,020.3, 1,011.8 um, in the channel between banks 3 and 5) to the buffer
  that round 1 put at the middle of the old route (``eco_route_2340270`` at
  1,513.9, 802.4 um, east of bank 3). Its route spans x 32 to 1,608 um, nearly
  the die's width, and sign-off's extraction gives it 0.71 pF at ss, hence
  the 3.99 ns at that buffer's input.
- The worst clock pin's leaf net (``clknet_3_2__leaf`` of
  ``g_context[5].context_clock``, one of three parts that round 1's leaf split
  made of it) has five registers within 200 um of its clkbuf_16, but its route
  spans x 1,528 to 2,025 um and y 797 to 1,160 um: 0.367 pF and 2.07 kohm at
  tt. The leaf splits act on the sinks' spread, which is small here, so
  rounds 2 and 3 split nothing on it, and it kept 734.6 ps after round 2.

Round 3 ran from 00:54 to 01:50 (its route: no router violation, no antenna
violation after one antenna round).

- The worst slew pins of the final layout are the inputs of eight clk_core
  leaf buffers on one trunk net, ``clknet_3_1_0_clk_core``: its clkbuf_16
  stands at (1,299.0, 1,534.1) um, just above pool bank 5, and its loads at
  x 1,813 to 1,821 um, y 456 to 981 um, east of banks 1 and 3. Round 3's
  repair read that trunk at 0.734 ns on round 2's extraction, moved one of its
  nine loads to a copy of the driver and put a clkbuf_1 in front of both; the
  trunk kept the other eight loads and reads 1.162 ns at ss after the route.

Layout 18's sign-off
--------------------

``make signoff`` went on from round 3 to the sign-off extraction, the
hand-off views (done 02:11) and scripts/signoff.sh, whose whole sign-off run
(``signoff run signoff/longclaw_gtc.toml -j 8 --record``) ran from 02:11 to
03:13 with the pending rows of cfbfa68:

.. code-block:: text

   SIGNOFF FAIL longclaw_gtc (not signed off): 24 passed; failed: slack, rebuilt;
   open: size, clocks, electrical, goals; not applicable: frozen, levels, faults, record
   figures: setup_slack_ns=0.16686 hold_slack_ns=0.026264 power_mw=150.38
            synth_cells=1.0875e+05 (buffers and ties included) wire_length_um=8.4033e+06

.. list-table::
   :header-rows: 1

   * - item
     - layout 17 (897f288)
     - layout 18 (cfbfa68)
   * - setup, func, ss
     - -0.415 ns, 40 endpoints
     - +0.167 ns (met); slack failed only on the pending setup row, under
       which nothing fails
   * - hold, func and shift, every corner
     - not among the failures
     - +0.026 ns (met)
   * - slew (0.75 ns), func and shift alike
     - 36 / 3 / 1 pins at ss / tt / ff, worst ``u_reassembly/wire28875/A``
       2.684 ns
     - 34 / 6 / 0 pins, worst ``clkbuf_leaf_55_clk_core/A`` 1.162 ns at
       ss, 0.782 ns at tt; then ``g_context[5].head[*]`` (1.10 ns) and
       ``u_reassembly/wire41406/A`` (1.08 ns)
   * - port skew, func, ss, clk_core (0.5 ns)
     - 0.659 ns, 2 of 306
     - 0.683 ns, 2 of 306 (``u_queue/g_group[9].g_entry[5].word[7]`` at
       7.138 ns, mean 6.455 ns)
   * - port skew, func, ss, clk_cfg (0.772 ns)
     - 1.152 ns, 101 of 102
     - passes
   * - clock-pin slew at tt (150 ps), func and shift alike
     - 558.8 ps, 69 pins
     - 735.55 ps, 55 pins, at ``u_reassembly/g_context[5].head[1]``
   * - power on the workload (release 1.1 goal 145 mW)
     - 151.19 mW
     - 150.38 mW
   * - released views against the rebuilt ones
     - not among the failures reported from that run
     - 0 of 4: views/ hold release 1.0's views (Liberty area 3,545,218.25
       against 4,085,539.5 um2; 1,337 to 1,373 entries differ a corner;
       the LEF differs)

Every other check passed: lock, design, size (1 of 2; cells stand in
signoff/pending), structure, bench (16 of 16), coverage, equiv, antenna,
placement, grid, gatesim (24 of 24), crossings, power (4 of 4), macros,
parasitics, mutants, corners, rtl, exceptions, constrained, sdc, lvs (12 of
12, SRAMs as black boxes), ir, routing and drc (3 of 3). In the same script (scripts/signoff.sh, ended 03:27) the IHP
checks (``--only lock,design,bench,coverage,mutants,gatesim,size``: SIGNOFF
PARTIAL, open on gatesim and size, both in signoff/pending; the early run on
the IHP netlist: 4 passed) and every own check passed: scan shift (8 chains),
four-state reset, strobe latency on the RTL and on the final netlist (224
strobes, 0 errors), floorplan, placed, the clock-tree reports at three
corners in both modes (clk_core at ss: insertion 6.033 to 7.676 ns, mean
6.777 ns), and the known risks (half-cycle SRAM reads 1.424 ns at ss and
4.201 ns at ff; the delineation loop 5.042 ns at ss). The script ended with
``OWN CHECKS FAIL: 1 steps``, that step being the sign-off run's SIGNOFF
FAIL. signoff/pending now has a row for each of that run's failures
(checked against its report, and the rebuilt row by ``signoff run --only
rebuilt,design`` on the same build: OPEN); the whole run was not repeated
with the new rows.

signoff/pending now holds layout 18's figures: the setup row is gone, since
nothing fails under it; the port-skew row names clk_core only, since clk_cfg
passes; and a row for the released views stands, since no layout of main is
signed off and so none has views released from it. The views of layout 17's
run were compared with the same views/ (unchanged since 5ec5e2e), but the
failures reported from that run do not name this check, and that run's
report was not read here.

The routed picture of layout 18's final layout is runs/layout_18_routed.png
(make final's picture).
