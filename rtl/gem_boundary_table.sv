// Boundary bit of every Port-ID, kept in gated groups of 32 flops and written by read-modify-write.
module gem_boundary_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READ
  input  logic        read,
  input  logic [11:0] read_port,
  output logic        read_bit,          // bit of the Port-ID read in the cycle before

  // WRITE
  input  logic        write,
  input  logic [11:0] write_port,
  input  logic        write_bit,
  input  logic        clear
);

  localparam int GROUPS = 128;

  wire  [GROUPS-1:0][31:0] group_bits;
  logic [31:0]             read_group;   // group word of the Port-ID read in the cycle before
  logic [31:0]             group_read;
  logic [31:0]             group_next;
  logic [31:0]             write_word;
  logic [31:0]             write_column;
  logic [GROUPS-1:0]       group_load;
  logic                    clear_all;
  logic                    same_group;

  // WRITE
  // A write goes to the Port-ID of the previous cycle's read and merges its bit into the group word read then,
  // so write_port must be that read_port. The core reset clears every group through D with every gate open.
  assign clear_all = clear | ~rst_n;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      write_column[c] = write && write_port[4:0] == 5'(c);
      write_word[c]   = ~clear_all & (write_column[c] ? write_bit : read_group[c]);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g] = clear_all || (write && write_port[11:5] == 7'(g));
    end
  end

  // GROUPS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clock;
    logic [31:0] bits;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    always_ff @(posedge group_clock) begin
      bits <= write_word;
    end

    assign group_bits[g] = bits;
  end

  // READ
  // The 4,096:1 select has this cycle to itself. A write or clear of the same group in this cycle passes to the
  // read directly, which covers back-to-back fragments of one Port-ID.
  assign group_read = group_bits[read_port[11:5]];
  assign same_group = write_port[11:5] == read_port[11:5];
  assign group_next = (clear_all || (write && same_group)) ? write_word : group_read;

  // A clear also empties the held group word, so that no write after it can restore an old bit.
  always_ff @(posedge clk) begin
    if (read || clear_all) begin
      read_group <= group_next;
      read_bit   <= group_next[read_port[4:0]];
    end
  end

endmodule
