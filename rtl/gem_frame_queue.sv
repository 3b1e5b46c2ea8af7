// Output queue of completed frames, one entry for each page of the pool.
module gem_frame_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PUSH
  input  logic        push,
  input  logic [11:0] push_port,
  input  logic [7:0]  push_head,
  input  logic [13:0] push_length,

  // HEAD
  output logic        frame_valid,
  output logic [11:0] frame_port,
  output logic [7:0]  frame_head,
  output logic [13:0] frame_length,
  input  logic        frame_take,

  output logic [7:0]  fill
);

  // Every queued frame holds at least one page of its own until it is taken, so the queue never holds more
  // than the pool's 192 pages and needs no full flag.
  localparam int ENTRIES = 192;
  localparam int GROUPS  = ENTRIES / 16;
  localparam int WIDTH   = 34;

  wire  [GROUPS-1:0][15:0][WIDTH-1:0] entry;
  logic [3:0]              write_group;
  logic [3:0]              write_column;
  logic [3:0]              read_group;
  logic [3:0]              read_column;
  logic [WIDTH-1:0]        write_data;
  logic [GROUPS-1:0]       group_load;
  logic [15:0]             column_load;
  logic [GROUPS-1:0][WIDTH-1:0] group_word;
  logic [WIDTH-1:0]        head_word;
  logic [7:0]              fill_next;

  assign write_data = {push_port, push_head, push_length};

  // STORAGE
  // Each entry has a clock gate of its own, opened by the push that writes it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g] = push && write_group == 4'(g);
    end
    for (int c = 0; c < 16; c++) begin
      column_load[c] = write_column == 4'(c);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar c = 0; c < 16; c++) begin : g_entry
      logic             entry_clock;
      logic [WIDTH-1:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load[g] & column_load[c]),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= write_data;
      end

      assign entry[g][c] = word;
    end
  end

  // HEAD READ
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = entry[g][read_column];
    end
    head_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (read_group == 4'(g)) begin
        head_word = head_word | group_word[g];
      end
    end
  end

  assign {frame_port, frame_head, frame_length} = head_word;

  // POINTERS
  assign fill_next = fill + {7'd0, push} - {7'd0, frame_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group  <= 4'd0;
      write_column <= 4'd0;
      read_group   <= 4'd0;
      read_column  <= 4'd0;
      fill         <= 8'd0;
      frame_valid  <= 1'b0;
    end else begin
      if (push) begin
        write_column <= write_column + 4'd1;
        if (write_column == 4'd15) begin
          write_group <= write_group == 4'(GROUPS - 1) ? 4'd0 : write_group + 4'd1;
        end
      end
      if (frame_take) begin
        read_column <= read_column + 4'd1;
        if (read_column == 4'd15) begin
          read_group <= read_group == 4'(GROUPS - 1) ? 4'd0 : read_group + 4'd1;
        end
      end
      fill        <= fill_next;
      frame_valid <= fill_next != 8'd0;
    end
  end

endmodule
