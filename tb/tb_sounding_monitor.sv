// Sounding bus receiver and byte-stream checker
`timescale 1ns / 1ps

module tb_sounding_monitor (
  input logic       sd_clk,
  input logic       sd_valid,
  input logic [7:0] sd_data
);

  // expected stream: 0x0BB byte, 0x1SS start of ping segment SS, 0xFFF end
  localparam int DEPTH = 8192;
  localparam int SEGMENTS = 64;

  logic [11:0] expected [0:DEPTH-1];
  int pointer = 0;
  int errors = 0;
  int bytes = 0;
  int segment = -1;
  bit segment_open = 0;
  bit enabled = 0;
  realtime first_byte_time [0:SEGMENTS-1];
  real clk_period = 8.680;

  realtime last_fall = 0.0;
  realtime last_rise = 0.0;

  // an empty stream: no byte may arrive
  task automatic clear();
    for (int i = 0; i < DEPTH; i++)
      expected[i] = 12'hFFF;
    for (int i = 0; i < SEGMENTS; i++)
      first_byte_time[i] = -1.0;
    pointer = 0;
  endtask

  task automatic load(input string path);
    clear();
    $readmemh(path, expected);
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t sounding bus: %s", $realtime, message);
  endfunction

  // Skip the rest of the current segment, for a ping cut short by a reset or MBIST.
  task automatic resume_at(input int target);
    int index = pointer;
    while (index < DEPTH && expected[index] != 12'hFFF && expected[index] != {4'h1, 8'(target)})
      index++;
    if (index >= DEPTH || expected[index] != {4'h1, 8'(target)})
      fail($sformatf("no segment %0d after byte %0d", target, pointer));
    else
      pointer = index;
    segment_open = 0;
  endtask

  task automatic set_enabled(input bit on);
    enabled = on;
    last_rise = 0.0;
  endtask

  function automatic bit at_end();
    int index = pointer;
    while (index < DEPTH - 1 && expected[index][11:8] == 4'h1)
      index++;
    return expected[index] == 12'hFFF;
  endfunction

  function automatic int remaining();
    int count = 0;
    for (int i = pointer; i < DEPTH && expected[i] != 12'hFFF; i++)
      if (expected[i][11:8] == 4'h0)
        count++;
    return count;
  endfunction

  // byte check
  always @(posedge sd_clk) begin
    if (enabled && sd_valid === 1'b1) begin
      while (expected[pointer][11:8] == 4'h1) begin
        segment = int'(expected[pointer][7:0]);
        segment_open = 1;
        first_byte_time[segment % SEGMENTS] = $realtime;
        pointer++;
      end
      bytes++;
      if (expected[pointer] == 12'hFFF)
        fail($sformatf("byte %02h after the end of the expected stream", sd_data));
      else if (sd_data !== expected[pointer][7:0])
        fail($sformatf("byte %0d of segment %0d is %02h, expected %02h",
                       bytes, segment, sd_data, expected[pointer][7:0]));
      if (expected[pointer] != 12'hFFF)
        pointer++;
    end
  end

  // Data and valid may change only with a falling edge of sd_clk. Each change is judged a moment
  // later, so that the order of events within one time step does not matter.
  task automatic judge_change(input realtime changed);
    #0.1;
    if (sd_clk !== 1'b0 || changed - last_fall > 0.05)
      fail($sformatf("sd_data or sd_valid changed %0.3f ns after the falling edge of sd_clk",
                     changed - last_fall));
  endtask

  always @(sd_valid or sd_data) begin
    if (enabled)
      fork
        judge_change($realtime);
      join_none
  end

  always @(posedge sd_clk) begin
    if (enabled && last_rise > 0.0 && ($realtime - last_rise > 4.0 * clk_period + 0.1
                                       || $realtime - last_rise < 4.0 * clk_period - 0.1))
      fail($sformatf("sd_clk period %0.3f ns", $realtime - last_rise));
    last_rise = $realtime;
  end

  always @(negedge sd_clk) begin
    last_fall = $realtime;
    if (enabled && last_rise > 0.0 && ($realtime - last_rise > 2.0 * clk_period + 0.1
                                       || $realtime - last_rise < 2.0 * clk_period - 0.1))
      fail($sformatf("sd_clk high for %0.3f ns", $realtime - last_rise));
  end

endmodule
