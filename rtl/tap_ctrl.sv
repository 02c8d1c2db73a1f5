// IEEE 1149.1 TAP controller with the instruction register and the data
// registers other than the boundary-scan register. IDCODE, MBIST_STATUS and
// STATUS share one shift register, entered at the top bit of the selected length.
// Values from the clk domain are synchronised per bit (STATUS) or captured only
// while the MBIST sequencer reports idle (MBIST_STATUS).
module tap_ctrl #(
  parameter logic [15:0] PART_NUMBER = 16'h5B50
) (
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  input  logic          trst_n,
  output logic          tdo,
  output logic          tdo_oe,

  // instruction decodes
  output logic          test_mode,
  output logic          extest,
  output logic          bsr_drive,

  // boundary-scan register
  output logic          bsr_capture,
  output logic          bsr_shift,
  output logic          bsr_update,
  output logic          bsr_reset,
  input  logic          bsr_tdo,

  // MBIST
  output logic          mbist_run,
  input  logic          mbist_idle,
  input  logic [122:0]  mbist_status,

  // fault status, clk domain
  input  logic          clk,
  input  logic          rst_clk_n,
  input  logic [26:0]   status_word,
  output logic          status_clear,
  output logic [7:0]    status_clear_mask
);

  // version, part number, manufacturer field 0, and the mandatory 1
  localparam logic [31:0] IDCODE_VALUE = {4'h1, PART_NUMBER, 11'h000, 1'b1};

  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b1010;
  localparam logic [3:0] IR_STATUS       = 4'b1011;

  // TAP states, standard encoding
  localparam logic [3:0] EXIT2_DR   = 4'h0;
  localparam logic [3:0] EXIT1_DR   = 4'h1;
  localparam logic [3:0] SHIFT_DR   = 4'h2;
  localparam logic [3:0] PAUSE_DR   = 4'h3;
  localparam logic [3:0] SELECT_IR  = 4'h4;
  localparam logic [3:0] UPDATE_DR  = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR  = 4'h7;
  localparam logic [3:0] EXIT2_IR   = 4'h8;
  localparam logic [3:0] EXIT1_IR   = 4'h9;
  localparam logic [3:0] SHIFT_IR   = 4'hA;
  localparam logic [3:0] PAUSE_IR   = 4'hB;
  localparam logic [3:0] RUN_IDLE   = 4'hC;
  localparam logic [3:0] UPDATE_IR  = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET      = 4'hF;

  logic [3:0]    state;
  logic [3:0]    state_next;
  logic [3:0]    ir_shift;
  logic [3:0]    ir;
  logic          select_bsr;
  logic          select_idcode;
  logic          select_mbist;
  logic          select_status;
  logic          select_shared;
  logic [122:0]  shared_dr;
  logic [122:0]  shared_capture;
  logic          bypass;
  logic          mbist_idle_sync;
  logic [26:0]   status_sync;
  logic [7:0]    captured_causes;
  logic          clear_request;
  logic          clear_age;
  logic          clear_sync;
  logic          clear_seen;
  logic          tdo_data;

  // state machine
  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET      : RUN_IDLE;
      RUN_IDLE:   state_next = tms ? SELECT_DR  : RUN_IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR  : RUN_IDLE;
      SELECT_IR:  state_next = tms ? RESET      : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR  : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR  : RUN_IDLE;
      default:    state_next = RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and its decodes change on the falling edge in Update-IR,
  // so test_mode and the pad selects come straight from flops.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir        <= IR_IDCODE;
      test_mode <= 1'b0;
      extest    <= 1'b0;
      bsr_drive <= 1'b0;
    end else if (state == RESET) begin
      ir        <= IR_IDCODE;
      test_mode <= 1'b0;
      extest    <= 1'b0;
      bsr_drive <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir        <= ir_shift;
      test_mode <= (ir_shift == IR_SCAN_MODE);
      extest    <= (ir_shift == IR_EXTEST);
      bsr_drive <= (ir_shift == IR_SCAN_MODE) | (ir_shift == IR_EXTEST);
    end
  end

  assign select_bsr    = (ir == IR_EXTEST) | (ir == IR_SAMPLE) | (ir == IR_SCAN_MODE);
  assign select_idcode = (ir == IR_IDCODE);
  assign select_mbist  = (ir == IR_MBIST_STATUS);
  assign select_status = (ir == IR_STATUS);
  assign select_shared = select_idcode | select_mbist | select_status;

  assign bsr_capture = select_bsr & (state == CAPTURE_DR);
  assign bsr_shift   = select_bsr & (state == SHIFT_DR);
  assign bsr_update  = select_bsr & (state == UPDATE_DR);
  assign bsr_reset   = (state == RESET);

  // clk-domain inputs
  sync_2ff u_mbist_idle_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_idle),
    .q     (mbist_idle_sync)
  );

  for (genvar i = 0; i < 27; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (status_word[i]),
      .q     (status_sync[i])
    );
  end

  // shared shift register for IDCODE, MBIST_STATUS and STATUS
  always_comb begin
    shared_capture = '0;
    if (select_idcode) begin
      shared_capture[31:0] = IDCODE_VALUE;
    end else if (select_status) begin
      shared_capture[26:0] = status_sync;
    end else if (mbist_idle_sync) begin
      shared_capture = mbist_status;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shared_dr <= '0;
    end else if (select_shared & (state == CAPTURE_DR)) begin
      shared_dr <= shared_capture;
    end else if (select_shared & (state == SHIFT_DR)) begin
      shared_dr[122]    <= tdi;
      shared_dr[121:32] <= shared_dr[122:33];
      shared_dr[31]     <= (select_idcode | select_status) ? tdi : shared_dr[32];
      shared_dr[30:0]   <= shared_dr[31:1];
    end
  end

  // bypass, also the one-bit register of MBIST_RUN
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass <= tdi;
    end
  end

  // MBIST run request, dropped by any Update-IR or TAP reset. It is set on the falling edge of tck
  // in Run-Test/Idle, so that a tester may stop tck there at 0 right after entering it, and it is
  // low for the tck cycle from Update-IR to Run-Test/Idle, so that clk sees every abort.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if ((state == RESET) | (state == UPDATE_IR)) begin
      mbist_run <= 1'b0;
    end else if ((ir == IR_MBIST_RUN) & (state == RUN_IDLE)) begin
      mbist_run <= 1'b1;
    end
  end

  // STATUS clear request, two tck cycles wide so that clk always sees it
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      captured_causes <= '0;
      clear_request   <= 1'b0;
      clear_age       <= 1'b0;
    end else begin
      if (select_status & (state == CAPTURE_DR)) begin
        captured_causes <= status_sync[7:0];
      end
      if (select_status & (state == UPDATE_DR)) begin
        clear_request <= 1'b1;
        clear_age     <= 1'b0;
      end else if (clear_request & ~clear_age) begin
        clear_age <= 1'b1;
      end else begin
        clear_request <= 1'b0;
        clear_age     <= 1'b0;
      end
    end
  end

  // The mask is held from Capture-DR until the next Capture-DR, at least two
  // tck cycles after the request, so it is stable when clk takes it.
  sync_2ff u_clear_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (clear_request),
    .q     (clear_sync)
  );

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      clear_seen        <= 1'b0;
      status_clear      <= 1'b0;
      status_clear_mask <= '0;
    end else begin
      clear_seen   <= clear_sync;
      status_clear <= clear_sync & ~clear_seen;
      if (clear_sync & ~clear_seen) begin
        status_clear_mask <= captured_causes;
      end
    end
  end

  // TDO
  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_data = ir_shift[0];
    end else if (select_bsr) begin
      tdo_data = bsr_tdo;
    end else if (select_shared) begin
      tdo_data = shared_dr[0];
    end else begin
      tdo_data = bypass;
    end
  end

  tdo_flop u_tdo_flop (
    .tck    (tck),
    .trst_n (trst_n),
    .data   (tdo_data),
    .enable ((state == SHIFT_IR) | (state == SHIFT_DR)),
    .tdo    (tdo),
    .tdo_oe (tdo_oe)
  );

endmodule
