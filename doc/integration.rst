Integration notes
=================

These notes list what the SoC must provide around ``longclaw_gtc`` and what it
can rely on. Ports and registers are in the interface document, formats and
units in the specification.

Clocks
------

- clk_cfg is clk_core divided by two in the SoC clock controller, with rising
  edges aligned at the block's ports. Paths between the two clocks are timed
  inside the block as ordinary synchronous paths.
- The block's Liberty view gives the insertion delay of both clock trees. The
  SoC must balance its two branches so that the skew between the clk_core and
  clk_cfg ports stays within 0.15 ns at every corner. Both block SDCs carry
  this as inter-clock uncertainty for setup and hold in both directions, so it
  is an integration limit, not a margin.
- While ``test_mode`` is high the SoC must bypass the divider, so that both
  ports shift at the 50 ns scan clock.

Resets
------

- ``rst_core_n`` and ``rst_cfg_n`` may assert and release at any time. Each is
  taken through two flops of its own clock, so it acts two cycles after it
  changes and needs that clock running.
- Minimum length: 4 clk_core cycles for ``rst_core_n`` and 4 clk_cfg cycles
  for ``rst_cfg_n``. The effect of each reset alone is in the specification.
- Software must write the Port-ID table and set CTRL.table_enable after every
  control reset, and the table is not cleared by any reset.

Data
----

- ``rx_data`` is sampled on clk_core with no backpressure: one word a cycle,
  bit 31 first on the line.
- ``us_frame_strobe`` has a fixed latency of three cycles from the word that
  carries the last PSync byte, in every state. The ONU response time is
  calibrated against it.
- ``gem_tready`` may stall the GEM stream. Frames wait in the 12 KB pool; when
  the pool or the contexts run out, incomplete frames are dropped and counted.

Physical
--------

- Pins: SerDes word, frame strobe, allocation records and GEM stream on the
  east edge in the PON MAC hub's order (north to south: clk_core, rx_data,
  us_frame_strobe, us_alloc_valid, us_alloc_data, GEM stream); clk_cfg,
  resets, AXI4-Lite, interrupts and scan on the north edge.
- Power: the abstract's VDD and VSS pins (vccd1 and vssd1 of the SRAMs) on
  met5 strap ends at the west and east edges.
  Signals use met1 to met4 only. Static IR drop inside the block is held to
  3% of 1.8 V with 6 mW assumed in each SRAM.
- The SRAM timing in every figure rests on the macros' typical-only Liberty
  with a 10% derate, so half-cycle read paths are estimates.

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
