Scan 1: balanced chains with one clock crossing
===============================================

Run: ``make global-place NUM_CORES=4`` at commit 907f8b6 (synthesis,
floorplan and global placement, with the stitching of ``flow/scan_stitch.tcl``
at its end). The checks below ran on its ``3_3_place_gp.odb`` with the scripts
of commit 11680a4.

Cause
-----

The stitching kept each clock in its own chains, seven on clk_core and one on
clk_cfg. The clk_cfg domain holds only 696 of the 12,965 scan flops, so its
chain stayed at 43% of the mean while the clk_core chains were 8% above it. The
floorplan check, now holding every chain to 10% of the mean, fails on the
global placement of layout 1::

    floorplan: chains 696 to 1753 flops against a mean of 1620.6 (-57.1% to +8.2%)
    floorplan: FAIL chains are not balanced within 10% of their mean 1620.6 (696 to 1753 flops)

Fix
---

Every chain now takes one eighth of the scan flops. Chains 0 to 6 are cut from
the clk_core serpentine, and chain 7 takes the rest of clk_core (the north end
of the serpentine) followed by every clk_cfg flop. The clk_cfg part runs in the
direction that starts nearer the last clk_core flop. At the crossing a lock-up
latch (``scan_lockup_7``, sky130_fd_sc_hd__dlxtn_1) is clocked from the
launching flop's clock net and placed beside it. ``scan_in[7]`` moves to
clk_core in the func and shift SDCs of both kits, since it now feeds a clk_core
flop. ``scan_out[7]`` stays on clk_cfg.

The stitch also renames the nets of the scan-enable tree and of the latch
(suffix ``_net``). An instance and a net of one name stopped the Verilator
build of the shift simulation on the placed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1, global placement
     - this run
   * - chains 0 to 6 (flops)
     - 1,752 to 1,753
     - 1,620 to 1,621
   * - chain 7 (flops)
     - 696 (clk_cfg only)
     - 1,621 (925 clk_core, then 696 clk_cfg)
   * - spread against the mean of 1,620.6
     - -57.1% to +8.2%
     - within 0.1%
   * - lock-up latches
     - 0
     - 1
   * - scan wire, flop to flop, Manhattan (session of our own)
     - 277.8 mm
     - 275.7 mm
   * - crossing, launching to capturing flop
     - none
     - 7 um

The crossing falls between the two reset synchronizers' last stages
(``u_core_reset/stage2`` to ``u_cfg_reset/stage2``), which sit next to each
other beside the north-edge reset pins::

    Scan chain 7: lock-up latch after u_core_reset/stage2$_DFF_P_ (clk_core), before u_cfg_reset/stage2$_DFF_P_ (clk_cfg)
    Scan chain 7: 1621 flops on clk_core and clk_cfg, from u_regs/counter\[6\]\[5\]$_DFFE_PP_ to u_regs/command_data\[25\]$_SDFFE_PN0P_

Checks on the placed database:

- Floorplan and scan targets (``scripts/check_floorplan.tcl`` with
  ``CHECK_REQUIRE_SCAN=1``): pass, utilization 45.00%, one latch, and it is
  the lock-up latch of chain 7.
- Scan shift (``scripts/scan_shift.sh``), both clocks at 50 ns: all eight
  chains pass, and every bit arrives after exactly its chain's length, 1,620
  or 1,621 cycles. The latch adds no cycle.
- ``signoff run signoff/longclaw_gtc.toml --early .../3_3_place_gp.odb``:
  lock, constrained, exceptions, sdc and placement pass (SIGNOFF PARTIAL).
- structure and crossings: pass, from a configuration kept under build/ that
  differs from ``signoff/longclaw_gtc.toml`` only in ``files.odb`` (the placed
  database), since no final netlist was built. Without the new ``[[allow]]``
  entry, structure fails with
  ``1 latches not listed under [[allow]] what = "latch": scan_lockup_7``.
- ``scripts/check_placed.tcl``: pass.
- ``tests/faults/run.sh`` on this placement (clock-tree fault on the layout 1
  tree): 18 passed, 0 failed. The new faults and what they give:

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - failure
   * - chain 6 starts at its 400th flop
     - floorplan
     - chains are not balanced within 10% of their mean 1570.8 (1222 to 1621 flops)
   * - the same database
     - scan shift
     - 399 scan flops are on no chain
   * - lock-up latch bypassed
     - floorplan
     - chain 7 passes from u_core_reset/stage2 to u_cfg_reset/stage2 without a lock-up latch
   * - latch clocked from the capturing flop
     - floorplan
     - lock-up latch scan_lockup_7 is on 'clk_cfg', its launching flop u_core_reset/stage2 on 'clk_core'
   * - latch gate tied off
     - scan shift
     - chain 7, length 1621: 106 of 200 bits wrong, first at cycle 1621

After the clock tree
--------------------

``make cts NUM_CORES=4`` then ran on from the same global placement
(detailed placement, repair and the clock tree), and the chains came out
unchanged. The tree builder took the latch's ``GATE_N`` as a sink of the
clk_core register tree (net ``clknet_leaf_134_clk_core_regs``). On
``4_cts.odb``:

- Floorplan and scan targets: pass, with the same lengths and the one latch.
- Scan shift: all eight chains pass.
- structure and crossings: pass, with the build-only configuration pointed at
  ``4_cts.odb``.

The crossing in the shift mode, from an OpenROAD session of our own
(``constraints/longclaw_gtc_shift.sdc``, propagated clocks, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - path
     - setup slack, ss
     - hold slack, ss
     - setup slack, ff
     - hold slack, ff
   * - ``u_core_reset/stage2`` to the latch
     - 23.415 ns
     - 0.763 ns
     - 24.233 ns
     - 0.214 ns
   * - latch to ``u_cfg_reset/stage2``
     - 23.286 ns
     - 24.500 ns
     - 23.970 ns
     - 24.803 ns

The hold into clk_cfg starts at the falling edge of clk_core, when the latch
opens, so it has half the shift period of margin against the two trees' skew::

    25.000   25.000   clock clk_core (fall edge)
     0.000   29.980 v scan_lockup_7/GATE_N (sky130_fd_sc_hd__dlxtn_1)
     0.471   30.451 v scan_lockup_7/Q (sky130_fd_sc_hd__dlxtn_1)

Not checked
-----------

- The routed layout and the whole sign-off run have not been built with these
  chains, so the crossing's slack above rests on placement parasitics.
- structure and crossings ran on placed databases, not on a final netlist.
- The shift simulation has no delays, so a latch of the wrong polarity would
  pass it. The trace follows only sky130_fd_sc_hd__dlxtn cells, so such a latch
  breaks the chain in the trace instead.
- The IHP SDCs have the same change for ``scan_in[7]``. The IHP synthesis and
  its early run were not repeated, and the IHP reference has no scan chains.
