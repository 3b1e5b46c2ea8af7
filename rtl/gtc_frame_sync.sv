// Downstream frame synchronization with PSync hunt at every bit offset and word alignment.
module gtc_frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] rx_data,

  output logic        ln_valid,
  output logic [31:0] ln_data,
  output logic [13:0] ln_word,
  output logic        ln_sof,
  output logic        ln_last,
  output logic        ln_lost,

  output logic        us_frame_strobe,
  output logic [1:0]  sync_state,
  output logic        ev_frame,
  output logic        ev_psync_loss
);

  localparam logic [31:0] PSYNC      = 32'hB6AB31E0;
  localparam logic [13:0] FRAME_LAST = 14'd9719;
  localparam logic [2:0]  MISS_LIMIT = 3'd5;

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC    = 2'd2;

  // INPUT WINDOW
  logic [31:0] word_current;
  logic [31:0] word_previous;
  logic [31:0] word_older;

  always_ff @(posedge clk) begin
    word_current  <= rx_data;
    word_previous <= word_current;
    word_older    <= word_previous;
  end

  // PSYNC COMPARE
  // Offset n puts the last PSync bit at bit n of the newest word, so each PSync matches in one cycle only.
  logic [63:0] compare_window;
  logic [31:0] match_next;
  logic [31:0] match;

  assign compare_window = {word_previous, word_current};

  always_comb begin
    for (int offset_index = 0; offset_index < 32; offset_index++) begin
      match_next[offset_index] = compare_window[offset_index +: 32] == PSYNC;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= match_next;
    end
  end

  // OFFSET ENCODE
  logic       found;
  logic [4:0] found_offset;

  assign found = |match;

  always_comb begin
    found_offset = '0;
    for (int offset_index = 31; offset_index >= 0; offset_index--) begin
      if (match[offset_index]) begin
        found_offset = offset_index[4:0];
      end
    end
  end

  // FLYWHEEL
  logic [1:0]  state;
  logic [4:0]  offset;
  logic [13:0] position;        // line word index at the decision stage
  logic [2:0]  misses;
  logic        expected;
  logic        hit;
  logic        lose;
  logic        pass;
  logic [13:0] position_next;

  assign expected      = state != HUNT && position == '0;
  assign hit           = match[offset];
  assign lose          = state == SYNC && expected && !hit && misses == MISS_LIMIT - 3'd1;
  assign pass          = (state == SYNC && !lose) || (state == PRESYNC && expected && hit);
  assign position_next = position == FRAME_LAST ? '0 : position + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= HUNT;
      offset   <= '0;
      position <= '0;
      misses   <= '0;
    end else begin
      case (state)
        HUNT: begin
          if (found) begin
            state    <= PRESYNC;
            offset   <= found_offset;
            position <= 14'd1;
          end
        end
        // A terminal miss takes a PSync found at another offset of the same compare. At the expected word
        // position_next is 1, as after a take in HUNT.
        PRESYNC: begin
          position <= position_next;
          if (expected) begin
            misses <= '0;
            if (hit) begin
              state <= SYNC;
            end else if (found) begin
              offset <= found_offset;
            end else begin
              state <= HUNT;
            end
          end
        end
        default: begin
          position <= position_next;
          if (lose) begin
            state <= found ? PRESYNC : HUNT;
            if (found) begin
              offset <= found_offset;
            end
          end else if (expected) begin
            misses <= hit ? 3'd0 : misses + 3'd1;
          end
        end
      endcase
    end
  end

  // ALIGNED OUTPUT
  logic [63:0] align_window;

  assign align_window = {word_older, word_previous};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_valid        <= 1'b0;
      ln_sof          <= 1'b0;
      ln_last         <= 1'b0;
      ln_lost         <= 1'b0;
      us_frame_strobe <= 1'b0;
    end else begin
      ln_valid        <= pass;
      ln_sof          <= pass && position == '0;
      ln_last         <= pass && position == FRAME_LAST;
      ln_lost         <= lose;
      us_frame_strobe <= expected || (state == HUNT && found);
    end
  end

  always_ff @(posedge clk) begin
    ln_data <= align_window[{1'b0, offset} +: 32];
    ln_word <= position;
  end

  assign sync_state    = state;
  assign ev_frame      = ln_sof;
  assign ev_psync_loss = ln_lost;

endmodule
