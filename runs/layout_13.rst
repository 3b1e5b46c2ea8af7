Layout 13: the page-bounded output queue, and why it spread
==========================================================

Layout 13 is ``make signoff NUM_CORES=8`` (pinned to eight cores, HOME unset)
in a clean clone of main at 850d1ca, with ``build`` linked to an empty cache
folder, started at 03:07. Against layout 12 it has the RTL of
runs/repair_2.rst (every completed frame holds a page, a 192-entry output
queue), the boundary table's clear from a flop of its own, and macro pin
regions 25 um deep (trial 5 below). It was stopped in the tree's repair.
Two trials on its placement then led to 94ead6f and d5801e2.

Trial 5: pin regions
--------------------

Layout 12's global route put 719 overflowing tracks in the row channel above
pool bank 3. Its pin regions, which the channel's soft blockages leave open,
reached the full 60 um of the ring, so the regions of the two facing rows
met across the 100 um channel. Trial 5 is ``make place NUM_CORES=4`` of
layout 12's RTL (cfa948c) with the regions 25 um deep, routed globally at
placement (flow/congestion_map.tcl on 3_place.odb):

.. list-table::
   :header-rows: 1

   * - placement of cfa948c's RTL
     - total overflow (tracks)
     - func WNS at placement (ns)
   * - regions 60 um deep (layout 12's trial)
     - 3,132 (2,750 gcells)
     - -3.80 (TNS -5,950)
   * - regions 25 um deep (trial 5)
     - 0 on every layer
     - -3.761 (TNS -2,161), the flow's report

The 25 um regions went into 850d1ca.

Synthesis and placement
-----------------------

``signoff run --only size`` on the run's synthesis: 101,335 logic cells
(108,806 with buffers and ties), against 91,554 at cfa948c; the queue alone
is 11,735 cells. scripts/check_floorplan.tcl on 2_floorplan.odb: utilization
50.80% against 45%. Both stay listed in signoff/pending.

The placed database (global placement after repair_design, read by
flow/func_view.tcl: func mode with ``scan_en`` held at 0, ss, placement
parasitics) had WNS -12.60 ns, TNS -12,297 ns and 4,278 failing endpoints:

.. code-block:: text

   u_reassembly/u_allocator     280  -12.605  free_map[68]/D
   u_reassembly/u_queue       3,152   -8.389  g_group[7].g_entry[2].word[18]/D
   u_reassembly/u_stream         44   -6.673  words_left[8]/D
   u_reassembly/u_boundary       32   -6.262  first_group[23]/D
   u_reassembly/link_address      8   -5.515

The worst path runs from ``word_source`` through the context select, the page
decision and ``alloc_take`` into the free map, 24.4 ns in all, of which about
11 ns lie in chains of wire buffers inside the allocator. The queue's 34 data
bits and its entry enables came straight from the word stage's late logic
and fanned out to 192 entries. The flow's own repair at placement (scan_en
free) went from -12.605 to -5.842 ns, and the repair after the tree had
reached -3.315 ns on 3,828 endpoints when the run was stopped at about
04:03, 14 minutes into the tree stage.

runs/layout_13_units.png (flow/unit_map.tcl and flow/unit_map.py, one pixel
for 5 um) shows why: the queue (red) fills the east strip south of the
boundary table (orange), and the allocator (green) and the reassembly's own
logic (blue) lie in thin strips around it and along the pool's pin regions.

Trial 6: allocator, queue and density
-------------------------------------

94ead6f takes ``alloc_take`` off the free map (the allocator keeps a spare
page, and the map's update depends only on registers), registers the queue's
writes and keeps its head frame in registers. Trial 6 is ``make place
NUM_CORES=8`` of that RTL, read in the same way on its global placement:

.. list-table::
   :header-rows: 1

   * - global placement of 94ead6f's RTL
     - func WNS (ns)
     - TNS (ns)
     - failing endpoints
     - global-route overflow (tracks)
   * - density 0.50 (the flow's setting)
     - -16.81 (allocator, ``alloc_page``)
     - -1,473
     - 1,044
     - not read
   * - density 0.60
     - -4.44 (queue head load)
     - -652
     - 531
     - 1,160
   * - density 0.65
     - -4.60 (queue head load)
     - -550
     - 656
     - 4,881

At 0.50, 644 of the allocator's 3,518 cells, links and free-map flops among
them, sat in the strips in front of the pool's pins, and its free-page
search crossed the die through chains of 20 wire buffers
(runs/trial_6_units_050.png). At 0.60 each unit stays together
(runs/trial_6_units_060.png). The overflow is that of a global route of the
global placement, before legalization and repair, so it is not comparable to
trial 5's figure on a detailed placement. The rest of the trial's flow
(repair after placement) was stopped; its figures are not used.

At 0.60 the worst left was the queue's head load through the 192-entry
select, whose binary select bits each fan out to thousands of mux inputs.
d5801e2 picks the entry by a one-hot copy of the read pointer and sets
PLACE_DENSITY to 0.60; layout 14 is its layout.

What was not done
-----------------

Layout 13 was stopped before global routing, so its routed figures, the
ECO rounds and sign-off are not known. The func view at placement is read on
global placement with the flow's repair_design, not on the flow's own
3_place.odb after its repair_timing.
