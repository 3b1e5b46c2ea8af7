// Read select of one group of sixteen output queue entries.
module gem_queue_read #(
  parameter int WIDTH = 34
) (
  input  logic [15:0][WIDTH-1:0] entry,
  input  logic [15:0]            read_select,    // one-hot, or zero when the head lies in another group
  output logic [WIDTH-1:0]       read_word
);

  always_comb begin
    read_word = '0;
    for (int c = 0; c < 16; c++) begin
      read_word = read_word | (entry[c] & {WIDTH{read_select[c]}});
    end
  end

endmodule
