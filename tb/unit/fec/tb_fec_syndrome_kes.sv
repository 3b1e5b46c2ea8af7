// Hand-worked codeword 0 cases through the syndrome unit and the key equation solver.
`timescale 1ns / 1ps

module tb_fec_syndrome_kes;

  parameter int RS_KES_MULTS = 9;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [31:0]  in_data;
  logic         in_sof;
  logic         syn_take;
  logic         syn_ready;
  logic [127:0] syn_data;
  logic         syn_first;
  logic         syn_shift;
  logic         syn_short;
  logic [1:0]   syn_slot;
  logic [215:0] slot_lambda;
  logic [191:0] slot_omega;
  logic [2:0]   slot_worked;
  logic [2:0]   slot_locator_ok;
  logic [11:0]  slot_degree;

  fec_syndrome u_syndrome (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .flush     (1'b0),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .syn_take  (syn_take),
    .syn_ready (syn_ready),
    .syn_data  (syn_data),
    .syn_first (syn_first),
    .syn_shift (syn_shift),
    .syn_short (syn_short),
    .syn_slot  (syn_slot)
  );

  fec_kes #(
    .RS_KES_MULTS (RS_KES_MULTS)
  ) u_kes (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .flush           (1'b0),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .syn_first       (syn_first),
    .syn_shift       (syn_shift),
    .syn_short       (syn_short),
    .syn_slot        (syn_slot),
    .fec_pending     (1'b1),
    .fec_on          (1'b1),
    .syn_take        (syn_take),
    .slot_lambda     (slot_lambda),
    .slot_omega      (slot_omega),
    .slot_worked     (slot_worked),
    .slot_locator_ok (slot_locator_ok),
    .slot_degree     (slot_degree)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = 8'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ a;
      end
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(a, 8'(candidate)) == 8'd1) begin
        return 8'(candidate);
      end
    end
    return 8'd0;
  endfunction

  int errors;
  int cases;
  int busy_cycles;
  int longest_solve;

  // SOLVE TIME
  always @(posedge clk) begin
    if (u_kes.busy) begin
      busy_cycles <= busy_cycles + 1;
    end else if (busy_cycles != 0) begin
      if (busy_cycles > longest_solve) begin
        longest_solve <= busy_cycles;
      end
      busy_cycles <= 0;
    end
  end

  // One codeword 0 with the given errors at byte 254 - position; checks syndromes and the monic locator.
  task automatic run_case(input string name, input logic [7:0] error_254, input logic [7:0] error_253,
                          input logic [127:0] syndromes, input logic [3:0] degree, input logic [23:0] locator,
                          input logic worked = 1'b1);
    logic [7:0] leading;
    logic [7:0] coefficient;
    @(posedge clk);
    for (int word = 0; word < 64; word++) begin
      in_valid <= 1'b1;
      in_sof   <= word == 0;
      in_data  <= (word == 63) ? {8'h00, error_253, error_254, 8'h00} : 32'd0;
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_sof   <= 1'b0;
    @(posedge clk);
    if (syn_data !== syndromes) begin
      errors++;
      $display("ERROR %s: syndromes %032x, expected %032x", name, syn_data, syndromes);
    end
    repeat (70) @(posedge clk);
    // A codeword whose syndromes are all zero is taken without a solve.
    if (!worked) begin
      if (slot_worked[0] !== 1'b0) begin
        errors++;
        $display("ERROR %s: solved, expected the zero-syndrome skip", name);
      end
      cases++;
      return;
    end
    if (slot_degree[3:0] !== degree || !slot_locator_ok[0] || !slot_worked[0]) begin
      errors++;
      $display("ERROR %s: degree %0d ok %0b, expected degree %0d", name, slot_degree[3:0], slot_locator_ok[0], degree);
    end
    leading = gf_inverse(slot_lambda[7:0]);
    for (int j = 0; j < 3; j++) begin
      coefficient = gf_mul(slot_lambda[8*j +: 8], leading);
      if (coefficient !== locator[8*j +: 8]) begin
        errors++;
        $display("ERROR %s: locator coefficient %0d is %02x, expected %02x", name, j, coefficient, locator[8*j +: 8]);
      end
    end
    cases++;
  endtask

  initial begin
    errors = 0;
    cases = 0;
    busy_cycles = 0;
    longest_solve = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 32'd0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    // The unit weighs lane 3 of the codeword's last word (word 63) as x^0, so byte 254 is x^1.
    // All-zero codeword: every syndrome is 0, so the solver is skipped.
    run_case("zero", 8'h00, 8'h00, 128'd0, 4'd0, 24'h000001, 1'b0);
    // Error 0x01 in byte 254 (x^1): S_i = alpha^i, locator 1 + alpha x.
    run_case("byte 254", 8'h01, 8'h00,
             128'h26_13_87_cd_e8_74_3a_1d_80_40_20_10_08_04_02_01, 4'd1, 24'h000201);
    // Error 0x02 in byte 253 (x^2): S_i = alpha^(2i+1), locator 1 + alpha^2 x.
    run_case("byte 253", 8'h00, 8'h02,
             128'hc0_30_0c_03_c9_75_5a_98_26_87_e8_3a_80_20_08_02, 4'd1, 24'h000401);
    // Errors 0x01 in bytes 253 and 254: S_i = alpha^2i + alpha^i, so S_0 = 0;
    // locator (1 + alpha x)(1 + alpha^2 x) = 1 + 6x + 8x^2.
    run_case("S_0 zero", 8'h01, 8'h01,
             128'h46_0b_81_42_02_c0_17_51_93_8d_54_0d_48_14_06_00, 4'd2, 24'h080601);
    $display("fec_syndrome_kes: %0d cases, solve %0d cycles with %0d multipliers", cases, longest_solve, RS_KES_MULTS);
    if (longest_solve == 0 || longest_solve > 63) begin
      errors++;
      $display("ERROR solve takes %0d cycles", longest_solve);
    end
    if (errors == 0) begin
      $display("fec_syndrome_kes: 1 passed, 0 failed");
    end else begin
      $display("fec_syndrome_kes: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
