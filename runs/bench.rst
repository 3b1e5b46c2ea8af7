Bench, coverage and mutants
===========================

RTL at freeze
-------------

Runs: ``signoff run signoff/longclaw_gtc.toml --only lock,design,bench``
(``build/signoff_bench``), ``--only coverage`` (``build/signoff_cov``) and
``--only mutants`` (``build/signoff_mut``), on the RTL after the variable-index
rewrite in ``cfg_regs`` and ``fec_kes``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 28 to 41 s together depending on machine load;
       ``FIGURE line_rate_gbps 2.4883``
   * - coverage
     - lines 99.9% (1,938 of 1,940), branches 99.6% (783 of 786)
   * - mutants
     - 27 of 30 over all modules (bar 26), 17 of 20 in control logic (bar 14)

The first mutants run failed before drawing any mutant::

    ERROR mutants ... with no mutant on, run test=workload of longclaw_gtc_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL: GEM frame 0 beat 0: data 0x007d510f ...

Eleven runs failed on decrypted payload and the pool run on COUNTER 4. The
design as Yosys writes it was bisected unit by unit with each unit's bench:
only ``fec_kes`` failed, and at the top ``cfg_regs`` too. Both wrote register
fields at a signal-dependent position (``slot_lambda[72*work_slot + 8*j +: 8]``,
``alloc_ids[alloc_index*12 +: 12]``, key words). Yosys writes such a write as a
part-select with a negative base (``a[$signed(-n) +: W]``), which Verilator
5.046 reads as if the base were 0, while Icarus reads it correctly. The fix
writes every such field by constant positions with an index compare. After it
the bench passes on the Yosys-read design unit by unit (142 checks) and at the
top (12 runs), and the mutants check passes. ``scripts/yosys_read_check.sh``
repeats the unit comparison and also searches the written netlists for
negative-base selects (none left).

Six mutants survived on this RTL, numbered 4, 9, 11, 104, 106 and 108. We
looked for a port sequence that shows each of them and found none. The two FEC
survivors only differ after a flush, and the keystream one only in the first
cycle of a core reset, so both situations were added to the cases as port tests
(``sync`` now ends with a loss of sync followed by three frames without a PSync
and a frame with symbol errors in codewords 0 and 152, and ``reset_core`` has a
second core reset among one-byte encrypted fragments of a frame whose key slot
is not valid). The RTL passes both, and all three mutants survived them.

The reasons first written for these six are superseded. The RTL changed after
freeze and the draw moved with it, so the survivors and their reasons now stand
in the section on the RTL after freeze below.

Before and after the two case changes:

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all modules
     - mutants, control logic
     - bench runs together
     - bench check
     - mutants check
   * - ``build/so_mut_before`` (commit c992c21)
     - 27 of 30
     - 17 of 20
     - 21.4 s
     - 144 s
     - 1,081 s
   * - ``build/so_mut`` (commit 777f2e2)
     - 27 of 30
     - 17 of 20
     - 25.0 s
     - 162 s
     - 952 s

Both were run as ``signoff run signoff/longclaw_gtc.toml --only
bench,coverage,mutants`` on two threads. The bench runs' time is the check's own
figure ``rtl_simulation_s``. Coverage stays at 99.9% of lines and 99.6% of
branches. The mutants check is slower than the bench alone would suggest,
because most of its time goes to builds and proofs, and it varies with the
machine's load (it was faster after the change than before). The whole command
took 18 min 2 s before and 15 min 53 s after. CI runs it in the background beside
the flow through global placement.

RTL after freeze
----------------

The changes after freeze in the design review (the keystream request stage,
the reassembly queue read, the response flop and keep bits, the packed register
arrays) moved the mutant draw, so we ran the three function checks again on the
RTL as it now stands. The bench and coverage pass as before, with lines at
99.9% (1,935 of 1,937) and branches at 99.6% (775 of 778). Five mutants
survive, three of the 30 over all modules and two of the 20 in control logic,
so the check passes with 27 of 30 (bar 26) and 18 of 20 (bar 14).

The survivors are the earlier 4, 9, 11, 104 and 106 under new numbers. The old
108 (``following_valid`` in the root count pass) is no longer drawn. The
check's own proof of each survivor stopped at its 20 s CPU limit on the whole
design with an empty log, so each is left to us. We went through them against
the specification and the interface document and found no port sequence that
shows any of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sequence shows it
   * - 4 (all)
     - ``gem_hec_decoder.sv:23`` in ``g_decoder[3]``, bit 0 of the compared
       value stuck at 1 in ``product >= 6'd32``
     - a 6-bit value is at least 32 exactly when bit 5 is set, so bit 0 never
       changes the compare
   * - 10 (all)
     - ``gem_delineator.sv:225``, ``slot_valid`` stuck at 1 in ``hunting``
     - ``found`` also needs ``slot_fits``, which is zero while ``slot_valid``
       is low, because every lane's fit needs ``gp_gem`` bits of the incoming
       word (zero without ``gp_valid``), and a word that arrives with no held
       word is a frame's word 0, which holds no partition byte
   * - 13 (all)
     - ``fec_kes.sv:115``, ``round[2]`` inverted in ``round >= 4'd8``
     - a 4-bit value is at least 8 exactly when bit 3 is set, so bit 2 never
       changes the compare
   * - 105 (control)
     - ``aes_keystream.sv:328``, ``ks_error`` never reset
     - its source ``line_control`` is reset, so it differs only in the cycle
       after the internal core reset asserts, and its readers are still in
       reset at the next edge (counter 15 and IRQ_STATUS bit 4 are reset
       through D, and the reassembly reads ``word_error`` only with
       ``word_valid``, which is reset)
   * - 108 (control)
     - ``fec_chien_forney.sv:191`` in ``u_correct``, ``index[1]`` cleared on a
       flush
     - after a flush ``word_valid`` stays low until ``frame_start``, which
       loads ``index`` with 0, and while ``word_valid`` is low ``index``
       reaches only ``err_first_lanes``, ``err_parity`` and ``err_end``, which
       the correction stage uses only under ``hold_valid`` and ``pack_valid``

Two details carry the reason for mutant 10. The partition starts at data word
7 or later (data byte 30 at the least), so ``gp_gem`` is zero in word 0 even
while ``partition_valid`` still holds the previous frame's value. The copies
of the fits (``window_fits``, ``align_fits``) have no reset, but ``gp_valid``
has, so they are zero three cycles into a core reset, and the shortest core
reset is four cycles.

The cases already hold the sequences that come closest to mutants 10, 105 and
108. ``hec`` has one- and two-bit header errors at all four lanes and hunts
after three-bit errors (mutant 10). ``sync`` ends with a loss of sync followed
by frames without a PSync, which is a flush with no next frame (mutant 108).
``reset_core`` has core resets of the minimum length in mid-traffic, the second
among one-byte encrypted fragments whose key slot is not valid (mutants 10 and
105). Mutants 4 and 13 change no compare result, so no input reaches them.
With no new case to add, the bench is unchanged.

The check keeps only the last run of each survivor, so we repeated all twelve
cases with each of the five in, from the check's own build of the bench
(``build/so_mut0/mutants/bench0/test=<case>.sh`` with ``+signoff_mutant=<n>``
and the arguments of its ``.log.cmd`` files). All 60 runs end in BENCH PASS,
in 51 s on three threads. The same build with mutant 92, which the check
caught, fails ``hec`` at the first table write, so the switch does take
effect.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - survivors
     - mutants, all / control
     - bench runs together
     - bench check
     - coverage check
     - mutants check
     - whole command
   * - ``build/so_mut0``
     - 1939b65
     - 4, 10, 13, 105, 108
     - 27 of 30 / 18 of 20
     - 27.6 s
     - 101 s
     - 109 s
     - 630 s
     - 10 min 30 s
   * - ``build/so_mut1``
     - f2a1a9a
     - 4, 10, 13, 105, 108
     - 27 of 30 / 18 of 20
     - 25.2 s
     - 105 s
     - 114 s
     - 637 s
     - 10 min 38 s

Each was run as ``signoff run signoff/longclaw_gtc.toml -j 3 --only
bench,coverage,mutants --out build/<run>`` on three threads. The second run
is of a commit that carries this record, with the RTL, cases and bench
unchanged, and every mutant has the same verdict in both. The bench runs' time
is the check's figure ``rtl_simulation_s``, inside the 40 s that the check
allows. The three checks run side by side, so the whole command takes about as
long as the mutants check alone.

The reasons above were checked by reading the RTL. No proof of our own stands
behind them, and the check's own proofs did not finish.

Release 1.1 RTL
---------------

The release 1.1 levers (runs/power_2.rst) moved the draw again. On the RTL of
main at 3ffd1ce (identical to f88a698, where it was run) the check passes
with 26 of 30 over all modules (bar 26) and 19 of 20 in control logic (bar
14), in ``signoff run signoff/longclaw_gtc.toml --only
lock,design,bench,coverage,mutants -j 3``; the IHP configuration gives the
same counts. Four survivors are earlier ones under new numbers: 5 (the
``gem_hec_decoder`` compare, earlier 4), 10, 13 and 108 (``ks_error`` never
reset, earlier 105). One is new.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sequence of the cases shows it
   * - 17 (all)
     - ``ploam_fifo.sv:43``, ``g_entry[1].stored[14]`` stuck at 0
     - no PLOAM message that passes through FIFO entry 1 in any case has that
       bit set, found by reading the cases and not by a run; a message with
       the bit set would show it, but the cases are locked for this release
       and cannot take one

The entry's clock gate and its write are seen by the bench: stuck and
inverted forms of the new enables fail it (runs/power_2.rst). The survivor is
a gap in the data of the locked cases, not in the gating.
