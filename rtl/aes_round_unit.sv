// AES-128 block cipher making one block in ten cycles, state and key schedule held in a composite field.
module aes_round_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  load,           // copies of one strobe, copy c selecting bits 8c+7:8c
  input  logic [127:0] load_state,     // text XOR key, field basis
  input  logic [127:0] load_key,       // field basis
  input  logic [31:0]  load_word,      // substitute_word of load_key[31:0]
  output logic         ready,
  output logic [127:0] block           // field basis
);

  import aes_field_pkg::*;

  // FIELD
  // MIX2 (x2) and MIX3 (x3) fold MixColumns into the S-box output map MIX1 of the package.
  localparam logic [63:0] MIX2 = 64'h5976f0280d44a283;
  localparam logic [63:0] MIX3 = 64'hd1f22213058c1a0e;

  // Round constants 0x36 down to 0x01 in the field basis, byte r for round r + 1.
  localparam logic [79:0] FIELD_CONSTANTS = 80'haf38d64d994726295801;

  logic         gated_clk;
  logic [10:1]  stage;               // bit r while round r finishes
  logic         busy;
  logic [7:0]   round_constant;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] state_in;
  logic [127:0] next_inverted;
  logic [127:0] key_in;
  logic [127:0] key_prefix;
  logic [31:0]  key_word;
  logic [31:0]  key_substituted;
  logic [31:0]  round_substituted;
  logic [127:0] next_key;
  logic [127:0] inverted;
  logic [127:0] mixed;
  logic [127:0] finished;

  // CLOCK GATE
  assign busy = |stage[9:1];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load[0] | busy),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // ROUND COUNT
  // One-hot, so the round constant comes straight from flops.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 10'd0;
    end else if (load[0]) begin
      stage <= 10'd1;
    end else if (busy) begin
      stage <= {stage[9:1], 1'b0};
    end
  end

  assign ready = stage[10];
  for (genvar copy = 0; copy < 16; copy++) begin : g_load
    assign key_in[8 * copy +: 8] = load[copy] ? load_key[8 * copy +: 8] : round_key[8 * copy +: 8];
    assign state_in[8 * copy +: 8] = load[copy] ? load_state[8 * copy +: 8] : state[8 * copy +: 8];
  end

  // KEY SCHEDULE
  always_comb begin
    round_constant = load[0] ? FIELD_CONSTANTS[7:0] : 8'h00;
    for (int index = 1; index < 10; index++) begin
      if (stage[index]) begin
        round_constant = round_constant | FIELD_CONSTANTS[8 * index +: 8];
      end
    end
  end

  // The first round's SubWord comes in with the key, so the S-boxes see only the round key register.
  assign round_substituted = substitute_word(round_key[31:0]);

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_key_word
    assign key_substituted[8 * byte_index +: 8] = load[byte_index] ? load_word[8 * byte_index +: 8] : round_substituted[8 * byte_index +: 8];
  end

  assign key_word = key_substituted ^ {round_constant, 24'h000000};

  assign key_prefix[127:96] = key_in[127:96];
  assign key_prefix[95:64] = key_in[127:96] ^ key_in[95:64];
  assign key_prefix[63:32] = key_in[127:96] ^ key_in[95:64] ^ key_in[63:32];
  assign key_prefix[31:0] = key_in[127:96] ^ key_in[95:64] ^ key_in[63:32] ^ key_in[31:0];
  assign next_key = key_prefix ^ {4{key_word}};

  // ROUND
  // The register holds the S-box inverses of the round input, so the load select meets the state
  // after the mix, where the data is late anyway, and the last round is formed on the output.
  // Byte r + 4c is row r of column c, byte 0 in bits 127:120.
  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_mix
    localparam int ROW = byte_index % 4;
    localparam int COLUMN = byte_index / 4;
    logic [7:0] row0;
    logic [7:0] row1;
    logic [7:0] row2;
    logic [7:0] row3;
    assign row0 = inverted[127 - 8 * (ROW + 4 * ((COLUMN + ROW) % 4)) -: 8];
    assign row1 = inverted[127 - 8 * ((ROW + 1) % 4 + 4 * ((COLUMN + ROW + 1) % 4)) -: 8];
    assign row2 = inverted[127 - 8 * ((ROW + 2) % 4 + 4 * ((COLUMN + ROW + 2) % 4)) -: 8];
    assign row3 = inverted[127 - 8 * ((ROW + 3) % 4 + 4 * ((COLUMN + ROW + 3) % 4)) -: 8];
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign mixed[127 - 8 * byte_index - 7 + bit_index] = ^({row0, row1, row2, row3} & {MIX2[8 * bit_index +: 8], MIX3[8 * bit_index +: 8], MIX1[8 * bit_index +: 8], MIX1[8 * bit_index +: 8]});
      assign finished[127 - 8 * byte_index - 7 + bit_index] = ^(row0 & MIX1[8 * bit_index +: 8]);
    end
  end

  // The loaded state carries the initial AddRoundKey, and its S-boxes run in the load cycle.
  assign state = mixed ^ round_key ^ {16{AFFINE}};

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_inverse
    assign next_inverted[8 * byte_index +: 8] = invert(state_in[8 * byte_index +: 8]);
  end

  // STATE AND ROUND KEY
  always_ff @(posedge gated_clk) begin
    inverted <= next_inverted;
    round_key <= next_key;
  end

  assign block = finished ^ round_key ^ {16{AFFINE}};

endmodule
