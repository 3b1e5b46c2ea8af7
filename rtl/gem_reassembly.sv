// GEM fragment reassembly into the page pool, with frame contexts, Port-ID boundary bits and an output queue.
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
  input  logic        ks_accept,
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
  localparam int BANKS          = 6;

  // CONTEXTS
  wire  [REASM_CONTEXTS-1:0][11:0] context_port;
  wire  [REASM_CONTEXTS-1:0][7:0]  context_head;
  wire  [REASM_CONTEXTS-1:0][7:0]  context_tail;
  wire  [REASM_CONTEXTS-1:0][13:0] context_length;   // bytes, the low two bits count the held bytes
  wire  [REASM_CONTEXTS-1:0][23:0] context_held;     // bytes not yet written, first in 7:0
  logic [REASM_CONTEXTS-1:0]       context_open;
  logic [REASM_CONTEXTS-1:0]       context_pages;    // dropped chain still to release
  logic [REASM_CONTEXTS-1:0]       context_busy;

  // INPUT STAGE
  logic                      input_valid;
  logic                      input_lost;
  logic [31:0]               input_data;
  logic [1:0]                input_lane;
  logic [2:0]                input_count;
  logic                      input_start;
  logic                      input_end;
  logic                      input_eof;
  logic [11:0]               input_port;
  logic                      input_accept;
  logic                      input_error;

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
  logic                      word_accept;
  logic                      word_error;
  logic                      word_boundary;     // the Port-ID's last fragment ended its frame
  logic [REASM_CONTEXTS-1:0] hit_open;
  logic [REASM_CONTEXTS-1:0] word_source;       // context whose fields the word extends

  // FRAGMENT IN PROGRESS
  logic                      fragment_active;
  logic [REASM_CONTEXTS-1:0] fragment_context;
  logic [REASM_CONTEXTS-1:0] fragment_context_next;

  // OUTPUT QUEUE
  logic [7:0]                output_fill;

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
  // Port a takes the word that the bytes fill, port b the spill of a frame's last word into the next one.
  logic        write_a;
  logic [7:0]  write_a_page;
  logic [3:0]  write_a_word;
  logic [31:0] write_a_data;
  logic        write_b;
  logic [7:0]  write_b_page;
  logic [3:0]  write_b_word;
  logic [23:0] write_b_data;

  // EVENT STAGE
  logic [REASM_CONTEXTS-1:0] lost_frames;
  logic                      dropped_frame;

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
  logic [7:0]   stream_page;
  logic         page_release;
  logic [5:0]   pool_read;
  logic [8:0]   pool_address;
  logic [191:0] pool_data;

  // word decisions
  logic                      start_word;
  logic                      rejected;
  logic                      framed;
  logic                      any_open;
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
  logic                      spill;             // the frame's last bytes run into the next word
  logic                      frame_end;
  logic                      word_write;
  logic [3:0]                word_index;
  logic                      first_page;
  logic                      page_word;
  logic                      page_spill;
  logic                      need_page;
  logic [7:0]                page_a;
  logic [7:0]                page_b;
  logic                      pool_drop;
  logic                      open_drop;
  logic                      drop;
  logic                      store;
  logic                      complete;
  logic [7:0]                head_new;
  logic [7:0]                tail_new;
  logic [13:0]               length_new;
  logic [23:0]               held_new;
  logic [REASM_CONTEXTS-1:0] context_write;
  logic [REASM_CONTEXTS-1:0] drop_vector;
  logic [REASM_CONTEXTS-1:0] open_after_word;
  logic [REASM_CONTEXTS-1:0] open_next;
  logic                      context_drop;
  logic                      fragment_drop;

  // chain release decisions
  logic [REASM_CONTEXTS-1:0] chain_vector;
  logic                      chain_picked;
  logic                      chain_load;
  logic                      chain_step;
  logic [7:0]                pick_count;

  // context read port
  logic [7:0]                read_head;
  logic [13:0]               read_length;

  // lookup
  logic [REASM_CONTEXTS-1:0] port_equal;
  logic                      same_port;
  logic [REASM_CONTEXTS-1:0] equal_next;

  logic [4:0] lost_total;

  // INPUT STAGE
  // The stage gives the boundary bit read its second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_lost  <= 1'b0;
    end else begin
      input_valid <= ks_valid;
      input_lost  <= ks_lost;
    end
  end

  always_ff @(posedge clk) begin
    input_data   <= ks_data;
    input_lane   <= ks_lane;
    input_count  <= ks_count;
    input_start  <= ks_start;
    input_end    <= ks_end;
    input_eof    <= ks_eof;
    input_port   <= ks_port;
    input_accept <= ks_accept;
    input_error  <= ks_error;
  end

  // WORD STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_lost  <= 1'b0;
    end else begin
      word_valid <= input_valid;
      word_lost  <= input_lost;
    end
  end

  always_ff @(posedge clk) begin
    word_data   <= input_data;
    word_lane   <= input_lane;
    word_count  <= input_count;
    word_start  <= input_start;
    word_end    <= input_end;
    word_eof    <= input_eof;
    word_port   <= input_port;
    word_accept <= input_accept;
    word_error  <= input_error;
  end

  // LOOKUP
  // The compare sees the contexts before this cycle's word, so the hits are corrected with its effects.
  always_comb begin
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      port_equal[c] = context_port[c] == input_port;
    end
  end

  assign same_port = word_port == input_port;

  always_comb begin
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      equal_next[c] = context_write[c] ? same_port : port_equal[c];
    end
  end

  assign fragment_context_next = start_word ? target : fragment_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_open    <= '0;
      word_source <= '0;
    end else begin
      hit_open    <= equal_next & open_next;
      word_source <= input_start ? (equal_next & open_next) : fragment_context_next;
    end
  end

  // BOUNDARY BITS
  // Every fragment start writes its end-of-frame bit, accepted or not, and a loss clears every bit. The read
  // takes two cycles and starts on the Port-ID of every incoming word, and only a fragment start uses it.
  gem_boundary_table u_boundary (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_port   (ks_port),
    .select_port (input_port),
    .read_bit    (word_boundary),
    .write       (start_word),
    .write_port  (word_port),
    .write_bit   (word_eof),
    .clear       (word_lost)
  );

  // CONTEXT SELECTION
  // A rejected fragment is never stored. An accepted one without an open context begins a frame only at a
  // boundary of its Port-ID, and is otherwise thrown away uncounted.
  assign start_word   = word_valid & word_start;
  assign rejected     = start_word & ~word_accept;
  assign framed       = start_word & word_accept & (any_open | word_boundary);
  assign any_open     = |hit_open;
  assign context_busy = context_open | context_pages;
  assign free_context = ~context_busy & (context_busy + 16'd1);
  assign any_free     = ~&context_busy;

  assign target = word_start ? (any_open ? hit_open : free_context) : fragment_context;
  assign accept = word_valid & (word_start ? (framed & ~word_error & (any_open | any_free)) : fragment_active);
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
  assign spill      = full_word & (total[1:0] != 2'd0);
  assign length_new = length_old + {11'd0, word_count};
  assign held_new   = full_word ? {joined[6], joined[5], joined[4]} : {joined[2], joined[1], joined[0]};

  // PAGES
  // Whole words go to the pool as they fill. The last word of a frame goes too, however short, and takes
  // the next word as well when the held bytes and the last word's bytes are more than four. A page is taken
  // when its word 0 is written, or for that spill when the last word filled word 15.
  assign frame_end  = word_end & word_eof;
  assign word_index = length_old[5:2];
  assign word_write = full_word | (frame_end & total != 3'd0);
  assign first_page = length_old[13:6] == 8'd0;
  assign page_word  = word_write & (word_index == 4'd0);
  assign page_spill = frame_end & spill & (word_index == 4'd15);
  assign need_page  = page_word | page_spill;
  assign head_new   = (page_word & first_page) ? alloc_page : head_old;
  assign tail_new   = need_page ? alloc_page : tail_old;
  assign page_a     = page_word ? alloc_page : tail_old;
  assign page_b     = page_spill ? alloc_page : page_a;

  // DROPS AND COMPLETION
  // A rejected fragment or ks_error drops the open frame of its Port-ID.
  assign pool_drop = accept & need_page & ~alloc_ready;
  assign open_drop = start_word & any_open & (~word_accept | word_error);
  assign drop      = pool_drop | open_drop;
  assign store     = accept & ~pool_drop;
  assign complete  = store & frame_end;

  // A complete frame goes to the output queue at once and gives up its context.
  assign context_write = target & {REASM_CONTEXTS{store & ~complete}};
  assign drop_vector   = target & {REASM_CONTEXTS{drop & ~new_context}};

  assign open_after_word = (context_open & ~(target & {REASM_CONTEXTS{complete | drop}}))
                         | (target & {REASM_CONTEXTS{store & new_context & ~complete}});
  assign open_next       = word_lost ? '0 : open_after_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_open  <= '0;
      context_pages <= '0;
    end else begin
      context_open  <= open_next;
      context_pages <= (context_pages & ~chain_vector) | drop_vector | (word_lost ? open_after_word : '0);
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

  // EVENTS
  // Counter 14 takes the open frame that a rejected fragment or ks_error drops, or the frame that a failing
  // fragment begins.
  assign context_drop  = framed & ~any_open & ~any_free & ~word_error;
  assign fragment_drop = (framed & word_error) | (rejected & any_open);

  always_comb begin
    lost_total = {4'd0, dropped_frame};
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      lost_total = lost_total + {4'd0, lost_frames[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_frames     <= '0;
      dropped_frame   <= 1'b0;
      ev_drop_pool    <= 1'b0;
      ev_drop_context <= 1'b0;
      ev_drop_lost    <= 5'd0;
    end else begin
      lost_frames     <= word_lost ? open_after_word : '0;
      dropped_frame   <= fragment_drop;
      ev_drop_pool    <= pool_drop;
      ev_drop_context <= context_drop;
      ev_drop_lost    <= lost_total;
    end
  end

  // OUTPUT QUEUE
  gem_frame_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (complete),
    .push_port    (word_port),
    .push_head    (head_new),
    .push_length  (length_new),
    .frame_valid  (frame_valid),
    .frame_port   (frame_port),
    .frame_head   (frame_head),
    .frame_length (frame_length),
    .frame_take   (frame_take),
    .fill         (output_fill)
  );

  // CHAIN RELEASE
  // A dropped context is picked in one cycle and its head and page count loaded in the next, when its pages
  // flag clears.
  // The chain is then walked a page a cycle on the link port, in the cycles the output controller leaves.
  assign chain_picked = |chain_pick;
  assign chain_step   = chain_valid & walk_ready & ~page_release;
  assign chain_load   = chain_picked & ~chain_valid;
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

  always_comb begin
    read_head   = '0;
    read_length = '0;
    for (int c = 0; c < REASM_CONTEXTS; c++) begin
      if (chain_pick[c]) begin
        read_head   = read_head | context_head[c];
        read_length = read_length | context_length[c];
      end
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
      write_a    <= 1'b0;
      write_b    <= 1'b0;
      link_write <= 1'b0;
    end else begin
      write_a    <= store & word_write;
      write_b    <= complete & spill;
      link_write <= alloc_take & ~(page_word & first_page);
    end
  end

  always_ff @(posedge clk) begin
    link_from <= tail_old;
    link_to   <= alloc_page;
  end

  always_ff @(posedge clk) begin
    write_a_page <= page_a;
    write_a_word <= word_index;
    write_a_data <= {joined[3], joined[2], joined[1], joined[0]};
    write_b_page <= page_b;
    write_b_word <= word_index + 4'd1;
    write_b_data <= {joined[6], joined[5], joined[4]};
  end

  // BANKS
  // Page p, word w lies in bank 2 (p / 64) + (w mod 2), so that the two words of a spill always go to
  // different banks.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       select_a;
    logic       select_b;
    logic [8:0] bank_address;
    logic [31:0] bank_data;

    assign select_a     = write_a && {write_a_page[7:6], write_a_word[0]} == 3'(b);
    assign select_b     = write_b && {write_b_page[7:6], write_b_word[0]} == 3'(b);
    assign bank_address = select_a ? {write_a_page[5:0], write_a_word[3:1]} : {write_b_page[5:0], write_b_word[3:1]};
    assign bank_data    = select_a ? write_a_data : {8'd0, write_b_data};

    mem_pool_bank u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (select_a | select_b),
      .wr_addr (bank_address),
      .wr_data (bank_data),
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
