// Register file on clk_cfg with counters, interrupt status and command execution on clk_core.
module cfg_regs (
  // CONTROL CLOCK SIDE
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_valid,
  output logic         resp_error,
  output logic [31:0]  resp_rdata,
  output logic         irq_ploam,
  output logic         irq_event,

  // STATIC SETTINGS TO THE CORE
  output logic         table_enable,
  output logic [7:0]   onu_id,
  output logic         onu_id_valid,
  output logic [191:0] alloc_ids,
  output logic [15:0]  alloc_valid,
  output logic [127:0] key0,
  output logic [127:0] key1,
  output logic [1:0]   key_valid,

  // CORE CLOCK SIDE
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         tb_cmd_valid,
  output logic         tb_cmd_read,
  output logic [9:0]   tb_cmd_addr,
  output logic [7:0]   tb_cmd_wdata,
  input  logic         tb_cmd_done,
  input  logic [7:0]   tb_cmd_rdata,
  output logic         ploam_pop,
  input  logic [95:0]  ploam_head,
  input  logic [3:0]   ploam_count,

  // CORE STATUS
  input  logic [1:0]   sync_state,
  input  logic [1:0]   delin_state,
  input  logic         active_slot,
  input  logic         switch_armed,
  input  logic [29:0]  armed_sfc,

  // CORE EVENTS
  input  logic         ev_frame,
  input  logic         ev_psync_loss,
  input  logic         ev_bip_valid,
  input  logic [3:0]   ev_bip_count,
  input  logic         ev_corr_valid,
  input  logic [3:0]   ev_corr_count,
  input  logic         ev_uncorr,
  input  logic         ev_ploam_crc_err,
  input  logic         ev_ploam_overflow,
  input  logic [1:0]   ev_plend_err_count,
  input  logic         ev_bwmap_crc_err,
  input  logic         ev_hec_corrected,
  input  logic         ev_hec_uncorrectable,
  input  logic         ev_frame_out,
  input  logic         ev_drop_pool,
  input  logic         ev_drop_context,
  input  logic [4:0]   ev_drop_lost,
  input  logic         ev_key_drop,
  input  logic         ev_key_switched
);

  localparam logic [31:0] BLOCK_ID = 32'h4c475443;

  // Word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] ADDR_IRQ_MASK     = 10'h004;
  localparam logic [9:0] ADDR_SWITCH_SFC   = 10'h005;
  localparam logic [9:0] ADDR_KEY_CTRL     = 10'h028;
  localparam logic [9:0] ADDR_TABLE_CMD    = 10'h030;
  localparam logic [9:0] ADDR_TABLE_STATUS = 10'h031;
  localparam logic [9:0] ADDR_PLOAM_STATUS = 10'h040;
  localparam logic [9:0] ADDR_PLOAM_DATA   = 10'h041;

  localparam logic [1:0] CMD_TABLE     = 2'd0;
  localparam logic [1:0] CMD_PLOAM     = 2'd1;
  localparam logic [1:0] CMD_IRQ_CLEAR = 2'd2;

  localparam int EVENTS = 7;

  // ADDRESS DECODE
  logic [9:0]  word_address;
  logic        is_alloc;
  logic        is_key0;
  logic        is_key1;
  logic        is_counter;
  logic [9:0]  alloc_offset;
  logic [3:0]  alloc_index;
  logic [1:0]  key_index;
  logic [1:0]  key_word;
  logic [3:0]  counter_index;
  logic        is_core_read;
  logic        is_command;
  logic        is_local;
  logic [1:0]  command_kind;

  assign word_address  = req_addr[11:2];
  assign is_alloc      = word_address >= 10'h008 && word_address < 10'h018;
  assign is_key0       = word_address[9:2] == 8'h08;
  assign is_key1       = word_address[9:2] == 8'h09;
  assign is_counter    = word_address[9:4] == 6'h08;
  assign alloc_offset  = word_address - 10'h008;
  assign alloc_index   = alloc_offset[3:0];
  assign key_index     = word_address[1:0];
  assign key_word      = 2'd3 - key_index;
  assign counter_index = word_address[3:0];

  assign is_command = (req_write && (word_address == ADDR_TABLE_CMD || word_address == ADDR_IRQ_STATUS))
                    || (!req_write && word_address == ADDR_PLOAM_DATA);

  assign is_core_read = !req_write
                     && (is_counter || word_address == ADDR_IRQ_STATUS || word_address == ADDR_TABLE_STATUS);

  assign is_local = word_address == ADDR_ID
                 || word_address == ADDR_CTRL
                 || word_address == ADDR_STATUS
                 || word_address == ADDR_IRQ_MASK
                 || word_address == ADDR_SWITCH_SFC
                 || word_address == ADDR_KEY_CTRL
                 || word_address == ADDR_PLOAM_STATUS
                 || (!req_write && word_address == ADDR_TABLE_CMD)
                 || is_alloc
                 || is_key0
                 || is_key1
                 || (req_write && (word_address == ADDR_TABLE_STATUS || word_address == ADDR_PLOAM_DATA || is_counter));

  always_comb begin
    if (word_address == ADDR_TABLE_CMD) begin
      command_kind = CMD_TABLE;
    end else if (word_address == ADDR_PLOAM_DATA) begin
      command_kind = CMD_PLOAM;
    end else begin
      command_kind = CMD_IRQ_CLEAR;
    end
  end

  // CORE VALUES READ ON CLK_CFG
  // These are core flops with a D-input reset, so they change only on clk_core edges.
  logic                core_ready;
  logic [31:0]         counter [16];
  logic [EVENTS-1:0]   sticky;
  logic [1:0]          status_sync;
  logic [1:0]          status_delin;
  logic                status_slot;
  logic                status_armed;
  logic [29:0]         status_sfc;
  logic [3:0]          status_ploam_count;
  logic [1:0]          ploam_word;
  logic [7:0]          table_rdata;
  logic [31:0]         command_rdata;
  logic                done_toggle;

  // CONTROL REGISTERS
  // Registers that the core reads are reset through D, so they change only on clk_cfg edges.
  logic [6:0]  irq_mask;
  logic        cfg_phase;
  logic        command_valid;
  logic [1:0]  command_code;
  logic [31:0] command_data;
  logic        waiting;
  logic        done_seen;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[lane*8 +: 8] = strobe[lane] ? new_value[lane*8 +: 8] : old_value[lane*8 +: 8];
    end
  endfunction

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      table_enable  <= 1'b0;
      onu_id        <= 8'd0;
      onu_id_valid  <= 1'b0;
      key_valid     <= 2'b00;
      cfg_phase     <= 1'b0;
      command_valid <= 1'b0;
      command_code  <= CMD_TABLE;
      command_data  <= 32'd0;
    end else begin
      cfg_phase     <= ~cfg_phase;
      command_valid <= req_valid && is_command && core_ready;

      if (req_valid && is_command) begin
        command_code <= command_kind;
        command_data <= req_wdata;
      end

      if (req_valid && req_write && word_address == ADDR_CTRL) begin
        if (req_wstrb[0]) begin
          table_enable <= req_wdata[0];
          onu_id_valid <= req_wdata[1];
        end
        if (req_wstrb[1]) begin
          onu_id <= req_wdata[15:8];
        end
      end

      if (req_valid && req_write && is_key0) begin
        key_valid[0] <= 1'b0;
      end else if (req_valid && req_write && is_key1) begin
        key_valid[1] <= 1'b0;
      end else if (req_valid && req_write && word_address == ADDR_KEY_CTRL && req_wstrb[0]) begin
        key_valid <= req_wdata[1:0];
      end
    end
  end

  // ALLOC-ID ENTRIES
  // Entries and key words load only through their clock gates, which a write to them or the control reset
  // opens. Every entry takes the same merged word, built from the addressed entry.
  logic [31:0] alloc_current;
  logic [31:0] alloc_written;

  assign alloc_current = {alloc_valid[alloc_index], 19'd0, alloc_ids[alloc_index*12 +: 12]};
  assign alloc_written = merge_bytes(alloc_current, req_wdata, req_wstrb);

  for (genvar index = 0; index < 16; index++) begin : g_alloc
    logic        alloc_clock;
    logic [11:0] entry_id;
    logic        entry_valid;

    clock_gate u_gate (
      .clk         (clk_cfg),
      .enable      ((req_valid && req_write && is_alloc && alloc_index == 4'(index)) || !rst_cfg_n),
      .test_enable (scan_en),
      .gclk        (alloc_clock)
    );

    always_ff @(posedge alloc_clock) begin
      if (!rst_cfg_n) begin
        entry_id    <= 12'd0;
        entry_valid <= 1'b0;
      end else begin
        entry_id    <= alloc_written[11:0];
        entry_valid <= alloc_written[31];
      end
    end

    assign alloc_ids[12 * index +: 12] = entry_id;
    assign alloc_valid[index]          = entry_valid;
  end

  // KEY WORDS
  for (genvar word = 0; word < 4; word++) begin : g_key_word
    logic        key0_clock;
    logic        key1_clock;
    logic [31:0] key0_word;
    logic [31:0] key1_word;

    clock_gate u_gate0 (
      .clk         (clk_cfg),
      .enable      ((req_valid && req_write && is_key0 && key_word == 2'(word)) || !rst_cfg_n),
      .test_enable (scan_en),
      .gclk        (key0_clock)
    );

    clock_gate u_gate1 (
      .clk         (clk_cfg),
      .enable      ((req_valid && req_write && is_key1 && key_word == 2'(word)) || !rst_cfg_n),
      .test_enable (scan_en),
      .gclk        (key1_clock)
    );

    always_ff @(posedge key0_clock) begin
      if (!rst_cfg_n) begin
        key0_word <= 32'd0;
      end else begin
        key0_word <= merge_bytes(key0_word, req_wdata, req_wstrb);
      end
    end

    always_ff @(posedge key1_clock) begin
      if (!rst_cfg_n) begin
        key1_word <= 32'd0;
      end else begin
        key1_word <= merge_bytes(key1_word, req_wdata, req_wstrb);
      end
    end

    assign key0[32 * word +: 32] = key0_word;
    assign key1[32 * word +: 32] = key1_word;
  end

  // LOCAL READ DATA
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (word_address == ADDR_ID) begin
      local_rdata = BLOCK_ID;
    end else if (word_address == ADDR_CTRL) begin
      local_rdata = {16'd0, onu_id, 6'd0, onu_id_valid, table_enable};
    end else if (word_address == ADDR_STATUS) begin
      local_rdata = {25'd0, status_armed, status_slot, core_ready, status_delin, status_sync};
    end else if (word_address == ADDR_IRQ_MASK) begin
      local_rdata = {25'd0, irq_mask};
    end else if (word_address == ADDR_SWITCH_SFC) begin
      local_rdata = {2'd0, status_sfc};
    end else if (word_address == ADDR_KEY_CTRL) begin
      local_rdata = {30'd0, key_valid};
    end else if (word_address == ADDR_PLOAM_STATUS) begin
      local_rdata = {22'd0, ploam_word, 4'd0, status_ploam_count};
    end else if (is_alloc) begin
      local_rdata = {alloc_valid[alloc_index], 19'd0, alloc_ids[alloc_index*12 +: 12]};
    end
  end

  logic [31:0] core_rdata;

  always_comb begin
    if (is_counter) begin
      core_rdata = counter[counter_index];
    end else if (word_address == ADDR_IRQ_STATUS) begin
      core_rdata = {25'd0, sticky};
    end else begin
      core_rdata = {24'd0, table_rdata};
    end
  end

  // RESPONSES
  logic command_finished;
  logic command_failed;

  assign command_finished = waiting && core_ready && (done_toggle != done_seen);
  assign command_failed   = waiting && !core_ready;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      irq_mask   <= 7'd0;
      waiting    <= 1'b0;
      done_seen  <= 1'b0;
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_rdata <= 32'd0;
      irq_ploam  <= 1'b0;
      irq_event  <= 1'b0;
    end else begin
      irq_ploam <= core_ready && (status_ploam_count != 4'd0);
      irq_event <= core_ready && ((sticky & irq_mask) != '0);

      if (!waiting) begin
        done_seen <= done_toggle;
      end else if (command_finished) begin
        done_seen <= done_toggle;
      end

      if (req_valid && req_write && word_address == ADDR_IRQ_MASK && req_wstrb[0]) begin
        irq_mask <= req_wdata[6:0];
      end

      resp_valid <= 1'b0;
      if (req_valid && is_command && core_ready) begin
        waiting <= 1'b1;
      end else if (req_valid && (is_command || is_core_read) && !core_ready) begin
        resp_valid <= 1'b1;
        resp_error <= 1'b1;
        resp_rdata <= 32'd0;
      end else if (req_valid && is_core_read) begin
        resp_valid <= 1'b1;
        resp_error <= 1'b0;
        resp_rdata <= core_rdata;
      end else if (req_valid) begin
        resp_valid <= 1'b1;
        resp_error <= !is_local;
        resp_rdata <= local_rdata;
      end else if (command_finished || command_failed) begin
        waiting    <= 1'b0;
        resp_valid <= 1'b1;
        resp_error <= command_failed;
        resp_rdata <= command_failed ? 32'd0 : command_rdata;
      end
    end
  end

  // COMMAND EDGE ON THE CORE
  // A command acts once, in the core cycle that follows the clk_cfg edge that launched it.
  logic phase_seen;
  logic cfg_edge;
  logic command_take;

  assign cfg_edge     = cfg_phase ^ phase_seen;
  assign command_take = command_valid && cfg_edge;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= cfg_phase;
    end
  end

  // COMMANDS ON THE CORE
  logic table_busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tb_cmd_valid <= 1'b0;
      table_busy   <= 1'b0;
      ploam_pop    <= 1'b0;
    end else begin
      tb_cmd_valid <= command_take && command_code == CMD_TABLE;
      ploam_pop    <= command_take && command_code == CMD_PLOAM && ploam_count != 4'd0 && ploam_word == 2'd2;

      if (command_take && command_code == CMD_TABLE) begin
        table_busy <= 1'b1;
      end else if (tb_cmd_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (command_take && command_code == CMD_TABLE) begin
      tb_cmd_read  <= command_data[31];
      tb_cmd_addr  <= command_data[25:16];
      tb_cmd_wdata <= command_data[7:0];
    end
  end

  logic [31:0] ploam_selected;

  always_comb begin
    if (ploam_count == 4'd0) begin
      ploam_selected = 32'd0;
    end else if (ploam_word == 2'd0) begin
      ploam_selected = ploam_head[95:64];
    end else if (ploam_word == 2'd1) begin
      ploam_selected = ploam_head[63:32];
    end else begin
      ploam_selected = ploam_head[31:0];
    end
  end

  logic [EVENTS-1:0] event_set;

  assign event_set[0] = ev_psync_loss;
  assign event_set[1] = ev_uncorr;
  assign event_set[2] = ev_hec_uncorrectable;
  assign event_set[3] = ev_ploam_overflow;
  assign event_set[4] = ev_drop_pool || ev_drop_context || (ev_drop_lost != 5'd0) || ev_key_drop;
  assign event_set[5] = ev_key_switched;
  assign event_set[6] = ev_bip_valid && (ev_bip_count != 4'd0);

  // Core flops read by clk_cfg, reset through D
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ready         <= 1'b0;
      done_toggle        <= 1'b0;
      command_rdata      <= 32'd0;
      table_rdata        <= 8'd0;
      ploam_word         <= 2'd0;
      sticky             <= '0;
      status_sync        <= 2'd0;
      status_delin       <= 2'd0;
      status_slot        <= 1'b0;
      status_armed       <= 1'b0;
      status_sfc         <= 30'd0;
      status_ploam_count <= 4'd0;
    end else begin
      core_ready         <= 1'b1;
      status_sync        <= sync_state;
      status_delin       <= delin_state;
      status_slot        <= active_slot;
      status_armed       <= switch_armed;
      status_sfc         <= armed_sfc;
      status_ploam_count <= ploam_count;

      if (table_busy && tb_cmd_done) begin
        done_toggle   <= ~done_toggle;
        command_rdata <= {24'd0, tb_cmd_rdata};
        if (tb_cmd_read) begin
          table_rdata <= tb_cmd_rdata;
        end
      end else if (command_take && command_code == CMD_PLOAM) begin
        done_toggle   <= ~done_toggle;
        command_rdata <= ploam_selected;
        if (ploam_count != 4'd0) begin
          ploam_word <= (ploam_word == 2'd2) ? 2'd0 : ploam_word + 2'd1;
        end
      end else if (command_take && command_code == CMD_IRQ_CLEAR) begin
        done_toggle   <= ~done_toggle;
        command_rdata <= 32'd0;
      end

      if (command_take && command_code == CMD_IRQ_CLEAR) begin
        sticky <= (sticky & ~command_data[EVENTS-1:0]) | event_set;
      end else begin
        sticky <= sticky | event_set;
      end
    end
  end

  // COUNTERS
  // A gated counter adds its step on every edge of its gate. Steps 2 and 3 are the held counts, not masked
  // by their valid bits, so that a gate opening without an event still changes the count. Counters 7 and 14
  // stay on the free clock, because their counts read zero between events and a gate opened out of turn
  // would not show.
  logic       counter_event [16];    // gate enables, none for counters 7 and 14
  logic [4:0] step [16];

  assign counter_event[0]  = ev_frame;
  assign counter_event[1]  = ev_psync_loss;
  assign counter_event[2]  = ev_bip_valid;
  assign counter_event[3]  = ev_corr_valid;
  assign counter_event[4]  = ev_uncorr;
  assign counter_event[5]  = ev_ploam_crc_err;
  assign counter_event[6]  = ev_ploam_overflow;
  assign counter_event[8]  = ev_bwmap_crc_err;
  assign counter_event[9]  = ev_hec_corrected;
  assign counter_event[10] = ev_hec_uncorrectable;
  assign counter_event[11] = ev_frame_out;
  assign counter_event[12] = ev_drop_pool;
  assign counter_event[13] = ev_drop_context;
  assign counter_event[15] = ev_key_drop;

  assign step[0]  = 5'd1;
  assign step[1]  = 5'd1;
  assign step[2]  = {1'b0, ev_bip_count};
  assign step[3]  = {1'b0, ev_corr_count};
  assign step[4]  = 5'd1;
  assign step[5]  = 5'd1;
  assign step[6]  = 5'd1;
  assign step[7]  = {3'd0, ev_plend_err_count};
  assign step[8]  = 5'd1;
  assign step[9]  = 5'd1;
  assign step[10] = 5'd1;
  assign step[11] = 5'd1;
  assign step[12] = 5'd1;
  assign step[13] = 5'd1;
  assign step[14] = ev_drop_lost;
  assign step[15] = 5'd1;

  for (genvar index = 0; index < 16; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;
    logic [32:0] sum;

    assign sum = {1'b0, count} + {28'd0, step[index]};

    if (index == 7 || index == 14) begin : g_free
      assign counter_clock = clk_core;
    end else begin : g_gated
      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (counter_event[index] || !rst_core_n),
        .test_enable (scan_en),
        .gclk        (counter_clock)
      );
    end

    always_ff @(posedge counter_clock) begin
      if (!rst_core_n) begin
        count <= 32'd0;
      end else if (sum[32]) begin
        count <= 32'hffffffff;
      end else begin
        count <= sum[31:0];
      end
    end

    assign counter[index] = count;
  end

endmodule
