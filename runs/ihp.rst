IHP SG13G2 reference
====================

Run: ``make ihp-synth`` (ORFS synthesis for ihp-sg13g2 with the rtl/kit/ihp
wrappers, speed script, no adder map), then ``signoff run
signoff/longclaw_gtc_ihp.toml`` with ``--early`` on the netlist
(``build/early_ihp``), ``--only lock,design,bench`` (``build/bench_ihp``) and
``--only size,gatesim`` (``build/gatesim_ihp``).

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

