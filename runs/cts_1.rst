Clock trees 1: SRAM clocks, port buffers and balance
====================================================

Runs: trials with ``flow/cts_trial.tcl`` on placement 5 (tree only, no repair,
placement parasitics), then ``do-cts`` at commit 7f8d859 with the repair of
``flow/post_cts.tcl``, 6 threads. Latencies are the registers' mean arrival at
ss_100C_1v60 from the port.

The stock tree put the SRAM clock pins and the 39 clock gates on a separate
tree with three levels, against seven for the 6,484 free registers. The gates'
branches came out 0.5 to 1.4 ns early, and clk_cfg, a separate tree of 696
sinks, had 2.3 ns of latency against 6.3 ns on clk_core. As the two clocks
are related, the 4 ns difference appeared as -3.3 ns of hold between them::

    u_regs/phase_seen$_DFF_PN0_/D    required 5.47  actual 2.99  -2.48 (trial e)
    clk_core (in)  slew 2.311  delay 1.728   (buf_4 driver, 0.54 pF of wire to the root)

We made four changes, all in ``flow/clock_tree.tcl``:

- The SRAM clock pins come off the clock net before the tree. Afterwards each
  gets a clkbuf_8 beside its pin, fed from the input net of the nearest
  register-tree leaf buffer, so the SRAMs are clocked one level above the
  flops around them. The pool's west column is up to 1.1 mm from the nearest
  leaf, so its buffers hang on long parent nets.
- A clkbuf_16 sits beside each clock port, so the port's driver sees a short
  wire.
- Each clock gate's branch and each clock's free tree are delayed by chains of
  clkbuf_2 until every group's mean latency at the slow corner is within
  0.1 ns of the latest group as the tree builder left it. The target is fixed
  at the first round; taken again each round it crept upward by 0.3 ns, since
  the buffers load the nets above them.
- For the repair, scan_en is left free so that shift paths get hold repair,
  and its setup budget is dropped in that session only. Without that the
  clk_cfg budget bound the clk_core gates' enables at -3.9 ns, in a mode that
  shift never runs in.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core latency, p5 / median / p95 (ns)
     - clk_cfg median (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - trial a: stock tree, SRAMs on leaf nets
     - 5.66 / 6.30 / 6.66
     - 2.73
     - -2.154
     - -3.303
   * - trial e: port buffers, SRAM buffers
     - 4.49 / 5.12 / 5.49
     - 2.30
     - -1.954
     - -2.476
   * - trial h: as e, groups balanced (138 buffers)
     - 5.27 / 5.48 / 5.67
     - 5.71
     - -1.554
     - -0.112
   * - do-cts: as h, then repair
     - 
     - 
     - -0.077 (3 endpoints)
     - +0.150 (the margin)

The balance kept the target at 5.56 ns and added 154 buffers in three rounds
in the ``do-cts`` run. The repair's last line::

    final |  0 | 106 | 71 | 2 | 55 | +0.0% | -0.077 | -93.1 | -0.1 | 3 | u_reassembly/chain_valid$_DFFE_PN0P_/D

The remaining setup miss is the reassembly output controller's page-end decode
(placement 5). The free tree's own spread, about 0.4 ns between p5 and p95 at
the slow corner, is left as the tree builder made it. Latency at the slow
corner is about 5.5 ns, of which the 5% derates take about 0.5 ns from each
path between the two halves of the tree.
