IHP SG13G2 reference
====================

Run: ``make ihp-synth`` (ORFS synthesis for ihp-sg13g2 with the rtl/kit/ihp
wrappers, speed script, no adder map), then ``signoff run
signoff/longclaw_gtc_ihp.toml`` with ``--early`` on the netlist
(``build/early_ihp``), ``--only lock,design,bench`` (``build/bench_ihp``) and
``--only size,gatesim`` (``build/gatesim_ihp``).

Layout 6 run (RTL 42a2545)
--------------------------

Inside layout 6's ``make signoff`` (runs/layout_6.rst, commit 5ec5e2e),
``scripts/signoff.sh`` ran ``signoff run signoff/longclaw_gtc_ihp.toml --only
lock,design,bench,coverage,mutants,gatesim,size`` and ``--early`` on the
netlist: lock, design, size, bench (16 of 16), coverage and mutants passed,
gatesim passed 12 of 13 items and stays open on its pending row (no final
netlist, since the reference is synthesis only), and the early run passed
sdc, constrained and exceptions on 29,926 endpoints. ``make ihp-summary`` was
then run in the same checkout at 42baf68 (the same RTL and IHP flow); the rest
of this section is its output (``build/ihp/summary.rst``, written by
``scripts/ihp_summary.py``), as generated. Layout 5's run had given the same
output but for the simulation time.

Synthesis at commit 42a2545, from ``synth_stat.txt`` (areas in um2, macros included).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
   * - ``u_keystream``
     - 58,557
     - 768,235
   * - ``u_fec``
     - 19,919
     - 386,365
   * - ``u_reassembly``
     - 13,729
     - 1,226,525
   * - ``u_regs``
     - 6,797
     - 115,635
   * - ``u_delineator``
     - 5,205
     - 97,472
   * - ``u_pcbd``
     - 2,230
     - 46,524
   * - ``u_ploam_fifo``
     - 2,144
     - 64,836
   * - ``u_frame_sync``
     - 1,141
     - 20,944
   * - ``u_bip_check``
     - 560
     - 6,702
   * - ``u_axi``
     - 451
     - 11,541
   * - ``u_alloc_filter``
     - 421
     - 8,649
   * - ``u_descrambler``
     - 181
     - 4,286
   * - ``u_port_table``
     - 126
     - 49,014
   * - ``top level``
     - 9
     - 65
   * - ``u_cfg_reset``
     - 4
     - 123
   * - ``u_core_reset``
     - 4
     - 123
   * - total
     - 111,478
     - 2,807,041

.. list-table::
   :header-rows: 1

   * - macro
     - instances
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 6

Early timing at slow_1p08V_125C (``scripts/ihp_timing.tcl``):

- 1821 endpoints with negative setup slack, 1821 of them from a reset synchronizer
- clk_core worst slack -19.525 ns
- clk_cfg worst slack 10.422 ns
- asynchronous worst slack -20.284 ns
- clk_core worst slack 5.088 ns from u_reassembly/u_stream/read_slot[0]$_DFF_PN0_/Q to gem_tdata[12], away from the reset synchronizer
- total negative setup slack -36194.770 ns

.. list-table::
   :header-rows: 1

   * - run
     - check
     - result
   * - checks
     - lock
     - pass, 2 of 2 items
   * - checks
     - design
     - pass, 14 of 14 items
   * - checks
     - bench
     - pass, 16 of 16 items
   * - checks
     - gatesim
     - open, 12 of 13 items
       (final/build: the configuration has no files.odb (the routed database; files.def serves too))
   * - checks
     - size
     - pass, 2 of 2 items
   * - early
     - lock
     - pass, 2 of 2 items
   * - early
     - placement
     - n/a, 0 of 0 items
   * - early
     - sdc
     - pass, 21 of 21 items
   * - early
     - constrained
     - pass, 19 of 19 items
   * - early
     - exceptions
     - pass, 3 of 3 items

Figures: bench_line_rate_gbps = 2.4883, bench_min_line_rate_gbps = 2.4883, bench_max_line_rate_gbps = 2.4883, bench_cycles = 53834, bench_min_cycles = 53834, bench_max_cycles = 53834, rtl_simulation_s = 33.016, synth_cells = 111470, logic_cells = 97349, registers = 13049, timed_endpoints = 29926, exceptions = 6, excepted_endpoints = 8, max_delays_ns = 6.43

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - synthesized cells
     - 107,769 (ceiling 115,000) at commit 70212bf; all eight macros mapped, 27 ``sg13g2_slgcp_1``
       clock gates, no unmapped cell
   * - early: sdc, constrained, exceptions, lock
     - pass (29,376 timed endpoints)
   * - bench on the RTL with the IHP wrappers
     - 12 of 12 runs pass
   * - gatesim on the synthesized netlist
     - 12 of 12 runs pass from three random starts and from all ones
   * - gatesim on the final netlist
     - not applicable: the reference is not laid out (pending row)

A first IHP synthesis with the platform's adder map gave 130,022 cells, over
the ceiling; without it the count fell to 106,367, and the later keystream
changes (load and phase copies) brought it to 107,769.

Run at the layout's commit
--------------------------

Run: ``signoff run signoff/longclaw_gtc_ihp.toml --only
lock,design,bench,coverage,mutants,gatesim,size`` and ``--early`` on the
netlist, at the commit of the first routed sky130 layout (the RTL and the IHP
netlist are those of 70212bf), 4 threads.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size
     - pass (signoff figure synth_cells = 1.0776e+05)
   * - bench
     - 16 of 16 items pass, line rate 2.4883 Gbps
   * - coverage
     - lines 99.9% (1,959 of 1,961), branches 99.6% (797 of 800)
   * - mutants
     - 27 of 30 (90%), 17 of 20 in control logic (85%)
   * - gatesim
     - 12 of 13 items pass; the final netlist does not exist (open, pending row)
   * - early: lock, sdc, constrained, exceptions
     - pass (29,852 timed endpoints, 6 exceptions)


Reference summary at commit 70212bf
-----------------------------------

Run: ``make ihp-synth NUM_CORES=2`` (3 min 30 s), then ``make ihp-summary
NUM_CORES=2`` (9 min 48 s), which runs the mapping check, the early timing of
``scripts/ihp_timing.tcl``, ``signoff run signoff/longclaw_gtc_ihp.toml --only
lock,design,size,bench,gatesim --out build/so_ihp`` and ``--early`` on the
netlist (``build/so_ihp_early``), and writes these tables into
``build/ihp/summary.rst`` with ``scripts/ihp_summary.py``. The RTL is that of
commit 70212bf, the RTL of layout 1. After an RTL change the same target gives
the new figures.

The netlist has 107,769 cells and 2,770,672 um2, of which 23% is sequential.
signoff counts 107,761 cells without the eight macros (synth_cells), and
94,214 without buffers and ties against the ceiling of 216,000. Cells and area
by unit, with each unit's submodules and macros in it:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_keystream`` (seven AES round units)
     - 55,743
     - 740,002
   * - ``u_fec``
     - 19,523
     - 382,858
   * - ``u_reassembly`` (six pool banks)
     - 13,414
     - 1,222,697
   * - ``u_regs``
     - 6,797
     - 115,635
   * - ``u_delineator``
     - 5,058
     - 96,936
   * - ``u_pcbd``
     - 2,230
     - 46,524
   * - ``u_ploam_fifo``
     - 2,144
     - 64,836
   * - ``u_frame_sync``
     - 1,141
     - 20,944
   * - ``u_bip_check``
     - 524
     - 6,448
   * - ``u_axi``
     - 450
     - 11,532
   * - ``u_alloc_filter``
     - 421
     - 8,649
   * - ``u_descrambler``
     - 181
     - 4,286
   * - ``u_port_table`` (Port-ID table)
     - 126
     - 49,014
   * - ``u_core_reset``, ``u_cfg_reset``, top level
     - 17
     - 311
   * - total
     - 107,769
     - 2,770,672

Macros: six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (page pool), one
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (FEC delay) and one
``RM_IHPSG13_1P_512x16_c2_bm_bist`` (Port-ID table).

Nothing is left unmapped. Yosys reads the netlist against the sg13g2 Liberty
and the three SRAM views as black boxes. ``hierarchy -check`` stops on any
cell type that neither the netlist nor a Liberty file defines, ``select
-assert-none t:$*`` on any of Yosys's own internal cells (gates, flops or
memories), and three ``select -assert-count`` on the macro counts above. All
pass. With one instance changed to Yosys's ``$_XOR_`` in a copy of the
netlist, the check stops with ``Module `\$_XOR_' referenced in module ... is
not part of the design``. signoff's size check agrees (0 cell types with no
Liberty and no macro entry).

Early timing, at slow_1p08V_125C with the func SDC, ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - path group
     - worst setup slack (ns)
   * - clk_core
     - -19.499
   * - clk_core, endpoints whose worst path does not start at the reset
       synchronizer
     - +4.702 (``u_reassembly/u_stream/read_slot[0]`` to ``gem_tdata[13]``)
   * - clk_cfg
     - +10.422
   * - asynchronous (recovery)
     - -20.257

All 1,820 failing endpoints start at a reset synchronizer. Synthesis leaves
the core reset as one ``sg13g2_mux2_1`` (the test-mode bypass) that drives
every reset pin of the domain and ``u_regs/core_ready``, 25.9 ns at the slow
corner, and placement
would buffer that net. The rest of the logic meets the budgets with 4.7 ns on
clk_core. These figures have no wires and an unbuffered netlist, so they are
estimates of logic depth only.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size
     - pass
   * - bench on the RTL with the IHP wrappers
     - 16 of 16 items (12 runs), line rate 2.4883 Gbps
   * - gatesim on the synthesized netlist
     - 12 of 12 runs pass from three random starts and from all ones
   * - gatesim on the final netlist
     - open: the reference is not laid out (pending row)
   * - early: lock, sdc, constrained, exceptions
     - pass (21, 19 and 3 items; 29,852 timed endpoints, 6 exceptions)
