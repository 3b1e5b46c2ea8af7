// RS(255,239) syndrome accumulation over four symbols a cycle, for codewords that start at any lane.
module fec_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_sof,
  input  logic         syn_take,
  output logic         syn_ready,
  output logic [127:0] syn_data,    // S_i in bits 8i+7:8i
  output logic         syn_first,   // codeword 0
  output logic         syn_shift,   // codeword spans 65 words
  output logic         syn_short,   // shortened codeword
  output logic [1:0]   syn_slot     // codeword index mod 3
);

  // FIELD TABLES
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

  // CODEWORD TRACKING
  logic [7:0] remaining;   // bytes of the codeword from lane 0 of this word
  logic [7:0] index;
  logic [1:0] slot;
  logic       ends_due;    // remaining is at most 4
  logic       split_due;   // remaining is below 4
  logic [7:0] next_remaining;
  logic [7:0] word_remaining;
  logic [7:0] word_index;
  logic [1:0] word_slot;
  logic       word_ends;
  logic [7:0] next_index;
  logic [7:0] next_length;
  logic [1:0] next_slot;

  assign word_remaining = in_sof ? 8'd255 : remaining;
  assign word_index     = in_sof ? 8'd0 : index;
  assign word_slot      = in_sof ? 2'd0 : slot;
  assign word_ends      = !in_sof && ends_due;
  assign next_index     = word_index + 8'd1;
  assign next_length    = (next_index == 8'd152) ? 8'd120 : 8'd255;
  assign next_slot      = (word_slot == 2'd2) ? 2'd0 : word_slot + 2'd1;

  assign next_remaining = word_ends ? next_length - 8'd4 + word_remaining : word_remaining - 8'd4;

  // The end and split flags are kept a word ahead, because they enable every syndrome register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 8'd0;
      index     <= 8'd0;
      slot      <= 2'd0;
      ends_due  <= 1'b1;
      split_due <= 1'b1;
    end else if (in_valid) begin
      remaining <= next_remaining;
      ends_due  <= next_remaining <= 8'd4;
      split_due <= next_remaining < 8'd4;
      if (word_ends) begin
        index <= next_index;
        slot  <= next_slot;
      end else begin
        index <= word_index;
        slot  <= word_slot;
      end
    end
  end

  // HORNER STEP
  // Lanes from the split onwards belong to the next codeword, so their sum is a suffix of the lane terms.
  logic [1:0] split_lane;
  logic       split;
  logic [7:0] accumulator [16];
  logic [7:0] finished [16];
  logic [7:0] started [16];

  assign split      = !in_sof && split_due;
  assign split_lane = remaining[1:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] suffix [4];
      suffix[3] = in_data[7:0];
      for (int lane = 2; lane >= 0; lane--) begin
        suffix[lane] = suffix[lane + 1] ^ gf_mul(in_data[31-8*lane -: 8], alpha((3 - lane) * i));
      end
      started[i]  = split ? suffix[split_lane] : 8'd0;
      finished[i] = suffix[0] ^ started[i] ^ (in_sof ? 8'd0 : gf_mul(accumulator[i], alpha(4 * i)));
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 16; i++) begin
        accumulator[i] <= word_ends ? started[i] : finished[i];
      end
    end
  end

  // QUEUED SET
  // The gate is the only load strobe of the queued set.
  logic codeword_done;
  logic set_clock;

  assign codeword_done = in_valid && word_ends;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (codeword_done),
    .test_enable (scan_en),
    .gclk        (set_clock)
  );

  always_ff @(posedge set_clock) begin
    for (int i = 0; i < 16; i++) begin
      syn_data[8*i +: 8] <= finished[i];
    end
    syn_first <= word_index == 8'd0;
    syn_shift <= (word_index[1:0] == 2'd1) || (word_index[1:0] == 2'd2);
    syn_short <= word_index == 8'd152;
    syn_slot  <= word_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_ready <= 1'b0;
    end else if (flush) begin
      syn_ready <= 1'b0;
    end else if (codeword_done) begin
      syn_ready <= 1'b1;
    end else if (syn_take) begin
      syn_ready <= 1'b0;
    end
  end

endmodule
