// Output controller that reads complete frames from the pool onto the GEM AXI4-Stream.
module gem_stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FRAME QUEUE
  input  logic         frame_valid,
  input  logic [11:0]  frame_port,
  input  logic [7:0]   frame_head,
  input  logic [13:0]  frame_length,
  input  logic [23:0]  frame_tail,
  output logic         frame_take,

  // PAGES
  output logic [7:0]   link_page,
  output logic         link_request,
  input  logic [7:0]   link_next,
  output logic         page_release,

  // POOL READ
  output logic [5:0]   pool_read,
  output logic [8:0]   pool_address,
  input  logic [191:0] pool_data,

  // GEM STREAM
  output logic         gem_tvalid,
  input  logic         gem_tready,
  output logic [31:0]  gem_tdata,
  output logic [3:0]   gem_tkeep,
  output logic         gem_tlast,
  output logic [11:0]  gem_tuser,
  output logic         ev_frame_out
);

  // Four beats cover the read loop from issue to the stream handshake, so a beat can be issued every cycle.
  localparam int DEPTH = 4;

  logic gclk;
  logic active;

  // current frame
  logic        current_valid;
  logic [7:0]  current_page;
  logic [7:0]  next_page;
  logic        next_ready;
  logic        link_pending;
  logic [3:0]  current_word;
  logic [11:0] words_left;
  logic        words_zero;             // words_left decodes, kept beside the count
  logic        words_one;
  logic        words_many;             // more than 16
  logic [1:0]  tail_count;
  logic [23:0] tail_bytes;
  logic [11:0] current_port;

  // read pipeline
  logic        read1_valid;
  logic        read1_pool;
  logic [2:0]  read1_bank;
  logic        read1_last;
  logic [2:1]  read1_keep;
  logic [11:0] read1_port;
  logic [23:0] read1_tail;
  logic        read2_valid;
  logic        read2_pool;
  logic [2:0]  read2_bank;
  logic        read2_last;
  logic [2:1]  read2_keep;
  logic [11:0] read2_port;
  logic [23:0] read2_tail;

  // beat buffer
  logic [DEPTH-1:0][31:0] buffer_data;
  logic [DEPTH-1:0][3:1]  buffer_keep;
  logic [DEPTH-1:0]       buffer_last;
  logic [DEPTH-1:0][11:0] buffer_user;
  logic [1:0]             write_slot;
  logic [1:0]             read_slot;
  logic [2:0]             buffer_fill;
  logic [2:0]             in_flight;

  logic        issue;
  logic        more_pages;
  logic        pool_beat;
  logic        last_beat;
  logic [2:1]  beat_keep;                // lanes 1 and 2; lane 0 always holds a byte and lane 3 one on a pool beat
  logic [31:0] arrival_data;
  logic        pop;
  logic [2:0]  fill_next;
  logic [23:0] tail_mask;

  // CLOCK GATE
  assign active = frame_valid | current_valid | read1_valid | read2_valid | gem_tvalid | ev_frame_out;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ISSUE
  assign issue      = current_valid & ~in_flight[2];
  assign pool_beat  = ~words_zero;
  assign last_beat  = pool_beat ? (words_one && tail_count == 2'd0) : 1'b1;
  assign frame_take = frame_valid & (~current_valid | (issue & last_beat));

  always_comb begin
    beat_keep = 2'b11;
    if (!pool_beat) begin
      beat_keep = {tail_count == 2'd3, tail_count[1]};
    end
  end

  always_comb begin
    pool_read = 6'd0;
    pool_read[current_page[7:5]] = issue & pool_beat;
  end

  assign pool_address  = {current_page[4:0], current_word};
  assign page_release  = issue & pool_beat & (current_word == 4'd15 || words_one);

  // NEXT PAGE
  // The link is fetched at the start of a page that has a successor, long before its word 15 is issued.
  assign more_pages    = words_many;
  assign link_page     = current_page;
  assign link_request  = current_valid & ~next_ready & ~link_pending & more_pages;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
      next_ready   <= 1'b0;
    end else begin
      link_pending <= link_request;
      if (frame_take || page_release) begin
        next_ready <= 1'b0;
      end else if (link_pending) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (link_pending) begin
      next_page <= link_next;
    end
  end

  always_comb begin
    tail_mask = 24'h0000ff;
    if (frame_length[1:0] == 2'd2) begin
      tail_mask = 24'h00ffff;
    end
    if (frame_length[1:0] == 2'd3) begin
      tail_mask = 24'hffffff;
    end
  end

  // CURRENT FRAME
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (frame_take) begin
      current_valid <= 1'b1;
    end else if (issue && last_beat) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (frame_take) begin
      current_page <= frame_head;
      current_word <= 4'd0;
      words_left   <= frame_length[13:2];
      words_zero   <= frame_length[13:2] == 12'd0;
      words_one    <= frame_length[13:2] == 12'd1;
      words_many   <= frame_length[13:2] > 12'd16;
      tail_count   <= frame_length[1:0];
      tail_bytes   <= frame_tail & tail_mask;
      current_port <= frame_port;
    end else if (issue && pool_beat) begin
      current_word <= current_word + 4'd1;
      words_left   <= words_left - 12'd1;
      words_zero   <= words_one;
      words_one    <= words_left == 12'd2;
      words_many   <= words_left > 12'd17;
      if (current_word == 4'd15) begin
        current_page <= next_page;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= issue;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge gclk) begin
    read1_pool <= pool_beat;
    read1_bank <= current_page[7:5];
    read1_last <= last_beat;
    read1_keep <= beat_keep;
    read1_port <= current_port;
    read1_tail <= tail_bytes;
    read2_pool <= read1_pool;
    read2_bank <= read1_bank;
    read2_last <= read1_last;
    read2_keep <= read1_keep;
    read2_port <= read1_port;
    read2_tail <= read1_tail;
  end

  assign arrival_data = read2_pool ? pool_data[read2_bank*32 +: 32] : {8'd0, read2_tail};

  // BEAT BUFFER
  assign pop       = gem_tvalid & gem_tready;
  assign fill_next = buffer_fill + {2'd0, read2_valid} - {2'd0, pop};

  always_ff @(posedge gclk) begin
    if (read2_valid) begin
      buffer_data[write_slot] <= arrival_data;
      buffer_keep[write_slot] <= {read2_pool, read2_keep};
      buffer_user[write_slot] <= read2_port;
    end
  end

  // gem_tlast is a control output, so its buffer bits start known after reset
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_last <= '0;
    end else if (read2_valid) begin
      buffer_last[write_slot] <= read2_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= 2'd0;
      read_slot    <= 2'd0;
      buffer_fill  <= 3'd0;
      in_flight    <= 3'd0;
      gem_tvalid   <= 1'b0;
      ev_frame_out <= 1'b0;
    end else begin
      write_slot   <= write_slot + {1'b0, read2_valid};
      read_slot    <= read_slot + {1'b0, pop};
      buffer_fill  <= fill_next;
      in_flight    <= in_flight + {2'd0, issue} - {2'd0, pop};
      gem_tvalid   <= fill_next != 3'd0;
      ev_frame_out <= pop & gem_tlast;
    end
  end

  // STREAM
  assign gem_tdata = buffer_data[read_slot];
  assign gem_tkeep = {buffer_keep[read_slot], 1'b1};
  assign gem_tlast = buffer_last[read_slot];
  assign gem_tuser = buffer_user[read_slot];

endmodule
