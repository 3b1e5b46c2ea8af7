// Unit testbench of the reassembly: fragment streams in, frames checked against a scoreboard.
`timescale 1ns/1ps
module gem_reassembly_tb;

  localparam int PAGES = 192;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ks_valid = 1'b0;
  logic [31:0] ks_data = '0;
  logic [1:0]  ks_lane = '0;
  logic [2:0]  ks_count = '0;
  logic        ks_start = 1'b0;
  logic        ks_end = 1'b0;
  logic        ks_eof = 1'b0;
  logic [11:0] ks_port = '0;
  logic        ks_accept = 1'b0;
  logic        ks_error = 1'b0;
  logic        ks_lost = 1'b0;
  logic        gem_tvalid;
  logic        gem_tready = 1'b0;
  logic [31:0] gem_tdata;
  logic [3:0]  gem_tkeep;
  logic        gem_tlast;
  logic [11:0] gem_tuser;
  logic        ev_frame_out;
  logic        ev_drop_pool;
  logic        ev_drop_context;
  logic [4:0]  ev_drop_lost;

  gem_reassembly dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ks_valid        (ks_valid),
    .ks_data         (ks_data),
    .ks_lane         (ks_lane),
    .ks_count        (ks_count),
    .ks_start        (ks_start),
    .ks_end          (ks_end),
    .ks_eof          (ks_eof),
    .ks_port         (ks_port),
    .ks_accept       (ks_accept),
    .ks_error        (ks_error),
    .ks_lost         (ks_lost),
    .gem_tvalid      (gem_tvalid),
    .gem_tready      (gem_tready),
    .gem_tdata       (gem_tdata),
    .gem_tkeep       (gem_tkeep),
    .gem_tlast       (gem_tlast),
    .gem_tuser       (gem_tuser),
    .ev_frame_out    (ev_frame_out),
    .ev_drop_pool    (ev_drop_pool),
    .ev_drop_context (ev_drop_context),
    .ev_drop_lost    (ev_drop_lost)
  );

  always #5 clk = ~clk;

  // SETTINGS
  string test_name;
  int    seed;
  int    ready_percent = 100;
  int    failures = 0;

  // SCOREBOARD
  typedef byte unsigned byte_queue[$];

  byte_queue  expected_bytes[$];
  int         expected_port[$];
  byte_queue  beat_bytes;
  int         frame_user;
  int         delivered = 0;
  int         skipped = 0;
  int         abandoned = 0;
  int         unseen = 0;
  int         frames_completed = 0;
  int         drops_pool = 0;
  int         drops_context = 0;
  int         drops_lost = 0;
  int         frame_events = 0;
  int         beats = 0;
  int         cycles = 0;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0t %s", $time, message);
  endtask

  function automatic bit same_bytes(input byte_queue a, input byte_queue b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) begin
      if (a[i] != b[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic match_frame(input byte_queue got, input int port);
    int position;
    position = -1;
    for (int i = 0; i < expected_bytes.size(); i++) begin
      if (expected_port[i] == port && same_bytes(expected_bytes[i], got)) begin
        position = i;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("frame of %0d bytes on port %0d matches no complete frame", got.size(), port));
      return;
    end
    skipped += position;
    for (int i = 0; i <= position; i++) begin
      void'(expected_bytes.pop_front());
      void'(expected_port.pop_front());
    end
    delivered++;
  endtask

  // MONITOR
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic [3:0]  held_keep;
  logic        held_last;
  logic [11:0] held_user;
  logic        in_frame = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      frame_events  += int'(ev_frame_out);
      drops_pool    += int'(ev_drop_pool);
      drops_context += int'(ev_drop_context);
      drops_lost    += int'(ev_drop_lost);

      if (held_valid && (gem_tvalid !== 1'b1 || gem_tdata !== held_data || gem_tkeep !== held_keep ||
                         gem_tlast !== held_last || gem_tuser !== held_user)) begin
        fail("stream changed while stalled");
      end
      held_valid = gem_tvalid && !gem_tready;
      held_data  = gem_tdata;
      held_keep  = gem_tkeep;
      held_last  = gem_tlast;
      held_user  = gem_tuser;

      if (gem_tvalid && gem_tready) begin
        beats++;
        if (!gem_tlast && gem_tkeep != 4'hf) fail("partial keep before the last beat");
        if (gem_tlast && gem_tkeep != 4'h1 && gem_tkeep != 4'h3 && gem_tkeep != 4'h7 && gem_tkeep != 4'hf) fail("keep not contiguous on the last beat");
        if (in_frame && int'(gem_tuser) != frame_user) fail("TUSER changed inside a frame");
        frame_user = int'(gem_tuser);
        in_frame = 1'b1;
        for (int i = 0; i < 4; i++) begin
          if (gem_tkeep[i]) beat_bytes.push_back(gem_tdata[8*i +: 8]);
        end
        if (gem_tlast) begin
          match_frame(beat_bytes, frame_user);
          beat_bytes.delete();
          in_frame = 1'b0;
        end
      end
    end
  end

  // LINK PORT SHARING
  int walks_yielded = 0;
  int walks_preempted = 0;

  always @(posedge clk) begin
    walks_yielded   += int'(dut.chain_valid && dut.walk_ready && dut.page_release);
    walks_preempted += int'(dut.chain_valid && dut.link_request);
  end

  task automatic expect_shared_port();
    if (walks_yielded == 0 || walks_preempted == 0) begin
      fail($sformatf("chain walk met the output %0d times at a release and %0d at a fetch", walks_yielded, walks_preempted));
    end
  endtask

  // PAGE ALLOCATOR
  // The offered page and the spare are kept out of the free map, so each page is free in one place at most.
  function automatic bit page_free(input logic [7:0] page);
    return dut.u_allocator.free_map[page] ||
           (dut.u_allocator.alloc_ready && dut.u_allocator.alloc_page == page) ||
           (dut.u_allocator.spare_valid && dut.u_allocator.spare_page == page);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_allocator.alloc_ready && dut.u_allocator.free_map[dut.u_allocator.alloc_page]) begin
        fail($sformatf("offered page %0d is also in the free map", dut.u_allocator.alloc_page));
      end
      if (dut.u_allocator.spare_valid && dut.u_allocator.free_map[dut.u_allocator.spare_page]) begin
        fail($sformatf("spare page %0d is also in the free map", dut.u_allocator.spare_page));
      end
      if (dut.u_allocator.alloc_ready && dut.u_allocator.spare_valid &&
          dut.u_allocator.alloc_page == dut.u_allocator.spare_page) begin
        fail($sformatf("page %0d is both offered and spare", dut.u_allocator.alloc_page));
      end
      if (dut.u_allocator.spare_valid && !dut.u_allocator.alloc_ready) begin
        fail($sformatf("spare page %0d held without an offer", dut.u_allocator.spare_page));
      end
      if (dut.u_allocator.alloc_take && !dut.u_allocator.alloc_ready) fail("page taken without an offer");
      if (dut.u_allocator.release_valid && page_free(dut.u_allocator.release_page)) begin
        fail($sformatf("page %0d released while free", dut.u_allocator.release_page));
      end
    end
  end

  // LATENCY
  // Cycles from the ks_ word with a frame's last byte to the frame's first beat
  localparam int REASSEMBLY_LATENCY = 7;

  time  last_byte_time = 0;
  int   latency = 0;
  logic tvalid_before = 1'b0;

  always @(posedge clk) begin
    if (ks_valid && ks_end && ks_eof) last_byte_time = $time;
    if (gem_tvalid && !tvalid_before) latency = int'(($time - last_byte_time) / 10ns);
    tvalid_before = gem_tvalid;
  end

  // READY
  always @(posedge clk) begin
    gem_tready <= ($urandom_range(99) < ready_percent);
  end

  // BOUNDARY MODEL
  // The boundary bit of each Port-ID as the stream sets it, which decides whether a frame is seen at all.
  bit boundary[4096];

  // DRIVER
  task automatic idle(input int count);
    repeat (count) begin
      @(posedge clk);
      ks_valid <= 1'b0;
      ks_start <= 1'b0;
      ks_end   <= 1'b0;
      ks_error <= 1'b0;
      ks_lost  <= 1'b0;
      ks_data  <= $urandom;
    end
  endtask

  task automatic lost();
    @(posedge clk);
    ks_valid <= 1'b0;
    ks_start <= 1'b0;
    ks_end   <= 1'b0;
    ks_error <= 1'b0;
    ks_lost  <= 1'b1;
    boundary = '{default: 1'b0};
  endtask

  // Sends bytes [first, first+size) of a frame as one fragment. With cut > 0 only that many words go out.
  // Returns the number of bytes sent.
  task automatic send_fragment(input byte_queue frame, input int first, input int size, input int port,
                               input bit eof, input bit error, input int start_lane, input bit scatter,
                               input int cut, output int sent, input bit accept = 1'b1);
    int position;
    int words;
    position = first;
    words = 0;
    sent = 0;
    boundary[port] = eof;
    while (position < first + size) begin
      int lane;
      int count;
      logic [31:0] data;
      if (cut > 0 && words == cut) break;
      if (scatter) begin
        lane  = $urandom_range(3);
        count = $urandom_range(4 - lane, 1);
      end else begin
        lane  = (position == first) ? start_lane : 0;
        count = 4 - lane;
      end
      if (count > first + size - position) count = first + size - position;
      data = $urandom;
      for (int i = 0; i < count; i++) begin
        data[31 - 8 * (lane + i) -: 8] = frame[position + i];
      end
      @(posedge clk);
      ks_valid  <= 1'b1;
      ks_data   <= data;
      ks_lane   <= 2'(lane);
      ks_count  <= 3'(count);
      ks_start  <= (position == first);
      ks_end    <= (position + count == first + size);
      ks_eof    <= eof;
      ks_port   <= 12'(port);
      ks_accept <= accept;
      ks_error  <= error && accept && (position == first);
      ks_lost   <= 1'b0;
      position += count;
      sent += count;
      words++;
    end
  endtask

  // Sends a whole fragment from lane 0; the test expects its frames itself.
  task automatic fragment(input byte_queue frame, input int first, input int size, input int port, input bit eof,
                          input bit accept = 1'b1);
    int sent;
    send_fragment(frame, first, size, port, eof, 1'b0, 0, 1'b0, 0, sent, accept);
  endtask

  task automatic expect_frame(input byte_queue frame, input int port);
    expected_bytes.push_back(frame);
    expected_port.push_back(port);
    frames_completed++;
  endtask

  // FRAME SOURCES
  int         slot_count;
  int         slot_port[];
  byte_queue  slot_frame[];
  int         slot_sent[];
  bit         slot_busy[];
  bit         slot_seen[];           // the frame began at a boundary of its Port-ID with an accepted fragment
  int         frame_serial = 0;
  int         port_pool[$];

  function automatic byte_queue make_frame(input int length);
    byte_queue frame;
    frame_serial++;
    for (int i = 0; i < length; i++) begin
      frame.push_back(8'((frame_serial * 131 + i * 7 + (i >> 8) * 29) ^ (frame_serial >> 3)));
    end
    return frame;
  endfunction

  // Picks count distinct Port-IDs for the slots and puts each at a boundary with a one-byte last fragment,
  // which is thrown away unless its Port-ID was at a boundary already.
  task automatic make_pool(input int count);
    byte_queue frame;
    port_pool.delete();
    while (port_pool.size() < count) begin
      int port;
      port = $urandom_range(4095);
      if (port inside {port_pool}) continue;
      port_pool.push_back(port);
    end
    foreach (port_pool[i]) begin
      frame = make_frame(1);
      if (boundary[port_pool[i]]) expect_frame(frame, port_pool[i]);
      fragment(frame, 0, 1, port_pool[i], 1'b1);
    end
  endtask

  function automatic int fresh_port();
    int port;
    bit taken;
    do begin
      port = port_pool[$urandom_range(port_pool.size() - 1)];
      taken = 1'b0;
      for (int s = 0; s < slot_count; s++) begin
        if (slot_busy[s] && slot_port[s] == port) taken = 1'b1;
      end
    end while (taken);
    return port;
  endfunction

  task automatic open_slots(input int count);
    slot_count = count;
    slot_port  = new[count];
    slot_frame = new[count];
    slot_sent  = new[count];
    slot_busy  = new[count];
    slot_seen  = new[count];
  endtask

  task automatic load_slot(input int s, input int length);
    slot_port[s]  = fresh_port();
    slot_frame[s] = make_frame(length);
    slot_sent[s]  = 0;
    slot_busy[s]  = 1'b1;
  endtask

  // Sends the next fragment of slot s and retires the frame when its last fragment went out. Only a frame that
  // began at a boundary is expected or counted as a drop; the others are thrown away uncounted.
  task automatic step_slot(input int s, input int max_fragment, input int error_percent, input bit scatter,
                           input int cut, input int reject_percent = 0);
    int remaining;
    int size;
    int sent;
    bit eof;
    bit error;
    bit accept;
    remaining = slot_frame[s].size() - slot_sent[s];
    size = $urandom_range(max_fragment < remaining ? max_fragment : remaining, 1);
    eof = (size == remaining);
    error = ($urandom_range(99) < error_percent);
    accept = ($urandom_range(99) >= reject_percent);
    if (slot_sent[s] == 0) begin
      slot_seen[s] = accept && boundary[slot_port[s]];
    end
    send_fragment(slot_frame[s], slot_sent[s], size, slot_port[s], eof, error, $urandom_range(3), scatter, cut, sent,
                  accept);
    slot_sent[s] += sent;
    if (eof && sent == size) begin
      if (slot_seen[s]) begin
        expected_bytes.push_back(slot_frame[s]);
        expected_port.push_back(slot_port[s]);
      end else begin
        unseen++;
      end
      frames_completed++;
      slot_busy[s] = 1'b0;
    end
    // A last fragment cut by a loss leaves nothing of its frame to follow, so the frame is abandoned.
    if (eof && sent < size) begin
      if (slot_seen[s]) abandoned++;
      else unseen++;
      frames_completed++;
      slot_busy[s] = 1'b0;
    end
  endtask

  // Runs frames over slots until total frames completed, each slot picking a new frame when free.
  task automatic run_slots(input int slots, input int total, input int min_length, input int max_length,
                           input int max_fragment, input int max_gap, input int error_percent, input bit scatter,
                           input int lost_per_mille, input int reject_percent = 0);
    int started;
    int goal;
    started = frames_completed;
    goal = frames_completed + total;
    open_slots(slots);
    while (frames_completed < goal || started > frames_completed) begin
      int s;
      s = $urandom_range(slots - 1);
      if (!slot_busy[s]) begin
        if (started >= goal) continue;
        load_slot(s, $urandom_range(max_length, min_length));
        started++;
      end
      if ($urandom_range(999) < lost_per_mille) begin
        int cut;
        cut = $urandom_range(2);
        if (cut > 0) begin
          step_slot(s, max_fragment, 0, scatter, cut);
        end
        lost();
      end else begin
        step_slot(s, max_fragment, error_percent, scatter, 0, reject_percent);
      end
      idle($urandom_range(max_gap));
    end
  endtask

  // CHECKS
  task automatic drain();
    int quiet;
    idle(1);
    ready_percent = 100;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      if (gem_tvalid || dut.u_stream.active) quiet = 0;
      else quiet++;
    end
  endtask

  function automatic int pages_held();
    return PAGES - $countones(dut.u_allocator.free_map) - int'(dut.u_allocator.alloc_ready) -
           int'(dut.u_allocator.spare_valid);
  endfunction

  task automatic expect_pages(input int pages);
    if (pages_held() != pages) fail($sformatf("%0d pages held, expected %0d", pages_held(), pages));
  endtask

  task automatic check_idle();
    skipped += expected_bytes.size();
    if (pages_held() != 0) fail($sformatf("%0d pages still held", pages_held()));
    if (dut.context_busy != '0) fail($sformatf("contexts still busy %h", dut.context_busy));
    if (dut.output_fill != '0) fail("output queue not empty");
    if (dut.u_stream.active) fail("output controller clock still enabled");
    if (delivered != frame_events) fail($sformatf("%0d frames seen, %0d counted", delivered, frame_events));
    if (skipped + abandoned != drops_pool + drops_context + drops_lost) begin
      fail($sformatf("%0d frames missing, %0d abandoned, %0d drops counted", skipped, abandoned,
                     drops_pool + drops_context + drops_lost));
    end
  endtask

  task automatic expect_no_drops();
    if (skipped != 0 || drops_pool + drops_context + drops_lost != 0) fail("frames dropped in a run without drops");
  endtask

  task automatic expect_counts(input int frames, input int pool, input int contexts, input int lost);
    if (delivered != frames || drops_pool != pool || drops_context != contexts || drops_lost != lost) begin
      fail($sformatf("%0d frames and drops %0d/%0d/%0d, expected %0d frames and drops %0d/%0d/%0d", delivered,
                     drops_pool, drops_context, drops_lost, frames, pool, contexts, lost));
    end
  endtask

  task automatic settle();
    idle(1);
    repeat (20) @(posedge clk);
  endtask

  // TESTS
  task automatic test_random();
    ready_percent = 70;
    make_pool(64);
    run_slots(6, 3000, 1, 300, 80, 6, 0, 1'b0, 0);
    drain();
    check_idle();
    expect_no_drops();
  endtask

  task automatic test_unfragmented();
    byte_queue frame;
    int sent;
    int port;
    open_slots(1);
    ready_percent = 100;
    make_pool(64);
    for (int length = 1; length <= 4095; length++) begin
      frame = make_frame(length);
      port = port_pool[$urandom_range(63)];
      send_fragment(frame, 0, length, port, 1'b1, 1'b0, length % 4, 1'b0, 0, sent);
      expect_frame(frame, port);
      idle(1);
    end
    drain();
    check_idle();
    expect_no_drops();
  endtask

  task automatic test_lanes();
    ready_percent = 80;
    make_pool(64);
    run_slots(10, 1500, 1, 200, 9, 2, 0, 1'b1, 0);
    drain();
    check_idle();
    expect_no_drops();
  endtask

  // Every Port-ID's first frame after reset is thrown away, back to back over neighbours of one group, and
  // each later frame is delivered.
  task automatic test_one_byte();
    byte_queue frame;
    int sent;
    int port;
    open_slots(1);
    ready_percent = 100;
    for (int n = 0; n < 20000; n++) begin
      frame = make_frame(1);
      port = n % 4096;
      if (boundary[port]) expect_frame(frame, port);
      else unseen++;
      send_fragment(frame, 0, 1, port, 1'b1, 1'b0, $urandom_range(3), 1'b0, 0, sent);
    end
    make_pool(64);
    run_slots(12, 2000, 1, 12, 1, 0, 0, 1'b0, 0);
    drain();
    check_idle();
    expect_no_drops();
    if (unseen < 4096) fail($sformatf("only %0d frames thrown away", unseen));
  endtask

  task automatic test_pool();
    ready_percent = 5;
    make_pool(48);
    run_slots(12, 600, 500, 4095, 400, 1, 0, 1'b0, 0);
    drain();
    check_idle();
    if (drops_pool == 0) fail("no pool drop was provoked");
  endtask

  // Only open frames and dropped chains hold contexts, so more slots than contexts are kept open at once.
  task automatic test_contexts();
    ready_percent = 100;
    make_pool(48);
    run_slots(24, 1500, 1, 120, 40, 1, 0, 1'b0, 0);
    drain();
    check_idle();
    if (drops_context == 0) fail("no context drop was provoked");
  endtask

  task automatic test_lost();
    ready_percent = 60;
    make_pool(32);
    run_slots(12, 2000, 1, 600, 60, 2, 0, 1'b0, 15);
    drain();
    check_idle();
    if (drops_lost == 0) fail("no loss drop was provoked");
    if (unseen == 0) fail("no frame was thrown away after a loss");
  endtask

  task automatic test_error();
    ready_percent = 60;
    make_pool(48);
    run_slots(12, 2000, 1, 600, 60, 2, 8, 1'b1, 0);
    drain();
    check_idle();
    if (drops_lost == 0) fail("no error drop was provoked");
  endtask

  task automatic test_mixed();
    ready_percent = 30;
    make_pool(40);
    run_slots(16, 3000, 1, 2000, 120, 1, 3, 1'b1, 5, 2);
    drain();
    check_idle();
    expect_shared_port();
  endtask

  // Boundary bits: tails of frames not seen to begin are thrown away uncounted, also right after the write
  // or the loss that decides them.
  task automatic test_boundary();
    byte_queue frame;
    ready_percent = 100;

    // after reset
    frame = make_frame(50);
    fragment(frame, 0, 20, 100, 1'b0);
    fragment(frame, 20, 30, 100, 1'b1);
    idle(3);
    frame = make_frame(30);
    fragment(frame, 0, 30, 100, 1'b1);
    expect_frame(frame, 100);
    idle(3);

    // a last fragment, then at once a frame on the same Port-ID and on its neighbours in the group
    frame = make_frame(3);
    fragment(frame, 0, 3, 200, 1'b1);
    frame = make_frame(8);
    fragment(frame, 0, 8, 200, 1'b1);
    expect_frame(frame, 200);
    frame = make_frame(1);
    fragment(frame, 0, 1, 201, 1'b1);
    frame = make_frame(5);
    fragment(frame, 0, 5, 201, 1'b1);
    expect_frame(frame, 201);
    frame = make_frame(2);
    fragment(frame, 0, 2, 200, 1'b1);
    expect_frame(frame, 200);

    // a rejected first fragment, then at once an accepted continuation
    frame = make_frame(40);
    fragment(frame, 0, 12, 200, 1'b0, 1'b0);
    fragment(frame, 12, 28, 200, 1'b1);
    frame = make_frame(9);
    fragment(frame, 0, 9, 200, 1'b1);
    expect_frame(frame, 200);
    idle(2);

    // a loss, then at once a frame, which cannot be known to begin there
    lost();
    frame = make_frame(6);
    fragment(frame, 0, 6, 100, 1'b1);
    frame = make_frame(7);
    fragment(frame, 0, 7, 100, 1'b1);
    expect_frame(frame, 100);
    frame = make_frame(70);
    fragment(frame, 0, 30, 201, 1'b0);
    fragment(frame, 30, 40, 201, 1'b1);
    frame = make_frame(70);
    fragment(frame, 0, 30, 201, 1'b0);
    fragment(frame, 30, 40, 201, 1'b1);
    expect_frame(frame, 201);

    // a loss, then a frame one cycle later
    lost();
    idle(1);
    frame = make_frame(5);
    fragment(frame, 0, 5, 201, 1'b1);
    frame = make_frame(11);
    fragment(frame, 0, 11, 201, 1'b1);
    expect_frame(frame, 201);

    // the highest and lowest Port-IDs
    for (int port = 0; port < 4096; port += 4095) begin
      frame = make_frame(4);
      fragment(frame, 0, 4, port, 1'b1);
      frame = make_frame(4);
      fragment(frame, 0, 4, port, 1'b1);
      expect_frame(frame, port);
    end

    // latency with the output idle
    drain();
    frame = make_frame(4);
    fragment(frame, 0, 4, 0, 1'b1);
    expect_frame(frame, 0);
    drain();
    if (latency != REASSEMBLY_LATENCY) fail($sformatf("frame out %0d cycles after its last byte", latency));

    drain();
    check_idle();
    expect_no_drops();
    expect_counts(11, 0, 0, 0);
  endtask

  // Rejected fragments are never stored and drop the open frame of their Port-ID once.
  task automatic test_reject();
    byte_queue frame;
    ready_percent = 100;
    for (int port = 10; port < 13; port++) begin
      frame = make_frame(1);
      fragment(frame, 0, 1, port, 1'b1);
    end

    // a rejected middle fragment
    frame = make_frame(300);
    fragment(frame, 0, 100, 10, 1'b0);
    fragment(frame, 100, 100, 10, 1'b0, 1'b0);
    fragment(frame, 200, 100, 10, 1'b1);
    expect_frame(frame, 10);
    frame = make_frame(20);
    fragment(frame, 0, 20, 10, 1'b1);
    expect_frame(frame, 10);

    // a rejected last fragment ends the frame, so the next one begins
    frame = make_frame(200);
    fragment(frame, 0, 150, 11, 1'b0);
    idle(2);
    fragment(frame, 150, 50, 11, 1'b1, 1'b0);
    expect_frame(frame, 11);
    frame = make_frame(21);
    fragment(frame, 0, 21, 11, 1'b1);
    expect_frame(frame, 11);

    // rejected fragments without an open frame count nothing
    frame = make_frame(30);
    fragment(frame, 0, 30, 12, 1'b1, 1'b0);
    frame = make_frame(22);
    fragment(frame, 0, 22, 12, 1'b1);
    expect_frame(frame, 12);
    frame = make_frame(60);
    fragment(frame, 0, 30, 12, 1'b0, 1'b0);
    fragment(frame, 30, 30, 12, 1'b1);
    frame = make_frame(23);
    fragment(frame, 0, 23, 12, 1'b1);
    expect_frame(frame, 12);

    drain();
    check_idle();
    expect_counts(4, 0, 0, 2);
    if (skipped != 2) fail($sformatf("%0d frames dropped by rejected fragments, expected 2", skipped));

    // random rejects among accepted traffic
    make_pool(32);
    run_slots(12, 2000, 1, 600, 60, 2, 2, 1'b1, 0, 6);
    drain();
    check_idle();
  endtask

  // Output queue: behind a stalled output every completed frame leaves its context at once and waits in the queue
  // with its pages. A frame is dropped for contexts only while 16 frames are open, and for pages once the pool is
  // full, also at the completion of a frame whose last word needs a new page. Frames leave in completion order.
  task automatic test_queue();
    byte_queue frame;
    byte_queue open_frame[16];
    ready_percent = 0;
    make_pool(64);
    idle(2);

    // one page each: one frame in the output controller, 175 in the queue
    for (int n = 0; n < 176; n++) begin
      frame = make_frame($urandom_range(64, 40));
      fragment(frame, 0, frame.size(), port_pool[n % 48], 1'b1);
      expect_frame(frame, port_pool[n % 48]);
    end
    settle();
    if (int'(dut.output_fill) != 175 || dut.context_busy != '0) begin
      fail($sformatf("%0d frames queued with contexts %h busy", dut.output_fill, dut.context_busy));
    end
    expect_pages(176);

    // 16 open frames take every context and the last 16 pages
    for (int n = 0; n < 16; n++) begin
      open_frame[n] = make_frame(n < 8 ? 16 : 66);
      fragment(open_frame[n], 0, n < 8 ? 8 : 60, port_pool[48 + n], 1'b0);
    end
    settle();
    if (dut.context_busy != 16'hffff) fail($sformatf("contexts %h busy with 16 frames open", dut.context_busy));
    expect_pages(PAGES);

    // no context for a new frame
    frame = make_frame(30);
    fragment(frame, 0, 30, port_pool[0], 1'b1);
    expect_frame(frame, port_pool[0]);
    settle();
    if (drops_context != 1) fail($sformatf("%0d frames dropped for contexts, expected 1", drops_context));

    // a last word that stays in its page completes the frame and frees its context
    fragment(open_frame[0], 8, 8, port_pool[48], 1'b1);
    expect_frame(open_frame[0], port_pool[48]);
    settle();
    if (int'(dut.output_fill) != 176 || $countones(dut.context_busy) != 15) begin
      fail($sformatf("%0d frames queued with contexts %h busy", dut.output_fill, dut.context_busy));
    end

    // no page for a one-byte frame, nor for a last word that needs a new page
    frame = make_frame(1);
    fragment(frame, 0, 1, port_pool[1], 1'b1);
    expect_frame(frame, port_pool[1]);
    settle();
    fragment(open_frame[8], 60, 6, port_pool[56], 1'b1);
    expect_frame(open_frame[8], port_pool[56]);
    settle();
    if (drops_pool != 2) fail($sformatf("%0d frames dropped for pages, expected 2", drops_pool));
    expect_pages(PAGES - 1);

    // the page that the dropped frame gave back takes the next last word
    fragment(open_frame[9], 60, 6, port_pool[57], 1'b1);
    expect_frame(open_frame[9], port_pool[57]);
    settle();
    expect_pages(PAGES);
    for (int n = 1; n < 8; n++) begin
      fragment(open_frame[n], 8, 8, port_pool[48 + n], 1'b1);
      expect_frame(open_frame[n], port_pool[48 + n]);
    end
    drain();
    for (int n = 10; n < 16; n++) begin
      fragment(open_frame[n], 60, 6, port_pool[48 + n], 1'b1);
      expect_frame(open_frame[n], port_pool[48 + n]);
    end
    drain();
    check_idle();
    expect_counts(191, 2, 1, 0);
    if (skipped != 3) fail($sformatf("%0d frames skipped, expected 3", skipped));
  endtask

  // Sends a frame in fragments of the given sizes, each starting at its own lane, and expects it.
  task automatic send_split(input int port, input int sizes[$], input int lane);
    byte_queue frame;
    int length;
    int first;
    int sent;
    length = 0;
    foreach (sizes[i]) length += sizes[i];
    frame = make_frame(length);
    first = 0;
    foreach (sizes[i]) begin
      send_fragment(frame, first, sizes[i], port, i == sizes.size() - 1, 1'b0, (lane + i) % 4, 1'b0, 0, sent);
      first += sizes[i];
    end
    expect_frame(frame, port);
  endtask

  // A frame of 200 bytes that the stalled output controller holds, so that the frames behind it keep every page.
  task automatic plug();
    byte_queue frame;
    frame = make_frame(200);
    fragment(frame, 0, frame.size(), port_pool[0], 1'b1);
    expect_frame(frame, port_pool[0]);
  endtask

  // Frames of five to seven bytes whose held bytes and last fragment make more than one word, so the completion
  // writes a whole word and a partial last word, at every lane. Each takes one page.
  task automatic test_spill();
    int frames;
    ready_percent = 0;
    make_pool(16);
    idle(2);
    plug();
    frames = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int length = 5; length <= 7; length++) begin
        for (int held = 1; held <= 3; held++) begin
          send_split(port_pool[1 + frames % 15], '{held, length - held}, lane);
          frames++;
        end
      end
      send_split(port_pool[1 + frames % 15], '{1, 1, 3}, lane);
      send_split(port_pool[1 + frames % 15], '{2, 1, 4}, lane);
      send_split(port_pool[1 + frames % 15], '{1, 2, 1, 2}, lane);
      frames += 3;
    end
    settle();
    expect_pages(4 + frames);
    if (int'(dut.output_fill) != frames) fail($sformatf("%0d frames queued, expected %0d", dut.output_fill, frames));
    drain();
    check_idle();
    expect_no_drops();
    expect_counts(1 + frames, 0, 0, 0);
  endtask

  // Frames of 65 to 67 and 129 to 131 bytes whose last word lies on a page that completion takes. An open frame's
  // held bytes take no page.
  task automatic test_spill_page();
    byte_queue frame;
    int pages;
    int frames;
    ready_percent = 0;
    make_pool(16);
    idle(2);
    plug();
    frame = make_frame(67);
    fragment(frame, 0, 66, port_pool[1], 1'b0);
    settle();
    expect_pages(4 + 1);
    fragment(frame, 66, 1, port_pool[1], 1'b1);
    expect_frame(frame, port_pool[1]);
    settle();
    expect_pages(4 + 2);
    pages = 6;
    frames = 1;
    for (int length = 65; length <= 131; length++) begin
      if (length == 68) length = 129;
      for (int first = length - 11; first < length; first++) begin
        send_split(port_pool[2 + frames % 14], '{first, length - first}, frames % 4);
        pages += (length + 63) / 64;
        frames++;
      end
    end
    send_split(port_pool[2 + frames % 14], '{60, 3, 3}, 1);
    send_split(port_pool[2 + frames % 14], '{64, 1, 1, 1}, 2);
    send_split(port_pool[2 + frames % 14], '{125, 2, 3}, 3);
    pages += 2 + 2 + 3;
    frames += 3;
    settle();
    expect_pages(pages);
    drain();
    check_idle();
    expect_no_drops();
    expect_counts(1 + frames, 0, 0, 0);
  endtask

  // A long frame leaves while short ones complete at line rate, and none is dropped with the output always ready.
  // Behind the 9,000-byte frame about 140 short ones wait in the queue.
  task automatic test_burst();
    byte_queue frame;
    int port;
    ready_percent = 100;
    make_pool(16);
    for (int round = 0; round < 4; round++) begin
      frame = make_frame(round < 3 ? 4095 : 9000);
      for (int first = 0; first < frame.size(); first += 4095) begin
        fragment(frame, first, frame.size() - first < 4095 ? frame.size() - first : 4095, port_pool[0],
                 frame.size() - first <= 4095);
      end
      expect_frame(frame, port_pool[0]);
      for (int n = 0; n < (round < 3 ? 40 : 140); n++) begin
        frame = make_frame(64);
        port = port_pool[1 + $urandom_range(14)];
        fragment(frame, 0, frame.size(), port, 1'b1);
        expect_frame(frame, port);
      end
    end
    drain();
    check_idle();
    expect_no_drops();
    expect_counts(264, 0, 0, 0);
  endtask

  // One clock edge of reset clears every boundary bit, so the first frame on each Port-ID after it is thrown
  // away. The reset changes away from the rising edge, so that the gated group clocks see it as the free clock does.
  task automatic test_reset();
    byte_queue frame;
    ready_percent = 100;
    make_pool(64);
    run_slots(8, 400, 1, 200, 60, 2, 0, 1'b0, 0);
    drain();
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    boundary = '{default: 1'b0};
    foreach (port_pool[i]) begin
      frame = make_frame(8);
      fragment(frame, 0, frame.size(), port_pool[i], 1'b1);
      unseen++;
    end
    run_slots(8, 400, 1, 200, 60, 2, 0, 1'b0, 0);
    drain();
    check_idle();
    expect_no_drops();
    expect_counts(800, 0, 0, 0);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    case (test_name)
      "random":       test_random();
      "unfragmented": test_unfragmented();
      "lanes":        test_lanes();
      "one_byte":     test_one_byte();
      "pool":         test_pool();
      "contexts":     test_contexts();
      "lost":         test_lost();
      "error":        test_error();
      "mixed":        test_mixed();
      "boundary":     test_boundary();
      "reject":       test_reject();
      "queue":        test_queue();
      "spill":        test_spill();
      "spill_page":   test_spill_page();
      "burst":        test_burst();
      "reset":        test_reset();
      default:        fail({"unknown test ", test_name});
    endcase
    $display("%s seed %0d: %0d frames sent, %0d delivered, %0d dropped (pool %0d, context %0d, loss, error or reject %0d), %0d not seen to begin, %0d beats in %0d cycles",
             test_name, seed, frames_completed, delivered, skipped, drops_pool, drops_context, drops_lost, unseen, beats,
             cycles);
    if (failures == 0) $display("TEST PASS");
    else $display("TEST FAIL %0d errors", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
