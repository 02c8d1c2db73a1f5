// Boundary-scan register, 33 cells, cell 0 next to tdo.
// Input cells capture the pad and output cells capture the core's value; output
// cells have an update stage that drives the pad in EXTEST and SCAN_MODE. Both
// stages clear on trst_n and in Test-Logic-Reset. In
// SCAN_MODE with the TAP parked in Shift-DR, scan_en takes over: high shifts,
// low makes the output cells capture while the input cells hold the values they
// apply to the core.
module bsr (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  output logic        tdo,

  // from tap_ctrl
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        tap_reset,
  input  logic        test_mode,
  input  logic        scan_en,

  // pads
  input  logic        clk_pad,
  input  logic        rst_n_pad,
  input  logic        sb_clk_pad,
  input  logic        sb_valid_pad,
  input  logic [15:0] sb_data_pad,
  input  logic        trig_ping_pad,

  // core outputs
  input  logic        sd_clk_core,
  input  logic        sd_valid_core,
  input  logic [7:0]  sd_data_core,
  input  logic        trig_done_core,
  input  logic        stat_fault_core,

  // input cells, applied to the core in SCAN_MODE
  output logic        sb_valid_cell,
  output logic [15:0] sb_data_cell,
  output logic        trig_ping_cell,

  // output cells, update stage
  output logic        sd_clk_cell,
  output logic        sd_valid_cell,
  output logic [7:0]  sd_data_cell,
  output logic        trig_done_cell,
  output logic        stat_fault_cell
);

  localparam int CELLS = 33;

  // cells 0-9, 28 and 29 sit on output pads
  localparam logic [CELLS-1:0] OUTPUT_CELLS = 33'h0_3000_03FF;

  logic [CELLS-1:0] chain;
  logic [CELLS-1:0] parallel_in;
  logic [11:0]      update_stage;
  logic             scan_capture;

  // cell order along the pad ring from tdo back to tdi
  assign parallel_in[0]     = sd_clk_core;
  assign parallel_in[1]     = sd_valid_core;
  assign parallel_in[9:2]   = sd_data_core;
  for (genvar i = 0; i < 16; i++) begin : g_sb_data
    assign parallel_in[25 - i] = sb_data_pad[i];
  end
  assign parallel_in[26]    = sb_valid_pad;
  assign parallel_in[27]    = sb_clk_pad;
  assign parallel_in[28]    = stat_fault_core;
  assign parallel_in[29]    = trig_done_core;
  assign parallel_in[30]    = trig_ping_pad;
  assign parallel_in[31]    = clk_pad;
  assign parallel_in[32]    = rst_n_pad;

  assign scan_capture = test_mode & shift & ~scan_en;

  // capture and shift stage
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      chain <= '0;
    end else if (tap_reset) begin
      chain <= '0;
    end else if (scan_capture) begin
      chain <= (parallel_in & OUTPUT_CELLS) | (chain & ~OUTPUT_CELLS);
    end else if (capture) begin
      chain <= parallel_in;
    end else if (shift) begin
      chain <= {tdi, chain[CELLS-1:1]};
    end
  end

  assign tdo = chain[0];

  // update stage, output cells only
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_stage <= '0;
    end else if (tap_reset) begin
      update_stage <= '0;
    end else if (update) begin
      update_stage <= {chain[29:28], chain[9:0]};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_sb_data_cell
    assign sb_data_cell[i] = chain[25 - i];
  end
  assign sb_valid_cell   = chain[26];
  assign trig_ping_cell  = chain[30];

  assign sd_clk_cell     = update_stage[0];
  assign sd_valid_cell   = update_stage[1];
  assign sd_data_cell    = update_stage[9:2];
  assign stat_fault_cell = update_stage[10];
  assign trig_done_cell  = update_stage[11];

endmodule
