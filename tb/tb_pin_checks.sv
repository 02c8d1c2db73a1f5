// Output pin rules: four-cycle hold, no unknowns after reset, quiet bus in reset
`timescale 1ns / 1ps

module tb_pin_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       trig_done,
  input logic       stat_fault,
  input logic       sd_clk,
  input logic       sd_valid,
  input logic [7:0] sd_data,
  input logic       bist_running,
  input logic       pins_from_bsr
);

  int errors = 0;
  int settle = 0;
  int done_length = 0;
  int fault_length = 0;
  logic done_last = 1'b0;
  logic fault_last = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t pins: %s", $realtime, message);
  endfunction

  // Checks start 16 cycles after the first reset and pause during each later reset.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 0;
    end else if (settle < 16) begin
      settle <= settle + 1;
    end
  end

  wire armed = rst_n === 1'b1 && settle == 16 && !pins_from_bsr;

  // The SDC takes trig_done and stat_fault as multicycle paths of four, which is only sound while
  // every value they take stays for at least four clk cycles.
  always @(posedge clk) begin
    if (!armed) begin
      done_length = 4;
      fault_length = 4;
    end else begin
      if (trig_done !== done_last) begin
        if (done_length < 4)
          fail($sformatf("trig_done held %0d clk cycles", done_length));
        done_length = 1;
      end else begin
        done_length++;
      end
      if (stat_fault !== fault_last) begin
        if (fault_length < 4)
          fail($sformatf("stat_fault held %0d clk cycles", fault_length));
        fault_length = 1;
      end else begin
        fault_length++;
      end
    end
    done_last = trig_done;
    fault_last = stat_fault;
  end

  assert property (@(posedge clk) disable iff (!armed)
                   $fell(trig_done) |-> $past(trig_done, 2) && $past(trig_done, 3) && $past(trig_done, 4))
    else fail("trig_done pulse shorter than four cycles");

  // no unknown after reset
  always @(posedge clk) begin
    if (armed && $isunknown({trig_done, stat_fault, sd_clk, sd_valid, sd_data}))
      fail($sformatf("unknown output: trig_done %b stat_fault %b sd_clk %b sd_valid %b sd_data %b",
                     trig_done, stat_fault, sd_clk, sd_valid, sd_data));
  end

  // sd_clk runs continuously out of reset
  int since_sd_clk_edge = 0;
  logic sd_clk_last = 1'b0;

  always @(posedge clk) begin
    if (!armed || sd_clk !== sd_clk_last)
      since_sd_clk_edge = 0;
    else
      since_sd_clk_edge++;
    if (since_sd_clk_edge == 8)
      fail("sd_clk stopped");
    sd_clk_last = sd_clk;
  end

  // A gate-level run from a random start can hold rst_n low from time 0, and its two-state flop
  // models then take the reset only at their first clock edge. The bus rules below wait until
  // rst_n has been seen low on two clk edges, and hold from then on.
  int reset_edges = 0;
  wire reset_acted = reset_edges >= 2;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_edges < 2)
      reset_edges++;
  end

  // no sounding byte in reset or while MBIST runs
  always @(posedge sd_clk) begin
    if (reset_acted && !pins_from_bsr && sd_valid === 1'b1 && (!rst_n || bist_running))
      fail("sd_valid high during reset or MBIST");
  end

  always @(posedge clk) begin
    if (reset_acted && !pins_from_bsr && !rst_n && sd_valid !== 1'b0)
      fail("sd_valid not low in reset");
  end

  // The clock divider is held in reset, so sd_clk stays low while rst_n is low. The check starts
  // one clk edge after rst_n fell, because rst_n may fall on the edge itself.
  bit rst_seen_low = 0;

  always @(posedge clk) begin
    if (!pins_from_bsr && rst_seen_low && rst_n === 1'b0 && sd_clk !== 1'b0)
      fail("sd_clk not held low in reset");
    rst_seen_low = rst_n === 1'b0;
  end

endmodule
