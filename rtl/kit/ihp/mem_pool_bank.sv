// Pool bank of 512 words of 32 bits, written on port A and read on port B.
module mem_pool_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        write_clock;
  logic        read_clock;

  // PORT CLOCKS
  // Each port's clock is gated by the enable of its select, so a port that is not accessed sees no edge.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  // BIST port tied off; A_DLY and B_DLY are tied high as the macro's datasheet asks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (write_clock),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (32'hffffffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clock),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

endmodule
