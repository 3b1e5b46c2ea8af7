Layout 16: the output queue placed as a register file
=====================================================

Layout 15 at density 0.50
-------------------------

Layout 15 (c55bb80) was resumed from its placed database in its own clone and
cache. The tree's setup repair ended at -0.356 ns on 17 endpoints (worst
``u_keystream/request_word[12]``), hold repair inserted 1,562 buffers, and the
global route ended far over capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            661685        353701           53.45%            12 /  2 / 10759
   met2            788829        540980           68.58%             2 / 15 / 30136
   met3            830847        332108           39.97%            12 /  3 / 16295
   met4            535761        277443           51.78%             2 / 13 / 17552
   Total          2817122       1504232           53.40%            28 / 33 / 74742

The run was stopped there. A global route of its placed database
(flow/congestion_map.tcl on 3_place.odb, no tree) already overflowed by
20,420 tracks, almost all of it in the east strip beside the pool, where the
placer had put the output queue.

Cause
-----

The guides of that global route (``write_guides``), cut to the east strip
(x 1,500 to 2,073 um, y 100 to 1,400 um) and summed by net on met3 and met4,
name the queue's gated entry clocks:

.. code-block:: text

   1,243,804 um  61.6%  u_reassembly/u_queue/g_group[*].g_entry[*].entry_clock
      44,411 um   2.2%  u_reassembly/g_context[*].context_clock
      34,774 um   1.7%  u_reassembly/u_allocator/g_link[*].link_clock
      30,810 um   1.5%  clk_core

The placer gathered the 6,528 queue flops by bit, around each bit's write
data and read tree, so the 34 flops of one entry lay in 34 clusters spread
over the strip, and each of the 192 gated clocks (and each one-hot read
select) ran across all of them.

Fix
---

The flops are placed as a register file before global placement
(flow/queue_array.tcl): two rows of 17 flops an entry, an empty row after
every second entry, the 17 bit columns 27.6 um apart from x = 1,585 um, 480
rows down from y = 1,560 um. They are FIRM for global placement and set back
to PLACED after it (flow/queue_release.tcl), before the scan chains are
stitched, so that repair and legalisation treat them like any other cell.

Placed so with the RTL of c55bb80 (trial 7), the flops' read gates went far
from them: synthesis had built each bit's 192-input read select with its
entries paired at random (an a22o of entries 185 and 6, an a221oi of 141 and
0), so the flops' output nets grew from 158 mm to 5,701 mm of half-perimeter
wire length. 075dc9b therefore puts each group's sixteen-entry read select
in a module of its own (gem_queue_read), which synthesis keeps, and ORs the
twelve group words in the queue. The entry flops stay in gem_frame_queue:
with them in the group module, behind a port, the unit bench under Verilator
saw the entries take the next pending word in the cycle it was loaded (15
of 16 tests failed), a scheduling effect of the simulator on the gated
clocks, not a change of the logic.

RTL checks
----------

075dc9b changes only how the read select is grouped, so the RTL was checked
again before the layout, each on a clean clone with an empty ``build``:

.. list-table::
   :header-rows: 1

   * - check
     - result at 075dc9b
   * - unit bench of the reassembly (tb/unit/reasm/run.sh)
     - 16 of 16
   * - sign-off lock, design, bench, coverage, mutants (sky130)
     - pass; bench 16 of 16, 99.90% of lines and 99.62% of branches, mutants
       27 of 30 and 18 of 20 (survivors as in runs/bench.rst)
   * - sign-off lock, design, bench, mutants (IHP)
     - pass; mutants 27 of 30 (one set aside) and 18 of 20
   * - strobe latency (scripts/strobe_latency.sh)
     - pass, 224 strobes at 3 cycles, 0 errors
   * - four-state reset (scripts/fourstate_reset.sh --yosys)
     - pass
   * - logic cells, IHP (make ihp-synth, signoff --only size)
     - 120,799 (137,122 with buffers and ties), listed

Global placement
----------------

At 57762f8 (075dc9b's RTL with the array), half-perimeter wire length of the
global placement, against layout 15's:

.. list-table::
   :header-rows: 1

   * - nets
     - layout 15 (mm)
     - layout 16 (mm)
   * - all
     - 6,487
     - 5,815
   * - queue entry clocks
     - 257
     - 87
   * - queue read selects
     - 259
     - 100
   * - queue flop outputs
     - 158
     - 304
   * - group words (new)
     - 0
     - 93

A global route of the global placement (flow/congestion_map.tcl on
3_3_place_gp.odb; the trial's database is byte for byte layout 16's):

.. list-table::
   :header-rows: 1

   * - global placement
     - total overflow (tracks)
     - gcells over capacity
   * - layout 15 (c55bb80)
     - 17,794
     - 9,418
   * - layout 16 (57762f8)
     - 359
     - 275

The remaining overflow lies at the pool banks' edges (runs/trial_7_congestion.png);
the queue's array is clear (runs/trial_7_units.png, queue in red).

The func view of the global placement (flow/func_view.tcl after
repair_design, ss, placement parasitics) read WNS -2.97 ns, TNS -385 ns and
435 failing endpoints (layout 15: -8.89 ns, -1,779 ns, 1,072). Worst by group:

.. code-block:: text

   u_reassembly/write_b                 1   -2.966
   u_reassembly/u_queue                61   -2.843  write_group[3]/D
   u_reassembly/u_boundary             31   -2.782  first_group[2]/D
   u_keystream/request_word[*]         32   -2.696
   u_reassembly/link_address[*]         7   -2.669
   u_fec/u_count                       27   -2.614

The queue's worst path now runs from the reassembly's word stage through
twelve wire buffers to the queue's write pointer, since the queue's control
sits beside the array in the east strip.

Layout 16
---------

Layout 16 is ``make signoff NUM_CORES=8`` (pinned to eight cores, HOME unset)
in a clean clone of main at 57762f8, with ``build`` linked to an empty cache
folder, started at 10:07. Its synthesis has 101,182 logic cells and its
floorplan 50.69% (both listed in signoff/pending).

.. list-table::
   :header-rows: 1

   * - stage
     - layout 15 (c55bb80)
     - layout 16 (57762f8)
   * - global placement, func view WNS
     - -8.89 ns
     - -2.97 ns
   * - flow's placement repair, scan_en free
     - -8.895 to -5.610 ns
     - -7.087 to -4.882 ns (worst on a scan enable)
   * - tree's setup repair
     - -1.61 to -0.356 ns, 17 endpoints
     - -3.991 to -0.090 ns, 4 endpoints
   * - hold buffers
     - 1,562
     - 3,921
   * - global route overflow
     - 74,742
     - 568
   * - global route, worst setup and hold (flow's view)
     - -1.360 and -1.054 ns
     - -0.766 and -0.036 ns

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            660884        279904           42.35%             2 /  0 / 63
   met2            788829        435063           55.15%             0 /  1 / 28
   met3            830847        248020           29.85%             2 /  1 / 207
   met4            535761        209190           39.05%             0 /  5 / 270
   Total          2816321       1172177           41.62%             4 /  7 / 568

Layout 8, which routed clean, started its detailed route with 254. The
antenna repair after the global route went from 1,849 violations to 19
(368 jumpers in its first round). Detailed routing started at 11:22.

Detailed route
--------------

The detailed route took 55 minutes on eight threads. Violations after each
iteration went 64,453, 22,497, 20,224, 2,234, 658, 415 and so on to 4 after
the 64th (layout 11's stalled near 3,600). The three antenna rounds that
follow, each with a detailed route, left one antenna net and 14 violations,
all shorts inside pool bank 5's obstruction near its south-west corner
(x 813 to 876 um, y 1,109 to 1,183 um), on two nets:

.. code-block:: text

   8  u_reassembly/g_bank[1].u_bank/u_write_gate/clkbuf_sram_net_2334815 (met1)
   6  u_reassembly/u_stream/net13706 (met2)

The second runs from a buf_8 that repair placed in the row channel under
bank 5 (x 1,081 um, y 1,099 um) to an o22ai above it (y 1,543 um). Both pass
the crossing of the middle channel and the row channel, where the pin
regions of four banks meet, and the router cut the bank's corner on met1 and
met2 instead. The flow's picture of the routed base layout
(runs/layout_16_base_routed.png, the flow's final report) marks them. The
ECO rounds route the whole layout again; whether that clears the shorts is
not known yet.

.. image:: layout_16_base_routed.png

ECO round 1
-----------

Sign-off's extraction of the routed base layout read WNS -0.689 ns, TNS
-4.641 ns, worst hold +0.008 ns, 749 slew and 2 capacitance violations (the
ECO repair's first report). Round 1 (flow/eco_repair.tcl) buffered 17 long
routes at their middle, among them the stream net that feeds the one that
cuts bank 5's corner, isolated 9 nets for slew and the keystream's mux4
stages, and ended on placement estimates of the changed nets at +0.110 ns
setup and +0.150 ns hold with 2 slew violations; 6,755 nets were routed
again. Its detailed route began with 23,938 violations after its first
iteration and was running when these records landed.

Checks of the routed base layout (``signoff run -D variant=base --only
drc,antenna,routing`` beside the run): routing passed (6 of 6) and drc
passed (3 of 3, 44 minutes), so the 14 shorts lie against the bank's
abstract obstruction, not against metal of its layout; LVS was not run on
it. Antenna failed on one net (``u_reassembly/u_stream/net31143`` on met1,
ratio 1,437 against 400), which the ECO rounds' antenna repair will meet
again. The ECO route's violations after its first 21 iterations: 23,938,
3,691, 2,930, 650, 530 and so on to 307.

Layout 16 again, from an empty cache
------------------------------------

The first run's cache was gone when work resumed, so layout 16 was built
again: ``make signoff NUM_CORES=8`` (cores 4 to 11, HOME unset) in a clean
clone of main at 0e8de28, whose flow inputs equal 57762f8's, with ``build``
linked to an empty cache folder, started at 15:48. Every figure that both
runs printed is equal, so the flow repeats at eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - first run
     - second run
   * - placement repair, worst slack
     - -4.882 ns
     - -4.88 ns
   * - global route overflow (met1 to met4)
     - 63, 28, 207, 270; 568
     - 63, 28, 207, 270; 568
   * - detailed route
     - 64,453 to 4 in 64 iterations
     - 4 after 64 iterations
   * - sign-off antenna on the routed base
     - net31143, met1 ratio 1,437.33
     - net31143, met1 ratio 1,437.33
   * - ECO round 1 repair, on estimates
     - +0.110 ns setup, +0.150 ns hold, 2 slew
     - +0.110 ns setup, +0.150 ns hold, 2 slew
   * - ECO round 1 route, first 21 iterations
     - 23,938, 3,691, 2,930, 650, 530 ... 307
     - 23,938, 3,691, 2,930, 650, 530 ... 307

The base layout was done at 18:25, 2 h 37 min after the start. Sign-off's
LVS on it (``signoff -D variant=base --only lvs,antenna``, four threads,
beside the run) passed, 12 of 12 items in 1,133 s, with the SRAMs as black
boxes. Together with the drc pass of the first run, the router's 14 shorts
therefore lie only against bank 5's abstract obstruction, where the macro's
layout has no metal.

ECO round 1
-----------

Round 1's route stopped once with DRT-1231 (``context_pages[9]``'s
RESET_B, net28543), as the ECO's route script expects, and ran again from the
repair's database at 18:45. It took all 64 iterations (38 violations left)
and then three antenna rounds, each with a detailed route, until 20:16; the
final report and GDS followed at 20:21. The round took 1 h 51 min in all.

.. code-block:: text

   route       23,938  3,691  2,930  650 ... 60  54  42  38 after 64 iterations
   antennas    45 nets after the route, then 1, 4 and 2 after the three rounds

The router's report after the last antenna round holds 42 shorts, all against
the abstracts of pool banks 5 (32) and 3 (12) near their west corners, on six
nets: wire-buffer nets that run from above bank 5 (y about 1,550 um) round its
west side to the row channel below it (y about 1,100 um), and one gated
context clock. Sign-off's checks of round 1's layout beside the run
(``signoff -D variant=eco --only drc,lvs,antenna,routing``, four threads,
20:22 to 21:07):

.. list-table::
   :header-rows: 1

   * - check
     - result on round 1's layout
   * - drc
     - pass, 3 of 3 (2,701 s)
   * - lvs
     - pass, 12 of 12 (1,548 s), SRAMs as black boxes
   * - routing
     - pass, 6 of 6 (909 s)
   * - antenna
     - fail, 2 nets (below)

So the router's 42 shorts, like the base layout's 14, lie against the
abstracts only.

Round 1 on sign-off's extraction
--------------------------------

Round 2's repair reads sign-off's extraction of round 1's layout first:

.. code-block:: text

   eco: before
   worst slack max -1.350
   worst slack min 0.047
   tns max -23.032
   eco: 418 slew and 3 capacitance violations

Round 1 therefore lost 0.66 ns against the base layout (-0.689 ns, 749 slew
pins), although its repair ended at +0.110 ns on estimates. The estimates
follow each changed net's Steiner tree, while the incremental global route
detoured many of the 6,755 nets that round 1 routed again round the pool
banks. Round 1's own guide count named 194 nets whose guides reached over
100 um beyond their pins' box and 107 over 300 um (up to 1,348 um), and round
2 found 53 single-load nets of 1,190 to 2,878 um routed. One of them,
``net3320``, joins a buf_12 above bank 5 (1,110, 1,531 um) to a buf_6 in the
row channel below it (1,060, 1,099 um): 1,207 um in the base layout, round
the bank's west side, and 2,878 um after round 1, by the die's west edge
(x = 61 um). Round 2 buffers such nets at the middle of their routes, which
keeps the detour. Whether rounds 2 and 3 recover the setup slack is not known
yet.

Antenna pins
------------

Sign-off's antenna check on round 1's layout failed on two nets:

.. code-block:: text

   u_reassembly/u_stream/net31143 on met1 at u_reassembly/u_stream/_583_/A2 (ratio 1438.83, at most 400.00)
   net29007 on met1 at u_reassembly/_3360_/A1 (ratio 402.42, at most 400.00)

The first is the base layout's net. Its driver, a buf_8 at x = 745 um, reaches
the mux4_2 at x = 1,073 um by a 325 um met1 run in the row channel under bank
5. The antenna repair of the base route and of round 1 added a diode in each
round, three on the net in all, but the router joined them to the pin through
met2, so they do not count for the met1 ratio.

flow/eco_antenna.tcl (c904753) now follows the repair in rounds 2 and 3. It
reads check_antennas on the repaired database, puts a buf_12 beside each gate
pin over its ratio (input gate area 0.99 um2, against 0.159 for a mux4_2
input), legalizes it with every other cell locked and routes the two nets
again through the incremental global route. On round 1's repaired database it
found the one pin and placed the buffer 13 um from it, in about a minute. It
is not part of round 1: it was written for rounds 2 and 3 while round 1's
results stood, and round 1 was later run again for the change below
(9a31767) without it. This run
was stopped after round 1's extraction and started again with c904753, so
that rounds 2 and 3 run with it; the stage hashes of everything before round
2 were unchanged and nothing earlier ran again.

Rerouted nets
-------------

Round 1's repair had taken off the wires of 6,755 nets. Compared with the
base layout, its database held 949 new hold buffers (dlygate4sd3_1) and 106
clock driver copies, and about 1,350 flops that kept their place and master
but had a new net on one pin: SCD (about 730, a hold buffer on the scan
path), D (about 380) or CLK (about 290, a split leaf). The script took off
every net of such a flop, D, Q, SCD, SCE and CLK, although only one pin had
changed, which is not what its comment said.

9a31767 takes off, on a cell that kept its place and master, only the old and
the new net of each pin that changed; new, moved and resized cells lose all
their wires as before. The run was stopped again in round 2's repair, at
20:39, and started again with 9a31767: round 1 runs again from the base
layout, and everything before it was kept. Its repair gave the same report
(+0.110 ns setup, +0.150 ns hold, 2 slew, 3,150 new or changed cells) and now
routes 2,850 nets again. The detours did not go with them: 126 of the 2,850
have guides that reach more than 300 um beyond their pins' box (first
round: 107 of 6,755), led by the same wire-buffer nets round bank 5
(``net7156`` 1,407 um, ``u_reassembly/net8822`` 1,384 um). They are nets that
the repair changed, and the incremental global route finds the channels
beside the bank full with the routed nets it keeps.

The ten nets with the largest excess, compared between the base layout and
round 1's repaired database, are all of one kind: a wire buffer just above
bank 5 (y 1,529 to 1,559 um, x 1,129 to 1,221 um) that drives a wire buffer
or gate in the row channel just below it (y 1,080 to 1,102 um), around the
bank. The repair sized the upper buffer from buf_6 or buf_8 to buf_12 (or
added a slew buffer), legalization moved it by up to 28 um, and so the net
lost its wire and was routed again from scratch, now with the channel beside
the bank full. The reassembly's stream and write logic lies on both sides of
bank 5, so such crossings are part of the placement, not of the ECO.

The cells of the routed base layout by unit (flow/unit_map.tcl and
flow/unit_map.py on the base 6_final.odb; reassembly blue, its stream logic
magenta, queue red, allocator green, boundary table orange, keystream grey,
FEC light blue, the rest dark grey) show the six pool banks as white blocks
with the reassembly's cells thinly along their channels, and the keystream's
block directly above the bank array, where the crossings start:

.. image:: layout_16_units.png

The first round 1's logs, reports and layout were kept beside the run for
this record; round 2 of the first attempt was stopped before its route.

Round 1 with 9a31767 stopped once with DRT-1231 on the same pin as before
(``context_pages[9]``'s RESET_B) and routed again from 20:55. Fewer nets did
not make the route shorter: it again took all 64 iterations, until 22:27,
and ended with 52 violations, all shorts against the abstracts of bank 5
(50) and bank 3 (2), and 50 antenna nets, against 38 and 45 in the first
round 1:

.. code-block:: text

   route   13,417  2,642  2,292  1,020 ... 85  72  68  68  121 ... 56  52 after 64 iterations

Since the router cannot mend a short against an obstruction, every detailed
route of an ECO round, and every antenna round's route, runs to its
iteration limit while such a crossing remains. Its first antenna round was
still routing at 22:54, when these records landed; the round's layout,
sign-off's extraction of it and rounds 2 and 3 were not reached.
