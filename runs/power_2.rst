Power recovery for release 1.1: levers and trials
=================================================

Release 1.0 (layout 6) draws 168.58 mW on the workload at tt (runs/power_1.rst).
Release 1.1 aims at 145 mW or less with the same function, outline, pins and
limits, measured by signoff's power check on the locked bench. This record
gives each lever with the report line that is its reason, the checks that
each RTL lever passed, and the trials that decided the clock-tree settings.

Levers
------

.. list-table::
   :header-rows: 1

   * - lever
     - reason (layout 6)
     - change
   * - SRAM port clocks
     - 30.4 mW of clock-pin power in the SRAMs' typical Liberty, charged on
       every edge with or without chip select; pool banks 3 to 5 switched
       almost nothing on the workload
     - each memory port's clock passes a clock gate enabled by its select, in
       the kit wrappers; the SRAM branches of the tree end at the gates
   * - register gating, control units
     - ``u_ploam_fifo/entries`` 2.94 mW, ``u_regs/counter`` 1.96 mW,
       ``u_pcbd/ploam_msg`` 0.39 mW, ``u_regs/alloc_ids`` 0.30 mW and the
       two key slots 0.40 mW on flops that clock every cycle and almost never
       load on the workload
     - one gate per FIFO entry (8), per PLOAMd word (3), per error counter
       (14), per Alloc-ID entry (16) and per key word (8)
   * - register gating, keystream
     - ``line_payload`` 1.99, ``request_state`` 0.51, ``request_key`` 0.40,
       ``line_control`` 0.27 mW
     - the data line is a ring of 11 entries, each behind its own gate and
       written in turn; the request registers share one gate on
       ``block_request``
   * - register gating, reassembly and FEC
     - ``mark_port`` 0.74, ``queue_entry`` 0.25, ``u_syndrome/syn_data``
       0.53 mW
     - mark table, output queue and queued syndrome set behind one gate each
   * - zero-syndrome skip
     - the solver's gate open 58% and the Chien/Forney gates 60% of cycles on
       a workload without symbol errors; the FEC unit 21.8 mW
     - a codeword whose syndromes are all zero is taken without a solve, so
       the three gates stay closed for it
   * - clock tree
     - 1,206 dummy loads of the tree builder took 3.1 mW
     - the tree is built with ``-dont_use_dummy_load``
   * - free-page search (timing)
     - the last setup path of release 1.0, +0.055 ns after three ECO rounds
     - one-hot lowest-free search, 16 to 8 cells on free_map to free_map
       (8.90 to 5.32 ns at ss, the allocator alone)
   * - macro alignment (routing)
     - 563 gcells over capacity after global routing, along the macro top
       edges
     - top edges 0.3 um above a 6.9 um gcell line (runs/route_1.rst)

Every gate's ``test_enable`` is ``scan_en``. Behind each new gate the
registers have no enable of their own, so a stuck-on enable overwrites data
that the bench compares. The error counters, Alloc-ID entries and key words
are reset through D, so their gates' enables include the domain's internal
reset (finding 14).

Checks of the RTL levers
------------------------

Each lever was checked on its own branch with the locked bench (12 of 12
runs), coverage, mutants at both levels and the four-state reset check. The
mutants bars are 26 of 30 over all modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - lever
     - sky130 mutants
     - IHP mutants
     - survivors
   * - SRAM port clocks
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - the five of release 1.0
   * - control units (FIFO, PLOAMd)
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - the five of release 1.0 and ``g_entry[1].stored[14]`` stuck at 0
   * - all levers with the ``cfg_regs`` gates (a68a59e)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - three of release 1.0 (``gem_hec_decoder``, ``gem_delineator``,
       ``fec_kes``), ``ks_error`` never reset, and the FIFO bit
   * - keystream, reassembly, syndrome set
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - the five of release 1.0
   * - zero-syndrome skip
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - the five of release 1.0
   * - free-page search
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - the five of release 1.0

The new survivor in the PLOAM FIFO is a gap in the bench's data: no PLOAM
message of any case has bit 14 of its third word set, so the same fault would
go unseen on release 1.0's RTL too (found by reading the cases, not by a run
on 1.0), and the locked bench cannot be extended.

The ``cfg_regs`` gates first failed at IHP: its mutants check caught 25 of 30,
because the IHP configuration did not hold ``scan_en`` low, so a stuck
``scan_en`` on a gate's test pin stayed a survivor there while sky130 set it
aside as a scan-only change. The IHP configuration now holds ``scan_en`` and
``test_mode`` low in functional runs, as sky130's does, and both levels pass
with every lever in. Both pass at exactly the bar of 26 of 30.

Beyond the draw, the enables of the control-unit gates were mutated by hand
(185 forms, each run on the locked bench in a scratch copy, not committed).
Every stuck or inverted enable failed the bench. The 21 survivors all drop
the reset term of an enable: ten counters that are zero at every core reset
in the cases, Alloc-ID entries 1, 8 and 12 (depending on the seed) and the
eight key words, which are write-only. They behave like the existing "never
reset" mutants of the same registers, and the locked cases cannot show them.

Three weaknesses are known, none in the present draw:

- A stuck-on gate of the mark table or of the output queue, taken alone, only
  loads a free mark entry or the next free queue slot, which the bench cannot
  see (checked by hand in a scratch copy). The check cannot draw that form,
  because both gates take an existing strobe net whose every mutation the
  bench sees.
- The zero-syndrome skip's forms that never skip are release 1.0's behaviour,
  so no run of the bench can catch them, and several one-bit forms of the
  128-input OR act alike. The check's proof stopped at its limit on every
  survivor of release 1.0, so such a form would stay a survivor if drawn.
- In the first 11 cycles after a core reset the keystream's ring holds
  unwritten entries, so ``ks_data``, ``ks_lane``, ``ks_count`` and
  ``ks_port`` can differ from release 1.0 while ``ks_valid`` and every
  control bit are 0. The reassembly reads them only with valid, so nothing
  changes at the ports.

Left out, because no enable of theirs can be mutated into a form that the
bench sees: the keystream's load copies (112 flops), the allocation records
(``us_alloc_data``) and the command read data of ``cfg_regs``.

Clock-tree trials
-----------------

Trials with ``flow/cts_trial.tcl`` on the placement of the SRAM-gated RTL
(53168eb, two threads each), with the project's balance and no repair. Power
is OpenSTA's clock group at tt with placement parasitics and the default
activity, so only the differences between trials count.

.. list-table::
   :header-rows: 1

   * - trial
     - clock group (mW)
     - clock buffers
     - clk_core latency at ss, p5 / median / p95 (ns)
     - setup / hold WNS (ns)
     - clock pins over 150 ps at tt
   * - as release 1.0 (1,216 dummy loads)
     - 43.0
     - 2,148
     - 5.578 / 5.725 / 5.936
     - -3.138 / -0.362
     - 43
   * - no dummy loads
     - 36.7
     - 1,894
     - 5.567 / 5.710 / 5.927
     - -3.078 / -0.336
     - 23
   * - no dummy loads, clkbuf_8 leaves
     - 35.1
     - 2,512
     - 5.743 / 5.851 / 6.021
     - -3.043 / -0.256
     - 37
   * - no dummy loads, clkbuf_4 leaves
     - 33.8
     - 3,401
     - 6.395 / 6.513 / 6.777
     - -3.090 / -0.321
     - 68

Without dummy loads the latencies moved by 0.015 ns at most and the slack
alike, so the flow drops them. Smaller leaf buffers saved 1.6 and 2.9 mW more
but put the clock later (0.14 and 0.80 ns at the median) and left more clock
pins over the slew limit before repair, so they were not taken. The setup
figures are before the post-tree repair, which took the same placement to
-0.011 ns in the flow's own clock-tree stage.

The SRAM-gated tree placed each port's gate beside its pin, and the gates'
delay at ss read 0.25 to 0.27 ns (the flow now aims each branch that much
early). The SRAM pins came out 0.87 to 1.27 ns ahead of the register mean
before the balance, against 0.70 to 0.84 ns in layout 6, and the balance
padded them to the 0.3 ns lead.

Results
-------

The estimate at the clock tree is scripts/power_estimate.sh, the project's own
gate-level simulation of the locked bench on the clock-tree database with
placement parasitics (runs/power_estimate.rst). On release 1.0 it read
168.74 mW at the clock tree against 168.58 mW signed off, and 175.13 against
175.36 mW on the fec run. Signoff's power check needs a routed and extracted
layout, so it ran only on layout 7's routed base layout (runs/layout_7.rst).

.. list-table::
   :header-rows: 1

   * - database
     - RTL
     - figure
     - workload (mW)
     - fec (mW)
     - random (mW)
   * - layout 6 (release 1.0), final
     - 29d26e0
     - signoff power check
     - 168.58
     - 175.36
     - 176.12
   * - layout 6, clock tree
     - 29d26e0
     - estimate
     - 168.74
     - 175.13
     - not run
   * - trial S, clock tree
     - 53168eb, SRAM port gates only
     - estimate
     - 142.08
     - not run
     - not run
   * - layout 7, clock tree
     - 689b063, all but the control-unit gates
     - estimate
     - 126.79
     - not run
     - not run
   * - layout 7, routed base
     - 689b063
     - signoff power check
     - 125.50
     - 132.75
     - 133.76
   * - main, clock tree
     - 3ffd1ce, every lever
     - estimate
     - 117.52
     - 124.51
     - 125.51

By class at the clock tree (estimate, mW):

.. list-table::
   :header-rows: 1

   * - class
     - layout 6
     - trial S
     - layout 7
     - main
   * - clock network
     - 34.93
     - 35.06
     - 26.21
     - 21.94
   * - flops
     - 31.45
     - 31.47
     - 24.99
     - 19.23
   * - SRAM macros, Liberty part
     - 30.34
     - 3.53
     - 3.53
     - 3.53
   * - other
     - 24.03
     - 24.01
     - 24.06
     - 24.81
   * - SRAM macros, the limits' 6 mW each
     - 48.00
     - 48.00
     - 48.00
     - 48.00
   * - total
     - 168.74
     - 142.08
     - 126.79
     - 117.52

The SRAM port gates alone take 26.7 mW off the estimate, nearly all of the
macros' Liberty clock-pin power, since the workload accesses about 1.6 of the
15 memory ports in an average cycle. That saving rests on the typical view's
clock-pin power and is an estimate like every SRAM figure. The register gates,
the zero-syndrome skip and the tree without dummy loads take another 24.6 mW,
in the flops' clock pins and in the leaf buffers above them. The keystream's
ring costs about 1.4 mW of read-select logic, which the other column shows.

On the fec run the decoder works again, and the estimate for main rises from
117.52 to 124.51 mW, still 50.9 mW below release 1.0 on the same run.
