Longclaw-GTC interface
======================

This document gives what is seen at the ports and registers of
``longclaw_gtc``. Formats and unit behaviour are in the specification
(doc/specification.rst).

Ports
-----

Every input is driven by sky130_fd_sc_hd__buf_4 (sg13g2_buf_4 on IHP) and every
output drives 20 fF. Budgets count from the mean clock arrival at the
registers. No path runs combinationally from an input to an output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``clk_core``
     - in
     -
     - east
     -
     - 77.76 MHz word clock (12.86 ns)
   * - ``rx_data[31:0]``
     - in
     - clk_core
     - east
     - in 5.1 ns
     - SerDes word, bit 31 first on the line
   * - ``us_frame_strobe``
     - out
     - clk_core
     - east
     - out 7.0 ns
     - one cycle, three cycles after the word with the last PSync byte
   * - ``us_alloc_valid``, ``us_alloc_data[55:0]``
     - out
     - clk_core
     - east
     - out 7.0 ns
     - one cycle per allocation record that matches a valid Alloc-ID,
       234 + d + 4g cycles after the rx word with the structure's CRC byte
       (specification, Latencies)
   * - ``gem_tvalid``, ``gem_tdata[31:0]``, ``gem_tkeep[3:0]``, ``gem_tlast``,
       ``gem_tuser[11:0]``
     - out
     - clk_core
     - east
     - out 5.8 ns
     - AXI4-Stream master, complete GEM frames, Port-ID in TUSER
   * - ``gem_tready``
     - in
     - clk_core
     - east
     - in 5.8 ns
     - AXI4-Stream ready
   * - ``clk_cfg``
     - in
     -
     - north
     -
     - 38.88 MHz, clk_core divided by two, rising edges aligned
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - async
     - north
     - set_max_delay
     - resets, low active, asserted asynchronously
   * - ``cfg_awvalid``, ``cfg_awaddr[11:0]``, ``cfg_wvalid``,
       ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_bready``, ``cfg_arvalid``,
       ``cfg_araddr[11:0]``, ``cfg_rready``
     - in
     - clk_cfg
     - north
     - in 12.9 ns
     - AXI4-Lite slave inputs
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_bresp[1:0]``,
       ``cfg_arready``, ``cfg_rvalid``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out
     - clk_cfg
     - north
     - out 12.9 ns
     - AXI4-Lite slave outputs, all registered
   * - ``irq_ploam``, ``irq_event``
     - out
     - clk_cfg
     - north
     - out 12.9 ns
     - PLOAM FIFO not empty; any unmasked event
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - both
     - north
     - 40% of the period
     - scan shift enable and test mode (timed on both clocks), chain inputs
       (timed on clk_core)
   * - ``scan_out[7:0]``
     - out
     - both
     - north
     - 40% of the period
     - chain outputs, chain 7 on clk_cfg

The east pins run from north to south in the hub's order: ``clk_core``,
``rx_data``, ``us_frame_strobe``, ``us_alloc_valid``, ``us_alloc_data``, then
the GEM stream.

AXI4-Lite
---------

The slave is on clk_cfg, with 12-bit byte addresses of 32-bit registers. It
takes the next address and data while a response waits, and performs
accesses one at a time in the order taken, a complete write before a read
taken in the same cycle. A read of the register just written therefore
returns the written value. AW and W may arrive in either order. WSTRB selects
the bytes written in storage registers; a command register acts on any write.
An address that no register holds answers SLVERR. A write to a read-only
register is ignored and answered OKAY.

While ``rst_cfg_n`` is in effect every ready and valid output is low. While the
core is in reset (STATUS.core_ready low) an access to TABLE_CMD, TABLE_STATUS,
PLOAM_DATA, IRQ_STATUS or a counter answers SLVERR and has no effect. A core
reset that cuts such an access after the core has taken it also gives SLVERR;
a table write cut so may already have been made, so the byte holds either its
old or its new value, and software writes it again after the reset.

Registers
---------

Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C475443
   * - 0x004
     - CTRL
     - RW
     - [0] table_enable, [1] onu_id_valid, [15:8] onu_id
   * - 0x008
     - STATUS
     - RO
     - [1:0] frame sync state (0 HUNT, 1 PRESYNC, 2 SYNC), [3:2] GEM
       delineation state (same codes), [4] core_ready, [5] active key slot,
       [6] key switch armed
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - sticky events: [0] PSync loss, [1] uncorrectable codeword, [2]
       uncorrectable HEC, [3] PLOAM FIFO overflow, [4] frame dropped (each
       increment of counters 12 to 15), [5] key switched, [6] BIP error
   * - 0x010
     - IRQ_MASK
     - RW
     - [6:0] enables of irq_event
   * - 0x014
     - KEY_SWITCH_SFC
     - RO
     - [29:0] announced superframe of the armed switch
   * - 0x020 + 4i
     - ALLOC_ID i (i = 0..15)
     - RW
     - [31] valid, [11:0] Alloc-ID
   * - 0x080 + 4w
     - KEY0_W w (w = 0..3)
     - WO
     - key slot 0 word w, key byte 4w in bits 31:24; reads 0; a write clears
       KEY_CTRL[0]
   * - 0x090 + 4w
     - KEY1_W w
     - WO
     - key slot 1, likewise; a write clears KEY_CTRL[1]
   * - 0x0A0
     - KEY_CTRL
     - RW
     - [0] slot 0 key valid, [1] slot 1 key valid
   * - 0x0C0
     - TABLE_CMD
     - WO, command
     - [31] 1 read, 0 write; [25:16] byte address; [7:0] write data; reads 0.
       The write response returns once the core has made the access.
   * - 0x0C4
     - TABLE_STATUS
     - RO
     - [7:0] data of the last table read
   * - 0x100
     - PLOAM_STATUS
     - RO
     - [3:0] messages in the FIFO, [9:8] next word of the head message
   * - 0x104
     - PLOAM_DATA
     - RO, command
     - successive reads return {ONU-ID, Message-ID, data 0, data 1}, {data
       2..5}, {data 6..9}; the third read pops the message. A read of an empty
       FIFO returns 0 and changes nothing.
   * - 0x200 + 4i
     - COUNTER i (i = 0..15)
     - RO
     - 32-bit, saturating, cleared by the core reset only

Software writes only the key slot that is not active (STATUS[5]). A fragment
in progress finishes with the key words as they stand, so a write to the
active slot can change the keystream inside a fragment.

Counters:

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - 0
     - frames passed on in SYNC
   * - 1
     - losses of SYNC (five missed PSyncs in a row); misses in PRESYNC are
       not counted. IRQ_STATUS[0] is set by the same event.
   * - 2
     - BIP bit errors
   * - 3
     - corrected symbols, parity symbols included
   * - 4
     - uncorrectable codewords
   * - 5
     - PLOAM messages whose CRC fails
   * - 6
     - PLOAM FIFO overflows
   * - 7
     - Plend copies whose CRC fails (0 to 2 a frame)
   * - 8
     - allocation structures whose CRC fails
   * - 9
     - corrected GEM headers
   * - 10
     - uncorrectable GEM headers in SYNC only
   * - 11
     - GEM frames delivered
   * - 12
     - frames dropped for pool space
   * - 13
     - frames dropped because no context was free
   * - 14
     - open frames dropped on a loss or by a rejected fragment of their
       Port-ID, and frames dropped on an encrypted fragment without a valid
       key, each once. A rejected fragment with no open frame counts nowhere.
   * - 15
     - encrypted fragments that start while their frame's key slot is not
       valid, also one that the reassembly then throws away

Port-ID table
~~~~~~~~~~~~~

Byte address a holds Port-IDs 4a to 4a+3. Port-ID 4a+n uses bit 2n (accept)
and bit 2n+1 (encrypt). With CTRL.table_enable low every lookup rejects.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write and a lookup in one cycle
     - the lookup goes first; the write waits for the next cycle without a
       lookup. A lookup of that byte in the same cycle returns the old value.
   * - key write and a key switch in one cycle
     - the write clears the slot's valid bit at the clk_cfg edge. Each
       encrypted fragment is judged at its own start: it is dropped (counter
       15) when its frame's slot is not valid then, and decrypted when the
       slot is valid again.
   * - accept bit or CTRL.table_enable cleared while a frame is open on a
       Port-ID
     - a fragment on that Port-ID that arrives while the bit is clear is
       rejected and drops the frame (counter 14). The Port-ID delivers again
       from the first frame that begins after a last fragment seen on it.
   * - PLOAM FIFO push when full and a pop in one cycle
     - the push is dropped and counted (counter 6); the pop takes the head
   * - counter read and an increment in one cycle
     - the read returns the value before or after the increment; the
       increment is never lost or counted twice
   * - AXI4-Lite read and write to one register in one cycle
     - the write goes first; the read returns the written value
   * - any access during rst_cfg_n
     - not accepted (ready low)
   * - core-side access during rst_core_n
     - SLVERR, no effect
   * - core reset during a table write that the core has taken
     - SLVERR; the byte holds its old or its new value
