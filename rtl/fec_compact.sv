// Parity byte removal and packing of the kept bytes into full words.
module fec_compact (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,     // lane 0 in bit 0, kept lanes are contiguous
  input  logic        in_sof,
  input  logic        in_fec,
  output logic        fc_valid,
  output logic [31:0] fc_data,
  output logic [13:0] fc_word,
  output logic        fc_sof,
  output logic        fc_last,
  output logic        fc_lost
);

  // KEPT BYTES
  logic [7:0]  lane_byte [4];
  logic [1:0]  first_lane;
  logic [2:0]  kept;
  logic [7:0]  packed_byte [4];
  logic [2:0][7:0] held;
  logic [1:0]  held_count;
  logic [1:0]  base;
  logic [7:0]  joined [7];
  logic [2:0]  total;
  logic [13:0] data_word;
  logic [13:0] word_index;

  always_comb begin
    first_lane = 2'd0;
    kept       = 3'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      lane_byte[lane] = in_data[31-8*lane -: 8];
      if (in_keep[lane]) begin
        first_lane = 2'(lane);
        kept       = kept + 3'd1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      packed_byte[k] = lane_byte[first_lane + 2'(k)];
    end
  end

  assign base       = in_sof ? 2'd0 : held_count;
  assign total      = {1'b0, base} + kept;
  assign word_index = in_sof ? 14'd0 : data_word;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      joined[k] = 8'd0;
      if (k < 3 && 3'(k) < {1'b0, base}) begin
        joined[k] = held[k % 3];
      end else if (3'(k) - {1'b0, base} < 3'd4) begin
        joined[k] = packed_byte[2'(3'(k) - {1'b0, base})];
      end
    end
  end

  // PACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      data_word  <= 14'd0;
      fc_valid   <= 1'b0;
      fc_sof     <= 1'b0;
      fc_last    <= 1'b0;
      fc_lost    <= 1'b0;
    end else begin
      fc_lost  <= flush;
      fc_valid <= in_valid && !flush && total >= 3'd4;
      fc_sof   <= in_valid && in_sof;
      fc_last  <= in_valid && total >= 3'd4 && word_index == (in_fec ? 14'd9107 : 14'd9719);
      if (flush) begin
        held_count <= 2'd0;
      end else if (in_valid) begin
        held_count <= 2'(total);
        if (total >= 3'd4) begin
          data_word <= word_index + 14'd1;
        end else begin
          data_word <= word_index;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (total >= 3'd4) begin
        fc_data <= {joined[0], joined[1], joined[2], joined[3]};
        fc_word <= word_index;
        held[0] <= joined[4];
        held[1] <= joined[5];
        held[2] <= joined[6];
      end else begin
        held[0] <= joined[0];
        held[1] <= joined[1];
        held[2] <= joined[2];
      end
    end
  end

endmodule
