Power 1: release 1.0 on the workload, fec and random runs
=========================================================

Release 1.0 is layout 6, the third ECO round's database
(``eco3/6_final.odb`` d002e13f...) at commit 29d26e0. We measured its power
with signoff's power check on three runs of the locked testbench: the
workload, which gives the release figure, and the fec and random runs, which
carry symbol errors that the workload lacks. The workload gives 168.58 mW,
equal to layout 6's record. The fec and random runs give 175.36 and
176.12 mW.

Runs
----

All three runs were made in a checkout of 29d26e0 whose ``build`` links to
layout 6's build folder. The check simulates the final netlist on the named
run, extracts the layout and computes power at tt_025C_1v80 in the func
mode. The fec and random runs ran side by side.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - threads
     - check time
   * - workload
     - ``signoff run signoff/longclaw_gtc.toml --only power -j 4 --out build/so_power_workload``
     - 4
     - 264 s
   * - fec
     - ``signoff run signoff/longclaw_gtc_power.toml -D run=fec --only power -j 2 --out build/so_power_fec``
     - 2
     - 314 s
   * - random
     - ``signoff run signoff/longclaw_gtc_power.toml -D run=random --only power -j 2 --out build/so_power_random``
     - 2
     - 308 s

Each run ended ``SIGNOFF PARTIAL`` with the power check passed. The fec run
printed ``PASS  power        4 of 4 items passed, 314 s``, and two of the
items in its report.json read::

   annotated  100 % (at least 95), of 400585 pins
   total      175.4 mW on the run test=fec, mode func, corner tt_025C_1v80

The workload's figure is 168.5789902 mW, the same to the last digit as in
layout 6's sign-off run, and its ``power/instances.tsv`` is identical to that
run's.

The split was printed from the three run folders with::

   python3 scripts/power_split.py build/so_power_workload build/so_power_fec build/so_power_random --groups 12

Power configuration
-------------------

signoff/longclaw_gtc_power.toml names the run and takes everything else from
the sign-off configuration:

.. code-block:: toml

   include = "signoff/longclaw_gtc.toml"
   name = "longclaw_gtc_power-$run"

   [vars]
   run = "workload"

   [power]
   workload = "test=$run"

``include`` accepts the sign-off configuration itself, and that file's own
include brings in the limits, so nothing is copied. Included keys add up. The
new ``power.workload`` joins the limits' ``power.macro_mw`` entries and
``vars.run`` joins ``vars.variant``. A key that an included file sets to
another value is refused, which we tried with ``vars.variant`` and with one
``macro_mw`` entry (``signoff validate`` stops with "already set, to another
value, by an included file"). Should the sign-off configuration ever name a
workload of its own, validate will report the clash. The name carries the
run, so the three reports are told apart (``longclaw_gtc_power-fec``).

The file did not exist at 29d26e0, so it was copied into that checkout
uncommitted for the fec and random runs. On this branch it validates, and a
lock-only run with ``-D run=fec`` reports under ``longclaw_gtc_power-fec``.
The branch's own build holds no layout, so no power run was made there.

Check figures
-------------

===================  =============  ========  ===========
figure (mW)          test=workload  test=fec  test=random
===================  =============  ========  ===========
power                168.58         175.36    176.12
internal_power       87.15          90.24     90.65
switching_power      33.31          36.99     37.35
leakage_power        0.13           0.13      0.13
clock_power          34.09          34.47     34.73
sequential_power     31.23          32.66     32.80
combinational_power  24.88          29.84     30.21
macro_power          78.38          78.39     78.39
workload (us)        930.7          1193.9    828.1
===================  =============  ========  ===========

How the split is made
---------------------

The power check writes the power of every instance to
``power/instances.tsv``. Its clock script (``power/clocks.log``) lists the
instances whose outputs carry a clock (``GROUP clock``) and the registers
(``GROUP sequential``). The check's clock figure is the sum over the first
list, and its sequential and macro figures are the sum over the second. The
classes follow from these lists, the cell and the instance name:

- SRAM macros are the cells that the limits give a ``macro_mw`` for. Their
  Liberty power is one row. The limits' 6 mW for each of the eight macros,
  which the check adds to its figure, is a row of its own (48 mW).
- Clock gates are the ``sdlclkp`` cells on the clock list (``u_gate``
  inside each ``clock_gate`` wrapper).
- Clock-tree buffers are the rest of the clock list. Together with the gates
  they add up to the check's ``clock_power_mw`` exactly. The kinds in the
  table below are told apart by name: CTS buffers carry ``clkbuf_`` with
  their level and net, CTS dummy loads ``clkload``, the SRAM branches
  ``clkbuf_sram_``, the balance chains ``clkbuf_balance_``, the delay
  stages ``delaybuf_``, the ECO's useful skew ``eco_skew_``, and six resizer
  buffers sit on the clock root wires (``wire30181`` to ``wire30186``).
- Flops are the registers of the sequential list without the macros. These
  are 13,001 scan flops (``sdfxtp``, ``sedfxtp``, ``sdfrtp``, ``sdfstp``)
  and the scan lock-up latch. Their sum is the check's
  ``sequential_power_mw``.
- Repair buffers are buffer and delay cells (``buf``, ``bufbuf``,
  ``clkbuf``, ``clkdlybuf4s*``, ``dlygate4sd*``, ``dlymetal6s*``) off the
  clock list whose names the resizer or the ECO gives: ``wire``,
  ``load_slew``, ``max_cap``, ``rebuffer``, ``split``, ``hold``, ``clone``,
  the port buffers ``input`` and ``output``, and ``eco_route_``,
  ``eco_slew_`` and ``eco_isolate_``.
- Other logic is the rest: the synthesized gates and inverters, tie cells,
  the scan-enable tree and scan-out buffers of the scan stitching, the two
  shift-mode reset delay cells, and antenna diodes, taps and fill at 0 mW.

Repair buffers and other logic add up to the check's
``combinational_power_mw``. A unit is the first part of the instance name,
and cells without one count as ``top``. CTS names the buffers of a gated
branch after the gated net (``clkbuf_leaf_21_u_fec/u_kes/gclk``), so these
count to the unit in the net's name. The dummy loads and the buffers of the
clk_core and clk_cfg trees count to ``top``.

Split of the workload
---------------------

=====================  ======  ========  =========  =======  ==========  =====
class                  cells   internal  switching  leakage  total (mW)  %
=====================  ======  ========  =========  =======  ==========  =====
SRAM macros (Liberty)  8       30.21     0.04       0.125    30.38       18.0
SRAM macros (limits)   8       0.00      0.00       0.000    48.00       28.5
clock-tree buffers     3178    17.67     16.33      0.000    34.00       20.2
clock gates            39      0.09      0.01       0.000    0.10        0.1
flops                  13002   29.24     1.99       0.000    31.23       18.5
repair buffers         31509   4.74      9.26       0.000    14.00       8.3
other logic            602631  5.20      5.68       0.000    10.88       6.5
total                  650375  87.15     33.31      0.126    168.58      100.0
=====================  ======  ========  =========  =======  ==========  =====

=================  =====  ==========
clock network      cells  power (mW)
=================  =====  ==========
clock gates        39     0.097
CTS dummy loads    1206   3.111
SRAM branches      58     2.020
balance chains     142    0.408
delay stages       16     0.489
useful skew (ECO)  46     0.203
root and trunk     5      0.139
resizer buffers    6      0.219
CTS buffers        1699   27.409
total              3217   34.093
=================  =====  ==========

==============  =====  ===========  =====  =====  =====  ======  =====  =====
unit (mW)       SRAM   SRAM limits  tree   gates  flops  repair  logic  total
==============  =====  ===========  =====  =====  =====  ======  =====  =====
u_reassembly    25.89  36.00        2.71   0.06   4.47   1.94    0.36   71.43
top             0.00   0.00         27.95  0.00   0.00   4.91    0.00   32.87
u_fec           3.02   6.00         2.23   0.01   6.54   1.93    2.08   21.82
u_keystream     0.00   0.00         0.99   0.02   6.02   3.97    6.12   17.12
u_port_table    1.47   6.00         0.11   0.00   0.18   0.00    0.00   7.77
u_delineator    0.00   0.00         0.00   0.00   3.83   1.06    1.69   6.57
u_regs          0.00   0.00         0.00   0.00   3.19   0.01    0.01   3.21
u_ploam_fifo    0.00   0.00         0.00   0.00   2.98   0.00    0.00   2.98
u_pcbd          0.00   0.00         0.00   0.00   2.13   0.05    0.10   2.28
u_frame_sync    0.00   0.00         0.00   0.00   0.94   0.02    0.31   1.28
u_alloc_filter  0.00   0.00         0.00   0.00   0.23   0.09    0.05   0.36
u_descrambler   0.00   0.00         0.00   0.00   0.28   0.00    0.06   0.34
u_axi           0.00   0.00         0.00   0.00   0.28   0.00    0.00   0.29
u_bip_check     0.00   0.00         0.00   0.00   0.14   0.01    0.10   0.24
u_core_reset    0.00   0.00         0.00   0.00   0.01   0.00    0.00   0.01
u_cfg_reset     0.00   0.00         0.00   0.00   0.00   0.00    0.00   0.00
==============  =====  ===========  =====  =====  =====  ======  =====  =====

- The SRAMs take 78.38 mW. Of this, 48 mW is the limits' figure and
  30.38 mW is the Liberty's, nearly all internal power that the typical
  view charges on every clock edge (4.3 mW for each pool bank, 3.0 for the
  FEC delay and 1.5 for the Port-ID table).
- The clock network takes 34.09 mW, of which the CTS buffers are 27.41 mW
  and the 1,206 dummy loads 3.11 mW. The balance chains and SRAM branches
  together take 2.43 mW.
- The flops take 31.23 mW, and 29.24 mW of it is internal power, mostly at
  the clock pin. Only 39 clock gates are in the design.
- ``top`` is almost all clock tree (27.95 mW) and repair buffers that the
  resizer placed at the top level (4.91 mW).

Fec and random runs
-------------------

=====================  =============  ========  ===========
class (mW)             test=workload  test=fec  test=random
=====================  =============  ========  ===========
SRAM macros (Liberty)  30.38          30.39     30.39
SRAM macros (limits)   48.00          48.00     48.00
clock-tree buffers     34.00          34.37     34.63
clock gates            0.10           0.10      0.10
flops                  31.23          32.66     32.80
repair buffers         14.00          17.42     17.82
other logic            10.88          12.41     12.38
total                  168.58         175.36    176.12
=====================  =============  ========  ===========

==============  =============  ========  ===========
unit (mW)       test=workload  test=fec  test=random
==============  =============  ========  ===========
u_reassembly    71.43          72.55     73.25
top             32.87          34.71     34.86
u_fec           21.82          23.96     24.00
u_keystream     17.12          16.44     16.79
u_port_table    7.77           7.76      7.76
u_delineator    6.57           8.35      7.94
u_regs          3.21           3.20      3.20
u_ploam_fifo    2.98           2.98      2.98
u_pcbd          2.28           2.48      2.45
u_frame_sync    1.28           1.51      1.48
u_alloc_filter  0.36           0.43      0.42
u_descrambler   0.34           0.40      0.39
u_axi           0.29           0.28      0.28
u_bip_check     0.24           0.29      0.29
u_core_reset    0.01           0.01      0.01
u_cfg_reset     0.00           0.00      0.00
==============  =============  ========  ===========

The fec and random runs draw 6.8 and 7.5 mW more than the workload. The
SRAM, clock-gate and leakage figures stay as they are, and the increase is
in switching power (3.7 and 4.0 mW) and in the internal power of repair
buffers, logic and flops. The decoder (``u_fec``) takes 21.82 mW on the
workload, with zero syndromes throughout, and 23.96 and 24.00 mW with symbol
errors. The rest of the increase lies in the delineator, the reassembly and
the repair buffers at the top level, which carry different traffic in these
runs. A decoder saving measured on the workload alone therefore needs the
fec and random figures beside it.

Gating candidates
-----------------

The table lists the largest registers, by the power of their flops on the
workload, that are clocked on every edge of their clock and whose outputs
change in fewer than 5% of cycles. The change rate is the Q toggle rate over
the clock rate, averaged over the register's bits, and is the fraction of
cycles that a gate would have to pass at least. ``DE high`` is the share of
time that the enable pin of ``sedfxtp`` flops is high. Synthesis folds many
enables into D (``no DE``) and ties DE high on the ``u_regs`` counters. The
power shown is that of the flops only. A gate also stops the leaf buffers
below it.

=====================================  =====  ===========  ===========  =======================  ==========
register                               flops  clock (MHz)  DE high (%)  Q toggles per cycle (%)  power (mW)
=====================================  =====  ===========  ===========  =======================  ==========
u_ploam_fifo/entries                   768    77.76        0.00         0.000                    2.944
u_regs/counter                         512    77.76        100.00       0.001                    1.962
u_reassembly/g_bank[*].u_bank/rd_data  192    77.76        6.09         3.044                    0.770
u_reassembly/mark_port                 192    77.76        0.00         0.000                    0.736
u_reassembly/u_allocator/free_map      192    77.76        no DE        0.023                    0.618
u_fec/u_syndrome/syn_data              128    77.76        0.96         0.000                    0.529
u_keystream/request_state              128    77.76        9.25         0.568                    0.507
u_keystream/load_copy                  112    77.76        no DE        2.642                    0.438
u_keystream/request_key                128    77.76        no DE        0.001                    0.396
u_pcbd/ploam_msg                       96     77.76        0.01         0.000                    0.392
u_regs/alloc_ids                       192    38.88        no DE        0.000                    0.297
u_keystream/line_control               74     77.76        no DE        0.278                    0.272
=====================================  =====  ===========  ===========  =======================  ==========

Over the whole design, 4,833 flops in 359 registers fit this rule, with
16.4 mW of flop power. The PLOAM FIFO entries never load on the workload,
which carries no PLOAM message.

What the figures rest on
------------------------

- The SRAM views are typical-only Liberty models, and the check notes that
  the macro power is only what Liberty and ``power.macro_mw`` state, so
  every figure here that includes the SRAMs is an estimate. The 6 mW for
  each macro is the limits' figure and is not measured.
- The activity comes from a simulation without cell delays, so glitch power
  is left out, as the check also notes.
- Only the typical corner and the func mode were measured.
- An earlier count that classed cells by cell name alone put the 1,923
  ``dlygate4sd3`` hold cells (0.21 mW) among the flops and listed the CTS
  buffers of gated branches as units of their own (``clkbuf_0_u_fec`` and
  others). This split moves those cells to repair buffers and to their
  units, which gives flops 31.23 mW where that count had 31.44 mW.
