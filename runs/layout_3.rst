Layout 3: the RTL after freeze, clock trees to the budget, fitted wire RC
=========================================================================

Runs: ``make route NUM_CORES=8`` from synthesis at commit 4afc6b0 (RTL of
42a2545, the four changes after freeze in doc/design_review.rst), then
``make final``, the sign-off extraction and ``make handoff`` with
``make release-views``, then ``signoff run signoff/longclaw_gtc.toml -j 8
--record`` and the project's own checks. The own checks and the IHP checks
ran beside the whole run with the same commands as ``scripts/signoff.sh``,
not as one ``make signoff``. Against layout 2 it adds:

- the RTL changes after freeze (keystream SubWord, reassembly output decodes,
  response and keep bits, packed FEC arrays), 88,167 synthesized cells,
- the clock trees of runs/cts_2.rst (SRAM clock chains, stray sinks moved
  down, balance to the register mean),
- the wire RC fitted to the extraction of layout 1 (runs/correlation.rst),
- eight scan chains of 1,625 or 1,626 flops, chain 7 into clk_cfg through one
  lock-up latch (runs/scan_1.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement (routability mode)
     - 6 min
     - scan chains stitched, one lock-up latch
   * - resize and setup repair
     - 30 min
     - area +12.5%; setup -3.48 ns at ss on the fitted estimates, most of it
       on scan-enable pins, which the tree stage frees
   * - clock tree and repair
     - 10.5 min
     - setup +0.001 ns, hold +0.150 ns on the fitted estimates
   * - global route and antennas
     - 7 min
     - 563 gcells over (met2 188, met3 89, met4 285, met1 1); setup -1.058 ns
       on global-route estimates; 3,460 diodes in five rounds, 2 nets left
   * - detailed route and antennas
     - 50 min
     - 0 violations; 114 diodes in two rounds; 0 antenna nets

The overflow again sits along the top edges of the macros, where the
read-data pins on met4 are reached (runs/congestion.png). Detailed routing
was started with it, as in layouts 1 and 2, and reached zero violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - layout 2
     - layout 3
   * - setup, func, ss
     - -0.829 ns, 481 endpoints, TNS -109.3 ns
     - -0.983 ns, 51 endpoints, TNS -17.3 ns
   * - hold, func, ff
     - met
     - -0.007 ns on 1 endpoint
   * - removal and hold, shift
     - met
     - met
   * - slew over 0.75 ns, ss
     - 402 pins
     - 432 pins, worst 1.31 ns
   * - capacitance, ss
     - 1 pin
     - 1 pin (28.67 fF against 27.56 fF at a pool bank's ``dout1[5]``)
   * - clock-pin slew at tt
     - 1 pin, 159.7 ps
     - 22 pins, 272.5 ps
   * - antenna
     - 1 net
     - none
   * - RTL against netlist
     - 2 outputs, 487 registers
     - equal
   * - rebuilt views
     - not listed
     - 4 of 4 equal
   * - cell area
     - 1,359,300 um2
     - 1,432,100 um2
   * - power, workload
     - 165.47 mW
     - 168.01 mW (estimate)

DRC, LVS, IR drop, grid, routing, placement, macros, equivalence, crossings,
corners, parasitics, sdc, constrained, exceptions, mutants, gatesim and goals
pass (25 checks). The run wrote 15 figures to runs/signoff.csv. Its verdict
listed rtl and antenna as failed only because signoff/pending still held rows
for them, and nothing failed under those rows; the rows are removed since.

The worst setup path runs from a keystream round unit's state into the
keystream output register::

    setup/func/ss_100C_1v60: -0.98296 ns, u_keystream/g_unit[0].u_round/inverted[123]$_DFF_P_/Q
                             to u_keystream/ks_data[7]$_DFF_P_/D; 51 of 31218 endpoints miss

The estimate after the tree met setup, and global routing read 1.06 ns less,
so the fitted wire RC closed most of the gap on the data wires but not all.
The clock insertion is higher than in layout 1: clk_core 5.97 to 7.06 ns at ss
(mean 6.62, skew 1.09 ns with the SRAM pins), clk_cfg 6.11 to 6.36 ns
(``scripts/clock_tree_report.tcl`` on the sign-off extraction). At ff the
spread is 0.37 ns and at tt 0.59 ns. The 22 clock pins over 150 ps at tt sit
on leaf nets whose extracted load is heavier than the tree builder's estimate.

Own checks on layout 3: scan shift passes on all eight chains (1,625 or 1,626
cycles each); strobe latency passes on the RTL and on the final netlist; the
floorplan and placement checks pass (die 2073.68 x 3307.52 um, utilization
45.21%); the four-state reset check passes on the RTL as elaborated by Yosys,
since Icarus 13 rejects the packed FEC arrays of the RTL after freeze; the
half-cycle SRAM reads keep 0.788 ns of setup at ss and 3.965 ns at ff
(estimates), and the delineation loop 4.934 ns at ss. The IHP reference
synthesizes to 111,470 cells; its bench passes, gatesim passes 12 of 13 items
(the final netlist does not exist, pending row), and its early run passes.

Not run: the ECO (it is outside ``make signoff``, runs/eco_1.rst), and
``make signoff`` as one command from a clean checkout.
