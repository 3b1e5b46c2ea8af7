Power estimate at the clock-tree stage
======================================

``scripts/power_estimate.sh`` gives the power of a placed or routed database
on a run of the locked testbench, so that a power change can be judged on
``4_cts.odb`` before routing. signoff's power check extracts the routed
layout and cannot judge a clock-tree database. The estimate is the project's
own figure and not a sign-off result. We calibrated it on release 1.0
(layout 6), whose sign-off figure is 168.58 mW on the workload.

Method
------

The script runs three steps, each with the installed tools:

- OpenROAD reads the database and writes its netlist without fill and tap
  cells.
- Verilator builds the locked testbench around that netlist with the kit's
  cell models (``-DFUNCTIONAL -DUNIT_DELAY=``, ``primitives.v``) and the SRAM
  models with ``VERBOSE`` cleared. The scan inputs stay at 0 as the bench
  ties them, and the run uses the bench's 12.86 ns period. A small top
  (``scripts/power_estimate_top.sv``) holds the bench and writes a SAIF of the
  whole run. The run must end ``BENCH PASS``.
- OpenROAD reads the typical Liberty and the three SRAM views, the database,
  the func SDC with propagated clocks, the project's wire RC and placement
  parasitics (or a SPEF), then the SAIF, and runs ``report_power``. The
  script adds the limits' 6 mW for each SRAM macro and splits the result by
  class and by unit.

The classes follow ``report_power``: a cell whose outputs are all clock pins
is in the clock network (clock buffers and gates), registers are flops, the
SRAMs are a class of their own, and the rest is other logic. The unit is the
first part of the instance name. CTS names the buffers of a gated branch
after the gated net (``clkbuf_leaf_21_u_fec/u_kes/gclk``), so these count to
the unit in the net's name, as in the split of runs/power_1.rst.

A database keeps its folder under ``build/power_estimate/`` (``base_4_cts``,
``eco3_6_final``). The simulator and the SAIF of each run are kept there
while the written netlist stays the same, so a second run name or a SPEF
only repeats the steps that are needed.

Commands
--------

::

   bash scripts/power_estimate.sh /var/cache/longclaw/build_c6/flow/results/sky130hd/longclaw_gtc/base/4_cts.odb
   bash scripts/power_estimate.sh /var/cache/longclaw/build_c6/flow/results/sky130hd/longclaw_gtc/base/4_cts.odb fec
   bash scripts/power_estimate.sh /var/cache/longclaw/build_c6/flow/results/sky130hd/longclaw_gtc/eco3/6_final.odb
   bash scripts/power_estimate.sh --spef /var/cache/longclaw/build_c6/signoff/longclaw_gtc/parasitics/tt_025C_1v80.spef \
     /var/cache/longclaw/build_c6/flow/results/sky130hd/longclaw_gtc/eco3/6_final.odb

Every run used 3 threads at most. A new database takes about 10 minutes,
with the Verilator build at 320 to 420 s, the workload run at 220 to 245 s
(fec 337 s) and the power step at 45 to 85 s. A SPEF run or a repeat on the
same netlist takes the power step alone.

Calibration
-----------

The sign-off columns are the split of runs/power_1.rst. Its clock network is
the clock-tree buffers and the 39 clock gates (34.00 + 0.10 mW), and its
other logic is the repair buffers and the rest (14.00 + 10.88 mW).

=====================  ========  ==========  ===========  =============  ========
figure (mW)            sign-off  4_cts       6_final      6_final        4_cts
                                 placement   placement    sign-off SPEF  fec run
=====================  ========  ==========  ===========  =============  ========
clock network          34.10     34.93       35.39        34.09          35.30
flops                  31.23     31.45       31.43        31.20          32.95
SRAM macros (Liberty)  30.38     30.34       30.34        30.34          30.34
other logic            24.88     24.03       24.44        23.67          28.53
SRAM macros (limits)   48.00     48.00       48.00        48.00          48.00
total                  168.58    168.74      169.60       167.30         175.13
offset to sign-off               +0.16       +1.02        -1.28          -0.23
=====================  ========  ==========  ===========  =============  ========

The fec run is compared with its own sign-off figure (175.36 mW). The SPEF
run of the final database shows what the estimate's simulation and model
give alone. Its clock network, flops and SRAMs agree with sign-off within
0.04 mW, and every unit agrees within 0.04 mW except ``top``. There the
resizer's buffers come out 1.21 mW lower (3.70 against 4.91 mW), which is
the whole offset. We did not find the cause. The final database with
placement parasitics is 2.3 mW above the SPEF run, 1.3 mW of it in the
clock network. We take this to come from the wire RC, which was fitted to
the maximum-RC extraction and is used here at the typical corner.

The clock-tree database is 0.86 mW below the final one on the same basis.
It lacks the hold and repair buffers of routing and the three ECO rounds
(4,379 cells), and has 90 fewer clock cells. The CTS figure therefore lands close to sign-off (+0.16 mW) by two
offsets that nearly cancel: the placement RC adds about 1 mW on the clock
network and flops, and the cells added after CTS and the missing top-level
buffer power take about as much away.

We read a 4_cts estimate as the sign-off figure plus 0.2 mW, within about
1.5 mW. A difference between two 4_cts estimates is closer than that, since
both carry the same offsets, unless the change moves the repair that
routing and the ECO rounds add. Against the 145 mW target, a CTS-stage
estimate of 143.5 mW or less leaves room for the worst offset seen.

Annotation
----------

On the 4_cts database 397,352 of 397,353 pins are annotated from the SAIF,
and on the final database 402,861 of 402,862, with no clock pin left out.
The one pin left is ``wmask0[0]`` of the Port-ID table's SRAM, whose model
declares a one-bit ``wmask0`` with no index. The script stops when fewer
than 95% of the pins are annotated.

``report_power`` takes the activity of an ungated clock pin from the clock
(155.5 MHz toggle rate and 0.5 duty on clk_core), not from the SAIF. Behind a
clock gate it follows the SAIF: ``u_fec/u_kes/u_gate/u_gate/GCLK`` reads
9.08e7 toggles per second with 0.292 duty, and the buffers of that branch
read the same. A new gate is therefore counted from the simulated enable.

Workarounds
-----------

- Verilator 5.046 stops on the traced netlist with ``Internal Error:
  tb/longclaw_gtc_tb.sv:1362:7: ../V3Localize.cpp:210: AstVarRef not under
  function`` (the bench's ``fork run_actions(); join_none``). The error
  stays with ``--inline-cfuncs 0``, ``-fno-func-opt``, ``-fno-merge-cond``
  and larger ``--output-split-cfuncs``, and ``-fno-localize`` crashes
  instead. Making forked
  tasks into tasks (``-ftaskify-all-forked``) builds, and the bench passes.
- In that build the trace marks no activity after the falling edge of the
  bench's clock loop. The first SAIF had one toggle on ``clk_core`` and on
  every net of its tree. The top restates ``clk_core`` low on each falling
  edge from a process of its own, and the SAIF then has 144,741 toggles,
  equal to the RTL's. The power figure did not move, as the ungated clock
  takes its activity from the clock.
- The kit's tie cell drives ``HI`` through a pullup, which Verilator leaves
  at 0 where it meets a port: ``gem_tkeep[0]`` read 0 and the bench failed
  with 200 errors. ``scripts/power_estimate_cells.v`` gives the tie cell as
  two assigns, read before the kit models.
- OpenSTA's SAIF reader takes no ``/`` in a name. The flat instance names
  keep the old hierarchy (``u_fec/u_kes/_123_``), and the database escapes
  the ``/`` in CTS buffer names (``clkbuf_0_u_fec\/u_kes\/gclk``), which the
  netlist does not show. The power step looks up each instance as the
  database spells it and writes it into the quoted field of ``INSTANCE``,
  which the reader takes as the name. Top-level nets with ``/`` are dropped,
  as they are wires and not pins.
- The default ``-Os`` compile of the netlist took 21 minutes even without
  the trace. The build compiles at ``-O1`` (``-O0`` for the slow paths),
  which took 4 minutes with the trace.

Limits of the estimate
----------------------

- Only the typical corner and the func mode are estimated.
- The SRAM figures rest on typical-only Liberty views that charge power on
  every clock edge, and the 6 mW for each macro is the limits' figure. Every
  total here is an estimate.
- The cells are simulated with no delay, so glitches are not counted.
- The OpenRAM models set read data to X 1 ns after each rising edge, and
  Verilator gives X a fixed value. The read data nets toggle twice for each
  read that changes them.
- A clock-tree database holds no hold or repair buffers from routing or the
  ECO rounds, and its wires are estimated from placement.
- Not run: the random run, the fec run on the final database, and any
  IHP database.
