Layout 10: the repaired RTL with the two-cycle boundary read
===========================================================

Layout 10 is ``make signoff`` (8 threads pinned to 8 cores, HOME unset) in a
clean clone of main at d321519: the repaired RTL of runs/repair_1.rst with
the boundary read over two cycles (runs/layout_9.rst), and the flow of
layout 8 unchanged. It started at 16:42.

Placement
---------

The flow's own view of placement times ``scan_en`` as a free input, so its
worst paths are scan-enable pins (-7.16 ns on ``u_reassembly/pool_write``
SCE before the placement repair, -5.10 ns after it). The sign-off view of
func holds ``scan_en`` at 0, so we read the placed database again with that
case analysis (OpenSTA, placement parasitics, ss):

.. list-table::
   :header-rows: 1

   * - database
     - WNS (ns)
     - TNS (ns)
     - violating endpoints
   * - global placement after our own ``repair_design``
     - -3.52
     - -815.0
     - 1,206
   * - the flow's placement (3_place.odb)
     - -3.72
     - -832.7
     - 1,237

Worst endpoints by group in 3_place.odb:

.. code-block:: text

   u_keystream/ks_data[*]                31  -3.722
   u_fec/u_count (locator_value_1)        38  -3.281
   u_reassembly/g_output[*].held[12]      32  -2.879
   u_keystream/request_word[*]            27  -2.677
   u_keystream/g_unit[*].u_round         121  -1.918
   u_reassembly/u_boundary               284  -1.911
   u_reassembly/g_context[*].held[12]     16  -1.709

The keystream and solver groups are the ones that layout 8's base layout also
missed before its ECO rounds. The new ones are the reassembly's: the output
queue's entries load the completing frame's descriptor straight from the
word stage's byte packing (-2.88 ns, about 7 ns of it a chain of 25 buf_1 and
buf_2 wire buffers that ``repair_design`` put on one long net), and the
boundary table's first read cycle (-1.91 ns, of which a 12-buffer wire chain
takes 3.5 ns between the AND-OR and ``first_group``). The placement is
wirelength-driven (GPL_TIMING_DRIVEN is off, runs/place_7.rst), and the
table and the queue are spread over the east strip and beyond.

Clock tree
----------

The tree and its repair took 39 minutes (4_1_cts.log). The post-tree
``repair_timing`` started at -1.98 ns on 2,208 endpoints (the solver's
``locator_value_1``, the boundary read, the round units and the output
queue's lengths at the top) and ended at:

.. code-block:: text

   final | 829 | 1520 | 644 | 9 | 616 | +0.1% | -0.354 | -127.1 | -11.7 | 89 | u_reassembly/g_bank\[4\].u_bank/u_read_gate/u_gate/GATE
   [INFO RSZ-0032] Inserted 5069 hold buffers.

That is -0.354 ns on 89 endpoints, the worst a pool bank's read-gate enable,
the path that needed useful skew on layouts 7 and 8, against -0.171 ns on
layout 8 after its tree; the reassembly's new paths are no longer at the top.
Hold repair put in 5,069 buffers (layout 8: 1,708); the repaired RTL has
5,760 more flops, and the last endpoint that hold repair reports is a scan
input (SCD). How the buffers split by kind of pin was not counted.

Global route
------------

The project's global route (flow/global_route.tcl) ended with congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            687761        272067           39.56%             8 /  2 / 3540
   met2            788829        424989           53.88%             2 / 10 / 9606
   met3            830847        274752           33.07%            11 /  2 / 9726
   met4            535761        213132           39.78%             2 /  7 / 7261
   Total          2843198       1184940           41.68%            23 / 21 / 30133
   worst slack max -6.951
   worst slack min -1.143

Layout 8's total overflow was 254 with the same flow, and layout 7's none.
Of the 26,359 tracks of overflow in the congestion report, we attribute
16,312 to nets of ``u_reassembly/u_boundary`` (each violation's overflow
shared out among the nets it names) and about 5,600 more to the gated clock
nets of the reassembly, and 20,859 of them lie in two 250 um squares of the
east strip (x 1,750 to 2,000 um, y 1,750 to 2,250 um). The congestion map
(runs/layout_10_congestion.png, flow/congestion_map.tcl on 5_1_grt.odb) shows
one solid block there, beside the east edge at mid-height: the 4,096 boundary
flops, their AND-OR read and 128 gated group clocks, with the 32-bit write
word reaching every group, packed by the placer into the strip at the density
of the rest.

.. image:: layout_10_congestion.png
   :width: 260

The run was stopped after global routing, before detailed routing, since a
detailed route of that overflow (6,785 gcells over capacity on the
congestion map) would not converge and the
global-route timing (-6.95 ns) is far from the ECO's reach.

What comes next
---------------

The table needs room, not fewer cells: it is the same 4,096 flops and their
wiring wherever it sits. Candidates for the next layout, to be judged at
global routing: padding on the table's cells so that the placer spreads them
(trial below), a placement region for the table away from the pool's east
strip, and fewer, larger clock groups (64 of 64 bits) to halve its gated clock
nets.

A trial of that padding did not get as far as a route. Global placement of
layout 10's 3_2_place_iop.odb was run twice with the flow's arguments (4
threads each), once plain and once after ``set_placement_padding -instances``
of 4 sites on each side of the table's 8,167 cells. Both placements reported
the same routability figures to the last digit (``Total routing overflow:
805.5835``, 45,140 overflowed tiles), so the instance padding never reached
the global placer here; only the detailed placer reads it. Both trials then
stopped before their global route on a missing variable of our trial script.
The next trial needs another means, such as a region for the table or a lower
target density in its part of the core.
