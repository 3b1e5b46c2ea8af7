// Unit testbench for the GEM delineator: generated frames against a byte-level model.
`timescale 1ns / 1ps

module tb_gem_delineator;

  import gem_header_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic        gp_valid;
  logic [31:0] gp_data;
  logic [13:0] gp_word;
  logic        gp_sof;
  logic        gp_last;
  logic        gp_lost;
  logic [3:0]  gp_gem;
  logic        gp_pstart;
  logic [1:0]  gp_pstart_lane;
  logic        gp_nogem;
  logic [29:0] gp_sfc;
  logic        lk_valid;
  logic [11:0] lk_port;
  logic        lk_accept;
  logic        lk_encrypt;
  logic        dl_valid;
  logic [31:0] dl_data;
  logic [1:0]  dl_lane;
  logic [2:0]  dl_count;
  logic        dl_start;
  logic        dl_end;
  logic        dl_eof;
  logic [11:0] dl_port;
  logic        dl_accept;
  logic        dl_encrypt;
  logic [13:0] dl_word;
  logic [29:0] dl_sfc;
  logic        dl_sof;
  logic        dl_lost;
  logic [1:0]  delin_state;
  logic        ev_hec_corrected;
  logic        ev_hec_uncorrectable;

  gem_delineator dut (.*);

  // PORT TABLE MODEL
  // The answer is driven only in the cycle three after the lookup; every other cycle carries noise.
  bit              table_accept[4096];
  bit              table_encrypt[4096];
  logic [3:0]      answer_due;
  logic [3:0][11:0] answer_port;
  logic [1:0]      noise;

  always @(negedge clk) begin
    answer_due  <= {answer_due[2:0], lk_valid === 1'b1};
    answer_port <= {answer_port[2:0], lk_port};
    noise       <= 2'($urandom);
  end

  assign lk_accept  = answer_due[3] ? table_accept[answer_port[3]] : noise[0];
  assign lk_encrypt = answer_due[3] ? table_encrypt[answer_port[3]] : noise[1];

  // TOKENS
  // Both sides reduce the stream to tokens; back-to-back losses count once.
  localparam logic [3:0] TOKEN_SOF   = 4'd1;
  localparam logic [3:0] TOKEN_BEGIN = 4'd2;
  localparam logic [3:0] TOKEN_BYTE  = 4'd3;
  localparam logic [3:0] TOKEN_END   = 4'd4;
  localparam logic [3:0] TOKEN_LOST  = 4'd5;

  typedef struct packed {
    logic [3:0]  kind;
    logic [13:0] word;
    logic [29:0] value;
  } token_t;

  token_t expected_tokens[$];
  token_t observed_tokens[$];
  logic [11:0] expected_lookups[$];
  logic [11:0] observed_lookups[$];
  int expected_corrected = 0;
  int expected_uncorrectable = 0;
  int observed_corrected = 0;
  int observed_uncorrectable = 0;
  int errors = 0;

  function automatic token_t make_token(input logic [3:0] kind, input logic [13:0] word, input logic [29:0] value);
    token_t token;
    token.kind  = kind;
    token.word  = word;
    token.value = value;
    return token;
  endfunction

  task automatic push_expected(input token_t token);
    if (token.kind == TOKEN_LOST && expected_tokens.size() > 0 && expected_tokens[$].kind == TOKEN_LOST) begin
      return;
    end
    expected_tokens.push_back(token);
  endtask

  task automatic push_observed(input token_t token);
    if (token.kind == TOKEN_LOST && observed_tokens.size() > 0 && observed_tokens[$].kind == TOKEN_LOST) begin
      return;
    end
    observed_tokens.push_back(token);
  endtask

  // OBSERVER
  bit          in_fragment = 1'b0;
  logic [14:0] fragment_tag;
  int          rejected_fragments = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dl_sof) begin
        push_observed(make_token(TOKEN_SOF, 14'd0, dl_sfc));
      end
      if (dl_valid) begin
        if (dl_lost) begin
          errors++;
          $display("ERROR %0t: dl_lost with dl_valid", $time);
        end
        if (dl_count == 3'd0 || {1'b0, dl_lane} + dl_count > 3'd4) begin
          errors++;
          $display("ERROR %0t: lanes %0d count %0d", $time, dl_lane, dl_count);
        end
        if (dl_start) begin
          if (in_fragment) begin
            errors++;
            $display("ERROR %0t: start inside a fragment", $time);
          end
          push_observed(make_token(TOKEN_BEGIN, 14'd0, {15'd0, dl_accept, dl_eof, dl_encrypt, dl_port}));
          fragment_tag = {dl_accept, dl_eof, dl_encrypt, dl_port};
          in_fragment  = 1'b1;
          rejected_fragments += int'(!dl_accept);
        end else if (!in_fragment || fragment_tag != {dl_accept, dl_eof, dl_encrypt, dl_port}) begin
          errors++;
          $display("ERROR %0t: payload word outside a fragment or fields changed", $time);
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (lane >= dl_lane && lane < dl_lane + dl_count) begin
            push_observed(make_token(TOKEN_BYTE, dl_word, {22'd0, dl_data[31 - 8 * lane -: 8]}));
          end
        end
        if (dl_end) begin
          push_observed(make_token(TOKEN_END, 14'd0, 30'd0));
          in_fragment = 1'b0;
        end
      end
      if (dl_lost) begin
        push_observed(make_token(TOKEN_LOST, 14'd0, 30'd0));
        in_fragment = 1'b0;
      end
      if (lk_valid) begin
        observed_lookups.push_back(lk_port);
      end
      observed_corrected     += int'(ev_hec_corrected);
      observed_uncorrectable += int'(ev_hec_uncorrectable);
    end else if (dl_valid || dl_sof || dl_lost || lk_valid || ev_hec_corrected || ev_hec_uncorrectable || delin_state != 2'd0) begin
      errors++;
      $display("ERROR %0t: output active in reset", $time);
    end
  end

  // FRAME GENERATOR
  typedef struct {
    int words_min;
    int words_max;
    int gap_percent;
    int idle_percent;
    int empty_percent;
    int shortest_percent;
    int largest_percent;
    int error1_percent;
    int error2_percent;
    int error3_percent;
    int decoy_percent;
    int overrun_percent;
    int lost_percent;
    int nogem_percent;
  } profile_t;

  byte unsigned frame_bytes[$];
  int           frame_words;
  int           frame_start;
  bit           frame_nogem;
  int           frame_sent;
  logic [29:0]  frame_sfc = 30'h1234567;
  int           coverage[4][4];
  int           decoys[2];
  int           resyncs[2];

  function automatic logic [11:0] pick_pli(input profile_t profile);
    int roll;
    roll = $urandom_range(99);
    if (roll < profile.shortest_percent) begin
      return 12'd1;
    end else if (roll < profile.shortest_percent + profile.largest_percent) begin
      return 12'd4095;
    end
    return 12'($urandom_range(1, 60));
  endfunction

  task automatic generate_frame(input profile_t profile);
    int          words;
    int          position;
    int          room;
    logic [11:0] pli;
    logic [11:0] port;
    logic [2:0]  pti;
    logic [39:0] header;
    logic [39:0] pattern;
    logic [39:0] decoy;
    logic [11:0] decoy_pli;
    logic [26:0] fields;
    byte unsigned extra[$];
    int          shift;
    int          last_payload;
    bit          after_decoy;
    int          flips;
    int          roll;
    last_payload = 0;
    after_decoy  = 1'b0;
    words       = $urandom_range(profile.words_min, profile.words_max);
    frame_words = words;
    frame_start = 4 * $urandom_range(4, 10) + $urandom_range(3);
    frame_nogem = $urandom_range(99) < profile.nogem_percent;
    frame_sent  = $urandom_range(99) < profile.lost_percent ? $urandom_range(12, words - 2) : words;
    frame_sfc   = frame_sfc + 30'd1;
    frame_bytes.delete();
    for (int b = 0; b < frame_start; b++) begin
      frame_bytes.push_back(8'($urandom));
    end
    position = frame_start;
    while (4 * words - position >= 5) begin
      room = 4 * words - position - 5;
      roll = $urandom_range(99);
      port = 12'($urandom);
      pti  = 3'($urandom);
      if (roll < profile.idle_percent) begin
        pli  = 12'd0;
        port = 12'd0;
        pti  = 3'd0;
      end else if (roll < profile.idle_percent + profile.empty_percent) begin
        pli = 12'd0;
      end else begin
        pli = pick_pli(profile);
        if (pli > room && $urandom_range(99) >= profile.overrun_percent) begin
          pli = 12'(room);
        end
      end
      header = make_header(pli, port, pti);
      roll   = $urandom_range(99);
      flips  = roll < profile.error3_percent ? 3
             : roll < profile.error3_percent + profile.error2_percent ? 2
             : roll < profile.error3_percent + profile.error2_percent + profile.error1_percent ? 1 : 0;
      if (after_decoy) begin
        flips = 0;
      end
      after_decoy = 1'b0;
      coverage[position % 4][flips]++;
      pattern = '0;
      while ($countones(pattern) < flips) begin
        pattern[$urandom_range(39)] = 1'b1;
      end
      header = header ^ pattern;
      extra.delete();

      // A clean decoy overlaps some failed headers, starting before or inside them.
      if (flips == 3 && $urandom_range(99) < profile.decoy_percent) begin
        shift = $urandom_range(1, 3);
        decoy_pli = 12'($urandom_range(1, 20));
        decoy     = make_header(decoy_pli, 12'($urandom), 3'($urandom));
        if ($urandom_range(1) == 0 && last_payload >= shift) begin
          for (int b = 0; b < shift; b++) begin
            frame_bytes[position - shift + b] = decoy[39 - 8 * b -: 8];
          end
          do begin
            header = (decoy << (8 * shift)) | (40'({$urandom, $urandom}) & ((40'd1 << (8 * shift)) - 40'd1));
          end while (decode(header, fields) >= 0);
          decoys[0]++;
        end else if (room >= shift + 20) begin
          do begin
            header = (40'({$urandom, $urandom}) << (40 - 8 * shift)) | (decoy >> (8 * shift));
          end while (decode(header, fields) >= 0);
          for (int b = 5 - shift; b < 5; b++) begin
            extra.push_back(decoy[39 - 8 * b -: 8]);
          end
          pli = 12'(shift) + decoy_pli;
          after_decoy = 1'b1;
          decoys[1]++;
        end
      end

      for (int b = 0; b < 5; b++) begin
        frame_bytes.push_back(header[39 - 8 * b -: 8]);
      end
      last_payload = 0;
      for (int b = 0; b < pli && frame_bytes.size() < 4 * words; b++) begin
        frame_bytes.push_back(b < extra.size() ? extra[b] : 8'($urandom));
        last_payload++;
      end
      position = frame_bytes.size();
    end
    while (frame_bytes.size() < 4 * words) begin
      frame_bytes.push_back(8'($urandom));
    end
  endtask

  // MODEL
  // Bytes from the partition start to the end of what was received are delineated one header at a time.
  // Every fragment with payload leaves, with the table's accept bit; a rejected fragment is never marked encrypted.
  task automatic model_take(input logic [26:0] fields, input int position, input int limit, output bit overrun);
    logic [11:0] pli;
    logic [11:0] port;
    int          stop;
    pli     = fields[26:15];
    port    = fields[14:3];
    overrun = 1'b0;
    if (pli == 12'd0) begin
      return;
    end
    expected_lookups.push_back(port);
    overrun = position + 5 + pli > limit;
    stop    = overrun ? limit : position + 5 + pli;
    for (int b = position + 5; b < stop; b++) begin
      if (b == position + 5) begin
        push_expected(make_token(TOKEN_BEGIN, 14'd0,
                                 {15'd0, table_accept[port], fields[0], table_accept[port] && table_encrypt[port], port}));
      end
      push_expected(make_token(TOKEN_BYTE, 14'(b / 4), {22'd0, frame_bytes[b]}));
    end
    if (!overrun) begin
      push_expected(make_token(TOKEN_END, 14'd0, 30'd0));
    end
    if (overrun) begin
      push_expected(make_token(TOKEN_LOST, 14'd0, 30'd0));
    end
  endtask

  function automatic logic [39:0] header_at(input int position);
    logic [39:0] header;
    for (int b = 0; b < 5; b++) begin
      header[39 - 8 * b -: 8] = frame_bytes[position + b];
    end
    return header;
  endfunction

  task automatic model_frame();
    int          limit;
    int          position;
    int          state;
    int          failed;
    int          flips;
    bit          overrun;
    logic [26:0] fields;
    limit = 4 * frame_sent;
    push_expected(make_token(TOKEN_SOF, 14'd0, frame_sfc));
    if (frame_nogem) begin
      push_expected(make_token(TOKEN_LOST, 14'd0, 30'd0));
      return;
    end
    state    = 2;
    position = frame_start;
    failed   = -8;
    forever begin
      if (state != 0) begin
        if (position + 5 > limit) begin
          break;
        end
        flips = decode(header_at(position), fields);
        if (state == 1 && flips != 0) begin
          flips = -1;
        end
        if (flips < 0) begin
          if (state == 2) begin
            expected_uncorrectable++;
            push_expected(make_token(TOKEN_LOST, 14'd0, 30'd0));
          end
          state    = 0;
          failed   = position;
          position = position + 1;
          continue;
        end
        expected_corrected += int'(flips > 0);
        model_take(fields, position, limit, overrun);
        if (overrun) begin
          break;
        end
        state    = 2;
        position = position + 5 + int'(fields[26:15]);
      end else begin
        while (position + 5 <= limit && !is_clean(header_at(position))) begin
          position++;
        end
        if (position + 5 > limit) begin
          break;
        end
        flips    = decode(header_at(position), fields);
        resyncs[position / 4 == failed / 4]++;
        state    = 1;
        position = position + 5 + int'(fields[26:15]);
      end
    end
    if (frame_sent != frame_words) begin
      push_expected(make_token(TOKEN_LOST, 14'd0, 30'd0));
    end
  endtask

  // DRIVER
  task automatic idle_cycle();
    gp_valid  = 1'b0;
    gp_sof    = 1'b0;
    gp_last   = 1'b0;
    gp_lost   = 1'b0;
    gp_gem    = 4'd0;
    gp_pstart = 1'b0;
    gp_nogem  = 1'b0;
    gp_data   = 32'($urandom);
    @(posedge clk);
    #1;
  endtask

  task automatic drive_frame(input profile_t profile, input int limit);
    for (int w = 0; w < limit; w++) begin
      while ($urandom_range(99) < profile.gap_percent) begin
        idle_cycle();
      end
      gp_valid = 1'b1;
      gp_data  = {frame_bytes[4 * w], frame_bytes[4 * w + 1], frame_bytes[4 * w + 2], frame_bytes[4 * w + 3]};
      gp_word  = 14'(w);
      gp_sof   = w == 0;
      gp_last  = w == frame_words - 1;
      gp_lost  = 1'b0;
      gp_nogem = frame_nogem && w == 7;
      for (int lane = 0; lane < 4; lane++) begin
        gp_gem[3 - lane] = !frame_nogem && 4 * w + lane >= frame_start;
      end
      gp_pstart      = !frame_nogem && w == frame_start / 4;
      gp_pstart_lane = 2'(frame_start % 4);
      if (w == 2) begin
        gp_sfc = frame_sfc;
      end
      @(posedge clk);
      #1;
    end
    if (limit != frame_sent) begin
      return;
    end
    if (frame_sent != frame_words) begin
      idle_cycle();
      gp_lost = 1'b1;
      @(posedge clk);
      #1;
      gp_lost = 1'b0;
    end
    repeat ($urandom_range(3)) begin
      idle_cycle();
    end
  endtask

  task automatic run_profile(input string name, input profile_t profile, input int frames);
    for (int f = 0; f < frames; f++) begin
      generate_frame(profile);
      model_frame();
      drive_frame(profile, frame_sent);
    end
    $display("profile %s: %0d frames", name, frames);
  endtask

  // CHECKS
  int total_tokens = 0;
  int total_lookups = 0;
  int total_corrected = 0;
  int total_uncorrectable = 0;

  task automatic compare_streams();
    int count;
    count = expected_tokens.size() > observed_tokens.size() ? expected_tokens.size() : observed_tokens.size();
    for (int i = 0; i < count; i++) begin
      if (i >= expected_tokens.size() || i >= observed_tokens.size() || expected_tokens[i] != observed_tokens[i]) begin
        errors++;
        $display("ERROR token %0d of %0d/%0d: expected %h observed %h", i, expected_tokens.size(), observed_tokens.size(),
                 i < expected_tokens.size() ? expected_tokens[i] : '0, i < observed_tokens.size() ? observed_tokens[i] : '0);
        break;
      end
    end
    count = expected_lookups.size() > observed_lookups.size() ? expected_lookups.size() : observed_lookups.size();
    for (int i = 0; i < count; i++) begin
      if (i >= expected_lookups.size() || i >= observed_lookups.size() || expected_lookups[i] != observed_lookups[i]) begin
        errors++;
        $display("ERROR lookup %0d of %0d/%0d", i, expected_lookups.size(), observed_lookups.size());
        break;
      end
    end
    if (expected_corrected != observed_corrected || expected_uncorrectable != observed_uncorrectable) begin
      errors++;
      $display("ERROR events: corrected %0d/%0d uncorrectable %0d/%0d", expected_corrected, observed_corrected,
               expected_uncorrectable, observed_uncorrectable);
    end
    total_tokens        += observed_tokens.size();
    total_lookups       += observed_lookups.size();
    total_corrected     += observed_corrected;
    total_uncorrectable += observed_uncorrectable;
    clear_streams();
  endtask

  task automatic clear_streams();
    expected_tokens.delete();
    observed_tokens.delete();
    expected_lookups.delete();
    observed_lookups.delete();
    expected_corrected     = 0;
    expected_uncorrectable = 0;
    observed_corrected     = 0;
    observed_uncorrectable = 0;
  endtask

  task automatic check_coverage();
    if (rejected_fragments == 0) begin
      errors++;
      $display("ERROR no rejected fragment");
    end
    if (decoys[0] == 0 || decoys[1] == 0 || resyncs[1] == 0) begin
      errors++;
      $display("ERROR decoys before %0d after %0d, hunts ending in the failed word %0d", decoys[0], decoys[1], resyncs[1]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int flips = 1; flips < 4; flips++) begin
        if (coverage[lane][flips] == 0) begin
          errors++;
          $display("ERROR no header at lane %0d with %0d bit errors", lane, flips);
        end
      end
    end
  endtask

  // Reset in the middle of a frame, then a frame that starts in the first cycle after it.
  task automatic reset_mid_frame(input profile_t profile);
    repeat (40) idle_cycle();
    compare_streams();
    generate_frame(profile);
    frame_sent = frame_words;
    drive_frame(profile, frame_words / 2);
    #2;
    rst_n = 1'b0;
    repeat (4) idle_cycle();
    rst_n = 1'b1;
    clear_streams();
    in_fragment = 1'b0;
    generate_frame(profile);
    frame_sent = frame_words;
    model_frame();
    drive_frame(profile, frame_sent);
    $display("reset in mid-frame");
  endtask

  // STIMULUS
  localparam string PROFILE_NAMES[7] = '{"clean", "shortest", "idle", "largest", "corrected", "hunting", "broken"};
  localparam int    PROFILE_FRAMES[7] = '{10, 6, 6, 4, 20, 40, 80};

  initial begin
    profile_t clean;
    profile_t shortest;
    profile_t idle;
    profile_t largest;
    profile_t corrected;
    profile_t hunting;
    profile_t broken;
    profile_t profiles[7];
    for (int p = 0; p < 4096; p++) begin
      table_accept[p]  = $urandom_range(99) < 75;
      table_encrypt[p] = $urandom_range(1);
    end
    clean     = '{words_min: 40, words_max: 300, gap_percent: 0, idle_percent: 5, empty_percent: 3,
                  shortest_percent: 10, largest_percent: 0, error1_percent: 0, error2_percent: 0, error3_percent: 0,
                  decoy_percent: 0, overrun_percent: 0, lost_percent: 0, nogem_percent: 0};
    shortest  = clean;
    shortest.shortest_percent = 100;
    shortest.idle_percent     = 0;
    shortest.empty_percent    = 0;
    idle      = clean;
    idle.idle_percent = 60;
    idle.gap_percent  = 30;
    largest   = clean;
    largest.words_min       = 1040;
    largest.words_max       = 2200;
    largest.largest_percent = 40;
    largest.gap_percent     = 10;
    corrected = clean;
    corrected.gap_percent    = 20;
    corrected.error1_percent = 20;
    corrected.error2_percent = 20;
    hunting   = corrected;
    hunting.error3_percent = 6;
    hunting.decoy_percent  = 70;
    hunting.gap_percent    = 40;
    broken    = hunting;
    broken.overrun_percent = 50;
    broken.lost_percent    = 25;
    broken.nogem_percent   = 15;

    rst_n          = 1'b0;
    gp_valid       = 1'b0;
    gp_data        = '0;
    gp_word        = '0;
    gp_sof         = 1'b0;
    gp_last        = 1'b0;
    gp_lost        = 1'b0;
    gp_gem         = '0;
    gp_pstart      = 1'b0;
    gp_pstart_lane = '0;
    gp_nogem       = 1'b0;
    gp_sfc         = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    profiles = '{clean, shortest, idle, largest, corrected, hunting, broken};
    foreach (profiles[i]) begin
      run_profile(PROFILE_NAMES[i], profiles[i], PROFILE_FRAMES[i]);
    end
    reset_mid_frame(clean);
    run_profile(PROFILE_NAMES[6], profiles[6], 10);
    repeat (40) idle_cycle();

    compare_streams();
    check_coverage();
    $display("tb_gem_delineator: %0d tokens, %0d lookups, %0d rejected, %0d corrected, %0d uncorrectable, %0d decoys, %0d/%0d hunts in the failed word",
             total_tokens, total_lookups, rejected_fragments, total_corrected, total_uncorrectable,
             decoys[0] + decoys[1], resyncs[1], resyncs[0] + resyncs[1]);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_gem_delineator failed");
    end
    $finish;
  end

endmodule
