Longclaw-GTC specification
==========================

Longclaw-GTC is the GPON GTC downstream deframer of the ONU SoC. It takes the
recovered 32-bit SerDes word at 77.76 MHz, finds the 125 us downstream frame,
descrambles it, checks BIP-8, corrects it with RS(255,239), parses the PCBd,
delineates GEM frames, decrypts unicast payload with AES-128 in counter mode,
reassembles fragments in a 12 KB page pool and hands complete GEM frames to
the PON MAC hub on a 32-bit AXI4-Stream. Software reaches keys, Alloc-IDs, the
Port-ID table, the PLOAM FIFO and the error counters over AXI4-Lite.

The block is one flat level, ``longclaw_gtc``, laid out on sky130hd. The same
RTL, with the IHP wrappers, is synthesized for IHP SG13G2 as the reference
level ``longclaw_gtc_ihp``. Ports and registers are in the interface document
(doc/interface.rst). The protocol formats follow ITU-T G.984.3, *Gigabit-capable
passive optical networks (G-PON): Transmission convergence layer
specification*, and the cipher follows FIPS-197, *Advanced Encryption Standard
(AES)*.

Conventions
-----------

- Bit 31 of ``rx_data`` is the first bit on the line. Inside the block a word
  holds four bytes as lanes, lane 0 in bits 31:24 being the first byte on the
  line.
- A frame is 9,720 words (38,880 bytes). Line word 0 is the word that starts
  with the first PSync byte.
- With FEC on, a frame carries 152 codewords of 255 bytes and one shortened
  codeword of 120 bytes (104 data bytes and 16 parity bytes). Removing parity
  leaves 36,432 data bytes, exactly 9,108 words. With FEC off all 9,720 words
  are data. The *data byte index* and *data word index* count data bytes and
  words from the first PSync byte, after parity removal.

Protocol formats
----------------

Frame synchronization (G.984.3, downstream frame synchronization)
    PSync is 0xB6AB31E0. The frame sync unit searches all 32 bit offsets of a
    64-bit window of the two latest words. States HUNT, PRESYNC and SYNC. In
    HUNT a PSync at any offset moves to PRESYNC and fixes the bit offset. In
    PRESYNC the PSync must be found 9,720 words later at the same offset, which
    moves to SYNC (M1 = 2 PSyncs in a row); a miss returns to HUNT. In SYNC,
    M2 = 5 consecutive missed PSyncs return to HUNT. A miss that returns to
    HUNT is judged on the window of the expected PSync, and the hunt already
    includes that window, so a PSync found there at another offset is taken at
    once. That is a PSync whose last bit lies in the same rx word as the
    expected one's: the state becomes PRESYNC at its offset, with one strobe
    for that word. A PSync that slips across the word boundary is not in that
    compare. An early one is not taken, and a late one is found by the hunt in
    the next cycle, with a second strobe. The fifth miss in SYNC is a loss of
    sync in either case. Frame data is passed on only in SYNC, from the frame whose PSync made
    the move to SYNC.

Scrambler (G.984.3, scrambling of the downstream frame)
    Frame-synchronous, polynomial x^7+x^6+1. The sequence is a(n) = 1 for
    n = 0..6 and a(n) = a(n-6) xor a(n-7) afterwards, so it starts 0xFE 0x04.
    a(0) applies to the first bit after PSync. Every bit after PSync is
    scrambled, FEC parity included; PSync is not.

Ident (G.984.3, Ident field)
    Word 1. Bit 31 is the FEC indication, bit 30 is reserved and bits 29:0 are
    the superframe counter.

FEC (G.984.3, forward error correction)
    RS(255,239) over GF(2^8) with field polynomial x^8+x^4+x^3+x^2+1 and
    generator g(x) = product of (x - alpha^i) for i = 0..15, alpha = 0x02.
    Codewords start at the first PSync byte, parity is the last 16 bytes of
    each codeword, and the last codeword is shortened to 120 bytes. The
    receiver descrambles first and then decodes.

PCBd (G.984.3, physical control block downstream)
    Data bytes 0-3 PSync, 4-7 Ident, 8-20 PLOAMd, 21 BIP, 22-25 Plend, 26-29
    Plend again, then Blen allocation structures of 8 bytes from byte 30.

PLOAMd (G.984.3, PLOAM message format)
    ONU-ID, Message-ID, ten data bytes and CRC-8. The CRC polynomial is
    x^8+x^2+x+1 with a zero start value, over the 12 bytes before it. A
    message with a good CRC whose ONU-ID is this ONU's (CTRL.onu_id with its
    valid bit) or the broadcast ID 0xFF, and whose Message-ID is not 0x0B
    (No_message), is pushed into the PLOAM FIFO of eight messages. A push into
    a full FIFO is dropped and counted.

BIP (G.984.3, BIP field)
    BIP-8 over every descrambled byte received since the previous BIP field,
    excluding FEC parity bytes of frames that carry FEC, computed before FEC
    correction. The BIP byte of a frame covers data byte 22 of the previous
    frame up to its own byte 20. The first BIP after the move to SYNC is not
    judged.

Plend (G.984.3, payload length downstream)
    Blen (12 bits, bits 31:20), Alen (12 bits, bits 19:8) and CRC-8 (bits 7:0)
    over the first three bytes. The first copy whose CRC is good is used. The
    GEM partition starts at data byte 30 + 8 Blen + 53 Alen. With both copies
    bad, the frame carries no usable BWmap or GEM partition.

Allocation structure (G.984.3, US BWmap)
    Alloc-ID (12 bits), Flags (12 bits), SStart (16 bits), SStop (16 bits) and
    CRC-8 over the first seven bytes. The allocation record on
    ``us_alloc_data[55:0]`` is the first seven bytes with the Alloc-ID in bits
    55:44. A structure whose CRC fails is counted in counter 8 and not sent.

GEM header (G.984.3, GEM frame header and HEC)
    Five bytes: PLI (12 bits), Port-ID (12 bits), PTI (3 bits) and HEC
    (13 bits), sent XORed with 0xB6AB31E0F0. The HEC is the 12 check bits of
    BCH(39,12,2) with generator x^12+x^10+x^8+x^5+x^4+x^3+1 over the first 27
    bits, followed by one bit that makes the 40 bits even. It corrects two bit
    errors and detects three. A header with PLI 0 is an idle frame, whatever
    its other fields; an OLT never ends a user frame with an empty fragment.
    PTI bit 0 set marks the last fragment of a user frame.

GEM delineation (G.984.3, GEM frame delineation)
    Each frame's GEM partition starts with a header, so the delineator starts
    every partition in SYNC at its first byte. In SYNC a header with up to two
    bit errors is corrected and taken; an uncorrectable header, or a fragment
    whose payload runs past the end of the partition, moves to HUNT.
    HUNT tests every byte offset for a header with a zero syndrome and moves
    to PRESYNC at the next header that the found one points to; PRESYNC takes
    one more header with a zero syndrome into SYNC, else back to HUNT.
    Fragments seen in HUNT and PRESYNC are discarded, but the fragment of the
    header that moves PRESYNC to SYNC is delivered. After a failed header the
    hunt resumes at the byte after its first byte. Fewer than five bytes left
    at the end of the partition are ignored.

Encryption (G.984.3, encryption system; FIPS-197)
    AES-128 in counter mode on the payload of fragments whose Port-ID is marked
    encrypted in the Port-ID table. The crypto counter of a fragment is 46 bits,
    the frame's 30-bit superframe counter above a 16-bit intra-frame counter
    that is the data word index of the word holding the fragment's first
    payload byte. Payload byte 16j+k (k = 0..15) of the fragment is XORed with
    byte k of AES(key, CB(counter + j)), where the counter block CB(c) is the
    128-bit value {c[45:0], c[45:0], c[45:10]}, bit 127 first, and byte 0 of
    the AES output is its bits 127:120. Blocks restart at every fragment; a
    fragment of L bytes takes ceil(L/16) blocks.

Key switch (G.984.3, Key_Switching_Time message)
    Message-ID 0x13. Data bytes 0-3 hold the superframe counter of the first
    frame that uses the new key, big-endian, low 30 bits used. The message is
    taken only with a good CRC and an ONU-ID equal to this ONU's ID (with its
    valid bit set) or the broadcast ID 0xFF, whether or not the PLOAM FIFO has
    room. The active key slot toggles at the start of the frame whose
    superframe counter equals the announced one.

Pipeline
--------

One word a clock_core cycle enters, with no backpressure. Every unit passes a
word stream in which the word, its index and its frame markers travel
together. The units, in order:

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - frame sync
     - ``gtc_frame_sync``
     - PSync hunt at 32 bit offsets, states, flywheel, bit alignment, frame
       strobe
   * - descrambler
     - ``gtc_descrambler``
     - x^7+x^6+1, 32 bits a cycle
   * - BIP check
     - ``gtc_bip_check``
     - BIP-8 against the BIP byte, bit errors counted
   * - FEC
     - ``fec_rs_decoder`` with ``fec_syndrome``, ``fec_kes``,
       ``fec_chien_forney``, ``fec_compact``
     - RS(255,239) four symbols a cycle, 256x32 delay memory, parity removal
       and compaction
   * - PCBd
     - ``gtc_pcbd_parser``, ``ploam_fifo``, ``alloc_filter``
     - Ident, PLOAMd, Plend, BWmap, Key_Switching_Time snoop
   * - GEM delineation
     - ``gem_delineator`` with four ``gem_hec_decoder``, ``port_table``
     - one header a cycle, HEC correction, Port-ID lookup
   * - keystream
     - ``aes_keystream`` with ``AES_UNITS`` ``aes_round_unit``
     - counter blocks per fragment, XOR
   * - reassembly
     - ``gem_reassembly``, ``page_allocator``, ``gem_stream_out``
     - page pool, contexts, boundary bits, output queue, AXI4-Stream
   * - control
     - ``cfg_axi_lite``, ``cfg_regs``
     - AXI4-Lite slave, registers, counters, interrupts, commands to the core

Stream signals
~~~~~~~~~~~~~~

Between frame sync and the GEM delineator the stream is the same bundle, with
a unit prefix (``ln_`` after frame sync, ``ds_`` after the descrambler, ``fc_``
after FEC, ``gp_`` after the PCBd parser). All are registered outputs.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``valid``
     - ``data`` holds a word of a frame in SYNC
   * - ``data[31:0]``
     - the word, lane 0 in bits 31:24
   * - ``word[13:0]``
     - line word index (``ln_``, ``ds_``) or data word index (``fc_``, ``gp_``)
   * - ``sof``
     - word 0 of a frame
   * - ``last``
     - the frame's last word (9,719, or 9,107 after FEC with FEC on)
   * - ``lost``
     - one-cycle event, frame sync left SYNC; valid is low with it

On ``lost`` every unit abandons its current frame. Words of that frame that
are still inside a unit may be dropped, and ``lost`` travels on in stream
order, so the reassembly drops every open frame after the last word that was
delivered.

The PCBd parser adds to the ``gp_`` stream ``gp_gem[3:0]`` (per lane, 1 for a
byte of the GEM partition; lane 0 is bit 3), ``gp_pstart`` (this word holds the
partition's first byte), ``gp_pstart_lane[1:0]``, ``gp_nogem`` (one-cycle, the
frame has no usable partition because both Plend copies failed) and
``gp_sfc[29:0]`` (superframe counter of the frame, held from word 2 on).

The delineator's output stream (``dl_``) carries payload only. At most one
fragment has payload bytes in a word, since headers are five bytes long.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``dl_valid``
     - the word holds payload bytes of a fragment
   * - ``dl_accept``
     - the Port-ID table accepts the fragment (0 also while
       CTRL.table_enable is 0), held over the fragment
   * - ``dl_data[31:0]``
     - the word as received, lane 0 in bits 31:24
   * - ``dl_lane[1:0]``, ``dl_count[2:0]``
     - payload bytes are lanes ``dl_lane`` to ``dl_lane + dl_count - 1``
   * - ``dl_start``, ``dl_end``
     - the word holds the fragment's first (last) payload byte
   * - ``dl_eof``
     - the fragment is the last of its user frame (PTI bit 0), valid with
       ``dl_start`` and held to ``dl_end``
   * - ``dl_port[11:0]``, ``dl_encrypt``
     - Port-ID and the table's encrypt bit (0 for a rejected fragment), held
       over the fragment
   * - ``dl_word[13:0]``, ``dl_sfc[29:0]``
     - data word index of the word, superframe counter of its frame
   * - ``dl_sof``
     - one-cycle, a new frame starts, never with ``dl_valid`` (it comes with
       the frame's data word 2, which holds no payload); ``dl_sfc`` holds its
       counter
   * - ``dl_lost``
     - one-cycle, frame sync or GEM delineation lost, or a frame without a
       partition: every open frame must be dropped

The keystream unit turns ``dl_`` into ``ks_`` with the same signals, ``data``
decrypted, and ``ks_error`` with ``ks_start`` when the fragment was encrypted
and its frame's key slot had no valid key.

Every fragment that the delineator delivers (those found in SYNC and the one
whose header moves PRESYNC to SYNC) appears on ``dl_``, rejected ones with
``dl_accept`` low, so that the reassembly sees every fragment boundary of
every Port-ID. Idle frames never appear. A fragment whose header was
corrected appears as any other.

Latencies
~~~~~~~~~

- ``us_frame_strobe`` is high for one cycle exactly three cycles after the
  cycle in which ``rx_data`` carries the last PSync byte, at every bit offset
  and in every state. In HUNT it marks the PSync that causes the move to
  PRESYNC; in PRESYNC and SYNC the flywheel places it at the expected PSync
  even when that PSync is corrupted. A PSync found in HUNT that is not taken
  gives no strobe.
- The FEC unit has one fixed latency from ``ds_`` word 0 to ``fc_`` word 0,
  with FEC on or off (``FEC_LATENCY`` in the FEC unit).
- The keystream unit has one fixed latency from ``dl_`` to ``ks_``.

Unit latencies
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - latency (clk_core cycles)
   * - frame sync
     - 3 from the rx word that holds a word's last bit to ``ln_`` (and to
       ``us_frame_strobe`` for the PSync word)
   * - descrambler
     - 1
   * - BIP check
     - event 1 after ``ds_`` word 5
   * - FEC
     - 227 from ``ds_`` word 0 to ``fc_`` word 0, FEC on or off;
       ``fec_ind`` changes 2 cycles before ``fc_sof``
   * - PCBd parser
     - 3 (``gp_`` is ``fc_`` delayed, gaps included)
   * - GEM delineator
     - 9 from a word's arrival to its ``dl_`` payload when words come back to
       back; Port-ID lookup 3
   * - keystream
     - 12
   * - reassembly
     - ``gem_tvalid`` 7 after the ``ks_`` word with a frame's last byte, when
       the output is idle

The sum is the latency at the ports, with the output idle and ``gem_tready``
high. A frame's first beat has ``gem_tvalid`` 262 + d + 4f cycles after the
rx word that holds the last bit of the frame's last byte: 262 or 263 cycles
with FEC off, and 262, 263, 266 or 267 with FEC on. d is 1 when that bit
arrives one rx word before the rx word that completes its line word, which
depends on the bit offset and the byte's lane (1 <= s <= 24 - 8L, for a frame
s bits into an rx word and a byte in lane L). f is 1 only with FEC on, when a
codeword's first data byte lies after the frame's last byte, in the same data
word or the next, because its parity holds back the word that the delineator
waits for. The frame's length and pages do not matter. An allocation record
has ``us_alloc_valid`` 234 + d + 4g cycles after the rx word that holds its
CRC byte: 234 or 235 with FEC off, and 234, 235, 238 or 239 with FEC on, g
being 1 when a codeword boundary falls one or two data bytes after the CRC
byte. A frame also waits behind earlier frames and a stalled ``gem_tready``.

FEC decisions
~~~~~~~~~~~~~

The syndrome unit runs on every codeword of every frame. The first codeword of
each frame is always solved and corrected, unless its syndromes are all zero.
If it is correctable, the frame's FEC indication is the corrected Ident bit 31,
otherwise the raw one. The indication travels with each codeword, and the later
stages of codewords 1 to 152 are enabled and clock-gated by it. Corrections in
codeword 0 are applied to the data only when the decided indication is 1, and
only then counted. In a frame whose decided indication is 0, codeword 0 adds
nothing to counters 3 and 4. An uncorrectable codeword leaves as received. The decided indication of the previous frame drives BIP parity
exclusion.

A codeword whose 16 syndromes are all zero needs no correction. The solver
takes its set without solving it and marks its slot not worked, as for a
codeword of an FEC-off frame, so the solver and both Chien passes keep their
clock gates closed and the codeword's words leave unchanged. A solve would give
the same result, because its locator would be 1, which has no root and raises
no event. The data, the counters and the latency are therefore the same either
way.

One syndrome set is queued ahead of the solver. The shortened codeword's
syndromes come 30 cycles after those of codeword 151, so codeword 152 waits at
most 33 cycles, and 153 solves fit in 9,720 cycles.

Keystream
~~~~~~~~~

A fragment of L payload bytes needs ceil(L/16) blocks, and consecutive block
starts are at least six bytes apart (16 bytes inside a fragment, a payload
byte and a five-byte header between fragments). So at most seven blocks start
in any ten words. Each ``aes_round_unit`` makes one block in ten cycles,
taking a new counter block in the cycle after it delivers one, with the key
schedule computed on the fly. ``AES_UNITS`` = 7 units give 0.7 blocks a cycle
against the worst case of 0.67 (back-to-back fragments of one payload byte,
FEC off), and never queue a request longer than one cycle. The data waits in a
fixed delay line until its block is ready; a testbench assertion checks that
every payload byte of an encrypted fragment finds its keystream byte.

The key slot of a frame is the active slot at its ``dl_sof``. A write to any
word of a key slot clears that slot's valid bit; software sets it again in
KEY_CTRL after the fourth word.

Reassembly
~~~~~~~~~~

The pool is six 512x32 banks, 192 pages of 64 bytes (16 words). Word w of
page p lies in bank 2 (p / 64) + (w mod 2) at address 8 (p mod 64) + w / 2, so
two neighbouring words of a page are always in different banks. Next-page
links, the free map, up to ``REASM_CONTEXTS`` = 16 frame contexts and the
output queue are in flops. A context holds Port-ID, head and tail page, length
and up to three bytes not yet written. A frame may have any number of
fragments and at most 12,288 bytes.

- Every Port-ID has a boundary bit, set when the last fragment seen on it
  was the last fragment of its user frame, so that its next fragment begins a
  frame. At every fragment, accepted or rejected, the bit takes the
  fragment's PTI bit 0. The core reset and every ``lost`` clear all 4,096
  bits, since the block cannot tell where any Port-ID stands after a stretch
  of stream that it did not see.
- A fragment on a Port-ID with an open context continues it. One on a Port-ID
  without one starts a frame only when the Port-ID's bit was set, and then
  opens a context, or, when it is the last fragment, is an unfragmented frame,
  which takes a context too. Otherwise the fragment is thrown away, up to and
  including the Port-ID's next last fragment, and not counted. After a reset
  or a loss, each Port-ID therefore loses what it carries up to its first
  last fragment.
- A rejected fragment is never stored. It drops the open frame of its
  Port-ID, because part of that frame is now lost.
- Words are written to the pool as they fill, and the one to three bytes
  that do not fill a word wait in the context. At the last fragment the
  frame's last word is written too, whatever its length. When the waiting
  bytes and the last word's bytes are more than four, the last word fills
  one pool word and runs into the next, and both are written in the same
  cycle, into the two banks that hold them. An open frame of L bytes holds
  ceil(floor(L/4)/16) pages and a completed one ceil(L/64), so every
  completed frame holds at least one page and a frame of 12,288 bytes fills
  the pool.
- A context completes at its last fragment. The frame then enters the output
  queue (Port-ID, head page, length) and gives up its context in the same
  cycle. The queue has 192 entries, one for each page, and every frame in it
  holds a page of its own, so it is never full. Frames leave in completion
  order, and the frame being sent has left the queue. However long the frame
  being sent, completed frames behind it wait in the queue and hold only
  their pages. With ``gem_tready`` high, a frame is therefore dropped only
  when no page is free for it, or when all 16 contexts are taken. While
  ``gem_tready`` is stalled, frames are dropped in the same two cases, and
  the frames in the queue and the one being sent keep their pages until the
  output reads them.
- When no context or no page is free, the incomplete frame is dropped and its
  pages are freed. A dropped frame keeps its context until its pages are
  released, one chain at a time and one page a cycle, so contexts are taken
  by open frames and by dropped frames whose pages are still being
  released. ``ks_error`` drops the same way. A dropped fragment has
  already set its Port-ID's boundary bit, so a drop at a last fragment leaves
  the Port-ID ready for its next frame, and a drop elsewhere throws away the
  rest of that frame.
- ``dl_lost`` (frame sync or delineation loss, or a frame without a
  partition) drops every open context. A word that comes in the same cycle as
  the loss is taken first.
- Counter 12 counts frames dropped for pages, 13 for contexts, 14 every open
  frame dropped on a loss or by a rejected fragment of its Port-ID and every
  frame dropped on ``ks_error`` (an open frame, or the frame that the failing
  fragment starts), each once, and 15 every encrypted fragment of a frame
  whose key slot was not valid. A rejected fragment with no open frame on its
  Port-ID counts nowhere.
- Only complete frames leave. ``gem_tdata`` carries the first byte of a frame
  in bits 7:0; ``gem_tkeep`` is all ones but on the last beat, where it marks
  the low bytes in use; ``gem_tuser`` is the Port-ID on every beat.

Clocks, resets and test
-----------------------

clk_cfg is clk_core divided by two in the SoC, with rising edges aligned. The
two are related and every path between them is timed as an ordinary
synchronous path; there is no synchronizer between them.

- Every clk_core event (counter increment, interrupt source, FIFO push) is
  counted or held in clk_core and read by clk_cfg as a stable value.
- Every clk_cfg command (register write seen by the core, FIFO pop, table
  access, interrupt clear) acts in clk_core exactly once, on the core edge that
  follows a clk_cfg edge. That edge is found by sampling a clk_cfg toggle flop
  in clk_core (``cfg_phase`` in ``cfg_regs``).

``reset_sync`` takes a reset port through two flops in its own domain, so the
internal reset asserts and releases on a clock edge of that domain. With
``test_mode`` high the port drives the internal reset directly. Every flop that
the other domain reads is reset through its D input, so crossing signals
change only on timed clock edges.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_core_n``
     - 4 clk_core cycles
     - frame sync to HUNT, pipelines emptied, pool and contexts emptied,
       boundary bits cleared, output queue emptied (a frame being sent is
       cut without ``gem_tlast``),
       counters and IRQ_STATUS cleared, PLOAM FIFO emptied, key switch
       disarmed and slot 0 active; other registers and table contents kept; ``gem_tvalid``,
       ``us_alloc_valid`` and ``us_frame_strobe`` low; AXI4-Lite accesses to the
       table, PLOAM FIFO, counters and interrupt status answer SLVERR
   * - ``rst_cfg_n``
     - 4 clk_cfg cycles
     - registers cleared (table disabled, Alloc-IDs, keys and ONU-ID invalid)
       but IRQ_STATUS kept, AXI4-Lite ready outputs and interrupts low; the
       datapath keeps running and accepts nothing
   * - both
     - both lengths
     - both effects

In shift the tester drives the reset ports on the clock edge, since the port
budgets allow no minimum input delay, and the reset reaches the flops through
the ``test_mode`` bypass with no flop in between. A delay cell therefore follows
each reset port's input buffer in the layout (one
``sky130_fd_sc_hd__dlygate4sd3_1``, about 1.0 ns at ss and 0.35 ns at ff). It
covers removal at ss, which was 0.61 ns short without it, and hold at ff,
which was 0.15 ns short (layout 1). In func the port reaches only the first
synchronizer stage, on a path bounded to 6.43 ns.

Each clock has one tree from its port, clk_core from the east edge and clk_cfg
from the north edge, with a strong buffer beside each port. The trees are built
to the budget below, at ss_100C_1v60 with placement parasitics. The extracted
layout reads about 0.45 ns later (runs/layout_1.rst).

.. list-table::
   :header-rows: 1

   * - item
     - budget at ss_100C_1v60
   * - clk_core free registers, mean insertion
     - 5.5 ns at most
   * - clk_cfg registers, mean insertion
     - within 0.1 ns of clk_core's, at the balance
   * - clock-gate branches, mean insertion
     - 0.1 ns below to 0.3 ns above the clk_core free mean
   * - SRAM clock pins
     - 0.2 to 0.4 ns before the clk_core free mean
   * - derate share of a path between the clocks
     - 0.55 ns at most
   * - clock-pin slew
     - 150 ps at tt_025C_1v80, 0.75 ns at ss_100C_1v60 on every tree pin

We derived the budget as follows.

- Insertion. The clk_core port sits at the north-east corner, and the farthest
  sinks (the pool's read-capture flops beside bank 0) are about 4.6 mm of wire
  away. A buffered clock wire costs about 0.42 ns per 600 um stage of
  clkbuf_16 at ss, so the farthest sink cannot be reached in less than about
  4.3 ns with the port buffer and a leaf level. The tree builder's register tree
  spends 0.35 to 0.45 ns on each of its levels and reaches every register in
  about 5.4 ns. Without sink clustering it reaches them in 4.8 ns, but 287 clock
  pins then exceed 150 ps at tt (runs/cts_2.rst), so the clustered tree is kept
  and the budget is 5.5 ns.
- Derate share. The 5% derates take 5% of the launch branch and 5% of the
  capture branch below the point where the two part. The two clocks share no
  part, so a path between them loses 0.05 x (5.5 + 5.5) = 0.55 ns. Between two
  free clk_core registers the common part reaches the root of the register
  tree (about 2.4 ns), and the loss is about 0.3 ns.
- Balance. clk_cfg has 696 registers in the north band and reaches them in
  about 2.3 ns, so it is delayed by a buffer chain at its root to the clk_core
  mean. The clock gates hang on a separate tree of the tree builder's, whose
  branches come out up to 0.3 ns after the free registers. Those are left late,
  because padding every other group up to them would add latency, and with it
  derate, to every path of the block. Earlier branches get buffers in front of
  the gate.
- SRAM clocks. Each SRAM clock pin is driven by its port's clock gate, which
  is placed beside the pin. The gate gets a chain of clkbuf_16 every 600 um
  from the register-tree buffer whose arrival fits, aimed 0.25 ns early for the
  gate's own delay (0.25 to 0.27 ns at ss on the first SRAM-gated tree), and
  the pin is padded to 0.3 ns before the register mean. Read data leaves the
  SRAM after the falling edge of its clock and is captured on the next rising
  edge, so an early SRAM clock adds to that half-cycle path and to the hold
  margin at the SRAM's own inputs. It costs setup at those inputs, which have
  more than 9 ns of slack.

Registers that load rarely sit behind clock gates, so that neither they nor
the leaf buffers above them switch while the gate is closed. Behind a gate a
register has no enable of its own, and the gate's enable is its only load
condition, except in the page links, where one gate serves a group of 16
links and each link also has its column's enable. Gates of registers that are reset through D also open while their
domain's internal reset is asserted. The reassembly's boundary bits (eight
banks of 16 groups of 32) load rarely too, but through the enables of their
flops on the core clock: the group select draws each bit column of a bank
together, so a gated clock per group would reach across its whole bank.

.. list-table::
   :header-rows: 1

   * - unit
     - gated registers
     - gates
     - enable
   * - AES round units
     - round state
     - 7
     - the unit is computing a block
   * - FEC solver, Chien and Forney passes
     - solver, locator and evaluator state
     - 3
     - a codeword with FEC on and a syndrome that is not zero
   * - reassembly
     - context registers, page links, output buffer
     - 29
     - the context, link group or buffer is written
   * - memory wrappers
     - SRAM port clocks
     - 15
     - the port's select
   * - PLOAM FIFO
     - each 96-bit entry
     - 8
     - a write to the entry
   * - PCBd parser
     - the three PLOAMd words
     - 3
     - frame words 2, 3 and 4
   * - configuration registers
     - error counters, Alloc-ID entries, key words
     - 38
     - an increment, clear or write of the register, or the domain's reset
   * - keystream
     - data line entries (a ring of 11), request registers
     - 12
     - the entry's turn in the ring, a block request
   * - reassembly
     - output queue entries
     - 192
     - a frame enters the entry
   * - FEC syndrome unit
     - queued syndrome set
     - 1
     - a codeword ends

Scan: eight chains of equal length, stitched by location after global
placement. ``scan_en`` forces every clock gate on, and ``test_mode`` bypasses
the reset synchronizers. The SRAMs are not in the chains; their read-capture
flops are. Every flop is on exactly one chain, and every chain must stay within
10% of the mean length.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - clocks
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - one eighth of all scan flops each
     - clk_core
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - the remaining clk_core flops, then every clk_cfg flop
     - clk_core, then clk_cfg

The clk_cfg domain is too small for a chain of its own (696 flops, well under
an eighth of the scan flops), so chain 7 passes from clk_core into clk_cfg. In shift
both ports carry the same 50 ns clock on aligned edges, and the crossing goes
through a lock-up latch (``scan_lockup_7``, sky130_fd_sc_hd__dlxtn_1). The
latch is clocked like the launching clk_core flop and is open while that clock
is low, so the bit reaches the clk_cfg flop half a cycle after it was launched.
The latch adds no shift cycle, and the crossing holds against skew between the
two trees of up to half the shift period. ``scan_in[7]`` is constrained on
clk_core and ``scan_out[7]`` on clk_cfg, as the flops at the chain's ends are.

Each chain follows a serpentine path through bands of rows, so scan wires stay
short. The first stage of a reset synchronizer never ends a chain and never
sits next to the lock-up latch. A two-level buffer tree (48 flops a leaf, 16
leaves a trunk) carries ``scan_en``.

Memories
--------

Every wrapper registers read data at the first rising edge after the read, so
read data is valid two cycles after the address is presented on both kits.
Each memory port's clock passes a ``clock_gate`` enabled by the same signal as
the port's select (``wr_en``, ``rd_en`` or ``en``), so a port sees a clock edge
only in a cycle that accesses it. ``scan_en`` forces these gates open.

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - sky130
     - IHP
   * - ``mem_pool_bank`` (x6)
     - ``scan_en``, ``wr_en``, ``wr_addr[8:0]``, ``wr_data[31:0]``, ``rd_en``,
       ``rd_addr[8:0]``, ``rd_data[31:0]``
     - sky130_sram_2kbyte_1rw1r_32x512_8, write on port 0, read on port 1
     - RM_IHPSG13_2P_512x32_c2_bm_bist
   * - ``mem_fec_delay``
     - as above with 8-bit addresses
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - RM_IHPSG13_2P_256x32_c2_bm_bist
   * - ``mem_port_table``
     - ``scan_en``, ``en``, ``we``, ``addr[9:0]``, ``wdata[7:0]``, ``rdata[7:0]``; one
       access a cycle
     - sky130_sram_1kbyte_1rw1r_8x1024_8, port 0 only
     - RM_IHPSG13_1P_512x16_c2_bm_bist, byte selected
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - sky130_fd_sc_hd__sdlclkp_1
     - sg13g2_slgcp_1
   * - ``reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n``
     - two flops, test_mode bypass
     - same

A pool bank is never read and written at one address in one cycle, because
reads are only of complete frames and writes only of open ones.

Floorplan and power
-------------------

The macros take 2.10 mm2: six 683.1 x 416.5 um pool banks, one 479.8 x
397.5 um FEC delay memory and one 455.3 x 446.5 um Port-ID table. With the
synthesized cells at scan size (0.96 mm2) the core for 45% utilization,
counted as (cells + macros) / core, is 6.80 mm2, and at a height to width of
1.6 it is about 2.06 mm wide and 3.30 mm tall. The floorplan script computes
this from the synthesized netlist at every run.

- The pool is a two-column, three-row array in the south-west. The west column
  is mirrored (MY) so that the port-0 sides of both columns face the middle
  channel. Every macro side faces at least 40 um of free core (60 um in the
  array), and no macro touches the core edge. SRAM top edges sit 0.3 um above
  a multiple of 6.9 um (the global-routing gcell), so that the macro
  obstruction, which ends 0.62 um below the edge, stays out of the gcell row
  above the macro.
- The FEC delay memory and the Port-ID table sit side by side above the pool at
  the west. Logic fills the north region and the strip east of the pool, next
  to the east-edge pins.
- Soft placement blockages cover the channels between macros outside their pin
  regions, so that the placer does not fill the channel mouths.
- Power is a met4 (vertical) and met5 (horizontal) grid over the met1 rails.
  The met5 straps cross every macro and reach its met4 supply pins. The block
  is fed at the ends of its met5 straps on the west and east edges. Signals use
  met1 to met4.

Sizes
-----

- Keystream: seven round units, derived above, are 41,000 of the 84,600
  synthesized cells. Each unit holds 20 S-boxes in a composite-field form.
- FEC: ``RS_KES_MULTS`` = 8, the smallest legal value, since the block is
  above the planned 41,000 cells; a solve takes 60 cycles, within the 63 that
  153 codewords in 9,720 cycles allow.
- Pool: 12 KB holds three frames of the longest single fragment (3 x 4,095
  bytes) while ``gem_tready`` is stalled.
