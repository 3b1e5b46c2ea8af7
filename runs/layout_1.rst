Layout 1: first routed layout and whole sign-off
================================================

Runs: placement 5 (RTL of 70212bf), the clock tree stage of runs/cts_1.rst,
then ``flow/global_route.tcl``, the flow's detailed route with one antenna
round, fill and GDS, each stage started by hand with the committed scripts
(``do-cts``, ``run RUN_SCRIPT=flow/global_route.tcl``, ``do-5_2_route``
and the rest, ``do-finish``, ``do-gds``), 12 to 15 threads. Then
``signoff run signoff/longclaw_gtc.toml --record`` (whole, both modes, three
corners) and the project's own checks of ``scripts/signoff.sh``.

The synthesized netlist had been deleted from the build folder by a stopped
run; synthesis was run again into a separate folder and gave a netlist with
the same SHA-256 as the one placement 5 was built from, and signoff's equiv
check proves the final netlist equal to it.

Routing
-------

.. image:: routed.png
   :width: 300

Global routing left 268 gcells over capacity (met2 105, met3 56, met4 101,
met1 6) at 28% overall use. They sit at the top edges of the east pool
column's banks and in the logic strip beside them, where the pool's write
buses and read data turn into the horizontal channels between the bank rows
(``runs/congestion.png``, from ``flow/congestion_map.tcl``, dark red). The
rest of the die is below 80% on met2 to met4.

.. image:: congestion.png
   :width: 300

Three things in the stock global-route step did not fit this block, and the
project's own step replaces it:

- The last incremental route after power recovery stops on any overflow, even
  when the first route was allowed to finish with some (GRT-0116).
- repair_design on global-route parasitics checked about 1,000 nets a minute
  (35,000 left after 25 minutes), and repair_timing made fewer than ten moves
  in five minutes. Timing is therefore not repaired after the tree.
- Antenna repair at global route re-ran the congestion iterations in each
  round; the first round placed 3,802 diodes and had not ended after 25
  minutes.

The clock root nets' double-width rule was also taken off, since global
routing spent its extra iterations removing it one net at a time. Detailed
routing reached zero violations in nine iterations (51,203 after the first),
about 25 minutes. One antenna round found 936 nets, inserted 1,883 diodes and
routed again to zero violations; 64 nets stay over the ratio. Five rounds,
the flow's default, would have cost about 20 minutes each.

Sign-off
--------

Whole run, both modes (func, shift) at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. Every miss is a row in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, equiv, gatesim, crossings
     - pass (gatesim: 24 of 24 items, the synthesized and final netlists from
       three random starts and all ones)
   * - placement, macros, grid, routing, ir, power, drc, lvs, corners,
       parasitics, sdc, constrained, exceptions, mutants, goals
     - pass (drc took 32 minutes; power 162.35 mW on the workload)
   * - structure
     - fail: three constant outputs and four unread inputs were not listed;
       they are now listed under ``[[allow]]`` with their reasons
   * - rtl
     - fail: 2 of 151 outputs and 487 of 13,262 registers differ from a random
       RTL start, where synthesis replaced registers without reset by
       constants or merged them
   * - antenna
     - fail: 64 nets, worst ratio 946.7 against 400 (met1)
   * - slack
     - fail: setup in func at ss -1.291 ns on 613 of 31,318 endpoints (TNS
       -242.3 ns); removal and hold in shift from rst_core_n (-0.613 ns and
       -0.224 ns at ss). Hold in func passes at every corner.
   * - clocks
     - fail: 2 of 12,965 clock pins above 150 ps at tt (387 ps at
       ``u_fec/write_pointer[0]``)
   * - electrical
     - fail: slew over 0.75 ns on 6,656 pins at ss (worst 3.25 ns at a
       reassembly clock gate's enable), capacitance over Liberty's limit on 55
       pins; antenna diodes count as load
   * - frozen, rebuilt, levels, faults, record
     - not applicable; record wrote 15 figures to runs/signoff.csv

The verdict was ``SIGNOFF FAIL`` with 23 checks passed and rtl, structure,
antenna, slack, clocks and electrical failed. The structure failure was a
missing list: with the ``[[allow]]`` entries, ``signoff run ... --only
structure`` passes (7 of 7 items).

The worst setup path runs from the keystream's ``request_key`` to a unit's
``round_key``, the path that the RTL trial of runs/place_6.rst shortened::

    setup/func/ss_100C_1v60: -1.2909 ns, u_keystream/request_key[30]$_DFFE_PP_/Q
      to u_keystream/g_unit[4].u_round/round_key[4]$_DFF_P_/D; 613 of 31318 endpoints miss

In shift mode ``test_mode`` bypasses the reset synchronizers, so rst_core_n
reaches every reset pin through its buffer tree, and the shift constraints
give the port a minimum input delay of 0. The fix is either a hold margin on
that tree or a tester budget for the reset port in the shift constraints.

Own checks
----------

The steps of ``scripts/signoff.sh`` were run one by one on this layout; the
whole ``make signoff`` from a clean checkout has not been run.

- Scan shift, both clocks at 50 ns, on ``5_route.odb``: all eight chains pass
  (the clk_cfg chain: 1,257 bits arrive after exactly 696 cycles).
- Four-state reset and strobe latency, on the RTL: pass.
- Strobe latency on the final netlist ``6_final.v`` (``scripts/strobe_latency.sh
  --netlist``, cell functions from the typical Liberty, OpenRAM SRAM models,
  random start of unreset flops): 3 cycles for all 224 expected strobes, 32 bit
  offsets by seven sync situations, 2,177,928 cycles in 2 min 22 s after a
  5 min Verilator build. The same run on a copy whose strobe output buffer was
  cut from its flop fails with ``offset 0, HUNT, no strobe``.
- Floorplan check on ``6_final.odb``: pass, utilization 45.00% at the
  floorplan; the routed layout counts 49.2% ((cells + macros) / core).
- Placement check on ``6_final.odb``: pass (8 macros, supply pins of
  650,428 instances).
- Clock-tree report on the sign-off extraction, func and shift alike:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion min / mean / max (ns), skew
     - clk_cfg insertion min / mean / max (ns), skew
   * - ss_100C_1v60
     - 5.264 / 5.930 / 6.611, 1.347
     - 5.319 / 5.856 / 6.171, 0.852
   * - tt_025C_1v80
     - 2.936 / 3.292 / 3.705, 0.768
     - 2.916 / 3.216 / 3.390, 0.474
   * - ff_n40C_1v95
     - 1.934 / 2.163 / 2.420, 0.486
     - 1.939 / 2.132 / 2.235, 0.296

The clk_core extremes are SRAM clock pins (the port table's earliest, pool
bank 0's read clock latest). The report's first run on the SPEF crashed in
OpenSTA's arrival property; it now builds the timing graph first.

Not done
--------

- The ECO on the routed database (``make eco``, ``flow/eco.tcl``, variant
  eco) does not finish yet. On the sign-off run's extraction, repair_design
  cleared 1,647 slew violations (1,478 cells resized, 76 buffers),
  repair_timing brought setup at ss from -1.291 ns to -0.254 ns as the
  resizer estimates it, and 199 hold buffers were added for a 0.1 ns margin.
  The 12,171 nets touched were routed again to zero DRC violations. An antenna
  round after that stopped the second detailed route on congested guides
  (DRT-0352), and without it the flow's final report stopped on VDD
  connectivity (PSM-0069, ``u_keystream/g_unit[6].u_round/wire1009`` at
  1497.3, 2641.4 um). Its layout has not been signed off, and the figures
  above are those of the layout before it.
- The SRAM clock buffers of the pool's west column hang on parent nets up to
  1.1 mm long. On the extracted layout at ss the worst slew in the clk_core
  tree is 1.075 ns, at the input of bank 0's SRAM clock buffer, and the latest
  SRAM clock pin is 0.68 ns after the registers' mean (``scripts/clock_tree_report.tcl``).
