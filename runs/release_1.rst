Release 1.0
===========

Release 1.0 is the layout of commit 5ec5e2e (layout 6, runs/layout_6.rst):
RTL 42a2545 through the flow of layout 3 and three ECO rounds, with the
views in views/ released from its third round's database
(``eco3/6_final.odb`` d002e13f...).

Release run
-----------

``signoff run signoff/longclaw_gtc.toml -j 8 --release --out
build/signoff/release`` in the checkout of layout 6 (that run's clone,
at commit 42baf68, which adds only the figures that layout 6's run recorded in
runs/signoff.csv and the routed picture to 5ec5e2e), started at 11:14 and
ended at 12:04, eight threads. The release bars were applied (``release`` is
true in its report) and nothing was open:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - verdict
     - ``SIGNOFF PASS longclaw_gtc: 31 passed; not applicable: frozen,
       levels, faults``
   * - record
     - 17 of 17 figures equal to runs/signoff.csv as layout 6 recorded them
   * - setup, hold
     - +0.05463 ns at ss, 0.12396 ns
   * - power, cell area, die
     - 168.58 mW, 1.445e6 um2, 6.8587e6 um2

make signoff from a clean checkout
----------------------------------

The clean run of the release is layout 6 itself (runs/layout_6.rst): one
``make signoff`` from a clone with an empty build link and HOME unset, which
ended with SIGNOFF PASS (30 passed, recorded) and OWN CHECKS PASS at 11:14,
before the release run started. It was not run a second time after the
release run: its inputs are those of the release commit but for the record
and the picture, and the release run's figures equal its record.

signoff/pending keeps one row, for the IHP reference (``longclaw_gtc_ihp``),
which is synthesis only and has no final netlist; it is not part of the
release run of ``longclaw_gtc``.

