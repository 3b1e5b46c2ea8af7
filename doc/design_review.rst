Design review
=============

The plan was reviewed twice before the RTL was written, by working concrete
cases through it. The first round covered ordinary operation, limits and mode
changes, and budgets. The second round read the plan against the requirements
and G.984.3 and found six more cases. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that shows it.
Testbench runs are named by their ``+test=`` value.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - SRAM pins lie on all four macro sides. With abutted pool columns and the
       west column on the core edge, write-control pins face a macro or the
       edge and cannot be reached, and a 60 um channel on every pin side does
       not fit the first outline.
     - high
     - Every macro side faces a channel of at least 40 um, no macro touches the
       core edge, the west pool column is mirrored (MY) so that both port-0
       sides share the middle channel, and the outline is derived again from
       the first synthesis.
     - CI floorplan check (keep-outs, core-edge distance, orientation);
       committed congestion map of the placement
   * - 2
     - Utilization was taken over the area outside the macros, while the flow
       and signoff count macros, so the first core started at 71%.
     - medium
     - Utilization is (standard cells + macros) / core, 45% at the floorplan.
     - floorplan script prints it; CI holds it to 45% within one point
   * - 3
     - The shortened codeword's syndromes arrive 30 cycles after codeword
       151's while a solve takes up to 63, so one set is lost in every FEC
       frame and a latency sized for 63-cycle spacing reads codewords out
       before their locators exist.
     - high
     - One syndrome set is queued ahead of the solver, 153 solves fit in 9,720
       cycles, Chien search and Forney run in lockstep with the delayed data,
       and the fixed latency covers a codeword, the 33-cycle wait, a solve and
       the correction pipeline.
     - ``fec``: 8 symbol errors in codewords 151, 152 and the next frame's
       codeword 0, all corrected; FEC latency asserted constant
   * - 4
     - FEC indication is in Ident but codeword 0 starts at PSync, so a
       syndrome unit gated by it misses bytes; when FEC turns off, the last
       codewords of the previous frame are still in the solver.
     - high
     - The syndrome unit is never gated; the indication travels with each
       codeword and gates the later stages codeword by codeword.
     - ``fec``: frames alternating FEC on and off with correctable errors in
       the first and last codewords of each
   * - 5
     - A one-cycle clk_core event falls between clk_cfg edges and is lost, and
       a one-cycle clk_cfg read seen on two clk_core edges pops the PLOAM FIFO
       twice. Static timing passes both.
     - high
     - Core events are counted or held in clk_core and read as stable values;
       each clk_cfg command acts once, on the core edge after a clk_cfg edge
       found from a clk_cfg toggle flop sampled in clk_core.
     - ``hec``: idle GEM frames with a corrected HEC in every header, counted
       exactly; ``axi``: one pop per third PLOAM_DATA read; ``reset_core``:
       core reset released at each clk_cfg phase
   * - 6
     - With both resets at power-up, nothing clears the Alloc-ID entries and
       the Port-ID SRAM has no reset, so random entries can drive
       us_alloc_valid and lookups; a table write during a core reset is
       answered OKAY and lost.
     - high
     - rst_cfg_n clears the Alloc-ID and key valid bits and a table-enable bit
       that rejects every lookup until software enables the table; core-side
       accesses during a core reset answer SLVERR and have no effect.
     - four-state reset simulation; ``reset_core``: table write during a core
       reset answers SLVERR and leaves the table unchanged
   * - 7
     - A long frame loses its continuation (three-bit HEC error or sync loss);
       the next frame on that Port-ID is appended to the stale part, or its
       pages stay held.
     - medium
     - Every incomplete frame is dropped and its pages freed on loss of frame
       sync or GEM delineation, and its Port-ID is marked as discarding.
     - ``pool``: lost continuation, then the next frame on that Port-ID leaves
       alone and correct, and pool occupancy returns to zero
   * - 8
     - If counter blocks restarted at each fragment, back-to-back 22-byte
       encrypted fragments would need 0.364 blocks a cycle against 0.30 from
       three round units.
     - medium
     - The plan answered this by tying keystream to frame position. The second
       round (case 1 below) showed that G.984.3 restarts the counter at each
       fragment, so the specification now does that and sizes the units for
       the worst case: seven round units give 0.7 blocks a cycle against 0.67.
     - ``workload`` at full rate with back-to-back encrypted fragments; the
       keystream-ready assertion in ``aes_keystream`` in every run
   * - 9
     - The corner table checked hold at the fast corner only, so a flow that
       repairs hold there can leave slow-corner hold misses.
     - low
     - Setup at ss, hold at ss and ff; the flow repairs with both corners
       loaded.
     - signoff timing at both corners in both modes
   * - 10
     - clk_cfg would shift at 10 MHz if the SoC kept dividing in test mode.
     - low
     - The integration notes require the SoC to bypass the divider while
       test_mode is set, so both ports shift at 50 ns.
     - scan shift simulation with both clocks at 50 ns through every chain

Second round
------------

Each case was tested on the design as it stands. Cases 1 to 5 failed on the
plan and are fixed in the specification and the RTL, and the runs named below
pass. Case 6 is a constraint and is checked by signoff's timing, which has not
run on a routed layout yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The plan made keystream blocks in frame-position order, while G.984.3
       aligns blocks to each GEM payload with the counter noted at the
       fragment's start. A 48-byte payload at frame byte 45 needs blocks from
       bytes 45, 61 and 77, which the plan's FIFO does not supply, and a model
       written from the plan agrees with it. Back-to-back 1-byte payloads need
       a block every 1.5 cycles.
     - high
     - The counter is seeded at each fragment from the superframe counter and
       the data word index of its first payload byte; blocks start at its
       first payload byte. Seven round units at one block in ten cycles cover
       the worst case, with data held in a fixed delay line.
     - unit test against the FIPS-197 vector; ``workload`` and ``keyswitch``
       against a model written from the specification's counter rule
   * - 2
     - A Key_Switching_Time message for another ONU passes the CRC check, and
       the snoop arms this ONU's switch, so its traffic is decrypted with the
       wrong slot.
     - high
     - CTRL holds this ONU's ID with a valid bit; the snoop takes only messages
       with that ID or the broadcast ID.
     - ``pcbd``: another ONU's Key_Switching_Time does not arm the switch
   * - 3
     - The FEC indication was taken from the raw Ident, so one line error on
       that bit disables correction for a whole FEC frame.
     - high
     - Codeword 0 is always solved; when it is correctable the indication
       comes from the corrected Ident.
     - ``fec``: bit error on the indication of a FEC frame
   * - 4
     - A frame dropped after its first fragment, for lack of pool space or
       contexts or after a loss, leaves its last fragment, which looks like an
       unfragmented frame and leaves with TLAST.
     - high
     - A Port-ID whose frame was dropped throws away its fragments up to and
       including its next last fragment, by its boundary bit (row 17).
     - ``pool``: the tail of a dropped frame never leaves
   * - 5
     - An asynchronous assertion of one domain's reset changes registers that
       the other, running domain samples inside its setup window.
     - high
     - Reset assertion is synchronized as well as release, and every flop that
       the other domain reads is reset through its D input.
     - ``reset_core`` and ``reset_cfg`` in mid-traffic; signoff crossings
   * - 6
     - clk_core and clk_cfg arrive on separate ports; with 50 ps of hold
       uncertainty, 150 ps of skew between the SoC's branches breaks paths
       between the clocks.
     - medium
     - Both SDCs add 0.15 ns of inter-clock uncertainty in both directions for
       setup and hold, published as an integration limit.
     - signoff timing of paths between the clocks

RTL freeze
----------

The RTL is frozen at commit 70212bf, the RTL of placement 5 and of the first
routed layout. After freeze an RTL change needs a reason from a report, a
review or a failing test, and gets the same review as the plan.

One change was tried before freeze and not taken: registering the output
controller's word-count decodes and forming the key's first SubWord in the
keystream's request stage removed the two limiting paths of placement 5, but
its placement was slower on another reassembly path (runs/place_6.rst), and
the clock-tree repair had already brought placement 5 within 0.08 ns.

Changes after freeze
--------------------

Each change below has its own commit with the report line that is its reason.
The bench and coverage passed on each, and the mutants on the last. The
release 1.1 changes also passed mutants at both levels (sky130 and IHP), each
on its own and all together (runs/power_2.rst).

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Keystream: the first round's key SubWord is formed once in the request
       stage from key registers loaded every cycle (S-box as a package function).
     - Worst routed setup path of layout 1, -1.291 ns at ss from
       ``u_keystream/request_key`` into ``g_unit[*].u_round/round_key``.
   * - Reassembly: the output queue head is read on its own context port, and
       the queue-not-empty and word-count decodes are registered, so
       ``frame_take`` selects no read data.
     - The path that the keystream change exposed at placement, -1.55 ns into
       ``u_reassembly/mark_port`` (runs/place_6.rst).
   * - AXI4-Lite response code in one flop for both channels; GEM keep bits 0
       and 3 from a constant and the pool flag.
     - Sign-off ``rtl`` check of layout 1: ``cfg_bresp[1]`` and ``gem_tkeep[0]``
       differ from a random RTL start, because synthesis merged or tied those
       registers.
   * - FEC solver, Chien stage and compactor: register arrays declared packed.
     - Sign-off ``rtl`` check of layout 1: 487 registers without a partner,
       because unpacked arrays were mapped as wide registers named after their
       first word.
   * - Scan: chain 7 takes the last clk_core flops and every clk_cfg flop
       through one lock-up latch (``scan_lockup_7``), and ``scan_in[7]`` is
       timed on clk_core. The plan had no chain crossing clocks.
     - The clk_cfg chain held 696 flops against about 1,750 on each clk_core
       chain, outside the 10% balance of the requirements (runs/scan_1.rst).
   * - Release 1.1: each memory port's clock behind a clock gate enabled by
       the port's select, in the kit wrappers.
     - Power of layout 6: 30.4 mW of SRAM clock-pin power, charged on every
       edge with or without chip select (runs/power_1.rst).
   * - Release 1.1: PLOAM FIFO entries, PLOAMd words, error counters,
       Alloc-ID entries and key words behind clock gates, each gate's enable
       the only load condition.
     - Power of layout 6: ``u_ploam_fifo/entries`` 2.94 mW, ``u_regs/counter``
       1.96 mW and smaller groups on flops that clock every cycle and almost
       never load.
   * - Release 1.1: keystream data line as a ring of gated entries, request
       registers, mark table, output queue and queued syndrome set behind
       clock gates.
     - Power of layout 6: ``u_keystream/line_payload`` 1.99 mW,
       ``mark_port`` 0.74 mW, ``syn_data`` 0.53 mW and others.
   * - Release 1.1: the solver and both Chien and Forney passes skip a
       codeword whose syndromes are all zero.
     - Power of layout 6: the three FEC gates open about 60% of cycles on a
       workload without symbol errors.
   * - Release 1.1: one-hot lowest-free search in the page allocator.
     - Timing of layout 6: free_map to free_map, +0.055 ns at ss after three
       ECO rounds.

Release 1.1 review
------------------

The plan for release 1.1 (power recovery on the same function, outline and
limits) was reviewed against the requirements and the signed-off layout of
release 1.0. Each row gives the failing case, its fix in the specification and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 11
     - Gating the whole decoder while FEC is off loses codeword 0 of the first
       FEC frame. Codeword 0 starts at PSync but the indication is in Ident and
       is itself corrected through codeword 0, so with errors there the PLOAMd
       and allocation structures keep them, and an error on Ident bit 31 lets
       the frame pass as FEC off.
     - high
     - The syndrome unit stays ungated and codeword 0 is solved on every frame.
       FEC off gates only codewords 1 to 152 of a frame whose decided
       indication is 0. A codeword whose syndromes are all zero skips the
       solver and both Chien and Forney passes, codeword 0 included.
     - locked ``fec`` run on the RTL and on the synthesized and final
       netlists (signoff bench and gatesim); strobe latency on the RTL
   * - 12
     - A clock lever read the budget on the extraction after three ECO rounds
       (6.66 ns) instead of placement parasitics after the tree (5.367 ns).
       Removing the clk_cfg root chain would put about 3 ns of skew on every
       clk_cfg to clk_core path against a 0.1 ns balance.
     - high
     - The budget stays on its own basis, and the balance chains and SRAM
       branches stay. Clock power is cut at the leaves: more registers behind
       clock gates, SRAM ports gated, and no dummy loads from the tree builder.
     - clock tree report at every corner and mode (scripts/signoff.sh);
       clock-tree trials in runs/power_2.rst
   * - 13
     - A power-only enable makes mutants that no port can see, and the bench
       is locked. A stuck-on enable only restores the activity of release 1.0,
       and two such survivors fail the 26 of 30 bar.
     - high
     - Behind each new gate the register has no enable of its own, so the gate
       enable is its only load condition and a stuck-on enable overwrites it.
       A lever whose mutants fail at either level is dropped.
     - signoff mutants on the RTL of each lever, sky130 and IHP
       (runs/power_2.rst)
   * - 14
     - Counters, sticky bits and clk_cfg registers are reset through D. A gate
       enabled only by the write or increment stays closed in reset, so a
       domain reset leaves old values and the four-state check sees unknowns.
     - high
     - Every new gate's enable includes its domain's internal reset, and
       ``scan_en`` forces it open.
     - locked ``reset_core`` and ``reset_cfg`` runs; four-state reset check on
       the RTL
   * - 15
     - The workload carries no symbol errors, so a zero-syndrome skip removes
       nearly all decoder power from the figure, and the released figure would
       describe an error-free line only.
     - medium
     - Power is also reported on the locked ``fec`` and ``random`` runs, for
       release 1.0 and release 1.1, and the skip's saving is claimed with that
       bound.
     - signoff/longclaw_gtc_power.toml (``-D run=fec``, ``-D run=random``);
       runs/power_1.rst and runs/power_2.rst

Repairs after release 1.0
-------------------------

Four faults were found at the ports of release 1.0's RTL, each with an input
that shows it. The repair changes the frame sync, the delineator's output and
the reassembly's rules, so it is listed here like a change of the plan. Each
test below fails on the RTL before the repair and passes on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 16
     - The recovered clock slips 14 bits, so a PSync comes late but ends in
       the rx word of the expected one. PRESYNC and the fifth miss in SYNC
       return to HUNT without looking at the PSync found in that window, so
       SYNC comes one frame late and a traffic frame is lost.
     - high
     - A terminal miss with a PSync at another offset in the same compare
       moves to PRESYNC at that offset. The strobe is unchanged.
     - ``slip``; frame sync unit bench
   * - 17
     - A Port-ID whose first fragment never reached the reassembly (dropped
       in flight at a loss, in a frame without a partition, before SYNC, or in
       a region lost to a GEM hunt) has no context and no discard mark, so
       its next fragment opens a frame and a tail leaves as a frame.
     - high
     - A boundary bit for every Port-ID, written at every fragment and
       cleared by the core reset and every loss. A Port-ID without a context
       starts a frame only at a boundary. The mark table and its two limits
       are gone.
     - ``tails``
   * - 18
     - A completed frame kept its context until the output took it. Behind a
       1,518-byte frame leaving with gem_tready high, about 22 short frames
       complete and hold all 16 contexts, so about a quarter of the line's
       short frames were dropped.
     - high
     - A completed frame enters an output queue with an entry for each of
       the pool's 192 pages and gives up its context. Its last bytes go to
       the pool, so every queued frame holds a page and the queue is never
       full.
     - ``burst``, ``backlog``
   * - 19
     - A fragment rejected by the Port-ID table (control reset, table enable
       or accept bit cleared) was removed before the reassembly, so an open
       frame on that Port-ID continued with the next accepted fragment and
       left with a hole, or an old part joined to a new frame.
     - high
     - Rejected fragments pass on ``dl_`` with ``dl_accept`` low. Each drops
       its Port-ID's open frame (counter 14) and writes the boundary bit.
     - ``reject``
