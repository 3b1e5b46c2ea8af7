// Port-ID table of 1024 bytes with one access a cycle on port 0.
module mem_port_table (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       en,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [7:0] macro_dout;
  logic       read_pending;
  logic       access_clock;

  // PORT CLOCK
  // The port's clock is gated by the enable of its select, so the table sees no edge between accesses.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (access_clock)
  );

  // Port 1 is idle: its clock is tied low and it is never selected.
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (access_clock),
    .csb0   (~en),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  ()
  );

  // READ CAPTURE
  // The macro drives dout0 after the falling edge, so the data is taken at the next rising edge.
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
