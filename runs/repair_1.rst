Repair 1: four faults of release 1.0's RTL
==========================================

Four faults were found at the ports of release 1.0's RTL, each with an input
that shows it (doc/design_review.rst, rows 16 to 19). Three of them deliver
wrong data or lose data. This record gives the cause of each, the repair, the
runs before and after, and what the repair costs in size.

Causes and repairs
------------------

- PSync slip. ``gtc_frame_sync`` moved to HUNT on a terminal miss (PRESYNC, or
  the fifth miss in SYNC) without looking at the PSync that the same compare
  had found at another offset. A 14-bit slip of the recovered clock therefore
  cost a frame of SYNC and the traffic frame behind it. The miss now takes
  that PSync and moves to PRESYNC at its offset; the strobe logic is
  unchanged.
- Tails. The reassembly marked only Port-IDs that held an open context, so a
  Port-ID whose first fragment never reached it (dropped in flight at a loss,
  in a frame without a partition, before SYNC, in a GEM hunt) took its next
  fragment as a new frame. Every Port-ID now has a boundary bit
  (``gem_boundary_table``, 128 gated groups of 32 flops), written with PTI
  bit 0 at every fragment and cleared by the core reset and every loss. The
  16-entry discard mark table is removed.
- Contexts. A completed frame kept its context until the output took it, so
  behind a long frame with ``gem_tready`` high the short frames that
  completed held all 16 contexts and the next ones were dropped. Completed
  frames now enter an output queue of 32 frames and free their context.
- Holes. The delineator removed a rejected fragment from the stream, so an
  open frame continued with the next accepted fragment on its Port-ID after a
  control reset or a table change. Rejected fragments now pass with
  ``dl_accept`` low, and each drops its Port-ID's open frame (counter 14).

Runs
----

The four cases were written from the specification and the reference model,
which follows the repaired rules. Each fails on the RTL before the repair
(main at 9e2bc44, bench built from a worktree with the new cases):

.. list-table::
   :header-rows: 1

   * - case
     - before the repair
     - after
   * - ``slip``
     - ``COUNTER 0 is 7, expected 9``; 0 of 3 allocation records and 0 of 2
       PLOAM messages seen; ``COUNTER 11 is 48, expected 80``
     - pass
   * - ``tails``
     - ``COUNTER 11 is 137, expected 84``; 27 tails left as frames
     - pass
   * - ``burst``
     - ``COUNTER 13 is 292, expected 0``; ``COUNTER 11 is 805, expected 1081``
     - pass
   * - ``reject``
     - ``COUNTER 14 is 0, expected 10``; on all 8 Port-IDs an old first part
       joined to a later fragment, two 1,700-byte frames with a 300-byte hole
     - pass

The old RTL also fails every older case after their expectations were
regenerated, because it delivers each Port-ID's first frame after sync, which
the boundary rule throws away. The frame-sync unit bench gained two slip
scenarios (36 passed and 2 failed on the old frame sync, 38 passed on the
new), and the reassembly unit bench tests the boundary bits, rejected
fragments, the queue (exactly 1 + 32 + 16 frames held before the first
context drop) and a clear at the first edge of reset.

``signoff run signoff/longclaw_gtc.toml --only lock,design,bench,coverage,mutants``
on a clone of main at 2e28663 (4 threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 16 runs (at most 12)
   PASS  bench        20 of 20 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 836 s
   mutants: all 26 of 30 caught (at least 85%), control 18 of 20

Coverage read 99.898% of lines and 99.606% of branches. The four survivors of
the draw are a HEC decoder locator constant, the delineator's ``slot_valid``
stuck at 1 in its hunt term, the solver's ``round[2]`` inverted in
``round >= 8``, and the PLOAM FIFO bit that no message sets. They are listed
in the README.

The design check failed on the number of bench runs, so the bench was changed
to run several cases in one run (12 runs for 17 cases, with the new case
``queue``), the pcbd case's PLOAM messages were padded with 0xFF to catch the
FIFO survivor, and the boundary read was split over two cycles after layout
9. The same checks on a clone at d321519, 4 threads for sky130 and 3 for IHP:

.. code-block:: text

   sky130: lock, design (14 of 14), bench (16 of 16), coverage, mutants: PASS
           lines 99.9%, branches 99.608%; mutants all 27 of 30, control 18 of 20
   IHP:    lock, design, bench, mutants: PASS; all 27 of 30, control 18 of 20

The three survivors left are the HEC decoder's ``product >= 32`` and the
solver's ``round >= 8`` mutants, where each comparison reads only its top
bit, and the delineator's ``slot_valid`` stuck at 1 in its hunt term, which
acts only in a cycle without a valid word, where no lane fits.

Size
----

Synthesis of main at 2e28663 (``make synth``, then ``signoff --only size``):

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells (buffers and ties aside)
     - with buffers and ties
     - registers
   * - release 1.0 (29d26e0)
     - 81,919
     - 88,159
     - 13,048
   * - main before the repair (9e2bc44)
     - 81,966
     - 88,199
     - 13,059
   * - main after the repair (2e28663)
     - 91,038
     - 97,771
     - 18,819
   * - IHP, main after the repair
     - 104,693 (ceiling 115,000)
     - 118,992
     - 18,820

The specification's ceiling is 82,000 logic cells, so the repaired RTL misses
the size check, and at the floorplan of the fixed outline it fills 47.85%
(scripts/check_floorplan.tcl) against 45% within one point. Both stand in
signoff/pending. The boundary bits cost 4,096 flops and their 4,096-to-1
read select whatever their form, since every Port-ID can be accepted and no
memory of the block has room for them; the reassembly alone grew from 9,936
to 20,278 cells in a synthesis of that unit, 7,758 of them the boundary table.

Not run
-------

The repaired RTL has not been laid out in this record; its layout run is
recorded separately. Gate-level simulation, equivalence and timing of the
repair are therefore open.

Latencies at the ports
----------------------

The specification's frame and allocation-record latencies (Unit latencies)
were read at the ports on the RTL before the repair (9e2bc44), with
monitors added to a copy of the bench that is not part of the repository:
every idle-output frame and every record of the twelve older cases, and two
extra cases at bit offsets 5 and 20 with 60 structures a frame. Every value
equalled its prediction from 261 + d + 4f and 234 + d + 4g.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - cycles seen
   * - frames, FEC off
     - 114
     - 261, 262
   * - frames, FEC on
     - 331
     - 261, 262, 265, 266
   * - records, FEC off
     - 242
     - 234, 235
   * - records, FEC on
     - 327
     - 234, 235, 238, 239

The repair's first form kept the reassembly's six cycles from the ``ks_``
word with a frame's last byte to ``gem_tvalid`` (a completing frame enters the
empty queue directly). The two-cycle boundary read that followed layout 9
(d321519) adds an input stage, so the reassembly takes seven cycles, which its
unit bench checks, and the specification gives 262 + d + 4f for frames.
Records do not pass through the reassembly and keep 234 + d + 4g. The
latencies at the ports were not read again on the repaired RTL.
