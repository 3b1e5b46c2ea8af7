// Tie cell for Verilator, which leaves the kit model's pullup undriven where it meets a port.
module sky130_fd_sc_hd__conb_1 (output HI, output LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule
