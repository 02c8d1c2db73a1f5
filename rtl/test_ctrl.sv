// Pad steering for scan and boundary scan.
// In SCAN_MODE sb_valid is scan enable, sb_data[7:0] are the scan inputs and
// sd_data[7:0] the scan outputs, while the functional inputs come from the
// boundary-scan input cells. In EXTEST and SCAN_MODE the other outputs are
// driven from the boundary-scan update stage.
module test_ctrl (
  input  logic        test_mode,
  input  logic        extest,
  input  logic        bsr_drive,

  // input pads
  input  logic        sb_valid_pad,
  input  logic [15:0] sb_data_pad,
  input  logic        trig_ping_pad,

  // boundary-scan cells
  input  logic        sb_valid_cell,
  input  logic [15:0] sb_data_cell,
  input  logic        trig_ping_cell,
  input  logic        sd_clk_cell,
  input  logic        sd_valid_cell,
  input  logic [7:0]  sd_data_cell,
  input  logic        trig_done_cell,
  input  logic        stat_fault_cell,

  // functional side
  output logic        sb_valid,
  output logic [15:0] sb_data,
  output logic        trig_ping,
  input  logic        sd_clk_div,
  input  logic        sd_valid,
  input  logic [7:0]  sd_data,
  input  logic        trig_done,
  input  logic        stat_fault,

  // scan
  output logic        scan_en,
  output logic [7:0]  scan_in,
  input  logic [7:0]  scan_out,

  // output pads
  output logic        sd_clk_pad,
  output logic        sd_valid_pad,
  output logic [7:0]  sd_data_pad,
  output logic        trig_done_pad,
  output logic        stat_fault_pad
);

  // inputs
  assign sb_valid  = test_mode ? sb_valid_cell : sb_valid_pad;
  assign sb_data   = test_mode ? sb_data_cell : sb_data_pad;
  assign trig_ping = test_mode ? trig_ping_cell : trig_ping_pad;

  // scan ports; the scan enable reaches the chains through a delay line, which holds its hold
  // at the flops behind the test clock multiplexers against an sb_valid that changes at the
  // clk pin's edge
  logic scan_en_pad;

  assign scan_en_pad = test_mode & sb_valid_pad;

  delay_line #(
    .STAGES (6)
  ) u_scan_en_delay (
    .a (scan_en_pad),
    .y (scan_en)
  );

  assign scan_in = sb_data_pad[7:0];

  // outputs
  always_comb begin
    if (extest) begin
      sd_data_pad = sd_data_cell;
    end else if (test_mode) begin
      sd_data_pad = scan_out;
    end else begin
      sd_data_pad = sd_data;
    end
  end

  assign sd_valid_pad   = bsr_drive ? sd_valid_cell : sd_valid;
  assign trig_done_pad  = bsr_drive ? trig_done_cell : trig_done;
  assign stat_fault_pad = bsr_drive ? stat_fault_cell : stat_fault;

  // the forwarded clock keeps a clock cell on its path to the pad
  clock_mux u_sd_clk_pad_mux (
    .clk0    (sd_clk_div),
    .clk1    (sd_clk_cell),
    .select  (bsr_drive),
    .clk_out (sd_clk_pad)
  );

endmodule
