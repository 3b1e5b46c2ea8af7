// FEC delay memory of 256 words of 32 bits, written on port 0 and read on port 1.
module mem_fec_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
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

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (write_clock),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // READ CAPTURE
  // The macro drives dout1 after the falling edge, so the data is taken at the next rising edge.
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

endmodule
