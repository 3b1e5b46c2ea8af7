Integration notes
=================

``longclaw_gtc`` is a flat hard block of the ONU SoC with eight SRAM macros,
its datapath ports on the east edge and its control, reset and scan ports on
the north edge. It runs on two related clocks and one supply. These notes give
what the SoC must provide around it and what it can rely on. Ports and
registers are in the interface document, formats and unit behaviour in the
specification.

Measured figures are collected in one table at the end, each with the run that
made it. Today that is layout 6 (runs/layout_6.rst), the signed-off layout of
RTL 42a2545 after three ECO rounds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (func)
     - period (shift)
     - source
   * - ``clk_core``
     - east edge, northmost pin
     - 12.86 ns (77.76 MHz)
     - 50 ns
     - SerDes recovered word clock
   * - ``clk_cfg``
     - north edge, westmost pin
     - 25.72 ns (38.88 MHz)
     - 50 ns
     - clk_core divided by two in the SoC clock controller

- clk_cfg must be clk_core divided by two, with its rising edges aligned to
  every other rising edge of clk_core at the block's ports. The block times
  every path between the two clocks as an ordinary synchronous path and has
  no synchronizer between them, so a free-running or unrelated clk_cfg is not
  allowed.
- Each clock has its own tree inside the block. The Liberty models give the
  insertion delay of both. The SoC must balance its two branches so that the
  skew between the clk_core and clk_cfg ports stays within 0.15 ns at every
  corner. Both SDCs add this allowance to the clock uncertainty of every path
  between the clocks (setup 0.39 + 0.15 ns, hold 0.05 + 0.15 ns), so it is a
  limit for the SoC and not a margin it may use up.
- While ``test_mode`` is high the SoC must bypass its divider and drive
  clk_cfg from the scan clock, so that both ports shift at 50 ns with aligned
  edges. A divided clk_cfg would shift at 100 ns, which the shift constraints
  do not cover.
- Scan chain 7 passes from clk_core into clk_cfg through a lock-up latch,
  which tolerates skew between the two ports of up to half the shift period.
- ``scan_in[7:0]`` are timed on clk_core, ``scan_out[6:0]`` on clk_core and
  ``scan_out[7]`` on clk_cfg.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and may change at any time.
Each is sampled by two flops of its own clock, so the internal reset asserts
and releases on a clock edge within two cycles of the port, and needs its
clock running. Inside the block the wire from each port to its synchronizer
is held to 6.43 ns (set_max_delay), so the release lands in a known cycle.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_core_n``
     - 4 clk_core cycles
     - Frame sync returns to HUNT. Pipelines, pool, contexts and the PLOAM
       FIFO are emptied, counters and IRQ_STATUS are cleared, the key switch
       is disarmed and slot 0 becomes the active key. Other registers and
       table contents are kept.
       A frame being sent is cut without ``gem_tlast``.
       ``gem_tvalid``, ``us_alloc_valid`` and ``us_frame_strobe`` stay low,
       and AXI4-Lite accesses to the table, PLOAM FIFO, counters and
       interrupt status answer SLVERR.
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - Registers are cleared (table disabled, Alloc-IDs, keys and ONU-ID
       invalid) and IRQ_STATUS is kept. The AXI4-Lite ready outputs and
       interrupts are low. The datapath keeps running and accepts nothing.

Both resets together have both effects, in any order of release. A core
reset cuts the frame on the GEM stream without ``gem_tlast``, so the PON MAC
hub must discard the packet it has open at that reset, or share the reset.
Software must then:

- wait for STATUS.core_ready after a core reset before it touches the table,
  the PLOAM FIFO or the counters,
- write the Port-ID table and set CTRL.table_enable after every control
  reset, since no reset clears the table memory and lookups reject until the
  enable is set.

Ports and budgets
-----------------

Every input is assumed to be driven by sky130_fd_sc_hd__buf_4 and every output
to drive 20 fF. Budgets count from the mean arrival of the clock at the
block's registers, which the Liberty models include, and the minimum input
and output delays are 0 ns. The specification's limits are in
signoff/longclaw_gtc.limits.toml and the constraints in constraints/.

.. list-table:: Port budgets in the func mode
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - SerDes word
     - ``rx_data[31:0]``
     - clk_core
     - input 5.1 ns
   * - frame strobe, allocation records
     - ``us_frame_strobe``, ``us_alloc_valid``, ``us_alloc_data[55:0]``
     - clk_core
     - output 7.0 ns
   * - GEM stream
     - ``gem_tvalid``, ``gem_tready``, ``gem_tdata[31:0]``, ``gem_tkeep[3:0]``,
       ``gem_tlast``, ``gem_tuser[11:0]``
     - clk_core
     - input and output 5.8 ns
   * - AXI4-Lite, interrupts
     - ``cfg_*``, ``irq_ploam``, ``irq_event``
     - clk_cfg
     - input and output 12.9 ns
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk_core
     - input and output 5.144 ns (40% of the period)
   * - scan chain 7, input
     - ``scan_in[7]``
     - clk_core
     - input 5.144 ns (40% of the period)
   * - scan chain 7, output
     - ``scan_out[7]``
     - clk_cfg
     - output 10.288 ns (40% of the period)
   * - scan controls
     - ``scan_en``, ``test_mode``
     - both
     - input 5.144 ns on clk_core and 10.288 ns on clk_cfg
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - none
     - asynchronous

In the shift mode every port has 20 ns (40% of 50 ns) against its own clock.
No path runs combinationally from an input to an output: every ready, valid
and response output is registered.

In the func mode ``scan_en`` and ``test_mode`` must be held at 0. The block is
timed with them constant, so they must not toggle while the SoC is in
functional operation.

Pin order
---------

Pins are placed from constraints/longclaw_gtc.pins. A bus runs from its most
significant bit, which is northmost on the east edge and westmost on the north
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer, pin size
     - order
   * - east, north to south
     - met3, 1.0 x 0.3 um, about 14.3 um pitch
     - ``clk_core``, ``rx_data``, ``us_frame_strobe``, ``us_alloc_valid``,
       ``us_alloc_data``, ``gem_tvalid``, ``gem_tready``, ``gem_tdata``,
       ``gem_tkeep``, ``gem_tlast``, ``gem_tuser``
   * - north, west to east
     - met2, 0.28 x 1.0 um, about 12.3 um pitch
     - ``clk_cfg``, ``rst_cfg_n``, ``rst_core_n``, ``cfg_awvalid``,
       ``cfg_awready``, ``cfg_awaddr``, ``cfg_wvalid``, ``cfg_wready``,
       ``cfg_wdata``, ``cfg_wstrb``, ``cfg_bvalid``, ``cfg_bready``,
       ``cfg_bresp``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``,
       ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``,
       ``irq_ploam``, ``irq_event``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``

The east order is the PON MAC hub's. The west and south edges have no signal
pins.

Data
----

- ``rx_data`` is sampled on clk_core with no backpressure, one word a cycle,
  bit 31 first on the line.
- ``us_frame_strobe`` is high for one cycle exactly three cycles after the
  cycle in which ``rx_data`` carries the last PSync byte, in every state. The
  ONU response time is calibrated against it.
- ``gem_tready`` may stall the GEM stream for any time. Frames wait in the
  12 KB pool, and completed frames in an output queue that holds as many
  frames as the pool holds pages. When the pool runs out, or 16 frames are
  open at once, incomplete frames are dropped and counted (counters 12 and
  13).
- With ``gem_tready`` held high, short frames that complete while a long one
  leaves wait in the queue and hold only their pages (for example 60 frames
  of 64 bytes behind a 4,095-byte frame take 60 of the 192 pages), so a frame
  is dropped only when the pool has no page for it.
- After the core reset and after every loss of frame sync or GEM delineation,
  each Port-ID throws away what it carries up to and including its first
  last fragment, so the first frame on each Port-ID is usually lost.

Power
-----

The block has one supply, VDD and VSS at 1.8 V, on a grid of its own
(flow/pdn.tcl):

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - use
   * - met1
     - horizontal
     - 0.48 um
     - cell rows
     - standard-cell rails
   * - met4
     - vertical
     - 1.6 um
     - 27.14 um
     - straps over the whole core, macros included
   * - met5
     - horizontal
     - 3.0 um
     - 27.2 um
     - straps from the west to the east die edge, crossing every SRAM and
       reaching its met4 supply pins

Each met5 strap end on the west and east die edges is a supply pin, 4 um long
(flow/supply_pins.tcl). VDD straps are centred at
y = 38.08 + 27.2 k um and VSS straps at y = 24.48 + 27.2 k um from the die's
south edge, so the SoC feeds the block by continuing its own met5 straps at
the same positions into both edges. Sign-off takes every strap end as an ideal
source, so the block's measured drop assumes that the SoC holds each end at
the nominal voltage.

The block's static IR drop is limited to 3% per rail with 6 mW assumed in each
SRAM. The drop of the SoC grid up to the strap ends adds to the block's own,
so the SoC may use what the block leaves of the 3% (its share is worked out
below the figures at the end).

Routing layers
--------------

Signals inside the block use met1 to met4 only, and met5 carries only the
supply straps. The SoC should not route across the block, since its signals
fill met1 to met4 and its straps cross the whole width on met5. The SoC
reaches the signal pins on met3 from the east and on met2 from the north.

Scan
----

Full scan with eight chains, stitched by location after placement. The SRAMs
are not in the chains, but their read-capture flops are.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
   * - 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk_core
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - clk_core, then clk_cfg after the lock-up latch

- In shift, ``scan_en`` and ``test_mode`` are high and both clocks run at
  50 ns with aligned edges. ``scan_en`` forces every clock gate on.
- ``test_mode`` bypasses the reset synchronizers, so both reset ports then
  drive the flops' reset pins directly and must be held high while shifting.
- Chain 7 takes the last clk_core flops and then every clk_cfg flop through
  one lock-up latch. The chain lengths of the signed-off layout are in the
  figures table below.
- Only the func and shift modes are timed. Capture with ``test_mode`` high and
  ``scan_en`` low is not a constrained mode.
- The tester drives the reset ports on the clock edge in shift (minimum
  input delay 0). A delay cell behind each reset port's input buffer covers
  removal and hold on the bypass path (see the specification).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
database and the sign-off extraction (``signoff run`` puts it in
``build/signoff/longclaw_gtc/parasitics``). The abstract and the three timing
models are also committed in ``views/`` (``make release-views``), and every
sign-off run compares them with the ones it rebuilt.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``longclaw_gtc.gds``
     - copy of the flow's GDS
   * - abstract
     - ``longclaw_gtc.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, so met1 to met5 are
       blocked over the whole block
   * - timing models
     - ``longclaw_gtc_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - ``write_timing_model`` in func mode, one session a corner, on the
       extracted layout
   * - gate netlist
     - ``longclaw_gtc.v``
     - copy of the flow's final netlist
   * - parasitics
     - ``longclaw_gtc_<corner>.spef``
     - copy of the sign-off extraction
   * - constraints
     - ``longclaw_gtc_func.sdc``, ``longclaw_gtc_shift.sdc``
     - the mode's SDC as read on the extracted layout with all three corners,
       written back by ``write_sdc``
   * - pin order
     - ``longclaw_gtc.pins``
     - copy of ``constraints/longclaw_gtc.pins``

The make variables ``HANDOFF_ODB``, ``HANDOFF_GDS``, ``HANDOFF_NETLIST`` and
``HANDOFF_SPEF_DIR`` name the sources, so that an ECO variant can be handed
off by pointing them at its results. A view is rebuilt when the hash of one of
its inputs changes. The abstract is kept only if its signal pins lie on the
east and north edges in the order of the pin-order file
(``scripts/check_pin_order.tcl``), and a model only if every net with a load
has parasitics in the extraction.

Points to note when reading the views:

- The timing models are written with no driving cell on ``clk_core`` and
  ``clk_cfg``, because ``write_timing_model`` would add the driving cell's delay
  to every arc. The SoC's own clock buffers stand in its place. Every other
  input keeps its sky130_fd_sc_hd__buf_4.
- The models carry each clock's insertion delay as min and max clock tree
  paths. The SoC balances its clk_core and clk_cfg branches with these figures.
- The hand-off SDC needs no helper script. Port budgets count from one
  register clock pin of each clock (``-reference_pin``), the one nearest the
  mean arrival at every corner, as the sign-off constraints pick it.
- The final netlist leaves out the antenna diodes, which the extraction
  contains, so a flat session that reads the netlist and the SPEF reports
  their nets as partly annotated.
- The SRAMs have typical-only Liberty views, so every model arc through a
  macro is an estimate.

- Time setup with the ss model and hold with the ss and ff models, each corner
  in an analysis of its own.
- The models time each port against the block's clock port, with the clock
  trees inside the block included, so the SoC adds no insertion delay of its
  own for the block.
- The models cover the func mode only. Shift is timed inside the block
  against the 20 ns port budgets above, which the tester and the SoC's scan
  wiring must meet.
- The abstract LEF gives the outline, the signal pins and the met5 supply
  pins. An abstract written by OpenROAD carries no antenna figures on its
  pins, so an SoC net that ends on a block input can break the antenna rule in
  the GDS while the router's own check passes. The SoC should give those pins
  a gate area in its copy of the LEF, as the block's flow does for the SRAMs
  (0.06 um2), or check the antenna rule on its GDS.

Estimates
---------

The sky130 SRAM macros have only a typical (tt, 1.8 V, 25 C) Liberty view. The
block uses it at every corner with a 10% derate, so every figure that passes
through a macro is an estimate:

- the half-cycle read paths from each macro's read data into the FEC, the
  Port-ID table and the reassembly (doc/known_risks.rst),
- setup and hold of the macros' address, data and enable pins, and their
  minimum period and pulse width,
- SRAM power, and so the block's power and its IR drop.

No port arc passes through a macro, because every SRAM read is registered
inside its wrapper, so the port budgets and the Liberty models' arcs do not
rest on the SRAM view.

Figures of the current layout
-----------------------------

.. list-table:: Layout 6 (runs/layout_6.rst, RTL 42a2545, commit 5ec5e2e)
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 2073.68 x 3307.52 um
     - sign-off run of layout 6
   * - mean clock arrival at the port registers, clk_core, ss / tt / ff
     - 6.340 / 3.545 / 2.359 ns
     - sign-off run of layout 6, clocks check
   * - mean clock arrival at the port registers, clk_cfg, ss / tt / ff
     - 5.939 / 3.261 / 2.158 ns
     - sign-off run of layout 6, clocks check
   * - port registers against their clock's mean, ss, func
     - clk_core 0.440 ns (limit 0.5), clk_cfg 0.119 ns (limit 0.772)
     - sign-off run of layout 6, clocks check
   * - clock insertion at the registers and SRAM clock pins, ss
     - clk_core 6.007 to 7.487 ns, clk_cfg 6.111 to 6.358 ns
     - scripts/clock_tree_report.tcl in layout 6's make signoff
   * - east pins, north to south
     - y = 3208.58 (``clk_core``) to 1191.02 um (``gem_tuser[0]``)
     - 6_final.def of layout 6
   * - north pins, west to east
     - x = 248.63 (``clk_cfg``) to 1825.05 um (``scan_out[0]``)
     - 6_final.def of layout 6
   * - supply pins
     - 480 VDD and 484 VSS pin shapes on met5
     - sign-off run of layout 6, ir check
   * - static IR drop, VDD
     - 3.08 mV (0.171%) at pool bank 5 (estimate)
     - sign-off run of layout 6, ir check
   * - static IR drop, VSS
     - 2.78 mV (0.154%) at pool bank 5 (estimate)
     - sign-off run of layout 6, ir check
   * - block power, workload at tt
     - 168.6 mW (estimate)
     - sign-off run of layout 6, power check
   * - scan chain lengths
     - 8 chains of 1,625 or 1,626 flops; chain 7 passes into clk_cfg through
       one lock-up latch
     - scripts/check_floorplan.tcl in layout 6's make signoff
   * - worst half-cycle read, setup at ss / ff
     - 0.958 ns, pool bank 0 / 4.022 ns (estimates)
     - scripts/known_risks.tcl in layout 6's make signoff, doc/known_risks.rst
   * - setup and hold, func and shift, every corner
     - met; setup +0.055 ns at ss, hold 0.124 ns
     - sign-off run of layout 6

With 0.171% of drop in the block in layout 6, the SoC grid may drop up to
2.82% at the strap ends before the sum reaches the 3% limit. The drop rests on
the 6 mW per SRAM of the limits; layout 1's analysis had read 7.5 to 10.3 mW
per macro from the workload activity, above that assumption (estimates), and
no later run gives the figure per macro.
