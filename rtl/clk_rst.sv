// Clock and reset generation.
// Each domain releases rst_n through its own two-flop synchroniser. In test mode
// the sb_clk and sd_clk_div domains run on clk and every domain reset comes from
// the rst_n pad through a delay line, not a synchroniser, so that scan shift
// through a synchroniser cannot reset the chains.
module clk_rst (
  input  logic clk,
  input  logic sb_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sb_clk_core,
  output logic sd_clk_div,
  output logic sd_clk_launch,
  output logic sd_clk_phase,
  output logic rst_clk_n,
  output logic rst_sb_n,
  output logic rst_sd_n
);

  logic       clk_sync_n;
  logic       sb_sync_n;
  logic       sd_sync_n;
  logic [1:0] divider;
  logic       rst_delay_n;
  logic       rst_sync_n;
  logic       sd_clk_div_n;

  // In test mode rst_n passes a delay line before the synchronisers and the bypass, which holds
  // the removal of the test-mode reset at every flop against an rst_n that changes at the clk
  // pin's edge. In function the synchronisers take rst_n straight from the pad.
  delay_line #(
    .STAGES (6)
  ) u_rst_test_delay (
    .a (rst_n),
    .y (rst_delay_n)
  );

  assign rst_sync_n = test_mode ? rst_delay_n : rst_n;

  // clk domain
  sync_2ff u_clk_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (1'b1),
    .q     (clk_sync_n)
  );

  assign rst_clk_n = test_mode ? rst_delay_n : clk_sync_n;

  // sounding clock, clk / 4 with 50% duty
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      divider <= 2'd0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  assign sd_clk_phase = divider[1];

  clock_mux u_sd_clk_mux (
    .clk0    (divider[1]),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sd_clk_div)
  );

  // The sounding output register launches on the falling edge of sd_clk_div in function. In test
  // mode it takes the rising edge of clk like every other scan flop, because a scan enable or reset
  // that may change up to half the shift period after the rising edge cannot reach a falling-edge
  // flop before its edge.
  assign sd_clk_div_n = ~sd_clk_div;

  clock_mux u_sd_launch_mux (
    .clk0    (sd_clk_div_n),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sd_clk_launch)
  );

  // sample bus clock
  clock_mux u_sb_clk_mux (
    .clk0    (sb_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (sb_clk_core)
  );

  // sb_clk and sd_clk_div domains
  sync_2ff u_sb_sync (
    .clk   (sb_clk_core),
    .rst_n (rst_sync_n),
    .d     (1'b1),
    .q     (sb_sync_n)
  );

  assign rst_sb_n = test_mode ? rst_delay_n : sb_sync_n;

  sync_2ff u_sd_sync (
    .clk   (sd_clk_div),
    .rst_n (rst_sync_n),
    .d     (1'b1),
    .q     (sd_sync_n)
  );

  assign rst_sd_n = test_mode ? rst_delay_n : sd_sync_n;

endmodule
