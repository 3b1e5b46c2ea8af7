// Keystream unit bench: drives recorded dl_ cycles and compares every ks_ cycle with the golden.
`timescale 1ns/1ps
module tb_aes_keystream #(
  parameter int AES_UNITS = 7
);

  localparam int INPUT_BITS = 392;
  localparam int OUTPUT_BITS = 92;
  localparam int INPUT_USED = 391;
  localparam int DEPTH = 65536;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [INPUT_BITS-1:0]  inputs [DEPTH];
  logic [OUTPUT_BITS-1:0] outputs [DEPTH];
  logic [INPUT_BITS-1:0]  stimulus;
  logic [OUTPUT_BITS-1:0] expect_record;
  string                  test;
  int                     errors = 0;
  int                     checked = 0;

  // STIMULUS FIELDS
  logic         present;
  logic [127:0] key0;
  logic [127:0] key1;
  logic [1:0]   key_valid;
  logic         ks_arm;
  logic [29:0]  ks_arm_sfc;
  logic         dl_valid;
  logic [31:0]  dl_data;
  logic [1:0]   dl_lane;
  logic [2:0]   dl_count;
  logic         dl_start;
  logic         dl_end;
  logic         dl_eof;
  logic [11:0]  dl_port;
  logic         dl_accept;
  logic         dl_encrypt;
  logic [13:0]  dl_word;
  logic [29:0]  dl_sfc;
  logic         dl_sof;
  logic         dl_lost;

  assign {present, key0, key1, key_valid, ks_arm, ks_arm_sfc, dl_valid, dl_data, dl_lane, dl_count, dl_start, dl_end,
          dl_eof, dl_port, dl_accept, dl_encrypt, dl_word, dl_sfc, dl_sof, dl_lost} = stimulus[INPUT_USED-1:0];

  // OUTPUTS
  logic         ks_valid;
  logic [31:0]  ks_data;
  logic [1:0]   ks_lane;
  logic [2:0]   ks_count;
  logic         ks_start;
  logic         ks_end;
  logic         ks_eof;
  logic [11:0]  ks_port;
  logic         ks_accept;
  logic         ks_error;
  logic         ks_sof;
  logic         ks_lost;
  logic         active_slot;
  logic         switch_armed;
  logic [29:0]  armed_sfc;
  logic         ev_key_switched;
  logic         ev_key_drop;

  aes_keystream #(
    .AES_UNITS (AES_UNITS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_lane         (dl_lane),
    .dl_count        (dl_count),
    .dl_start        (dl_start),
    .dl_end          (dl_end),
    .dl_eof          (dl_eof),
    .dl_port         (dl_port),
    .dl_accept       (dl_accept),
    .dl_encrypt      (dl_encrypt),
    .dl_word         (dl_word),
    .dl_sfc          (dl_sfc),
    .dl_sof          (dl_sof),
    .dl_lost         (dl_lost),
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
    .ks_sof          (ks_sof),
    .ks_lost         (ks_lost),
    .key0            (key0),
    .key1            (key1),
    .key_valid       (key_valid),
    .ks_arm          (ks_arm),
    .ks_arm_sfc      (ks_arm_sfc),
    .active_slot     (active_slot),
    .switch_armed    (switch_armed),
    .armed_sfc       (armed_sfc),
    .ev_key_switched (ev_key_switched),
    .ev_key_drop     (ev_key_drop)
  );

  always #6.43 clk = ~clk;

  // COMPARE
  // Control and status every cycle, the word fields only with ks_valid.
  task automatic compare(input int cycle);
    logic [OUTPUT_BITS-1:0] actual;
    logic [OUTPUT_BITS-1:0] mask;
    actual = {1'b0, ks_valid, ks_data, ks_lane, ks_count, ks_start, ks_end, ks_eof, ks_port, ks_accept, ks_error, ks_sof,
              ks_lost, ev_key_drop, active_slot, switch_armed, armed_sfc, ev_key_switched};
    mask = {1'b0, 1'b1, {53{ks_valid}}, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 30'h3fffffff, 1'b1};
    if ((actual & mask) !== (expect_record & mask)) begin
      if (errors < 10) begin
        $display("FAIL: cycle %0d got %023h expected %023h", cycle, actual & mask, expect_record & mask);
      end
      errors++;
    end
    checked++;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "fragments";
    end
    $readmemh({"build/aes/vectors/", test, "_in.hex"}, inputs);
    $readmemh({"build/aes/vectors/", test, "_out.hex"}, outputs);
    stimulus = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < DEPTH; cycle++) begin
      stimulus = inputs[cycle];
      expect_record = outputs[cycle];
      if (stimulus[INPUT_USED-1] !== 1'b1) begin
        break;
      end
      compare(cycle);
      @(posedge clk);
      #1;
    end
    if (checked < 100) begin
      $display("FAIL: only %0d cycles read", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("%s: %0d cycles checked", test, checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
