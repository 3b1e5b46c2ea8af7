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
  logic        words_one;              // words_left decodes, kept beside the count
  logic        words_many;             // more than 16
  logic [1:0]  tail_count;
  logic [11:0] current_port;

  // read pipeline
  logic        read1_valid;
  logic [2:0]  read1_bank;
  logic        read1_last;
  logic [3:1]  read1_keep;
  logic [11:0] read1_port;
  logic        read2_valid;
  logic [2:0]  read2_bank;
  logic        read2_last;
  logic [3:1]  read2_keep;
  logic [11:0] read2_port;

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
  logic        last_beat;
  logic [2:0]  beat_bank;
  logic [3:1]  beat_keep;                // lane 0 always holds a byte
  logic [31:0] arrival_data;
  logic        pop;
  logic [2:0]  fill_next;
  logic [11:0] frame_words;

  // CLOCK GATE
  assign active = frame_valid | current_valid | read1_valid | read2_valid | gem_tvalid | ev_frame_out;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ISSUE
  // Every beat is read from the pool. Page p, word w lies in bank 2 (p / 64) + (w mod 2).
  assign issue      = current_valid & ~in_flight[2];
  assign last_beat  = words_one;
  assign frame_take = frame_valid & (~current_valid | (issue & last_beat));
  assign beat_bank  = {current_page[7:6], current_word[0]};

  always_comb begin
    beat_keep = 3'b111;
    if (last_beat && tail_count != 2'd0) begin
      beat_keep = {1'b0, tail_count == 2'd3, tail_count[1]};
    end
  end

  always_comb begin
    pool_read = 6'd0;
    pool_read[beat_bank] = issue;
  end

  assign pool_address  = {current_page[5:0], current_word[3:1]};
  assign page_release  = issue & (current_word == 4'd15 || words_one);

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

  assign frame_words = frame_length[13:2] + {11'd0, frame_length[1:0] != 2'd0};

  always_ff @(posedge gclk) begin
    if (frame_take) begin
      current_page <= frame_head;
      current_word <= 4'd0;
      words_left   <= frame_words;
      words_one    <= frame_words == 12'd1;
      words_many   <= frame_words > 12'd16;
      tail_count   <= frame_length[1:0];
      current_port <= frame_port;
    end else if (issue) begin
      current_word <= current_word + 4'd1;
      words_left   <= words_left - 12'd1;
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
    read1_bank <= beat_bank;
    read1_last <= last_beat;
    read1_keep <= beat_keep;
    read1_port <= current_port;
    read2_bank <= read1_bank;
    read2_last <= read1_last;
    read2_keep <= read1_keep;
    read2_port <= read1_port;
  end

  assign arrival_data = pool_data[read2_bank*32 +: 32];

  // BEAT BUFFER
  assign pop       = gem_tvalid & gem_tready;
  assign fill_next = buffer_fill + {2'd0, read2_valid} - {2'd0, pop};

  always_ff @(posedge gclk) begin
    if (read2_valid) begin
      buffer_data[write_slot] <= arrival_data;
      buffer_keep[write_slot] <= read2_keep;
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
