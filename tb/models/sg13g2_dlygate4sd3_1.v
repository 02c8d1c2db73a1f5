// Simulation stand-in for the kit delay cell, without its delay
module sg13g2_dlygate4sd3_1 (
  output wire X,
  input  wire A
);

  assign X = A;

endmodule
