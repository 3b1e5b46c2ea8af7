Layout 15: density 0.50 with the queue changes
==============================================

Layout 15 is ``make signoff NUM_CORES=8`` (pinned to eight cores, HOME unset)
in a clean clone of main at c55bb80, with ``build`` linked to an empty cache
folder, started at 06:41. Against layout 14 it places at density 0.50 again
(layout 14's global route overflowed by 138,401 at 0.60) and loads the
queue's head on ``head_load`` alone.

Synthesis and floorplan
-----------------------

``signoff run --only size`` on its synthesis: 100,813 logic cells (108,347
with buffers and ties; the queue 12,070). scripts/check_floorplan.tcl on
2_floorplan.odb: 50.72%. Both stay listed in signoff/pending.

Placement
---------

The func view of its global placement (flow/func_view.tcl on
3_3_place_gp.odb, after repair_design) read WNS -8.89 ns, TNS -1,779 ns and
1,072 failing endpoints:

.. code-block:: text

   u_reassembly/u_boundary                    32   -8.895  first_group[24]/D
   u_reassembly/u_queue                      106   -7.984  pending_word[28]/DE
   u_reassembly/write_a_data[*]                8   -7.293
   u_reassembly/write_b_data[*]               13   -6.263
   u_reassembly/g_context[*].held[11]         16   -4.431
   u_reassembly/u_allocator                  128   -2.658  spare_page[5]/DE

Against layout 14's global placement at 0.60 (-14.15 ns on the queue's head
load), the head load is off the list and the allocator holds together better
than in trial 6 at 0.50 (-2.66 against -16.81 ns), but the word stage's
outputs (the table's first read cycle, the queue's pending write, the pool's
write data) are again long: the placement at 0.50 stretches the reassembly
between the pool's write pins in the south-west and the queue in the
south-east (runs/layout_15_units.png, from flow/unit_map.tcl and unit_map.py
on 3_3_place_gp.odb).

The flow's repair at placement (scan_en free) went from -8.895 ns (the
table's first read cycle) to -5.610 ns, worst on a pool bank's scan enable;
3_place.odb was written at 07:33, 52 minutes after the start.

Clock tree
----------

The tree was built by 07:45 and its setup repair began on 960 endpoints at
-1.61 ns; at 07:58, when these records landed, it was in iteration 3,044 at
-0.359 ns (TNS -203.5 ns, worst ``u_keystream/ks_data[16]``; layout 14 ended
its repair at -0.582 ns). The hold repair, the global route and everything
after it had not run. Whether density 0.50 routes with the 192-entry queue is
therefore still open; layout 12 at 0.50, with 91,554 cells, overflowed by
2,407.

Resumed and stopped
-------------------

The run was resumed from 3_place.odb in its clone and cache. The tree's
setup repair ended at -0.356 ns on 17 endpoints, hold repair inserted 1,562
buffers, and the global route overflowed by 74,742 tracks, so the run was
stopped before detailed routing. The cause (the queue's gated entry clocks
across the east strip) and its fix are in runs/layout_16.rst.
