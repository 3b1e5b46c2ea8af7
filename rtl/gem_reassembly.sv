// GEM fragment reassembly into the page pool, with frame contexts and discard marks.
module gem_reassembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // KEYSTREAM STREAM
  input  logic        ks_valid,
  input  logic [31:0] ks_data,
  input  logic [1:0]  ks_lane,
  input  logic [2:0]  ks_count,
  input  logic        ks_start,
  input  logic        ks_end,
  input  logic        ks_eof,
  input  logic [11:0] ks_port,
  input  logic        ks_error,
  input  logic        ks_lost,

  // GEM STREAM
  output logic        gem_tvalid,
  input  logic        gem_tready,
  output logic [31:0] gem_tdata,
  output logic [3:0]  gem_tkeep,
  output logic        gem_tlast,
  output logic [11:0] gem_tuser,

  // EVENTS
  output logic        ev_frame_out,
  output logic        ev_drop_pool,
  output logic        ev_drop_context,
  output logic [4:0]  ev_drop_lost
);

  localparam int REASM_CONTEXTS = 16;
  localparam int DISCARD_MARKS  = 16;
  localparam int BANKS          = 6;

  // CONTEXTS
  wire  [REASM_CONTEXTS-1:0][11:0] context_port;
  wire  [REASM_CONTEXTS-1:0][7:0]  context_head;
  wire  [REASM_CONTEXTS-1:0][7:0]  context_tail;
  wire  [REASM_CONTEXTS-1:0][13:0] context_length;   // bytes, the low two bits count the held bytes
  wire  [REASM_CONTEXTS-1:0][23:0] context_held;     // bytes not yet written, first in 7:0
  logic [REASM_CONTEXTS-1:0]       context_open;
  logic [REASM_CONTEXTS-1:0]       context_done;
  logic [REASM_CONTEXTS-1:0]       context_pages;    // dropped chain still to release
  logic [REASM_CONTEXTS-1:0]       context_mark;     // holds the discard mark of its Port-ID
  logic [REASM_CONTEXTS-1:0]       context_busy;

  // MARKS
  logic [DISCARD_MARKS-1:0][11:0] mark_port;
  logic [DISCARD_MARKS-1:0]       mark_valid;

  // WORD STAGE
  logic                      word_valid;
  logic                      word_lost;
  logic [31:0]               word_data;
  logic [1:0]                word_lane;
  logic [2:0]                word_count;
  logic                      word_start;
  logic                      word_end;
  logic                      word_eof;
  logic [11:0]               word_port;
  logic                      word_error;
  logic [REASM_CONTEXTS-1:0] hit_open;
  logic [REASM_CONTEXTS-1:0] word_source;       // context whose fields the word extends
  logic [REASM_CONTEXTS-1:0] hit_held_mark;
  logic [DISCARD_MARKS-1:0]  hit_mark;

  // FRAGMENT IN PROGRESS
  logic                      fragment_active;
  logic [REASM_CONTEXTS-1:0] fragment_context;
  logic [REASM_CONTEXTS-1:0] fragment_context_next;
  logic                      fragment_eof;

  // OUTPUT QUEUE
  logic [REASM_CONTEXTS-1:0][3:0] queue_entry;
  logic [3:0]                     queue_write;
  logic [3:0]                     queue_read;
  logic [4:0]                     queue_fill;
  logic [4:0]                     queue_fill_next;

  // RELEASE OF DROPPED CHAINS
  logic [REASM_CONTEXTS-1:0] chain_pick;
  logic       chain_valid;
  logic [7:0] link_address;
  logic       walk_ready;
  logic [7:0] chain_page;
  logic [7:0] chain_count;

  // LINK WRITE
  logic        link_write;
  logic [7:0]  link_from;
  logic [7:0]  link_to;

  // POOL WRITE
  logic        pool_write;
  logic [7:0]  pool_write_page;
  logic [3:0]  pool_write_word;
  logic [31:0] pool_write_data;

  // EVENT STAGE
  logic [REASM_CONTEXTS-1:0] lost_frames;
  logic                      error_frame;

  // allocator and output controller
  logic         alloc_take;
  logic [7:0]   alloc_page;
  logic         alloc_ready;
  logic [7:0]   link_next;
  logic         link_request;
  logic [7:0]   release_page;
  logic         release_valid;
  logic         frame_valid;
  logic         frame_take;
  logic [11:0]  frame_port;
  logic [7:0]   frame_head;
  logic [13:0]  frame_length;
  logic [23:0]  frame_tail;
  logic [7:0]   stream_page;
  logic         page_release;
  logic [5:0]   pool_read;
  logic [8:0]   pool_address;
  logic [191:0] pool_data;

  // word decisions
  logic                      start_word;
  logic                      any_open;
  logic                      marked;
  logic [REASM_CONTEXTS-1:0] free_context;
  logic                      any_free;
  logic [REASM_CONTEXTS-1:0] target;
  logic                      accept;
  logic                      new_context;
  logic [7:0]                head_old;
  logic [7:0]                tail_old;
  logic [13:0]               length_old;
  logic [23:0]               held_old;
  logic [3:0][7:0]           lane_byte;
  logic [3:0][7:0]           aligned;
  logic [6:0][7:0]           joined;
  logic [2:0]                total;
  logic                      full_word;
  logic                      first_page;
  logic                      need_page;
  logic                      pool_drop;
  logic                      error_drop;
  logic                      drop;
  logic                      keep_context;
  logic                      store;
  logic                      complete;
  logic [7:0]                head_new;
  logic [7:0]                tail_new;
  logic [13:0]               length_new;
  logic [23:0]               held_new;
  logic [REASM_CONTEXTS-1:0] context_write;
  logic [REASM_CONTEXTS-1:0] drop_vector;
  logic [REASM_CONTEXTS-1:0] open_after_word;
  logic [REASM_CONTEXTS-1:0] last_in_progress;
  logic [REASM_CONTEXTS-1:0] lost_marks;
  logic [REASM_CONTEXTS-1:0] open_next;
  logic [REASM_CONTEXTS-1:0] mark_held_next;
  logic [REASM_CONTEXTS-1:0] clear_held_mark;
  logic [REASM_CONTEXTS-1:0] take_vector;
  logic [3:0]                target_index;
  logic [3:0]                queue_head;

  // mark decisions
  logic                      no_context;
  logic                      mark_room;
  logic [DISCARD_MARKS-1:0]  free_mark;
  logic                      table_set;
  logic                      move;
  logic                      mark_load;
  logic [REASM_CONTEXTS-1:0] move_vector;
  logic [REASM_CONTEXTS-1:0] move_first;
  logic                      move_equal;
  logic [DISCARD_MARKS-1:0]  mark_write;
  logic [DISCARD_MARKS-1:0]  clear_mark;
  logic [DISCARD_MARKS-1:0]  mark_valid_next;
  logic                      context_drop;
  logic                      error_count;

  // chain release decisions
  logic [REASM_CONTEXTS-1:0] chain_vector;
  logic                      chain_picked;
  logic                      chain_load;
  logic                      chain_step;
  logic [7:0]                pick_count;

  // context read ports
  logic [REASM_CONTEXTS-1:0] head_select;
  logic [REASM_CONTEXTS-1:0] read_select;
  logic [11:0]               read_port;
  logic [7:0]                read_head;
  logic [13:0]               read_length;

  // lookup
  logic [REASM_CONTEXTS-1:0] port_equal;
  logic [DISCARD_MARKS-1:0]  mark_equal;
  logic                      same_port;
  logic [REASM_CONTEXTS-1:0] equal_next;
  logic [DISCARD_MARKS-1:0]  mark_equal_next;

  logic [4:0] lost_total;

  // WORD STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_lost  <= 1'b0;
    end else begin
      word_valid <= ks_valid;
      word_lost  <= ks_lost;
    end
  end

  always_ff @(posedge clk) begin
    word_data  <= ks_data;
    word_lane  <= ks_lane;
    word_count <= ks_count;
    word_start <= ks_start;
    word_end   <= ks_end;
    word_eof   <= ks_eof;
    word_port  <= ks_port;
    word_error <= ks_error;
  end

  // LOOKUP
  // The compare sees the tables before this cycle's word, so the hits are corrected with its effects.
  always_comb begin
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      port_equal[c] = context_port[c] == ks_port;
    end
    for (int m = 0; m < DISCARD_MARKS; m++) begin
      mark_equal[m] = mark_port[m] == ks_port;
    end
  end

  assign same_port  = word_port == ks_port;
  assign move_equal = |(port_equal & move_vector);

  always_comb begin
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      equal_next[c] = context_write[c] ? same_port : port_equal[c];
    end
    for (int m = 0; m < DISCARD_MARKS; m++) begin
      mark_equal_next[m] = mark_write[m] ? (table_set ? same_port : move_equal) : mark_equal[m];
    end
  end

  assign fragment_context_next = start_word ? target : fragment_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_open      <= '0;
      word_source   <= '0;
      hit_held_mark <= '0;
      hit_mark      <= '0;
    end else begin
      hit_open      <= equal_next & open_next;
      word_source   <= ks_start ? (equal_next & open_next) : fragment_context_next;
      hit_held_mark <= equal_next & mark_held_next;
      hit_mark      <= mark_equal_next & mark_valid_next;
    end
  end

  // CONTEXT SELECTION
  assign start_word   = word_valid & word_start;
  assign any_open     = |hit_open;
  assign marked       = |hit_held_mark | |hit_mark;
  assign context_busy = context_open | context_done | context_pages | context_mark;
  assign free_context = ~context_busy & (context_busy + 16'd1);
  assign any_free     = ~&context_busy;

  assign target = word_start ? (any_open ? hit_open : free_context) : fragment_context;
  assign accept = word_valid & (word_start ? (~marked & ~word_error & (any_open | any_free)) : fragment_active);
  assign new_context = word_start & ~any_open;

  always_comb begin
    head_old   = '0;
    tail_old   = '0;
    length_old = '0;
    held_old   = '0;
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      if (word_source[c]) begin
        head_old   = head_old | context_head[c];
        tail_old   = tail_old | context_tail[c];
        length_old = length_old | context_length[c];
        held_old   = held_old | context_held[c];
      end
    end
  end

  // BYTE PACKING
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_byte[i] = word_data[31-8*i -: 8];
    end
    for (int i = 0; i < 4; i++) begin
      aligned[i] = lane_byte[2'(word_lane + 2'(i))];
    end
    for (int j = 0; j < 7; j++) begin
      joined[j] = 8'd0;
      if (j < 3 && 2'(j) < length_old[1:0]) begin
        joined[j] = held_old[8*j +: 8];
      end
      for (int k = 0; k < 4; k++) begin
        if (j == k + int'(length_old[1:0])) begin
          joined[j] = aligned[k];
        end
      end
    end
  end

  assign total      = {1'b0, length_old[1:0]} + word_count;
  assign full_word  = total[2];
  assign first_page = length_old[13:6] == 8'd0;
  assign need_page  = full_word & (length_old[5:2] == 4'd0);
  assign length_new = length_old + {11'd0, word_count};
  assign held_new   = full_word ? {joined[6], joined[5], joined[4]} : {joined[2], joined[1], joined[0]};
  assign head_new   = (need_page & first_page) ? alloc_page : head_old;
  assign tail_new   = need_page ? alloc_page : tail_old;

  // DROPS AND COMPLETION
  assign pool_drop    = accept & need_page & ~alloc_ready;
  assign error_drop   = start_word & ~marked & word_error & (any_open | any_free);
  assign drop         = pool_drop | error_drop;
  assign keep_context = ~new_context | ~word_eof;
  assign store        = accept & ~pool_drop;
  assign complete     = store & word_end & word_eof;

  // A context opened only to hold the mark of a dropped first fragment still takes its Port-ID.
  assign context_write = target & {REASM_CONTEXTS{store | (drop & new_context & keep_context)}};
  assign drop_vector   = target & {REASM_CONTEXTS{drop & keep_context}};
  assign clear_held_mark = hit_held_mark & {REASM_CONTEXTS{start_word & marked & word_eof}};

  assign open_after_word = (context_open & ~(target & {REASM_CONTEXTS{complete | drop}}))
                         | (target & {REASM_CONTEXTS{store & new_context & ~complete}});
  assign open_next       = word_lost ? '0 : open_after_word;

  // A loss inside a last fragment leaves nothing of that frame to follow, so its Port-ID is not marked.
  always_comb begin
    last_in_progress = '0;
    if (word_valid) begin
      if (store && !word_end && word_eof) begin
        last_in_progress = target;
      end
    end else if (fragment_active && fragment_eof) begin
      last_in_progress = fragment_context;
    end
  end

  assign lost_marks     = word_lost ? (open_after_word & ~last_in_progress) : '0;
  assign mark_held_next = (context_mark & ~clear_held_mark & ~move_vector)
                        | (drop_vector & {REASM_CONTEXTS{~word_eof}})
                        | lost_marks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_open  <= '0;
      context_done  <= '0;
      context_pages <= '0;
      context_mark  <= '0;
    end else begin
      context_open  <= open_next;
      context_done  <= (context_done & ~take_vector) | (target & {REASM_CONTEXTS{complete}});
      context_pages <= (context_pages & ~chain_vector)
                     | (drop_vector & {REASM_CONTEXTS{~new_context}})
                     | (word_lost ? open_after_word : '0);
      context_mark  <= mark_held_next;
    end
  end

  // CONTEXT STORAGE
  // Every context shares one write bus, and its own clock gate picks the context written.
  for (genvar c = 0; c < REASM_CONTEXTS; c++) begin : g_context
    logic        context_clock;
    logic [11:0] port;
    logic [7:0]  head;
    logic [7:0]  tail;
    logic [13:0] length;
    logic [23:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (context_write[c]),
      .test_enable (scan_en),
      .gclk        (context_clock)
    );

    always_ff @(posedge context_clock) begin
      port   <= word_port;
      head   <= head_new;
      tail   <= tail_new;
      length <= length_new;
      held   <= held_new;
    end

    assign context_port[c]   = port;
    assign context_head[c]   = head;
    assign context_tail[c]   = tail;
    assign context_length[c] = length;
    assign context_held[c]   = held;
  end

  // FRAGMENT IN PROGRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_active  <= 1'b0;
      fragment_context <= '0;
    end else begin
      if (word_lost) begin
        fragment_active <= 1'b0;
      end else if (word_valid) begin
        fragment_active <= store & ~word_end;
      end
      fragment_context <= fragment_context_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_word) begin
      fragment_eof <= word_eof;
    end
  end

  // DISCARD MARKS
  assign no_context = start_word & ~marked & ~any_open & ~any_free;
  assign mark_room  = ~&mark_valid;
  assign free_mark  = ~mark_valid & (mark_valid + 16'd1);
  assign table_set  = no_context & ~word_eof & mark_room;

  // Marks held by contexts move to the table only between fragment starts, so a start never meets a move.
  // A move also waits for the context read port.
  assign move        = ~start_word & mark_room & (|context_mark) & ~frame_take & ~chain_load;
  assign move_first  = context_mark & (~context_mark + 16'd1);
  assign move_vector = {REASM_CONTEXTS{move}} & move_first;

  assign mark_load       = table_set | move;
  assign mark_write      = free_mark & {DISCARD_MARKS{mark_load}};
  assign clear_mark      = hit_mark & {DISCARD_MARKS{start_word & marked & word_eof}};
  assign mark_valid_next = (mark_valid & ~clear_mark) | mark_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_valid <= '0;
    end else begin
      mark_valid <= mark_valid_next;
    end
  end

  // The gate is the only write strobe of the mark table, and the lowest free mark takes the Port-ID.
  logic mark_clock;

  clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (mark_load),
    .test_enable (scan_en),
    .gclk        (mark_clock)
  );

  always_ff @(posedge mark_clock) begin
    for (int m = 0; m < DISCARD_MARKS; m++) begin
      if (free_mark[m]) begin
        mark_port[m] <= table_set ? word_port : read_port;
      end
    end
  end

  // EVENTS
  assign context_drop = no_context & (~word_error | (~word_eof & ~mark_room));
  assign error_count  = start_word & ~marked & word_error & ~(no_context & ~word_eof & ~mark_room);

  always_comb begin
    lost_total = {4'd0, error_frame};
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      lost_total = lost_total + {4'd0, lost_frames[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_frames     <= '0;
      error_frame     <= 1'b0;
      ev_drop_pool    <= 1'b0;
      ev_drop_context <= 1'b0;
      ev_drop_lost    <= 5'd0;
    end else begin
      lost_frames     <= word_lost ? open_after_word : '0;
      error_frame     <= error_count;
      ev_drop_pool    <= pool_drop;
      ev_drop_context <= context_drop;
      ev_drop_lost    <= lost_total;
    end
  end

  // OUTPUT QUEUE
  always_comb begin
    target_index = 4'd0;
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      if (target[c]) begin
        target_index = target_index | 4'(c);
      end
    end
  end

  assign queue_head      = queue_entry[queue_read];
  assign head_select     = 16'd1 << queue_head;
  assign take_vector     = {REASM_CONTEXTS{frame_take}} & head_select;
  assign queue_fill_next = queue_fill + {4'd0, complete} - {4'd0, frame_take};

  logic queue_clock;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_entry[queue_write] <= target_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
      queue_fill  <= 5'd0;
      frame_valid <= 1'b0;
    end else begin
      queue_write <= queue_write + {3'd0, complete};
      queue_read  <= queue_read + {3'd0, frame_take};
      queue_fill  <= queue_fill_next;
      frame_valid <= queue_fill_next != 5'd0;
    end
  end

  // CONTEXT READ PORTS
  // The output controller reads the queue head on a port of its own, so frame_take stays out of every
  // read select. The second port serves a chain release, then a mark move, and both wait while a frame
  // is taken, as they did on the shared port.
  always_comb begin
    frame_port   = '0;
    frame_head   = '0;
    frame_length = '0;
    frame_tail   = '0;
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      if (head_select[c]) begin
        frame_port   = frame_port | context_port[c];
        frame_head   = frame_head | context_head[c];
        frame_length = frame_length | context_length[c];
        frame_tail   = frame_tail | context_held[c];
      end
    end
  end

  assign read_select = (chain_picked & ~chain_valid) ? chain_pick : move_first;

  always_comb begin
    read_port   = '0;
    read_head   = '0;
    read_length = '0;
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      if (read_select[c]) begin
        read_port   = read_port | context_port[c];
        read_head   = read_head | context_head[c];
        read_length = read_length | context_length[c];
      end
    end
  end

  // CHAIN RELEASE
  // A dropped context is picked in one cycle and its head and page count loaded in the next, when its pages
  // flag clears.
  // The chain is then walked a page a cycle on the link port, in the cycles the output controller leaves.
  assign chain_picked = |chain_pick;
  assign chain_step   = chain_valid & walk_ready & ~page_release;
  assign chain_load   = chain_picked & ~chain_valid & ~frame_take;
  assign chain_vector = {REASM_CONTEXTS{chain_load}} & chain_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_pick <= '0;
    end else if (!chain_picked) begin
      chain_pick <= context_pages & (~context_pages + 16'd1);
    end else if (chain_load) begin
      chain_pick <= '0;
    end
  end

  assign pick_count = read_length[13:6] + {7'd0, read_length[5:2] != 4'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (chain_load) begin
      chain_valid <= pick_count != 8'd0;
    end else if (chain_step && chain_count == 8'd1) begin
      chain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_load) begin
      chain_page  <= read_head;
      chain_count <= pick_count;
    end else if (chain_step) begin
      chain_page  <= link_next;
      chain_count <= chain_count - 8'd1;
    end
  end

  // PAGE ALLOCATOR
  assign alloc_take    = store & need_page;
  assign release_valid = page_release | chain_step;
  assign release_page  = page_release ? stream_page : chain_page;

  // LINK PORT
  // The read address is a register, so one read tree serves both users. The output controller's fetch
  // has the port first and the chain walk resumes a cycle later.
  always_ff @(posedge clk) begin
    if (link_request) begin
      link_address <= stream_page;
    end else if (chain_step) begin
      link_address <= link_next;
    end else begin
      link_address <= chain_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_ready <= 1'b0;
    end else begin
      walk_ready <= ~link_request & chain_valid & ~(chain_step & chain_count == 8'd1);
    end
  end

  page_allocator u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .alloc_take    (alloc_take),
    .alloc_page    (alloc_page),
    .alloc_ready   (alloc_ready),
    .link_write    (link_write),
    .link_from     (link_from),
    .link_to       (link_to),
    .link_page     (link_address),
    .link_next     (link_next),
    .release_valid (release_valid),
    .release_page  (release_page)
  );

  // POOL
  // The link to a new page is written a cycle late, which is safe because links are read only behind a frame's last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pool_write <= 1'b0;
      link_write <= 1'b0;
    end else begin
      pool_write <= store & full_word;
      link_write <= alloc_take & ~first_page;
    end
  end

  always_ff @(posedge clk) begin
    link_from <= tail_old;
    link_to   <= alloc_page;
  end

  always_ff @(posedge clk) begin
    pool_write_page <= tail_new;
    pool_write_word <= length_old[5:2];
    pool_write_data <= {joined[3], joined[2], joined[1], joined[0]};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mem_pool_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (pool_write && pool_write_page[7:5] == 3'(b)),
      .wr_addr ({pool_write_page[4:0], pool_write_word}),
      .wr_data (pool_write_data),
      .rd_en   (pool_read[b]),
      .rd_addr (pool_address),
      .rd_data (pool_data[32*b +: 32])
    );
  end

  // OUTPUT CONTROLLER
  gem_stream_out u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_valid   (frame_valid),
    .frame_port    (frame_port),
    .frame_head    (frame_head),
    .frame_length  (frame_length),
    .frame_tail    (frame_tail),
    .frame_take    (frame_take),
    .link_page     (stream_page),
    .link_request  (link_request),
    .link_next     (link_next),
    .page_release  (page_release),
    .pool_read     (pool_read),
    .pool_address  (pool_address),
    .pool_data     (pool_data),
    .gem_tvalid    (gem_tvalid),
    .gem_tready    (gem_tready),
    .gem_tdata     (gem_tdata),
    .gem_tkeep     (gem_tkeep),
    .gem_tlast     (gem_tlast),
    .gem_tuser     (gem_tuser),
    .ev_frame_out  (ev_frame_out)
  );

endmodule
