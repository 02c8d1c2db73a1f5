// IEEE 1149.1 TAP master
`timescale 1ns / 1ps

module tb_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  wire  tdo
);

  int errors = 0;
  bit shifting = 0;

  // triggered on the falling edge of tck in Update-IR or Update-DR of each scan, when a new
  // instruction or the boundary-scan update stage takes effect
  event update_fall;
  bit in_update = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t TAP: %s", $realtime, message);
  endfunction

  // TMS and TDI change on the falling edge, TDO is read on the rising edge.
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    if (in_update) begin
      in_update = 0;
      -> update_fall;
    end
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (shifting && (tdo === 1'bz || tdo === 1'bx))
      fail("tdo not driven in a shift state");
  endtask

  task automatic step_quiet(input logic mode);
    logic unused;
    step(mode, 1'b0, unused);
  endtask

  task automatic pulse_trst();
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5)
      step_quiet(1'b1);
    step_quiet(1'b0);
  endtask

  // From Test-Logic-Reset or Run-Test/Idle, ends in Run-Test/Idle. Bits go LSB first.
  task automatic scan(input bit instruction, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    step_quiet(1'b0);
    step_quiet(1'b1);
    if (instruction)
      step_quiet(1'b1);
    step_quiet(1'b0);
    step_quiet(1'b0);
    shifting = 1;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    shifting = 0;
    step_quiet(1'b1);
    in_update = 1;
    step_quiet(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    scan(1'b1, 4, {124'd0, code}, out);
    captured = out[3:0];
    if (captured !== 4'b0101)
      fail($sformatf("IR capture %b, expected 0101", captured));
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    load_ir(code, captured);
  endtask

  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  // Run-Test/Idle for a number of tck cycles
  task automatic idle(input int cycles);
    repeat (cycles)
      step_quiet(1'b0);
  endtask

endmodule
