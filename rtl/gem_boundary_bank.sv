// Sixteen groups of 32 boundary bits, as enable flops on the core clock, with their part of the group select.
module gem_boundary_bank (
  input  logic        clk,
  input  logic [3:0]  read_group,
  output logic [31:0] read_word,         // word of read_group
  input  logic        load_all,
  input  logic        load,
  input  logic [3:0]  load_group,
  input  logic [31:0] write_word
);

  wire [15:0][31:0] group_bits;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [31:0] bits;

    always_ff @(posedge clk) begin
      if (load_all || (load && load_group == 4'(g))) begin
        bits <= write_word;
      end
    end

    assign group_bits[g] = bits;
  end

  always_comb begin
    read_word = '0;
    for (int g = 0; g < 16; g++) begin
      if (read_group == 4'(g)) begin
        read_word = read_word | group_bits[g];
      end
    end
  end

endmodule
