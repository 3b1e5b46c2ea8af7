Bench, coverage and mutants
===========================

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

Six mutants survive. We looked for a port sequence that shows each of them
and found none. The two FEC survivors only differ after a flush, and the
keystream one only in the first cycle of a core reset, so both situations were
added to the cases as port tests (``sync`` now ends with a loss of sync
followed by three frames without a PSync and a frame with symbol errors in
codewords 0 and 152, and ``reset_core`` has a second core reset among one-byte
encrypted fragments of a frame whose key slot is not valid). The RTL passes
both, and all three mutants survive them, as the reasons below predict.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sequence shows it
   * - 4
     - ``gem_hec_decoder.sv:23``, bit 0 of ``product`` stuck at 1 in
       ``product >= 6'd32``
     - a 6-bit value is at least 32 exactly when bit 5 is set, so bit 0 never
       changes the compare
   * - 11
     - ``fec_kes.sv:115``, ``round[2]`` inverted in ``round >= 4'd8``
     - a 4-bit value is at least 8 exactly when bit 3 is set, so bit 2 never
       changes the compare
   * - 9
     - ``gem_delineator.sv:225``, ``slot_valid`` stuck at 1 in ``hunting``
     - ``slot_fits`` is zero whenever ``slot_valid`` is low (every lane's fit
       needs a byte of the next word, which is zero without ``gp_valid``, and
       word 0 of a frame holds no partition byte), so ``found`` stays low
   * - 104
     - ``aes_keystream.sv:318``, ``ks_error`` never reset
     - its source ``line_control`` is reset, so it differs only up to the
       edge after the internal core reset asserts, and at that edge every
       reader is in reset (counter 15 and IRQ_STATUS bit 4 are reset through
       D, and ``word_error`` in the reassembly is used only with
       ``word_valid``, which is reset)
   * - 106
     - ``fec_chien_forney.sv:191``, ``index[1]`` cleared on a flush in the
       correcting pass
     - after a flush ``word_valid`` is low and rises only with
       ``frame_start``, which loads ``index`` with 0, and while ``word_valid``
       is low ``index`` reaches no output
   * - 108
     - ``fec_chien_forney.sv:161``, ``following_valid`` stuck at 1 in the
       root count pass
     - the pass then runs on after a flush or a reset, but its only output is
       ``slot_roots_ok``, and each slot is written again by the next frame's
       own count a few cycles before the correcting pass reads it (without a
       next frame that pass never starts)

The mutants check could not prove these within its time limit, so they stay
survivors. The bars allow four and six survivors.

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
