// Delay line of kit delay cells. It holds a test control's hold and removal at flops whose
// clock comes late through the clock tree and the test clock multiplexers; the flow keeps
// its cells through buffer removal.
module delay_line #(
  parameter int STAGES = 6
) (
  input  logic a,
  output logic y
);

  logic [STAGES:0] stage;

  assign stage[0] = a;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (stage[i]),
      .X (stage[i + 1])
    );
  end

  assign y = stage[STAGES];

endmodule
