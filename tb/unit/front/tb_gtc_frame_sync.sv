// Unit testbench of the frame sync: every bit offset, every state change, flywheel strobes.
`timescale 1ns/1ps
module tb_gtc_frame_sync;

  localparam int FRAME_WORDS = 9720;
  localparam int FRAME_BITS  = FRAME_WORDS * 32;
  localparam int LATENCY     = 3;
  localparam logic [31:0] PSYNC = 32'hB6AB31E0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] rx_data = '0;
  logic        ln_valid;
  logic [31:0] ln_data;
  logic [13:0] ln_word;
  logic        ln_sof;
  logic        ln_last;
  logic        ln_lost;
  logic        us_frame_strobe;
  logic [1:0]  sync_state;
  logic        ev_frame;
  logic        ev_psync_loss;

  gtc_frame_sync dut (.*);

  always #6.43 clk = ~clk;

  // LINE BUILDER
  logic [31:0] line_words[$];
  logic [31:0] partial;
  int          bit_count;
  int          psync_end[$];       // bit index of the last PSync bit of each frame

  int strobe_cycles[$];
  int lost_cycles[$];
  int pass_start[$];               // output cycle of word 0, one entry per passed frame
  int pass_bit[$];                 // line bit of the first bit of word 0
  int state_cycle[$];
  int state_value[$];
  int errors;
  int checks;
  int scenarios_passed;
  int scenarios_failed;

  task automatic clear_line();
    line_words.delete();
    psync_end.delete();
    strobe_cycles.delete();
    lost_cycles.delete();
    pass_start.delete();
    pass_bit.delete();
    state_cycle.delete();
    state_value.delete();
    bit_count = 0;
    partial   = '0;
  endtask

  function automatic void put_bits(logic [31:0] value, int count);
    for (int index = count - 1; index >= 0; index--) begin
      partial = {partial[30:0], value[index]};
      bit_count++;
      if (bit_count % 32 == 0) begin
        line_words.push_back(partial);
      end
    end
  endfunction

  function automatic void put_random_bits(int count);
    while (count > 0) begin
      int chunk;
      chunk = count > 32 ? 32 : count;
      put_bits($urandom, chunk);
      count -= chunk;
    end
  endfunction

  // Returns the frame number. Payload words are random.
  function automatic int put_frame(logic [31:0] psync_value);
    logic [31:0] words[];
    words = new[FRAME_WORDS];
    words[0] = psync_value;
    for (int index = 1; index < FRAME_WORDS; index++) begin
      words[index] = $urandom;
    end
    psync_end.push_back(bit_count + 31);
    for (int index = 0; index < FRAME_WORDS; index++) begin
      put_bits(words[index], 32);
    end
    return psync_end.size() - 1;
  endfunction

  function automatic int strobe_at(int bit_position);
    return bit_position / 32 + LATENCY;
  endfunction

  task automatic expect_strobe(int bit_position, int state);
    strobe_cycles.push_back(strobe_at(bit_position));
    state_cycle.push_back(strobe_at(bit_position));
    state_value.push_back(state);
  endtask

  task automatic expect_pass(int frame);
    expect_pass_at(psync_end[frame]);
  endtask

  task automatic expect_pass_at(int bit_position);
    pass_start.push_back(strobe_at(bit_position));
    pass_bit.push_back(bit_position - 31);
  endtask

  // The flywheel runs on into the random tail after the last frame.
  task automatic expect_tail(int frame);
    expect_strobe(psync_end[frame] + FRAME_BITS, 2);
    expect_pass_at(psync_end[frame] + FRAME_BITS);
  endtask

  function automatic logic [31:0] line_at(int bit_position);
    logic [63:0] pair;
    int          index;
    index = bit_position / 32;
    pair  = {line_words[index], index + 1 < line_words.size() ? line_words[index + 1] : 32'd0};
    pair  = pair << (bit_position % 32);
    return pair[63:32];
  endfunction

  // RUN AND CHECK
  task automatic run_line(string name);
    int strobe_index;
    int lost_index;
    int state_index;
    int pass_index;
    int words;
    int errors_before;
    errors_before = errors;
    strobe_index = 0;
    lost_index   = 0;
    state_index  = 0;
    pass_index   = 0;
    words        = line_words.size();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    // cycle counts from the first driven line word
    for (int cycle = 0; cycle < words; cycle++) begin
      logic strobe_expected;
      logic lost_expected;
      logic valid_expected;
      logic [31:0] data_expected;
      int          word_expected;
      // cycle k ends with the edge that takes word k, and outputs are sampled inside it
      @(negedge clk);
      rx_data = line_words[cycle];

      strobe_expected = strobe_index < strobe_cycles.size() && strobe_cycles[strobe_index] == cycle;
      if (strobe_expected) begin
        strobe_index++;
      end
      if (us_frame_strobe !== strobe_expected) begin
        errors++;
        if (errors < 20) $display("%s: cycle %0d strobe %b expected %b", name, cycle, us_frame_strobe, strobe_expected);
      end

      lost_expected = lost_index < lost_cycles.size() && lost_cycles[lost_index] == cycle;
      if (lost_expected) begin
        lost_index++;
      end
      if (ln_lost !== lost_expected || ev_psync_loss !== lost_expected) begin
        errors++;
        if (errors < 20) $display("%s: cycle %0d lost %b expected %b", name, cycle, ln_lost, lost_expected);
      end

      if (state_index < state_cycle.size() && state_cycle[state_index] == cycle) begin
        checks++;
        if (sync_state !== state_value[state_index][1:0]) begin
          errors++;
          if (errors < 20) $display("%s: cycle %0d state %0d expected %0d", name, cycle, sync_state, state_value[state_index]);
        end
        state_index++;
      end

      while (pass_index + 1 < pass_start.size() && pass_start[pass_index + 1] <= cycle) begin
        pass_index++;
      end
      valid_expected = 1'b0;
      data_expected  = '0;
      word_expected  = 0;
      if (pass_index < pass_start.size() && cycle >= pass_start[pass_index] && cycle < pass_start[pass_index] + FRAME_WORDS) begin
        valid_expected = 1'b1;
        word_expected  = cycle - pass_start[pass_index];
        data_expected  = line_at(pass_bit[pass_index] + 32 * word_expected);
      end
      if (ln_valid !== valid_expected) begin
        errors++;
        if (errors < 20) $display("%s: cycle %0d valid %b expected %b", name, cycle, ln_valid, valid_expected);
      end else if (valid_expected) begin
        checks++;
        if (ln_data !== data_expected || ln_word !== word_expected[13:0] || ln_sof !== (word_expected == 0) || ln_last !== (word_expected == FRAME_WORDS - 1) || ev_frame !== (word_expected == 0)) begin
          errors++;
          if (errors < 20) $display("%s: cycle %0d word %0d data %h expected word %0d data %h", name, cycle, ln_word, ln_data, word_expected, data_expected);
        end
      end
    end
    if (strobe_index != strobe_cycles.size() || lost_index != lost_cycles.size() || state_index != state_cycle.size()) begin
      errors++;
      $display("%s: events not reached", name);
    end
    if (errors == errors_before) begin
      scenarios_passed++;
    end else begin
      scenarios_failed++;
    end
    $display("%s: %0d checks, %0d errors", name, checks, errors - errors_before);
  endtask

  // SCENARIOS
  task automatic offset_sweep(int offset);
    int frame;
    clear_line();
    put_random_bits(96 + offset);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(64 * 32);
    expect_tail(frame);
    run_line($sformatf("offset %0d", offset));
  endtask

  task automatic presync_miss();
    int frame;
    clear_line();
    put_random_bits(13 + 320);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC ^ 32'h0001_0000);
    expect_strobe(psync_end[frame], 0);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("presync miss");
  endtask

  // Four corrupted PSyncs are bridged, the fifth leaves SYNC, and the hunt starts again.
  task automatic flywheel();
    int frame;
    logic [31:0] corrupted[9] = '{32'h36AB31E0, 32'hB6AB31E1, 32'h00000000, 32'hFFFFFFFF, 32'hB6AB3100,
                                  32'hB6AA31E0, 32'h49544E1F, 32'hB6AB21E0, 32'hB7AB31E0};
    clear_line();
    put_random_bits(7 + 64);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    for (int miss = 0; miss < 4; miss++) begin
      frame = put_frame(corrupted[miss]);
      expect_strobe(psync_end[frame], 2);
      expect_pass(frame);
    end
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    for (int miss = 4; miss < 9; miss++) begin
      frame = put_frame(corrupted[miss]);
      expect_strobe(psync_end[frame], miss == 8 ? 0 : 2);
      if (miss < 8) begin
        expect_pass(frame);
      end else begin
        lost_cycles.push_back(strobe_at(psync_end[frame]));
      end
    end
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("flywheel");
  endtask

  // A one-bit slip at offset 0 moves the PSync into the next word; the hunt takes it right after the loss.
  task automatic slip();
    int frame;
    int flywheel_bit;
    clear_line();
    put_random_bits(64);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    flywheel_bit = psync_end[frame];
    put_random_bits(1);
    for (int miss = 0; miss < 5; miss++) begin
      frame = put_frame(PSYNC);
      flywheel_bit += FRAME_BITS;
      expect_strobe(flywheel_bit, miss == 4 ? 0 : 2);
      if (miss < 4) begin
        // the flywheel keeps the old alignment
        expect_pass_at(flywheel_bit);
      end else begin
        lost_cycles.push_back(strobe_at(flywheel_bit));
      end
    end
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("slip");
  endtask

  // A PSync pattern in random data leads to PRESYNC, which then misses.
  task automatic false_lock();
    int frame;
    int false_bit;
    clear_line();
    put_random_bits(69);
    false_bit = bit_count + 31;
    put_bits(PSYNC, 32);
    expect_strobe(false_bit, 1);
    put_random_bits(FRAME_BITS - 32);
    expect_strobe(false_bit + FRAME_BITS, 0);
    put_random_bits(1000);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("false lock");
  endtask

  // The PSync comes 14 bits late but ends in the word of the missed one, so the miss takes it at the new offset.
  task automatic presync_slip();
    int frame;
    clear_line();
    put_random_bits(96 + 7);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    put_random_bits(14);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("presync slip");
  endtask

  // The same slip in SYNC: four misses are bridged, and the fifth is a loss that takes the new offset.
  task automatic sync_slip();
    int frame;
    int flywheel_bit;
    clear_line();
    put_random_bits(96 + 7);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 1);
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    flywheel_bit = psync_end[frame];
    put_random_bits(14);
    for (int miss = 0; miss < 5; miss++) begin
      frame = put_frame(PSYNC);
      flywheel_bit += FRAME_BITS;
      expect_strobe(flywheel_bit, miss == 4 ? 1 : 2);
      if (miss < 4) begin
        expect_pass_at(flywheel_bit);
      end else begin
        lost_cycles.push_back(strobe_at(flywheel_bit));
      end
    end
    frame = put_frame(PSYNC);
    expect_strobe(psync_end[frame], 2);
    expect_pass(frame);
    put_random_bits(320);
    expect_tail(frame);
    run_line("sync slip");
  endtask

  initial begin
    errors = 0;
    checks = 0;
    scenarios_passed = 0;
    scenarios_failed = 0;
    void'($urandom(17));
    for (int offset = 0; offset < 32; offset++) begin
      offset_sweep(offset);
    end
    presync_miss();
    flywheel();
    false_lock();
    slip();
    presync_slip();
    sync_slip();
    $display("%0d passed, %0d failed", scenarios_passed, scenarios_failed);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
