ECO 1: repair of the routed layout to GDS
=========================================

Runs: ``make eco`` at commit f8ba254 on a copy of layout 1's ``6_final.odb``
(runs/layout_1.rst) and the sign-off run's extraction of it, four threads.
The base stages were not run again: their results were copied in and only
``final.out`` was stamped, so make was started as
``make eco -o build/flow/stamps/final.out -o <the two SPEF files>``. The ECO's
own result was then judged with
``signoff run signoff/longclaw_gtc.toml -j 4 --only parasitics,slack,electrical,antenna``.

The ECO has two scripts, each with its own stamp. ``flow/eco_repair.tcl``
reads the slow and fast SPEF, runs repair_design and repair_timing (setup and
hold, 0.1 ns margins), legalizes with every unchanged cell locked, checks the
supplies and the grid, takes the wires off every net on a changed cell and
ends with an incremental global route. ``flow/eco_route.tcl`` runs detailed
route, one antenna round with a second detailed route, fill and the grid
check again. The flow's final report and GDS follow as variant ``eco``.

Supply connectivity
-------------------

The earlier ECO stopped in the flow's final report on VDD. The grid check,
moved to the end of the repair script, showed the cause in seven minutes
instead of an hour::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1504.420um, 2640.560um) - (1506.735um, 2642.290um), layer: met5.
    [WARNING PSM-0039] Unconnected instance u_keystream/g_unit\[6\].u_round/wire1009/VPWR at location (1505.577um, 2641.425um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Every supply pin had its net, since the block's global connection rules are
kept in the database and ``global_connect`` ran. The fault was the cell
itself. repair_design inserted ``wire1009`` as a buf_4, and repair_timing then
sized it up to ``sky130_fd_sc_hd__probec_p_8``, a probe cell whose VPWR pin is
only a met5 rectangle, out of reach of any rail. The platform bars the probe
and lpflow cells, but only its own stage scripts call ``set_dont_use``, and
the ECO script is sourced on its own. The repair script now sets
``DONT_USE_CELLS`` before any repair, and checks the grid before routing. The
same repair with the list left out gave ``wire1009`` the master
``sky130_fd_sc_hd__probec_p_8`` again.

Two more faults came up on the way:

- Locking the unchanged cells made ``check_placement`` fail on two tie cells
  (``u_fec/u_delay/u_sram_11``, ``u_regs/counter[9][16]$_DFFE_PP__552``) that
  sit closer to a neighbour than their padding allows in layout 1 already. Tie
  cells are now left free, so that the legalizer can move them.
- The list of changed cells is taken after legalization and compares each
  cell's place, orientation, master and nets, so that a cell that only moved,
  or whose pin changed nets, has its wires taken off too.

Repair and routing
------------------

- repair_design: 1,647 slew and 27 capacitance violations found, 1,478 cells
  resized and 76 buffers inserted.
- repair_timing, setup: 635 endpoints, 722 cells sized up, 45 cloned, 369 pin
  swaps and 2 buffers; -1.258 ns to -0.254 ns as the resizer estimates it
  (``RSZ-0062``, not all repaired). The worst endpoint stays in the keystream,
  ``u_keystream/g_unit[3].u_round/round_key[21]``.
- repair_timing, hold: 162 endpoints, 199 buffers (dlygate4sd3_1).
- 3,299 cells new or changed, 9,159 nets rerouted (12,171 in the earlier
  attempt, which did not lock the unchanged cells).
- Detailed route: 33,615 violations after the first iteration, 0 after the
  tenth. Pin access took 6.4 minutes and routing 23.6.
- Antennas: ``check_antennas`` found 64 nets on layout 1 and 153 after the
  ECO's route. ``repair_antennas`` put in 355 diodes (``GRT-0243`` on nets that
  already had diodes), the second detailed route ended at 0 violations in 10.6
  minutes, and 6 nets were left.
- The earlier attempt's antenna round stopped with ``DRT-0352``. The detailed
  router raises it for guides that the global router has marked congested,
  which happens only under ``-allow_congestion``, and that round ran in the
  session whose incremental route had set it. In a session of its own the
  round's guides carried no such mark.

Run time on four threads: repair 6.6 minutes, routing, antennas and fill 50.8,
final report and GDS 3.4, so 61 minutes in all.

Before and after
----------------

Both columns are the ``signoff`` command's figures on its own extraction.
The layout 1 column is the whole run of runs/layout_1.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - ECO 1
   * - setup, func, ss_100C_1v60
     - -1.291 ns, 613 endpoints, TNS -242.3 ns
     - -6.218 ns, 747 endpoints, TNS -1,134 ns
   * - hold, func
     - met at every corner
     - met: +0.293, +0.166 and +0.077 ns at ss, tt and ff
   * - removal and hold, shift, from rst_core_n
     - -0.613 ns and -0.224 ns at ss
     - -0.619 ns and -0.222 ns at ss
   * - slew over 0.75 ns or Liberty, ss
     - 6,656 pins, worst 3.25 ns
     - 2,005 pins, worst 7.31 ns
   * - capacitance over Liberty, ss
     - 55 pins, worst 114.2 fF
     - 69 pins, worst 390.5 fF
   * - antenna nets
     - 64, worst ratio 946.7
     - 6, worst ratio 981.7
   * - detailed-route violations
     - 0
     - 0

The ECO made setup worse, not better. The resizer's estimate after repair
was -0.254 ns, but the sign-off extraction of the routed result reads
-6.218 ns::

    setup/func/ss_100C_1v60: -6.2182 ns, u_keystream/request_key[10]$_DFFE_PP_/Q
      to u_keystream/g_unit[2].u_round/round_key[16]$_DFF_P_/D; 747 of 31318 endpoints miss, by 1134 ns in all
    slew/func/ss_100C_1v60: 2005 pins over; worst u_keystream/_2094_/A0 7.308 ns
    capacitance/func/ss_100C_1v60: 69 pins over; worst u_keystream/g_unit[3].u_round/_05318_/Y 390.5 fF

The worst path runs through nets that the ECO routed again with far more
wire than their pins need. ``u_keystream/unit_block[498]`` joins two pins
that lie 1.7 um by 92 um apart, yet carries 389 fF at ss, more than twenty
times what that span should cost. The repeater ``u_keystream/wire11764``
drives 655 fF over a pin box of 124 um by 348 um. Over the whole block, nets
above 0.3 pF went from 20 to 45 and nets above 0.2 pF from 168 to 221.

The detours come from the incremental global route. In ``6_eco_grt.odb``
the 159 guides of ``u_keystream/net11762`` (the net of ``wire11764``) span
1,159 um by 775 um, against the pins' 124 um by 348 um, so the detailed router
only followed them. That route ran with ``-allow_congestion``, and its guides
around the keystream were not inspected further. The next step is to report
each rerouted net's guide span against its pin box at the end of
``flow/eco_repair.tcl`` and stop on a large ratio, and to try the incremental
route without ``-allow_congestion`` or with fewer nets taken off.

Slew and capacitance fell from 6,656 to 2,005 pins and antennas from 64 to 6
nets, while setup fell by about 4.9 ns. The sign-off configuration now reads
this layout, so the pending rows carry its figures.

Not checked
-----------

- drc, lvs, grid, ir, routing, placement, clocks and the rest of the sign-off
  command were not run on this layout. Only parasitics, slack, electrical and
  antenna were run.
- The project's own checks of scripts/signoff.sh (scan shift, placement and
  floorplan checks, clock-tree report) were not run on it.
- ``make eco`` ran from copies of layout 1 with hand-made stamps for the base
  stages, not from a clean checkout through ``make signoff``.
