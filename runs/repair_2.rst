Repair 2: completed frames wait by pages, not by a 48-frame bound
=================================================================

Repair 1 let a completed frame leave its context for an output queue of 32
frames, and wait in its context only while that queue was full. That bounded
the frames that can complete behind the frame being sent at 48. A 4,095-byte
frame leaves in 1,024 beats, while a frame of 64 bytes completes every 17.25
cycles behind it, so about 59 complete in that time and about ten were
dropped for contexts with ``gem_tready`` always high, although the pool held
at most 123 of its 192 pages.

Cause and repair
----------------

The queue's bound had nothing to do with the pool. The repair makes every
completed frame hold at least one page and gives the queue one entry for
each page, so it can never be full and completed frames never wait in
contexts.

- The last one to three bytes of a frame are written to the pool when the
  frame completes, instead of staying in its context and leaving from the
  queue entry. A completed frame of L bytes holds ceil(L/64) pages; a frame of
  12,288 bytes still fits. When the bytes held in the context and those of the
  last word are more than four, two pool words are written in the same cycle.
  For that the pool's mapping changed: word w of page p lies in bank
  2 (p / 64) + (w mod 2), so the two words always lie in different banks.
- ``gem_frame_queue`` holds 192 entries of Port-ID, head page and length (34
  bits), each behind a clock gate of its own. A frame enters it when it
  completes and gives up its context in the same cycle.
- ``gem_stream_out`` reads every beat from the pool, the last one with the
  keep bits of the frame's length.
- The list of frames waiting in contexts, the 32-entry queue with its held
  bytes, and ``context_done`` are gone.

With ``gem_tready`` high a frame is now dropped only when the pool has no
page for it, or when 16 frames are open at once.

Runs
----

The model follows the new rule, and a new case, ``backlog``, sends in each of
three GTC frames one 4,095-byte frame followed by 55 to 70 frames of 64 bytes
on 15 other Port-IDs, then a 9,000-byte frame followed by 130 frames of 64
bytes, and frames of 1 to 3, 5 to 7 and 65 to 67 bytes at every lane, whole
and split, so that the last word spills into the next pool word and into a new
page. Only ``queue`` among the earlier cases changes its expectations (its 52
frames under a full stall now all wait in the queue: counter 13 from 3 to 0,
counter 11 from 119 to 122).

.. list-table::
   :header-rows: 1

   * - run
     - RTL before (f1c6ab7)
     - RTL after (1672118)
   * - ``backlog``
     - ``COUNTER 13 is 115, expected 0``; ``COUNTER 11 is 275, expected 390``
     - pass
   * - ``queue``
     - ``COUNTER 13 is 3, expected 0``; ``COUNTER 11 is 119, expected 122``
     - pass
   * - the other 11 runs of the bench
     - pass
     - pass
   * - reassembly unit bench
     - 12 of 16 (``queue``, ``spill``, ``spill_page`` and ``burst`` fail)
     - 16 of 16

Sign-off's RTL checks were run on clean clones at 57ba055 and again at
d5801e2, which adds the timing changes of runs/layout_13.rst (a spare page in
the allocator, queue writes from registers, the head frame in registers and a
one-hot read pointer). At d5801e2, ``signoff run signoff/longclaw_gtc.toml
--only lock,design,bench,coverage,mutants -j 3``: lock, design and bench (16
of 16 items) pass, coverage 99.90% of lines and 99.62% of branches, mutants
27 of 30 and 18 of 20 in control; ``signoff run signoff/longclaw_gtc_ihp.toml
--only lock,design,bench,mutants -j 3``: all four pass, mutants 27 of 30 and
18 of 20. 57ba055 gave the same mutant counts and 99.61% of branches, and
c55bb80 (the head load of runs/layout_14.rst) gave the same counts again:
coverage 99.90% and 99.62%, mutants 27 of 30 and 18 of 20 on both
levels. The control draw's two survivors,
``ks_error`` never reset and ``index[1]`` of the Chien and Forney pass cleared
on a flush, are the two whose reasons runs/bench.rst gives: neither can reach
a port. A case with a keystream error timed onto the edge at which the core
reset asserts was written and run; it fails on a hand-made form of the first
mutant (its reset branch removed), which ``reset_core`` already catches, and
passes on the mutant that the check draws, so it was not added.

Cost
----

Synthesis of main at 850d1ca (layout 13): 101,335 logic cells, buffers and ties
aside, against 91,554 at cfa948c; the queue alone is 11,735 cells and
0.19 mm2, and utilization at the floorplan is 50.80% against 48.48%. An
earlier version with enable flops in groups of 16 took 0.25 mm2, so each
entry got its own clock gate. At d5801e2, with the timing changes of
runs/layout_13.rst, layout 14's synthesis has 101,017 logic cells (108,513
with buffers and ties; the queue 12,473) and 50.71% at the floorplan. On IHP,
main at d5801e2 (make ihp-synth, signoff --only size) has 120,680 logic cells
against the ceiling of 115,000 (104,693 before this repair), a new miss. At
c55bb80: 100,813 logic cells (108,347; the queue 12,070), 50.72%, and
120,063 on IHP (136,398 with buffers and ties). All three misses are listed
in signoff/pending.

Separately, ``gem_boundary_bank`` moved into a file of its own, and the
boundary table's clear at reset now comes from a flop of its own, so that the
table's load enables are no longer behind the reset tree.
