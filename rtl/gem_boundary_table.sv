// Boundary bit of every Port-ID, kept in groups of 32 enable flops on the core clock and written by
// read-modify-write.
module gem_boundary_table (
  input  logic        clk,
  input  logic        rst_n,

  // READ
  input  logic [11:0] read_port,
  input  logic [11:0] select_port,       // read_port of the cycle before
  output logic        read_bit,          // bit of the Port-ID read two cycles before

  // WRITE
  input  logic        write,
  input  logic [11:0] write_port,
  input  logic        write_bit,
  input  logic        clear
);

  logic [31:0]             first_group;  // group word of the Port-ID read in the cycle before
  logic [31:0]             read_group;   // group word of the Port-ID read two cycles before
  logic [31:0]             group_read;
  logic [31:0]             first_next;
  logic [31:0]             group_next;
  logic [31:0]             write_word;
  logic [31:0]             write_column;
  logic                    clear_all;
  logic                    first_same;
  logic                    second_same;

  // RESET CLEAR
  // The core reset clears every group through D with every group loading. The load comes from a flop of its
  // own, low until the first clock after reset, so that the table's 4,096 enables lie on paths from this
  // flop and not behind the reset tree.
  logic reset_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  // WRITE
  // A write goes to the Port-ID read two cycles before and merges its bit into the group word read then,
  // so write_port must be that Port-ID.
  assign clear_all = clear | ~reset_done;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      write_column[c] = write && write_port[4:0] == 5'(c);
      write_word[c]   = ~clear_all & (write_column[c] ? write_bit : read_group[c]);
    end
  end

  // BANKS
  // Eight banks of 16 groups, each with its own part of the group select, so that the select's wiring stays
  // within a bank and only the bank words and the write word cross the table.
  wire [7:0][31:0] bank_words;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    gem_boundary_bank u_bank (
      .clk        (clk),
      .read_group (read_port[8:5]),
      .read_word  (bank_words[b]),
      .load_all   (clear_all),
      .load       (write && write_port[11:9] == 3'(b)),
      .load_group (write_port[8:5]),
      .write_word (write_word)
    );
  end

  // BANK SELECT
  // The group select has the first cycle to itself. A write or clear of the same group in that cycle lands in
  // the flops too late for it and passes to the held word directly.
  always_comb begin
    group_read = '0;
    for (int b = 0; b < 8; b++) begin
      if (read_port[11:9] == 3'(b)) begin
        group_read = group_read | bank_words[b];
      end
    end
  end

  assign first_same = write_port[11:5] == read_port[11:5];
  assign first_next = (clear_all || (write && first_same)) ? write_word : group_read;

  always_ff @(posedge clk) begin
    first_group <= first_next;
  end

  // BIT SELECT
  // A write or clear of the same group in the second cycle passes in the same way, which covers a fragment
  // start of the same group in the cycle before.
  assign second_same = write_port[11:5] == select_port[11:5];
  assign group_next  = (clear_all || (write && second_same)) ? write_word : first_group;

  always_ff @(posedge clk) begin
    read_group <= group_next;
    read_bit   <= group_next[select_port[4:0]];
  end

endmodule
