// Port-ID table of 1024 bytes on a single-port 512x16 macro, byte selected.
module mem_port_table (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       en,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [15:0] macro_dout;
  logic        read_pending;
  logic        high_byte;
  logic [15:0] bit_mask;
  logic        access_clock;

  assign bit_mask = addr[0] ? 16'hff00 : 16'h00ff;

  // PORT CLOCK
  // The port's clock is gated by the enable of its select, so the table sees no edge between accesses.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  // BIST port tied off; A_DLY is tied high as the macro's datasheet asks.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_sram (
    .A_CLK       (access_clock),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr[9:1]),
    .A_DIN       ({wdata, wdata}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    high_byte    <= addr[0];
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= high_byte ? macro_dout[15:8] : macro_dout[7:0];
    end
  end

endmodule
