// Free-running bench clocks, mutually asynchronous
`timescale 1ns / 1ps

module tb_clocks (
  output logic clk,
  output logic sb_clk,
  output logic tck
);

  real clk_period = 8.680;
  real sb_clk_period = 34.722;
  real tck_period = 100.0;

  // The workload run may lock sb_clk to exactly four clk periods, see lock_sample_clock.
  bit sample_clock_locked = 0;

  // While tck_held is set, tck stops at 0 after its next falling edge, as IEEE 1149.1 allows in
  // Run-Test/Idle, and the next rising edge comes when it is cleared.
  bit tck_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.680;
    clk = 1'b0;
    sb_clk = 1'b0;
    tck = 1'b0;
  end

  task automatic lock_sample_clock();
    sample_clock_locked = 1;
  endtask

  task automatic hold_tck(input bit on);
    tck_held = on;
  endtask

  always begin
    #(clk_period / 2.0);
    clk = ~clk;
  end

  // odd start offsets keep the edges of the three clocks apart
  initial begin
    #3.1;
    forever begin
      sb_clk = 1'b1;
      #((sample_clock_locked ? 4.0 * clk_period : sb_clk_period) / 2.0);
      sb_clk = 1'b0;
      #((sample_clock_locked ? 4.0 * clk_period : sb_clk_period) / 2.0);
    end
  end

  initial begin
    #17.3;
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
      wait (!tck_held);
    end
  end

endmodule
