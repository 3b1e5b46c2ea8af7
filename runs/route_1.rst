Route 1: global-route overflow over the SRAM top edges
======================================================

Runs: global routing on layout 6's clock-tree database (``4_cts.odb`` of the
clean run at 5ec5e2e) with the project's route setup and the global route of
``flow/global_route.tcl`` (ten congestion iterations, congestion allowed),
two threads, in scratch sessions that loaded the slow-corner Liberty and the
flow's SDC. Trials with ``pin_access`` run it first, as the flow does, and
take about 16 minutes; the others take about 3. Macros were moved in place
in the database, so the standard cells kept layout 6's placement.

Cause
-----

Layouts 3 to 6 ended global routing with 563 of overflow, all of it on
vertical edges in the gcell row that holds each SRAM's top edge::

    violation type: Vertical congestion
        srcs: net:u_fec/u_delay/macro_dout\[4\] net:u_fec/u_delay/net28547
        comment: capacity:1 usage:2 overflow:1
        bbox = (234.6000, 2028.6000) - (241.5000, 2035.5000) on Layer -

The SRAM views cover met1 to met4 with obstructions up to 0.62 um below the
top edge, and the read-data pins (met4) reach the edge. The global router
closes the vertical edges above every gcell row that an obstruction enters,
however little of the row it covers. With the top edge 0.8 um above a gcell
line, the obstruction ends 0.18 um into the row over the macro, so met2 and
met4 were closed along the top of that row for the full width of the macro.
Only the read-data pins get one track each (the router adds it for pins on a
north edge). The placer still put cells in the 6.1 um of rows left above the
macro, and their nets could not leave the row upwards.

We read the capacity that blockages take in a route with no signal nets.
The share of vertical capacity closed on the edge above the row over the
macro, in the middle of the macro's width:

.. list-table::
   :header-rows: 1

   * - top edge above the gcell line
     - met2 closed
     - met4 closed
   * - 0.0 um and 0.3 um
     - 7.5%
     - 8.0%
   * - 0.8 um (layouts 3 to 6)
     - 100%
     - 100%
   * - 1.5, 3.4, 5.0 and 6.4 um
     - 100%
     - 100%

A row clear of macros has 14% of met2 and 15% of met4 closed by the power
grid. In layout 6, 949 cells stood in those rows (479 of them taps). The
overflow report of the as-built trial without ``pin_access`` names 304 nets
in 184 gcells: 217 have a pin on one of those cells, and the other 87 are
macro pins' nets that share the single track with them.

Trials
------

Overflow is the router's final total for each layer.

.. list-table::
   :header-rows: 1

   * - trial
     - pin_access
     - met1
     - met2
     - met3
     - met4
     - total
     - wirelength (um)
   * - as built (top edges 0.8 um above a line)
     - yes
     - 1
     - 188
     - 89
     - 285
     - 563
     - 8,354,430
   * - as built
     - no
     - 0
     - 182
     - 76
     - 226
     - 484
     - 8,316,183
   * - cells moved out of the rows over the macros (route setup)
     - no
     - 0
     - 32
     - 95
     - 215
     - 342
     - 8,306,675
   * - as above, with met1 and met3 closed in those rows
     - no
     - 0
     - 32
     - 95
     - 215
     - 342
     - 8,306,675
   * - top edges 0.12 um above a line
     - yes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8,360,681
   * - top edges 0.3 um above a line
     - no
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8,329,928
   * - top edges 0.3 um above a line
     - yes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 8,349,703

Moving the cells out at route setup (hard blockages over the rows, then
``detailed_placement``, 470 cells moved by 43.5 um at most) cleared most of
met2 but left 38 gcells over the macros. Long wire-repair nets that cross a
pool bank from the channel below still ran along the closed row, and pairs
of read-data nets met at one open track. The region adjustment on met1 and
met3 changed nothing. Adjustments can only take capacity away, and
``global_route -grid_origin {0 500}`` was accepted but left the gcell grid at
the die origin, so nothing at route setup opens the row and the fix is in the
floorplan.

Fix
---

``flow/macros.tcl`` now raises each macro until its top edge lies 0.3 um
above a 6.9 um line, where it was 0.8 um. The obstruction then ends 0.32 um
below the line and the row over the macro is open. Both 0.12 um (one met3
pitch below 0.8 um) and 0.3 um cleared the overflow, and 0.3 um leaves a
margin on both sides of the line. Every macro comes out
exactly 0.5 um lower than in layout 6, and the channels stay 60 um (62.8 um
under the bottom pool row). ``scripts/check_floorplan.tcl`` and the
specification's floorplan section hold the new offset. The floorplan check
passes on the new macro placement of layout 6's floorplan database.

Not checked
-----------

- The trials kept layout 6's cell placement, so the cells under each macro's
  bottom edge overlapped it by 0.5 um. The router does not see this, since
  the obstruction starts 0.62 um above the bottom edge. A new placement will
  differ, and its global route is the real test.
- The detailed router's pin access found 1,437 access points on macro pins
  with the macros lowered, against 1,506 as built, and none without one. The
  lost points may come from the overlapping cells and from the power grid,
  which was not rebuilt. Detailed routing and timing were not run.
