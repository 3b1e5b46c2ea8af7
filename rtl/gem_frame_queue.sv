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
  logic [GROUPS-1:0][WIDTH-1:0] group_word;
  logic [WIDTH-1:0]             push_word;
  logic                         pending;          // a push on its way into the entries
  logic [WIDTH-1:0]             pending_word;
  logic [3:0]                   pending_group;
  logic [3:0]                   pending_column;
  logic [3:0]                   write_group;
  logic [3:0]                   write_column;
  logic [3:0]                   read_group;
  logic [3:0]                   read_column;
  logic [7:0]                   stored;           // frames in the entries, the pending one included
  logic [GROUPS-1:0]            group_load;
  logic [15:0]                  column_load;
  logic [ENTRIES-1:0]           read_select;      // one-hot copy of the read pointer
  logic [WIDTH-1:0]             read_word;
  logic                         head_valid;
  logic [WIDTH-1:0]             head_word;
  logic                         head_load;
  logic                         head_direct;      // the push goes straight to the head
  logic                         head_from_store;
  logic                         store_push;

  assign push_word = {push_port, push_head, push_length};

  // HEAD
  // The frame at the head of the queue is held in registers, so the output controller reads no entry select.
  // A push into an empty queue goes straight there and is valid in the next cycle.
  assign head_load       = ~head_valid | frame_take;
  assign head_from_store = head_load & (stored != 8'd0);
  assign head_direct     = head_load & (stored == 8'd0) & push;
  assign store_push      = push & ~head_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= (stored != 8'd0) | push;
    end
  end

  // The head loads on head_load alone, so that the late frame_take does not reach it through the rotation enable
  // of the one-hot read pointer, whose net spans the queue. A load with nothing to take leaves the head invalid.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= stored != 8'd0 ? read_word : push_word;
    end
  end

  assign frame_valid = head_valid;
  assign {frame_port, frame_head, frame_length} = head_word;
  assign fill = stored + {7'd0, head_valid};

  // WRITE
  // A push is registered and written into its entry a cycle later, so that the entries' data and clock
  // enables start from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= store_push;
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      pending_word   <= push_word;
      pending_group  <= write_group;
      pending_column <= write_column;
    end
  end

  // STORAGE
  // Each entry has a clock gate of its own, opened by the write into it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_load[g] = pending && pending_group == 4'(g);
    end
    for (int c = 0; c < 16; c++) begin
      column_load[c] = pending_column == 4'(c);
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
        word <= pending_word;
      end

      assign entry[g][c] = word;
    end
  end

  // READ
  // The entry is picked by a one-hot pointer kept beside the binary one, so that each select bit reaches only
  // its own entry's word. Each group's select is a module of its own, so that synthesis keeps it within the group
  // and the entries can be placed as a register file (flow/queue_array.tcl). The entries themselves stay in this
  // module: behind a port of another, Verilator let them take the next pending word in the cycle it was loaded.
  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    gem_queue_read #(
      .WIDTH (WIDTH)
    ) u_read (
      .entry       (entry[g]),
      .read_select (read_select[16 * g +: 16]),
      .read_word   (group_word[g])
    );
  end

  // The entry that moves to the head may still be the pending write.
  always_comb begin
    read_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_word = read_word | group_word[g];
    end
    if (pending && pending_group == read_group && pending_column == read_column) begin
      read_word = pending_word;
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group  <= 4'd0;
      write_column <= 4'd0;
      read_group   <= 4'd0;
      read_column  <= 4'd0;
      read_select  <= ENTRIES'(1);
      stored       <= 8'd0;
    end else begin
      if (store_push) begin
        write_column <= write_column + 4'd1;
        if (write_column == 4'd15) begin
          write_group <= write_group == 4'(GROUPS - 1) ? 4'd0 : write_group + 4'd1;
        end
      end
      if (head_from_store) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
        read_column <= read_column + 4'd1;
        if (read_column == 4'd15) begin
          read_group <= read_group == 4'(GROUPS - 1) ? 4'd0 : read_group + 4'd1;
        end
      end
      stored <= stored + {7'd0, store_push} - {7'd0, head_from_store};
    end
  end

endmodule
