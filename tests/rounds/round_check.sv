// Bound on the result round counter of pc_sched, bound into every instance
`timescale 1ns / 1ps

module round_check #(
  parameter int LANES = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] result_round,
  input logic       cell_write
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  int         bound = ROUNDS;
  int         most = 0;
  int         full = 0;
  int         cells = 0;
  logic       bit3_seen = 1'b0;
  logic [3:0] previous = 4'd0;

  // +round_bound=N may only tighten the bound, to show that the check can fail
  initial begin
    if ($value$plusargs("round_bound=%d", bound)) begin
      if (bound > ROUNDS)
        $fatal(1, "+round_bound=%0d is above the %0d rounds of LANES=%0d", bound, ROUNDS, LANES);
      $display("ROUND_CHECK %m bound lowered to %0d", bound);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(result_round) > bound)
        $error("result_round %0d above %0d rounds (LANES=%0d)", result_round, bound, LANES);
      if (int'(result_round) > most)
        most = int'(result_round);
      if (result_round[3])
        bit3_seen = 1'b1;
      if (int'(result_round) == ROUNDS && int'(previous) != ROUNDS)
        full++;
      if (cell_write)
        cells++;
      previous = result_round;
    end
  end

  final
    $display("ROUND_CHECK %m lanes %0d: most %0d of %0d rounds, %0d full, %0d cells, bit 3 %0s",
             LANES, most, bound, full, cells, bit3_seen ? "set" : "never set");

endmodule

bind pc_sched round_check #(
  .LANES(LANES)
) u_round_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .result_round(result_round),
  .cell_write  (cell_write)
);
