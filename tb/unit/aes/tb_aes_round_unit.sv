// Known-answer bench for one AES round unit (FIPS-197 Appendix C.1 and Appendix B).
`timescale 1ns/1ps
module tb_aes_round_unit;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [127:0] load_state = '0;
  logic [127:0] load_key = '0;
  logic [31:0]  load_word = '0;
  logic         ready;
  logic [127:0] block;
  int           errors = 0;

  aes_round_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .load      ({16{load}}),
    .load_state (load_state),
    .load_key  (load_key),
    .load_word (load_word),
    .ready     (ready),
    .block     (block)
  );

  always #6.43 clk = ~clk;

  // Basis maps of the keystream unit, byte i selecting the input bits of output bit i.
  localparam logic [63:0] TO_FIELD = 64'ha0d20ca266d89875;
  localparam logic [63:0] FROM_FIELD = 64'hea066a3cd4f490a5;

  function automatic logic [127:0] convert(input logic [127:0] value, input logic [63:0] matrix);
    for (int index = 0; index < 128; index++) begin
      convert[index] = ^(value[index / 8 * 8 +: 8] & matrix[8 * (index % 8) +: 8]);
    end
  endfunction

  // Load a block, then count cycles until ready.
  task automatic encrypt(input logic [127:0] text, input logic [127:0] cipher_key, input logic [127:0] expected);
    int cycles;
    load_state = convert(text ^ cipher_key, TO_FIELD);
    load_key = convert(cipher_key, TO_FIELD);
    load_word = aes_field_pkg::substitute_word(load_key[31:0]);
    load = 1'b1;
    @(posedge clk);
    #1;
    load = 1'b0;
    load_state = 'x;
    load_key = 'x;
    load_word = 'x;
    cycles = 1;
    while (!ready && cycles < 20) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (cycles != 10) begin
      $display("FAIL: block took %0d cycles", cycles);
      errors++;
    end
    if (convert(block, FROM_FIELD) !== expected) begin
      $display("FAIL: block %032h expected %032h", convert(block, FROM_FIELD), expected);
      errors++;
    end
  endtask

  initial begin
    if (ready !== 1'b0 && ready !== 1'bx) errors++;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (ready !== 1'b0) begin
      $display("FAIL: ready after reset");
      errors++;
    end
    @(posedge clk);
    #1;
    encrypt(128'h00112233445566778899aabbccddeeff, 128'h000102030405060708090a0b0c0d0e0f, 128'h69c4e0d86a7b0430d8cdb78070b4c55a);
    encrypt(128'h3243f6a8885a308d313198a2e0370734, 128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3925841d02dc09fbdc118597196a0b32);
    repeat (5) @(posedge clk);
    #1;
    if (convert(block, FROM_FIELD) !== 128'h3925841d02dc09fbdc118597196a0b32 || !ready) begin
      $display("FAIL: block not held");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
