// Eight-message PLOAM FIFO in flops.
module ploam_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [95:0] push_msg,
  input  logic        pop,
  output logic [95:0] head_msg,
  output logic [3:0]  count,
  output logic        empty,
  output logic        ev_overflow
);

  localparam logic [3:0] DEPTH = 4'd8;

  logic [7:0][95:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             full;
  logic             write;
  logic             read;

  // A push into a full FIFO is dropped even when a pop frees a slot in the same cycle.
  assign full  = count == DEPTH;
  assign empty = count == '0;
  assign write = push && !full;
  assign read  = pop && !empty;

  // STORAGE
  // One clock gate per entry, opened only by a write to that entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clock;
    logic [95:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_msg;
    end

    assign entries[entry] = stored;
  end

  assign head_msg = entries[read_pointer];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ev_overflow   <= 1'b0;
    end else begin
      ev_overflow <= push && full;
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, read};
    end
  end

endmodule
