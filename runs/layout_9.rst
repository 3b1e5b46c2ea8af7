Layout 9: first placement of the repaired RTL
=============================================

Layout 9 was started as ``make signoff`` (8 threads pinned to 8 cores, HOME
unset) in a clean clone of main at 5d980a1, the repaired RTL of
runs/repair_1.rst with the flow of layout 8. It was stopped in placement,
because the first placement showed a setup path that no repair could close.

Synthesis and floorplan
-----------------------

Synthesis gave 91,038 logic cells (97,771 with buffers and ties) and 18,819
registers, against 81,966 and 13,059 for main before the repair. The
floorplan's outline script read 47.9% utilization in the fixed outline
(scripts/check_floorplan.tcl on the same floorplan: 47.85%).

Placement
---------

Global placement put the 4,096 boundary flops and their read select in the
east strip beside the pool, x 1,787 to 2,011 um and y 1,069 to 1,825 um for
80% of the table's 6,938 cells. After ``repair_design`` (32,280 buffers in
13,613 nets, +13.3% area), the placement repair reported:

.. code-block:: text

   [INFO RSZ-0094] Found 20674 endpoints with setup violations.
   0* | ... | -8.808 | -2187.3 | -56083.3 | 20674 | u_reassembly/u_boundary/read_bit$_DFFE_PP_/D

An OpenSTA session of our own on the same placement, after the same
``repair_design`` (placement parasitics, ss), read -7.83 ns on
``u_boundary/read_bit``: the Port-ID of the ks_ word drives the whole
4,096-to-1 select of the table in one cycle, twelve select levels whose select
nets each reach hundreds of cells over about 0.8 mm of the strip. Most other
endpoints in the count are scan-enable pins (SCE): the flow times
``scan_en`` as a free input so that shift paths get hold repair
(flow/scan_swap.tcl), and with its clk_cfg input delay of 10.288 ns every
clk_core flop's SCE pin misses by up to 5.8 ns in that view, which the
sign-off constraints never time (``scan_en`` is 0 by case analysis in func).
With 18,819 flops instead of 13,059 the placement repair worked through these
for about 15 minutes without reporting a second iteration, and the run was
stopped there.

Fix
---

The boundary read is split over two cycles, with one register stage more at
the reassembly's input, so that gem_tvalid comes one cycle later
(runs/layout_10.rst). Whether the placement repair should stop timing the
SCE pins in func is left open; layout 8 ran with the same setting.
