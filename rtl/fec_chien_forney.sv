// Chien search and Forney error values over four lanes a cycle, in step with a frame's words.
module fec_chien_forney #(
  parameter bit CORRECT = 1'b1                 // 1: error values, 0: root count only
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         frame_start,          // frame word 0 is evaluated in the next cycle
  input  logic [215:0] slot_lambda,
  input  logic [191:0] slot_omega,
  input  logic [2:0]   slot_worked,
  input  logic [2:0]   slot_locator_ok,
  input  logic [11:0]  slot_degree,
  input  logic [2:0]   slot_roots_ok,
  input  logic         fec_on,
  output logic         count_valid,          // a codeword's roots are counted
  output logic [1:0]   count_slot,
  output logic         count_ok,
  output logic         read_enable,          // a frame word is one cycle past evaluation
  output logic         err_valid,
  output logic [31:0]  err_pattern,
  output logic [3:0]   err_first_lanes,      // lanes of codeword 0, lane 0 in bit 0
  output logic [3:0]   err_parity,           // parity lanes, lane 0 in bit 0
  output logic         err_sof,
  output logic         err_end,              // a codeword ends in this word
  output logic         err_end_worked,
  output logic         err_end_correctable,
  output logic [3:0]   err_end_degree
);

  localparam int TERMS = CORRECT ? 17 : 9;   // locator, then evaluator coefficients 1 to 7

  // FIELD ARITHMETIC
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [2047:0] power_table();
    logic [2047:0] table_bits;
    logic [7:0]    value;
    table_bits = '0;
    value = 8'd1;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_bits[8*exponent +: 8] = value;
      value = gf_mul(value, 8'h02);
    end
    return table_bits;
  endfunction

  localparam logic [2047:0] POWER = power_table();

  function automatic logic [7:0] alpha(input int exponent);
    return POWER[8*(exponent % 255) +: 8];
  endfunction

  // Terms 0 to 8 are the locator coefficients, 9 to 16 the evaluator's.
  function automatic int degree_of(input int term);
    return (term < 9) ? term : term - 9;
  endfunction

  // The inverse is taken in GF((2^4)^2): GF(16) on y^4+y+1, then z^2+z+8. Row r of a basis matrix
  // selects the input bits that give output bit r; the composite image of alpha is 0x21.
  localparam logic [63:0] TO_COMPOSITE   = 64'h20_64_1a_90_78_54_cc_df;
  localparam logic [63:0] FROM_COMPOSITE = 64'hd4_5a_80_c4_16_9a_f2_35;
  localparam logic [63:0] INVERSE_16     = 64'h8_3_4_a_5_c_2_f_6_7_b_d_e_9_1_0;

  function automatic logic [7:0] change_basis(input logic [7:0] value, input logic [63:0] matrix);
    logic [7:0] result;
    for (int row = 0; row < 8; row++) begin
      result[row] = ^(value & matrix[8*row +: 8]);
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'h3 : 4'h0);
    end
    return product;
  endfunction

  function automatic logic [7:0] composite_inverse(input logic [7:0] value);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    norm = gf16_mul(gf16_mul(value[7:4], value[7:4]), 4'h8) ^ gf16_mul(value[7:4], value[3:0])
           ^ gf16_mul(value[3:0], value[3:0]);
    norm_inverse = INVERSE_16[4*norm +: 4];
    return {gf16_mul(value[7:4], norm_inverse), gf16_mul(value[7:4] ^ value[3:0], norm_inverse)};
  endfunction

  function automatic logic [7:0] composite_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] middle;
    high   = gf16_mul(a[7:4], b[7:4]);
    low    = gf16_mul(a[3:0], b[3:0]);
    middle = gf16_mul(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {middle ^ low, gf16_mul(high, 4'h8) ^ low};
  endfunction

  // WORD TRACKING
  // The position of the next word is decoded a cycle ahead, so the lane selects come from flops.
  logic        word_valid;
  logic [13:0] word_count;
  logic [7:0]  remaining;              // bytes of the codeword from lane 0 of this word
  logic [7:0]  index;
  logic [1:0]  slot;
  logic        begins;                 // a codeword starts at lane 0 of this word
  logic        ends;
  logic        start;
  logic [3:0]  new_lanes;
  logic [1:0]  new_slot;
  logic [2:0]  new_slot_select;        // one-hot copy of new_slot for the coefficient select
  logic        new_first;
  logic        following_valid;
  logic [7:0]  following_remaining;
  logic [7:0]  following_index;
  logic [1:0]  following_slot;
  logic        following_begins;
  logic [1:0]  slot_after;
  logic [7:0]  next_length;
  logic        following_ends;
  logic        following_split;
  logic [1:0]  following_start_lane;
  logic [1:0]  following_slot_after;
  logic [1:0]  following_new_slot;

  assign slot_after  = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  assign next_length = (index == 8'd151) ? 8'd120 : 8'd255;

  always_comb begin
    following_valid     = word_valid && (word_count != 14'd9719);
    following_remaining = remaining - 8'd4;
    following_index     = index;
    following_slot      = slot;
    following_begins    = 1'b0;
    if (ends) begin
      following_remaining = next_length - 8'd4 + remaining;
      following_index     = index + 8'd1;
      following_slot      = slot_after;
      following_begins    = remaining == 8'd4;
    end
    if (frame_start) begin
      following_valid     = 1'b1;
      following_remaining = 8'd255;
      following_index     = 8'd0;
      following_slot      = 2'd0;
      following_begins    = 1'b1;
    end
  end

  assign following_ends       = following_remaining <= 8'd4;
  assign following_split      = following_remaining < 8'd4;
  assign following_start_lane = following_split ? following_remaining[1:0] : 2'd0;
  assign following_slot_after = (following_slot == 2'd2) ? 2'd0 : following_slot + 2'd1;
  assign following_new_slot   = following_begins ? following_slot : following_slot_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid      <= 1'b0;
      word_count      <= 14'd0;
      remaining       <= 8'd0;
      index           <= 8'd0;
      slot            <= 2'd0;
      begins          <= 1'b0;
      ends            <= 1'b0;
      start           <= 1'b0;
      new_lanes       <= 4'd0;
      new_slot        <= 2'd0;
      new_slot_select <= 3'd1;
      new_first       <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid      <= following_valid;
      word_count      <= frame_start ? 14'd0 : word_count + 14'd1;
      remaining       <= following_remaining;
      index           <= following_index;
      slot            <= following_slot;
      begins          <= following_begins;
      ends            <= following_ends;
      start           <= following_begins || following_split;
      for (int lane = 0; lane < 4; lane++) begin
        new_lanes[lane] <= (following_begins || following_split) && (2'(lane) >= following_start_lane);
      end
      new_slot        <= following_new_slot;
      new_slot_select <= 3'd1 << following_new_slot;
      new_first       <= following_begins && (following_index == 8'd0);
    end
  end

  // LOCATOR SETS
  logic [TERMS-1:0][7:0] next_terms;
  logic [TERMS-1:0][7:0] current_terms;
  logic                  next_worked;
  logic                  next_correctable;
  logic [3:0]            next_degree;
  logic                  next_work;
  logic                  current_worked;
  logic                  current_correctable;
  logic [3:0]            current_degree;
  logic                  current_first;
  logic                  current_work;
  logic [1:0]            current_slot;

  always_comb begin
    for (int j = 0; j < TERMS; j++) begin
      next_terms[j] = 8'd0;
      for (int s = 0; s < 3; s++) begin
        if (j < 9) begin
          next_terms[j] = next_terms[j] | ({8{new_slot_select[s]}} & slot_lambda[72*s + 8*j +: 8]);
        end else begin
          next_terms[j] = next_terms[j] | ({8{new_slot_select[s]}} & slot_omega[64*s + 8*(j - 9) +: 8]);
        end
      end
    end
  end

  assign next_worked      = slot_worked[new_slot];
  assign next_correctable = slot_locator_ok[new_slot] && slot_roots_ok[new_slot];
  assign next_degree      = slot_degree[4*new_slot +: 4];
  assign next_work        = next_worked && (new_first || fec_on);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_worked      <= 1'b0;
      current_correctable <= 1'b0;
      current_degree      <= 4'd0;
      current_first       <= 1'b0;
      current_work        <= 1'b0;
      current_slot        <= 2'd0;
    end else if (flush) begin
      current_work <= 1'b0;
    end else if (word_valid && start) begin
      current_worked      <= next_worked;
      current_correctable <= next_correctable;
      current_degree      <= next_degree;
      current_first       <= new_first;
      current_work        <= next_work;
      current_slot        <= new_slot;
    end
  end

  // CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (word_valid && (current_work || (start && next_work))),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // LANE COEFFICIENTS
  // Lane l of a word is x = alpha^(-l) from lane 0, so term j is scaled by alpha^(j*l), and the
  // registers step four positions a cycle.
  logic [7:0] lane_terms [4][TERMS];
  logic [7:0] scaled_terms [4][TERMS];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < TERMS; j++) begin
        lane_terms[lane][j]   = new_lanes[lane] ? next_terms[j] : current_terms[j];
        scaled_terms[lane][j] = gf_mul(lane_terms[lane][j], alpha(degree_of(j) * lane));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < TERMS; j++) begin
      current_terms[j] <= gf_mul(lane_terms[3][j], alpha(4 * degree_of(j)));
    end
  end

  // LANE EVALUATION
  logic [7:0] locator_value [4];
  logic [3:0]      lane_work;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      locator_value[lane] = 8'd0;
      for (int j = 0; j < 9; j++) begin
        locator_value[lane] = locator_value[lane] ^ scaled_terms[lane][j];
      end
      lane_work[lane] = new_lanes[lane] ? next_work : current_work;
    end
  end

  // PIPELINE
  logic            valid_1;
  logic [7:0] locator_value_1 [4];
  logic [3:0]      lane_work_1;
  logic [3:0]      roots;
  logic            ends_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= word_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      locator_value_1[lane] <= locator_value[lane];
    end
    lane_work_1     <= lane_work;
    ends_1          <= ends;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      roots[lane] = (locator_value_1[lane] == 8'd0) && lane_work_1[lane];
    end
  end

  if (CORRECT) begin : g_forney
    // EVALUATOR
    logic [7:0] locator_odd [4];
    logic [7:0] evaluator_value [4];
    logic [3:0]      lane_apply;
    logic [3:0]      lane_first;
    logic [3:0]      lane_parity;

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        locator_odd[lane]     = 8'd0;
        evaluator_value[lane] = 8'd0;
        for (int j = 1; j < 9; j += 2) begin
          locator_odd[lane] = locator_odd[lane] ^ scaled_terms[lane][j];
        end
        for (int j = 9; j < 17; j++) begin
          evaluator_value[lane] = evaluator_value[lane] ^ scaled_terms[lane][j];
        end
        lane_apply[lane]  = new_lanes[lane] ? next_work && next_correctable : current_work && current_correctable;
        lane_first[lane]  = new_lanes[lane] ? new_first : current_first;
        lane_parity[lane] = !new_lanes[lane] && (remaining > 8'(lane)) && (remaining - 8'(lane) <= 8'd16);
      end
    end

    // STAGE 1
    logic            valid_2;
    logic [7:0] locator_odd_1 [4];
    logic [7:0] evaluator_value_1 [4];
    logic [3:0]      lane_apply_1;
    logic [3:0]      lane_first_1;
    logic [3:0]      lane_parity_1;
    logic            sof_1;
    logic            end_worked_1;
    logic            end_correctable_1;
    logic [3:0]      end_degree_1;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        locator_odd_1[lane]     <= locator_odd[lane];
        evaluator_value_1[lane] <= evaluator_value[lane];
      end
      lane_apply_1      <= lane_apply;
      lane_first_1      <= lane_first;
      lane_parity_1     <= lane_parity;
      sof_1             <= word_valid && (word_count == 14'd0);
      end_worked_1      <= current_worked;
      end_correctable_1 <= current_correctable;
      end_degree_1      <= current_degree;
    end

    // STAGE 2
    logic [7:0] inverse_2 [4];
    logic [7:0] evaluator_value_2 [4];
    logic [3:0]      fix_2;
    logic [3:0]      lane_first_2;
    logic [3:0]      lane_parity_2;
    logic            sof_2;
    logic            ends_2;
    logic            end_worked_2;
    logic            end_correctable_2;
    logic [3:0]      end_degree_2;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        inverse_2[lane]         <= composite_inverse(change_basis(locator_odd_1[lane], TO_COMPOSITE));
        evaluator_value_2[lane] <= change_basis(evaluator_value_1[lane], TO_COMPOSITE);
      end
      fix_2             <= roots & lane_apply_1;
      lane_first_2      <= lane_first_1;
      lane_parity_2     <= lane_parity_1;
      sof_2             <= sof_1;
      ends_2            <= ends_1;
      end_worked_2      <= end_worked_1;
      end_correctable_2 <= end_correctable_1;
      end_degree_2      <= end_degree_1;
    end

    // STAGE 3
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_2   <= 1'b0;
        err_valid <= 1'b0;
      end else begin
        valid_2   <= valid_1 && !flush;
        err_valid <= valid_2 && !flush;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 4; lane++) begin
        err_pattern[31-8*lane -: 8] <= fix_2[lane] ? change_basis(composite_mul(inverse_2[lane], evaluator_value_2[lane]),
                                                                  FROM_COMPOSITE) : 8'd0;
      end
      err_first_lanes     <= lane_first_2;
      err_parity          <= lane_parity_2;
      err_sof             <= sof_2;
      err_end             <= ends_2;
      err_end_worked      <= end_worked_2;
      err_end_correctable <= end_correctable_2;
      err_end_degree      <= end_degree_2;
    end

    assign read_enable = valid_1;
    assign count_valid = 1'b0;
    assign count_slot  = 2'd0;
    assign count_ok    = 1'b0;
  end else begin : g_count
    // ROOT COUNT
    logic [3:0] new_lanes_1;
    logic       start_1;
    logic [3:0] end_degree_1;
    logic [1:0] end_slot_1;
    logic [3:0] root_count;
    logic [3:0] current_sum;
    logic [3:0] new_sum;

    always_ff @(posedge clk) begin
      new_lanes_1  <= new_lanes;
      start_1      <= start;
      end_degree_1 <= current_degree;
      end_slot_1   <= current_slot;
    end

    always_comb begin
      current_sum = root_count;
      new_sum     = 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (roots[lane] && new_lanes_1[lane]) begin
          new_sum = new_sum + 4'd1;
        end
        if (roots[lane] && !new_lanes_1[lane]) begin
          current_sum = current_sum + 4'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        root_count  <= 4'd0;
        count_valid <= 1'b0;
        count_slot  <= 2'd0;
        count_ok    <= 1'b0;
      end else begin
        count_valid <= valid_1 && ends_1 && !flush;
        if (valid_1) begin
          root_count <= (start_1 || ends_1) ? new_sum : current_sum;
        end
        if (valid_1 && ends_1) begin
          count_slot <= end_slot_1;
          count_ok   <= current_sum == end_degree_1;
        end
      end
    end

    assign read_enable         = 1'b0;
    assign err_valid           = 1'b0;
    assign err_pattern         = 32'd0;
    assign err_first_lanes     = 4'd0;
    assign err_parity          = 4'd0;
    assign err_sof             = 1'b0;
    assign err_end             = 1'b0;
    assign err_end_worked      = 1'b0;
    assign err_end_correctable = 1'b0;
    assign err_end_degree      = 4'd0;
  end

endmodule
