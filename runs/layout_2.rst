Layout 2: floorplan, placement and routing settings on the frozen RTL
======================================================================

Runs: ``make route NUM_CORES=8`` at commit ca88f07 (RTL of 70212bf, the
netlist of layout 1), then the flow's ``do-finish`` and ``do-gds``, then
``signoff run signoff/longclaw_gtc.toml -j 6`` (whole, both modes, three
corners, without ``--record``). The changes against layout 1, each answering a
miss of runs/layout_1.rst:

- the outline fixed at the die of the freeze (2073.68 x 3307.52 um) instead
  of being derived from the cell area,
- 100 um channels between the pool's bank rows (60 before),
- routability-driven global placement,
- slew and capacitance margins of 30% and 20% at placement, and
  ``repair_design`` again after the tree,
- antenna repair at global routing (five rounds, 30% ratio margin), and up to
  three rounds after detailed routing,
- a delay cell behind each reset port for removal and hold in shift.

Placement 7, the first attempt, also turned on timing-driven global
placement. Its first virtual repair of the netlist, at an overflow of 0.635::

    [INFO GPL-0101]    Iter: 313, overflow: 0.635, keep resizer changes at: 1
        0 |     +0.0% |       0 |       0 |             0 |     82179

had not ended after 22 minutes, so the run was stopped and the mode left off.
The routability mode took 254 s (1:40 without it) and reached a weighted
routing congestion of 1.105.

Routing
-------

Global routing ended with 323 gcells over capacity (met2 178, met4 125, met3
12, met1 8), against 268 in layout 1. The wider channels did not help: the
overflow sits in the gcells along the top edges of pool banks 3 and 5 and of
the FEC and Port-ID memories, where the read-data pins (met4, on the north
edge) are reached, and not in the channels between them. Vertical capacity
there is the binding resource. Detailed routing was started anyway, since
layout 1 had routed clean with a similar overflow, and it reached zero
violations. The antenna repair at global routing placed 3,717 diodes in five
rounds and left 4 nets; three rounds after detailed routing left one. The
detailed route with its antenna rounds took 60 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - layout 1
     - layout 2
   * - setup, func, ss
     - -1.291 ns, 613 endpoints, TNS -242.3 ns
     - -0.829 ns, 481 endpoints, TNS -109.3 ns
   * - removal and hold, shift, ss
     - -0.613 and -0.224 ns
     - met
   * - hold, func, every corner
     - met
     - met (+0.059 ns worst)
   * - slew over 0.75 ns, ss
     - 6,656 pins
     - 402 pins, worst 1.76 ns at pool bank 3 ``din0[17]``
   * - capacitance, ss
     - 55 pins
     - 1 pin
   * - clock-pin slew at tt
     - 2 pins, 387 ps
     - 1 pin, 159.7 ps
   * - antenna
     - 64 nets
     - 1 net (Port-ID table ``addr0[1]`` on met4)
   * - rtl
     - 2 outputs, 487 registers
     - unchanged (same RTL)
   * - cell area
     - 1,219,691 um2
     - 1,359,300 um2
   * - power, workload
     - 162.35 mW
     - 165.47 mW (estimate)

DRC, LVS, IR drop, grid, routing, placement, macros, equivalence, crossings,
corners, parasitics, sdc, constrained, exceptions, mutants and goals pass.
The failing setup endpoints lie in the reassembly (232), the FEC (136) and the
keystream (113). The worst runs inside the FEC's root search::

    slack max setup -0.828498  u_fec/u_count/locator_value_1[3][4]$_DFF_P_/D
                               from u_fec/u_count/new_slot_select[1]$_DFFE_PN0N_/Q

The estimate after the tree ended at -0.113 ns, so routed wires still cost
about 0.7 ns against it. The clock trees, the RTL changes after freeze, the
fitted wire RC and the balanced scan chains were not in this layout.

Not run on this layout: the project's own checks of ``scripts/signoff.sh``,
the ECO, the IHP reference and ``--record``.
