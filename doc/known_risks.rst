Known risks
===========

Three parts of Longclaw-GTC were expected to be hard to close: the GEM
delineation loop, the half-cycle SRAM reads of the sky130 macros, and the pull
of every wide unit towards the east edge. We time the first two on every
routed layout with ``scripts/known_risks.tcl``, which ``make signoff`` runs at
ss_100C_1v60 and ff_n40C_1v95 on the sign-off extraction. The figures below are
from layout 1 (runs/layout_1.rst, RTL 70212bf). The script was run on its final
database with the func constraints and the parasitics of its sign-off run::

    RISK_ODB=.../6_final.odb RISK_CORNER=ss_100C_1v60 \
      RISK_SPEF=.../parasitics/ss_100C_1v60.spef openroad -exit scripts/known_risks.tcl

The session matches sign-off: its worst setup path at ss is the keystream path
of -1.291 ns, and at ff the pool bank 0 read of 4.009 ns, both as in the
sign-off run of layout 1.

The script fails when the database does not hold eight macros or the 15 loop
registers, when a macro's read data starts no timed path, and when a read
misses setup or hold or the loop misses setup at ss. The fault
``sram_read_open`` of tests/faults/run.sh leaves the read data of pool bank 2
open. On the clock-tree database of layout 1 it gave::

    known_risks: FAIL no timed path from the read data of u_reassembly/g_bank[2].u_bank/u_sram
    KNOWN RISKS FAIL (1 failures)

while the same database without the fault passed.

Layout 6, signed off
--------------------

On layout 6, the signed-off layout after three ECO rounds (runs/layout_6.rst),
``make signoff`` ran the script on the final database and the whole run's
extraction. The worst read per macro (setup and hold slack of the paths from
its ``dout`` pins, clock arrival and read delay at the macro, all estimates):

.. list-table::
   :header-rows: 1

   * - macro
     - ss: clock, read, setup, hold (ns)
     - ff: clock, read, setup, hold (ns)
   * - ``u_fec/u_delay``
     - 6.081, 0.383, 2.786, 7.760
     - 2.314, 0.382, 4.758, 7.038
   * - ``u_port_table/u_memory``
     - 5.995, 0.410, 1.435, 9.053
     - 2.288, 0.409, 4.249, 7.486
   * - pool bank 0
     - 6.026, 0.457, 0.958, 8.249
     - 2.303, 0.453, 4.022, 7.256
   * - pool bank 1
     - 6.207, 0.477, 2.933, 7.784
     - 2.364, 0.479, 4.717, 7.091
   * - pool bank 2
     - 6.231, 0.500, 2.371, 7.288
     - 2.370, 0.491, 4.500, 6.919
   * - pool bank 3
     - 6.084, 0.462, 4.864, 6.226
     - 2.316, 0.455, 5.414, 6.534
   * - pool bank 4
     - 5.998, 0.484, 2.451, 7.264
     - 2.289, 0.476, 4.551, 6.892
   * - pool bank 5
     - 6.149, 0.474, 4.622, 6.435
     - 2.337, 0.475, 5.315, 6.592

The half-cycle reads keep 0.958 ns at ss and 4.022 ns at ff, both at pool bank
0: an SRAM read may be that much slower than its derated typical view before
a read path fails. The delineation loop keeps 4.934 ns at ss on its feedback
paths (4.761 ns from any start) and 10.086 ns at ff. The third ECO round left
these paths at ss as layout 5 had them, to within 0.003 ns.

Layout 5
--------

On layout 5, the layout after two ECO rounds (runs/layout_5.rst), ``make
signoff`` ran the script on the final database and the whole run's
extraction. At ss, the worst read per macro (setup and hold slack of the
paths from its ``dout`` pins):

.. list-table::
   :header-rows: 1

   * - macro
     - clock (ns)
     - read (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``u_fec/u_delay``
     - 6.080
     - 0.383
     - 2.785
     - 7.761
   * - ``u_port_table/u_memory``
     - 5.992
     - 0.410
     - 1.437
     - 9.052
   * - pool bank 0
     - 6.025
     - 0.457
     - 0.959
     - 8.246
   * - pool bank 1
     - 6.206
     - 0.477
     - 2.933
     - 7.783
   * - pool bank 2
     - 6.230
     - 0.500
     - 2.372
     - 7.285
   * - pool bank 3
     - 6.084
     - 0.462
     - 4.863
     - 6.225
   * - pool bank 4
     - 5.997
     - 0.484
     - 2.451
     - 7.264
   * - pool bank 5
     - 6.149
     - 0.474
     - 4.622
     - 6.435

The half-cycle reads keep 0.959 ns at ss (pool bank 0 again the least) and
4.022 ns at ff; these rest on the derated typical views and are estimates.
The delineation loop keeps 4.934 ns at ss on its feedback paths (4.761 ns
from any start) and 10.086 ns at ff. The sections below give layout 1's
figures and the reasons behind them.

Half-cycle SRAM reads
---------------------

Every sky130 macro drives its read data after the falling clock edge, and the
wrapper captures it at the next rising edge, so the read, the wire to the
capture flop and its setup share half a period (6.43 ns). The macros have a
typical view only, which the SDC derates by 10% at every corner. Every figure
in this section therefore rests on that view and is an estimate.

The table gives, for each macro, the worst setup endpoint and the slack of the
worst setup and hold paths from its ``dout`` pins. "Clock" is the latency of
the macro's falling clock edge and "read" the derated time from that edge to
the data pin.

.. list-table:: Half-cycle reads at ss_100C_1v60, layout 1 (estimate)
   :header-rows: 1

   * - macro
     - unit
     - worst endpoint
     - clock (ns)
     - read (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``u_fec/u_delay``
     - FEC
     - ``rd_data[10]``
     - 5.487
     - 0.383
     - 3.642
     - 7.390
   * - ``u_port_table/u_memory``
     - GEM delineation
     - ``rdata[5]``
     - 4.897
     - 0.477
     - 5.435
     - 6.033
   * - ``u_reassembly/g_bank[0]``
     - reassembly
     - ``rd_data[25]``
     - 6.174
     - 0.493
     - 1.311
     - 8.214
   * - ``u_reassembly/g_bank[1]``
     - reassembly
     - ``rd_data[11]``
     - 5.549
     - 0.472
     - 3.644
     - 7.191
   * - ``u_reassembly/g_bank[2]``
     - reassembly
     - ``rd_data[23]``
     - 6.101
     - 0.443
     - 2.408
     - 7.329
   * - ``u_reassembly/g_bank[3]``
     - reassembly
     - ``rd_data[8]``
     - 5.544
     - 0.471
     - 5.059
     - 6.075
   * - ``u_reassembly/g_bank[4]``
     - reassembly
     - ``rd_data[25]``
     - 5.931
     - 0.513
     - 2.915
     - 7.630
   * - ``u_reassembly/g_bank[5]``
     - reassembly
     - ``rd_data[3]``
     - 5.495
     - 0.458
     - 4.725
     - 6.358

.. list-table:: Half-cycle reads at ff_n40C_1v95, layout 1 (estimate)
   :header-rows: 1

   * - macro
     - worst endpoint
     - clock (ns)
     - read (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``u_fec/u_delay``
     - ``rd_data[8]``
     - 2.085
     - 0.493
     - 4.997
     - 6.973
   * - ``u_port_table/u_memory``
     - ``rdata[0]``
     - 1.861
     - 0.542
     - 5.568
     - 6.476
   * - ``u_reassembly/g_bank[0]``
     - ``rd_data[31]``
     - 2.390
     - 0.523
     - 4.009
     - 7.342
   * - ``u_reassembly/g_bank[1]``
     - ``rd_data[11]``
     - 2.107
     - 0.465
     - 4.907
     - 6.881
   * - ``u_reassembly/g_bank[2]``
     - ``rd_data[22]``
     - 2.359
     - 0.612
     - 4.422
     - 7.054
   * - ``u_reassembly/g_bank[3]``
     - ``rd_data[8]``
     - 2.104
     - 0.461
     - 5.443
     - 6.500
   * - ``u_reassembly/g_bank[4]``
     - ``rd_data[25]``
     - 2.286
     - 0.500
     - 4.619
     - 7.146
   * - ``u_reassembly/g_bank[5]``
     - ``rd_data[3]``
     - 2.082
     - 0.452
     - 5.334
     - 6.599

Hold is no risk here: the data leaves half a period after the edge that hold
is checked against, so every read has more than 6 ns.

Setup has 1.311 ns left at ss on pool bank 0, and 2.4 ns or more on every other
macro. That is how much slower than its derated typical view (0.49 ns) a read
of bank 0 may be at the slow corner before the capture fails. If the read
slowed from typical to slow as the block's own clock tree does (1.8 times, from
a mean clk_core arrival of 3.135 ns at tt to 5.648 ns at ss in the sign-off run
of layout 1), it would take about 0.8 ns, which the margin covers. That
scaling is our assumption, not a characterized figure.

Bank 0 is short of the others for two reasons, both of placement:

- Its capture flops sit in the logic east of the pool, about 1 mm from the
  macro (``rd_data[25]`` at 1240, 1001 um, the macro at 70 to 753 um by 74 to
  491 um). The wire takes eleven repeaters and 2.99 ns.
- Its SRAM clock buffer hangs on a long parent net, so its falling edge
  arrives at 6.174 ns, against 5.495 to 5.549 ns on the banks of the east
  column. A late launch comes straight off the half period.

The worst path, from the script's session::

    12.604 v u_reassembly/g_bank[0].u_bank/u_sram/clk1
     0.492   13.096 v u_reassembly/g_bank[0].u_bank/u_sram/dout1[25]
     ... eleven wire repeaters, buf_2 to buf_6 ...
     0.002   16.085 v u_reassembly/g_bank[0].u_bank/rd_data[25]$_DFFE_PP_/D
    -0.900   17.396   library setup time (sedfxtp_1)
             1.311   slack (MET)

The west pool column (banks 0, 2 and 4) has the three smallest margins. Its
macros are clocked late too, and their capture flops also sit east of the
pool (bank 2's ``rd_data[23]`` at 1210, 996 um). Keeping the capture flops
beside their macro in a later placement would recover most of the wire
delay.

Delineation loop
----------------

The loop registers of ``gem_delineator`` are the 13-bit next-header
``position`` and the two-bit delineation state. The header decode for all four
byte offsets is registered ahead of them, so the loop itself only selects a
precomputed result and adds 5 + PLI. The script times the paths from the loop
registers back into themselves, and every path into them.

.. list-table:: Delineation loop, layout 1
   :header-rows: 1

   * - corner
     - paths
     - setup slack (ns)
     - worst path
   * - ss_100C_1v60
     - loop registers to loop registers
     - 5.267
     - ``position[0]`` to ``position[10]``
   * - ss_100C_1v60
     - any start to loop registers
     - 5.037
     - ``align_pstart[1]`` to ``position[3]``
   * - ff_n40C_1v95
     - loop registers to loop registers
     - 10.201
     - ``position[0]`` to ``position[10]``

The feedback path is twelve cells deep after the flop, four of them buffers,
and takes 6.83 ns from the clock pin to D at ss. The loop does
not rest on an SRAM view, so its figures are not estimates. With 5.3 ns left
it is far from the block's worst path, and we do not expect it to limit a
later layout.

East-edge pull
--------------

Every wide port is on the east edge, so the RS decoder, the AES units and the
pool controller all pull east, where the east pool column also sits. In
layout 1 this shows as congestion rather than timing: the 268 gcells over
capacity after global routing lie at the top edges of the east pool column
and in the logic strip beside it (runs/layout_1.rst). We have no separate
script for it. The congestion map of ``make final`` shows it on every layout.

What was not checked
--------------------

- The SRAM figures rest on the typical view at every corner. No slow or fast
  view exists, so the read time does not change with the corner here.
- The tt corner was not run by the script. Sign-off gives the bank 0 read as
  the block's worst setup path at tt, with 3.214 ns.
- The ECO layout of ``make eco`` has not been analysed, since it has no
  sign-off extraction yet.
