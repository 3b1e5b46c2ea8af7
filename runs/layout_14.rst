Layout 14: the queue and allocator changes at density 0.60
==========================================================

Layout 14 is ``make signoff NUM_CORES=8`` (pinned to eight cores, HOME unset)
in a clean clone of main at d5801e2, with ``build`` linked to an empty cache
folder, started at 05:18. Against layout 13 it has the allocator's spare
page, the queue written from registers, its head frame in registers and read
by a one-hot pointer, and PLACE_DENSITY 0.60 (runs/layout_13.rst).

Synthesis and floorplan
-----------------------

Synthesis took 5 min. ``signoff run --only size`` on it: 101,017 logic cells
(108,513 with buffers and ties; the queue 12,473 of them).
scripts/check_floorplan.tcl on 2_floorplan.odb: utilization 50.71%. Both stay
listed in signoff/pending.

Placement
---------

Global placement took 4 min 12 s at density 0.60. Its func view
(flow/func_view.tcl on 3_3_place_gp.odb, after repair_design) read WNS
-14.15 ns, TNS -1,768 ns, 616 failing endpoints:

.. code-block:: text

   u_reassembly/u_queue                      125  -14.145  head_word[27]/D
   u_reassembly/u_boundary                    32   -7.107  first_group[13]/D
   u_reassembly/g_context[*].held[20]         16   -6.389
   u_reassembly/write_a_data[*]               13   -5.956
   u_keystream/g_unit[*].u_round              68   -5.143

The queue's worst path starts at the output controller's ``last_beat``, goes
through ``frame_take`` into the queue's head load, and then through two
chains of about 20 wire and slew buffers each: the same late enable also
rotates the 192-bit one-hot read pointer, so repair_design laid it as one
net across the whole queue before it reaches the head's select. On trial 6's
binary pointer the same placement density gave -4.44 ns there. The flow's
repair at placement (scan_en free) went from -14.145 to -4.876 ns (worst on a
pool bank's scan enable) and took 37 min with detailed placement; 3_place.odb
was written at 06:05.

Clock tree
----------

The tree stage took 18 min. Its setup repair ended at -0.582 ns on 211
endpoints, TNS -197.6 ns (worst ``g_unit[1].u_round/inverted[123]``; layout
12: -0.418 ns on 377), and hold repair found 7,356 endpoints and inserted
5,909 hold buffers (layout 12: 2,478). While it ran, its worst endpoints
were the scan inputs (SCD) of queue entries, which sit behind 192 clock
gates; how the 5,909 divide between units was not read.

Global route
------------

The flow's global route (5 min 9 s) ended with a total overflow of 138,401:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            662005        341094           51.52%            22 /  2 / 38331
   met2            788829        500886           63.50%             2 / 20 / 51223
   met3            830847        342212           41.19%            15 /  2 / 28113
   met4            535761        243604           45.47%             2 / 12 / 20734
   Total          2817442       1427796           50.68%            41 / 36 / 138401

Layout 12, at density 0.50 with 91,554 cells, ended at 2,407. The global
route of trial 6's global placement at 0.60 had read 1,160, before
legalization, the placement repair and the tree's 5,909 hold buffers, so it
did not foretell this. The run was stopped at 06:38, since no detailed route
converges from such an overflow. A congestion map (flow/congestion_map.tcl
on 4_cts.odb) was started and stopped in its rerouting to free the cores, so
where the overflow lies was not read.

What followed
-------------

c55bb80 returns PLACE_DENSITY to 0.50 and loads the queue's head on
``head_load`` alone, so that its select no longer shares a net with the
rotation enable of the one-hot read pointer. Layout 15 is its run. The
routability of the reassembly at 0.50 with the 192-entry queue is not known
yet; at 0.50 trial 6 showed the allocator spread into the pool's pin strips
(-16.81 ns before repair).
