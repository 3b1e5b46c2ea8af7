// PCBd parser for Ident, PLOAMd, Plend and the upstream BWmap, with GEM partition marking.
module gtc_pcbd_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fc_valid,
  input  logic [31:0]  fc_data,
  input  logic [13:0]  fc_word,
  input  logic         fc_sof,
  input  logic         fc_last,
  input  logic         fc_lost,

  input  logic [7:0]   onu_id,
  input  logic         onu_id_valid,

  output logic         gp_valid,
  output logic [31:0]  gp_data,
  output logic [13:0]  gp_word,
  output logic         gp_sof,
  output logic         gp_last,
  output logic         gp_lost,
  output logic [3:0]   gp_gem,
  output logic         gp_pstart,
  output logic [1:0]   gp_pstart_lane,
  output logic         gp_nogem,
  output logic [29:0]  gp_sfc,

  output logic         ploam_push,
  output logic [95:0]  ploam_msg,
  output logic         ks_arm,
  output logic [29:0]  ks_arm_sfc,

  output logic         bw_valid,
  output logic [55:0]  bw_record,

  output logic         ev_ploam_crc_err,
  output logic [1:0]   ev_plend_err_count,
  output logic         ev_bwmap_crc_err
);

  localparam logic [7:0] BROADCAST_ID    = 8'hFF;
  localparam logic [7:0] NO_MESSAGE      = 8'h0B;
  localparam logic [7:0] KEY_SWITCH_TIME = 8'h13;
  localparam logic [4:0] PCBD_BYTES      = 5'd30;

  // CRC-8
  // Zero-start CRC, so leading zero bits leave it unchanged and shorter fields are right aligned.
  // Each check bit is a flat XOR over a constant mask, which keeps the tree shallow.
  function automatic logic [767:0] crc8_masks();
    logic [767:0] masks;
    logic [7:0]   crc;
    logic         feedback;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      crc = '0;
      for (int bit_index = 95; bit_index >= 0; bit_index--) begin
        feedback = crc[7] ^ (bit_index == input_bit);
        crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      for (int check_bit = 0; check_bit < 8; check_bit++) begin
        masks[96 * check_bit + input_bit] = crc[check_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [767:0] CRC8_MASKS = crc8_masks();

  function automatic logic [7:0] crc8(input logic [95:0] data);
    logic [7:0] crc;
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      crc[check_bit] = ^(data & CRC8_MASKS[96 * check_bit +: 96]);
    end
    return crc;
  endfunction

  // WORD DECODE
  logic at_word2;
  logic at_word3;
  logic at_word4;
  logic at_word5;
  logic at_word6;
  logic at_word7;
  logic structure_end;

  assign at_word2      = fc_valid && fc_word == 14'd2;
  assign at_word3      = fc_valid && fc_word == 14'd3;
  assign at_word4      = fc_valid && fc_word == 14'd4;
  assign at_word5      = fc_valid && fc_word == 14'd5;
  assign at_word6      = fc_valid && fc_word == 14'd6;
  assign at_word7      = fc_valid && fc_word == 14'd7;
  assign structure_end = fc_valid && fc_word[0] && fc_word >= 14'd9;

  // PLOAMD CAPTURE
  logic [95:0] message;
  logic [7:0]  message_crc;
  logic        message_check;

  // Message words load only through their clock gates
  logic [2:0] message_load;

  assign message_load = {at_word2, at_word3, at_word4};

  for (genvar part = 0; part < 3; part++) begin : g_message
    logic        message_clock;
    logic [31:0] message_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (message_load[part]),
      .test_enable (scan_en),
      .gclk        (message_clock)
    );

    always_ff @(posedge message_clock) begin
      message_word <= fc_data;
    end

    assign message[32 * part +: 32] = message_word;
  end

  always_ff @(posedge clk) begin
    if (at_word5) begin
      message_crc <= fc_data[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_check <= 1'b0;
    end else begin
      message_check <= at_word5;
    end
  end

  // PLOAMD CHECK
  logic message_good;
  logic addressed;
  logic accepted;

  assign message_good = crc8(message) == message_crc;
  assign addressed    = (onu_id_valid && message[95:88] == onu_id) || message[95:88] == BROADCAST_ID;
  assign accepted     = message_check && message_good && addressed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ploam_push       <= 1'b0;
      ks_arm           <= 1'b0;
      ev_ploam_crc_err <= 1'b0;
    end else begin
      ploam_push       <= accepted && message[87:80] != NO_MESSAGE;
      ks_arm           <= accepted && message[87:80] == KEY_SWITCH_TIME;
      ev_ploam_crc_err <= message_check && !message_good;
    end
  end

  assign ploam_msg  = message;
  assign ks_arm_sfc = message[77:48];

  // PLEND CHECK
  logic [15:0] plend_head;       // bytes 22 and 23
  logic [31:0] plend_middle;     // bytes 24 to 27
  logic [31:0] plend_first;
  logic [31:0] plend_second;
  logic        first_good;
  logic        second_good;
  logic [23:0] plend_used;

  always_ff @(posedge clk) begin
    if (at_word5) begin
      plend_head <= fc_data[15:0];
    end
    if (at_word6) begin
      plend_middle <= fc_data;
    end
  end

  assign plend_first  = {plend_head, plend_middle[31:16]};
  assign plend_second = {plend_middle[15:0], fc_data[31:16]};
  assign first_good   = crc8({72'd0, plend_first[31:8]}) == plend_first[7:0];
  assign second_good  = crc8({72'd0, plend_second[31:8]}) == plend_second[7:0];
  assign plend_used   = first_good ? plend_first[31:8] : plend_second[31:8];

  logic        plend_decoded;
  logic        plend_good;
  logic [11:0] blen;
  logic [11:0] alen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plend_decoded      <= 1'b0;
      ev_plend_err_count <= '0;
    end else begin
      plend_decoded      <= at_word7;
      ev_plend_err_count <= at_word7 ? {1'b0, !first_good} + {1'b0, !second_good} : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (at_word7) begin
      plend_good <= first_good || second_good;
      blen       <= plend_used[23:12];
      alen       <= plend_used[11:0];
    end
  end

  // PARTITION START
  logic [17:0] start_byte;
  logic        partition_valid;
  logic [15:0] start_word;
  logic [1:0]  start_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_valid <= 1'b0;
    end else if (plend_decoded) begin
      partition_valid <= plend_good;
    end
  end

  always_ff @(posedge clk) begin
    if (plend_decoded) begin
      start_byte <= 18'(PCBD_BYTES) + {3'd0, blen, 3'd0} + 18'(alen) * 18'd53;
    end
  end

  assign start_word = start_byte[17:2];
  assign start_lane = start_byte[1:0];

  // BWMAP STRUCTURES
  // Structure k ends in word 9+2k lanes 0-1, where structure k+1 begins in lanes 2-3.
  logic [11:0] structures_left;
  logic [15:0] structure_head;
  logic [31:0] structure_middle;
  logic [55:0] structure;
  logic [7:0]  structure_crc;
  logic        structure_check;
  logic        structure_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      structures_left <= '0;
      structure_check <= 1'b0;
    end else begin
      structure_check <= structure_end && structures_left != '0;
      if (at_word7) begin
        structures_left <= first_good || second_good ? plend_used[23:12] : 12'd0;
      end else if (structure_end && structures_left != '0) begin
        structures_left <= structures_left - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fc_valid && fc_word[0]) begin
      structure_head <= fc_data[15:0];
    end
    if (fc_valid && !fc_word[0]) begin
      structure_middle <= fc_data;
    end
    if (structure_end) begin
      structure     <= {structure_head, structure_middle, fc_data[31:24]};
      structure_crc <= fc_data[23:16];
    end
  end

  assign structure_good = crc8({40'd0, structure}) == structure_crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_valid         <= 1'b0;
      ev_bwmap_crc_err <= 1'b0;
    end else begin
      bw_valid         <= structure_check && structure_good;
      ev_bwmap_crc_err <= structure_check && !structure_good;
    end
  end

  assign bw_record = structure;

  // STREAM DELAY
  // Two stages let the partition start of word 7 settle before that word reaches the output.
  logic [1:0]       delay_valid;
  logic [1:0][31:0] delay_data;
  logic [1:0][13:0] delay_word;
  logic [1:0]       delay_sof;
  logic [1:0]       delay_last;
  logic [1:0]       delay_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_sof   <= '0;
      delay_last  <= '0;
      delay_lost  <= '0;
    end else begin
      delay_valid <= {delay_valid[0], fc_valid};
      delay_sof   <= {delay_sof[0], fc_sof};
      delay_last  <= {delay_last[0], fc_last};
      delay_lost  <= {delay_lost[0], fc_lost};
    end
  end

  always_ff @(posedge clk) begin
    delay_data <= {delay_data[0], fc_data};
    delay_word <= {delay_word[0], fc_word};
  end

  // PARTITION MARKING
  // Every start lies at word 7 or later, so the words before a frame's own Plend never match the old start.
  logic in_partition;
  logic at_start;

  assign in_partition = delay_valid[1] && partition_valid && {2'd0, delay_word[1]} > start_word;
  assign at_start     = delay_valid[1] && partition_valid && {2'd0, delay_word[1]} == start_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gp_valid  <= 1'b0;
      gp_sof    <= 1'b0;
      gp_last   <= 1'b0;
      gp_lost   <= 1'b0;
      gp_gem    <= '0;
      gp_pstart <= 1'b0;
      gp_nogem  <= 1'b0;
    end else begin
      gp_valid  <= delay_valid[1];
      gp_sof    <= delay_sof[1];
      gp_last   <= delay_last[1];
      gp_lost   <= delay_lost[1];
      gp_gem    <= in_partition ? 4'hF : at_start ? 4'hF >> start_lane : 4'h0;
      gp_pstart <= at_start;
      gp_nogem  <= delay_valid[1] && delay_word[1] == 14'd7 && !partition_valid;
    end
  end

  always_ff @(posedge clk) begin
    gp_data <= delay_data[1];
    gp_word <= delay_word[1];
    if (delay_valid[1] && delay_word[1] == 14'd1) begin
      gp_sfc <= delay_data[1][29:0];
    end
  end

  assign gp_pstart_lane = start_lane;

endmodule
