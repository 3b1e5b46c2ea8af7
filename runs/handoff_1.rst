Hand-off 1: views of layout 1
=============================

Run: ``make handoff -j2`` (2 threads) on the database, GDS, netlist and
sign-off extraction of layout 1 (runs/layout_1.rst, RTL of 70212bf), copied to
the paths the Makefile expects. The whole target took 5 min 5 s from an empty
``build/handoff``, 17 s when only the abstract's script had changed, and 3 s
with nothing to rebuild. A second build from empty gave byte-identical models
and abstract. Then
``make release-views`` and ``signoff run signoff/longclaw_gtc.toml --only
rebuilt --out build/so_rebuilt``, which passed 4 of 4 items. Layout 1 is not
signed off, so these views are for bring-up of the SoC and are written again
from the signed-off layout.

Timing models
-------------

The first models had clock insertion delays and clock-to-output times about
half of those in the sign-off run, because the parasitics had been read with
``read_spef -name CORNER -corner CORNER``. OpenSTA keeps a named set apart
from the corner, so it annotated the nets in the annotation report and timed
none of them. Read under the corner alone, the same session on the ss
extraction gives sign-off's worst slack of -1.29 ns::

    read_spef -name ss_100C_1v60 -corner ss_100C_1v60   worst slack max  1.55, mean clk_core 3.024 ns
    read_spef -corner ss_100C_1v60                      worst slack max -1.29, mean clk_core 5.648 ns

Two more faults were found on the way. The clock tree's buffers and nets carry
an escaped ``\/`` in their names in the flow's database, which the extraction
writes as ``/``, so 2,862 drivers had no parasitics until
``flow/handoff_parasitics.tcl`` renamed them. The annotation report prints
rather than returns its text, so the first check read an empty string and
passed. It now captures the report, and a model is written only if no net with
a load lacks parasitics (2,132 drivers without a load are listed: clock tree
dummy loads, spare tie outputs and the SRAMs' unused port 0 read data).

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core insertion, min / max rise (ns)
     - clk_cfg insertion, min / max rise (ns)
     - gem_tlast clock-to-output at 0.5 fF (ns)
   * - ss_100C_1v60
     - 4.935 / 6.218
     - 5.025 / 5.836
     - 8.050
   * - tt_025C_1v80
     - 2.755 / 3.487
     - 2.756 / 3.207
     - 4.311
   * - ff_n40C_1v95
     - 1.815 / 2.278
     - 1.833 / 2.115
     - 2.834

With the SDC's buf_4 left on the clock ports, the ss model's clk_core
insertion grew by 78 ps (5.013 / 6.296 ns) and so did every arc (gem_tlast
8.128 ns, gem_tready setup -1.433 against -1.355 ns). That is why the model
session drops the driving cell on the two clock ports.

Constraints
-----------

The hand-off SDC of each mode is written by ``write_sdc`` from a session with
all three corners and their extractions. The reference pins that
``at_mean_arrival`` chose there are ``u_port_table/command_addr[6]$_DFFE_PP_/CLK``
for clk_core and ``u_regs/key1[118]$_SDFFE_PN0P_/CLK`` for clk_cfg, in both
modes. Read in plain ``sta`` with the final netlist and the ss extraction, with
no helper script, the func SDC gave a worst setup slack of -1.22 ns against
sign-off's -1.291 ns, because the netlist leaves out the 1,883 antenna diodes
and 472 drivers are then only partly annotated.

Extraction
----------

``make signoff`` extracts the final database with ``signoff run ... --only
parasitics`` before it builds the views. On layout 1 that took 10 min 19 s
with 2 threads and gave the same SPEF as the sign-off run of layout 1, apart
from the ``*DATE`` line. The hash of each SPEF therefore leaves that line out,
and a new extraction of an unchanged layout rebuilds no model. signoff refuses
an ``--out`` folder holding files it did not write, so copied parasitics must
be removed before the first extraction there.

Checks seen to fail
-------------------

- Pin order: with gem_tvalid and gem_tready swapped in a copy of the pin-order
  file, ``scripts/check_pin_order.tcl`` stopped with "east edge: position 91
  holds gem_tvalid, the pin-order file wants gem_tready".
- Parasitics: with the ss extraction cut after 60 MB, the model session
  stopped with "leaves 60625 loaded nets of 6_final.odb without parasitics"
  and wrote no model.

Not checked
-----------

- The shift mode has no timing model. The models are of the func mode only.
- The abstract has no antenna values on its pins.
- The models have not been read back into a top-level session.
