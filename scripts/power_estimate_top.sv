`timescale 1ns/1ps
module power_estimate_top;

  longclaw_gtc_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

  // The simulator marks no trace activity after the falling edge in the bench's clock loop, so the trace keeps
  // clk_core high and the whole clk_core tree shows one toggle. Restating the low level here marks it and changes
  // no value.
  always @(negedge bench.clk_core) begin
    bench.clk_core = 1'b0;
  end

endmodule
