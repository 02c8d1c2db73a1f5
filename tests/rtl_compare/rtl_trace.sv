// Chip pin trace for the RTL and netlist comparison, bound into the bench
`timescale 1ns / 1ps

module rtl_trace;

  // The script lists the top's outputs and bidirectional pins, in header order, and the enables of
  // the tristate pads in TRACE_PINS; tdo and its enable in TRACE_TCK_PINS.
  wire [`TRACE_WIDTH-1:0] pins = `TRACE_PINS;
  wire [`TRACE_TCK_WIDTH-1:0] tck_pins = `TRACE_TCK_PINS;
  // situation of each line: both resets and, on the RTL alone, SCAN_MODE (TRACE_TEST_MODE)
  wire [2:0] situation = {spirula_tb.rst_n, spirula_tb.trst_n, `TRACE_TEST_MODE};

  int file = 0;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path)) begin
      $display("trace: no +trace=FILE");
      $fatal(1, "no trace file");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("trace: %s cannot be written", path);
      $fatal(1, "no trace file");
    end
  end

  // Each edge records the values from before it, as the flops of the chip see them.
  always @(posedge spirula_tb.clk or negedge spirula_tb.clk)
    $fwrite(file, "%.3f c %b %b\n", $realtime, situation, pins);

  always @(posedge spirula_tb.tck or negedge spirula_tb.tck)
    $fwrite(file, "%.3f t %b %b\n", $realtime, situation, tck_pins);

  final begin
    if (file != 0) begin
      $fwrite(file, "end %.3f\n", $realtime);
      $fclose(file);
    end
  end

endmodule

bind spirula_tb rtl_trace trace ();
