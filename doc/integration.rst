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
  ports shift at the 50 ns scan clock with rising edges aligned. Scan chain 7
  passes from clk_core into clk_cfg through a lock-up latch, which tolerates
  skew between the two ports of up to half the shift period.
- ``scan_in[7:0]`` are timed on clk_core, ``scan_out[6:0]`` on clk_core and
  ``scan_out[7]`` on clk_cfg.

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
- Power: vccd1 and vssd1 on met5 strap ends at the west and east edges.
  Signals use met1 to met4 only. Static IR drop inside the block is held to
  3% of 1.8 V with 6 mW assumed in each SRAM.
- The SRAM timing in every figure rests on the macros' typical-only Liberty
  with a 10% derate, so half-cycle read paths are estimates.
