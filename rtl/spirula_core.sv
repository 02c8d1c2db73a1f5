// Core of the chip: everything inside the pad ring. The TAP, boundary scan and MBIST wrap the
// datapath, which runs from the sample bus through pulse compression, the echo lines and the back
// end to the sounding bus. Memories sit here, behind their wrappers, so that each collar and its
// functional owner meet at one place.
module spirula_core #(
  parameter int          LANES       = 1,
  parameter logic [15:0] PART_NUMBER = 16'h5B50
) (
  input  logic        clk_i,
  input  logic        rst_n_i,
  input  logic        sb_clk_i,
  input  logic        sb_valid_i,
  input  logic [15:0] sb_data_i,
  output logic        sd_clk_o,
  output logic        sd_valid_o,
  output logic [7:0]  sd_data_o,
  input  logic        tck_i,
  input  logic        tms_i,
  input  logic        tdi_i,
  input  logic        trst_n_i,
  output logic        tdo_o,
  output logic        tdo_oe,
  input  logic        trig_ping_i,
  output logic        trig_done_o,
  output logic        stat_fault_o
);

  import spirula_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  logic               sb_clk_core;
  logic               sd_clk_div;
  logic               sd_clk_launch;
  logic               sd_clk_phase;
  logic               rst_clk_n;
  logic               rst_sb_n;
  logic               rst_sd_n;
  logic               test_mode;
  logic               extest;
  logic               bsr_drive;

  clk_rst u_clk_rst (
    .clk          (clk_i),
    .sb_clk       (sb_clk_i),
    .rst_n        (rst_n_i),
    .test_mode    (test_mode),
    .sb_clk_core  (sb_clk_core),   // sb_rx write side
    .sd_clk_div   (sd_clk_div),    // rst_sd_n synchroniser, forwarded clock
    .sd_clk_launch (sd_clk_launch), // sd_tx output register
    .sd_clk_phase (sd_clk_phase),  // divider state, observed by the BSR
    .rst_clk_n    (rst_clk_n),
    .rst_sb_n     (rst_sb_n),
    .rst_sd_n     (rst_sd_n)
  );

  // ---------------------------------------------------------------- TAP
  logic               bsr_capture;
  logic               bsr_shift;
  logic               bsr_update;
  logic               bsr_reset;
  logic               bsr_tdo;
  logic               mbist_run;
  logic               mbist_idle;
  logic [122:0]       mbist_status;
  logic [26:0]        status_word;
  logic               status_clear;       // to cfg_regs: one-cycle pulse
  logic [7:0]         status_clear_mask;  // to cfg_regs: causes to clear with status_clear

  tap_ctrl #(
    .PART_NUMBER (PART_NUMBER)
  ) u_tap (
    .tck               (tck_i),
    .tms               (tms_i),
    .tdi               (tdi_i),
    .trst_n            (trst_n_i),
    .tdo               (tdo_o),
    .tdo_oe            (tdo_oe),
    .test_mode         (test_mode),
    .extest            (extest),
    .bsr_drive         (bsr_drive),
    .bsr_capture       (bsr_capture),
    .bsr_shift         (bsr_shift),
    .bsr_update        (bsr_update),
    .bsr_reset         (bsr_reset),
    .bsr_tdo           (bsr_tdo),
    .mbist_run         (mbist_run),
    .mbist_idle        (mbist_idle),
    .mbist_status      (mbist_status),
    .clk               (clk_i),
    .rst_clk_n         (rst_clk_n),
    .status_word       (status_word),
    .status_clear      (status_clear),
    .status_clear_mask (status_clear_mask)
  );

  // ---------------------------------------------------------------- boundary scan and pad steering
  logic               scan_en;
  logic [7:0]         scan_in;
  logic               sb_valid_cell;
  logic [15:0]        sb_data_cell;
  logic               trig_ping_cell;
  logic               sd_clk_cell;
  logic               sd_valid_cell;
  logic [7:0]         sd_data_cell;
  logic               trig_done_cell;
  logic               stat_fault_cell;
  logic               sb_valid;           // to sb_rx
  logic [15:0]        sb_data;            // to sb_rx
  logic               trig_ping;          // to the trigger synchroniser
  logic               sd_valid_func;      // from sd_tx
  logic [7:0]         sd_data_func;       // from sd_tx
  logic               trig_done_func;     // from sd_tx, already held 4 cycles
  logic               stat_fault_func;    // from cfg_regs, already held

  bsr u_bsr (
    .tck             (tck_i),
    .trst_n          (trst_n_i),
    .tdi             (tdi_i),
    .tdo             (bsr_tdo),
    .capture         (bsr_capture),
    .shift           (bsr_shift),
    .update          (bsr_update),
    .tap_reset       (bsr_reset),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .clk_pad         (clk_i),
    .rst_n_pad       (rst_n_i),
    .sb_clk_pad      (sb_clk_i),
    .sb_valid_pad    (sb_valid_i),
    .sb_data_pad     (sb_data_i),
    .trig_ping_pad   (trig_ping_i),
    .sd_clk_core     (sd_clk_phase),
    .sd_valid_core   (sd_valid_func),
    .sd_data_core    (sd_data_func),
    .trig_done_core  (trig_done_func),
    .stat_fault_core (stat_fault_func),
    .sb_valid_cell   (sb_valid_cell),
    .sb_data_cell    (sb_data_cell),
    .trig_ping_cell  (trig_ping_cell),
    .sd_clk_cell     (sd_clk_cell),
    .sd_valid_cell   (sd_valid_cell),
    .sd_data_cell    (sd_data_cell),
    .trig_done_cell  (trig_done_cell),
    .stat_fault_cell (stat_fault_cell)
  );

  // chain tails, tied low until the flow stitches the chains
  logic [7:0]         scan_out;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_tail
    scan_tail u_scan_tail (
      .tail (scan_out[chain])
    );
  end

  test_ctrl u_test_ctrl (
    .test_mode       (test_mode),
    .extest          (extest),
    .bsr_drive       (bsr_drive),
    .sb_valid_pad    (sb_valid_i),
    .sb_data_pad     (sb_data_i),
    .trig_ping_pad   (trig_ping_i),
    .sb_valid_cell   (sb_valid_cell),
    .sb_data_cell    (sb_data_cell),
    .trig_ping_cell  (trig_ping_cell),
    .sd_clk_cell     (sd_clk_cell),
    .sd_valid_cell   (sd_valid_cell),
    .sd_data_cell    (sd_data_cell),
    .trig_done_cell  (trig_done_cell),
    .stat_fault_cell (stat_fault_cell),
    .sb_valid        (sb_valid),
    .sb_data         (sb_data),
    .trig_ping       (trig_ping),
    .sd_clk_div      (sd_clk_div),
    .sd_valid        (sd_valid_func),
    .sd_data         (sd_data_func),
    .trig_done       (trig_done_func),
    .stat_fault      (stat_fault_func),
    .scan_en         (scan_en),         // also the test_enable of every clock_gate
    .scan_in         (scan_in),         // chain heads, read once scan is stitched
    .scan_out        (scan_out),        // chain tails
    .sd_clk_pad      (sd_clk_o),
    .sd_valid_pad    (sd_valid_o),
    .sd_data_pad     (sd_data_o),
    .trig_done_pad   (trig_done_o),
    .stat_fault_pad  (stat_fault_o)
  );

  // ---------------------------------------------------------------- MBIST sequencer
  logic               bist_hold;          // to every functional unit's bist_hold
  logic               bist_abort;         // to fault_set[FAULT_BIST_ABORT]
  logic               func_idle;          // NOR of all functional SRAM enables
  logic               bist_en;
  logic [10:0]        bist_select;
  logic               bist_op_valid;
  logic               bist_op_write;
  logic               bist_op_invert;
  logic [8:0]         bist_op_addr;
  logic               bist_results_clear;
  logic [10:0]        collar_fail;
  logic [98:0]        collar_fail_addr;

  mbist_seq u_mbist (
    .clk              (clk_i),
    .rst_n            (rst_clk_n),
    .run_request      (mbist_run),
    .idle             (mbist_idle),
    .status           (mbist_status),
    .func_idle        (func_idle),
    .bist_hold        (bist_hold),
    .bist_abort       (bist_abort),
    .bist_en          (bist_en),
    .select           (bist_select),
    .op_valid         (bist_op_valid),
    .op_write         (bist_op_write),
    .op_invert        (bist_op_invert),
    .op_addr          (bist_op_addr),
    .results_clear    (bist_results_clear),
    .collar_fail      (collar_fail),
    .collar_fail_addr (collar_fail_addr)
  );

  // ---------------------------------------------------------------- memories and collars
  // dl0: functional side dl0_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               dl0_en;
  logic               dl0_we;
  logic [7:0]         dl0_addr;
  logic [63:0]        dl0_wdata;
  logic [63:0]        dl0_rdata;
  logic               dl0_bist_en;
  logic               dl0_bist_men;
  logic               dl0_bist_wen;
  logic               dl0_bist_ren;
  logic [7:0]         dl0_bist_addr;
  logic [63:0]        dl0_bist_wdata;
  logic [63:0]        dl0_bist_rdata;

  sram_256x64 u_dl0 (
    .clk        (clk_i),
    .en         (dl0_en),
    .we         (dl0_we),
    .addr       (dl0_addr),
    .wdata      (dl0_wdata),
    .rdata      (dl0_rdata),
    .bist_en    (dl0_bist_en),
    .bist_men   (dl0_bist_men),
    .bist_wen   (dl0_bist_wen),
    .bist_ren   (dl0_bist_ren),
    .bist_addr  (dl0_bist_addr),
    .bist_wdata (dl0_bist_wdata),
    .bist_rdata (dl0_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (64)
  ) u_collar_dl0 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[0]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (dl0_bist_en),
    .macro_men     (dl0_bist_men),
    .macro_wen     (dl0_bist_wen),
    .macro_ren     (dl0_bist_ren),
    .macro_addr    (dl0_bist_addr),
    .macro_wdata   (dl0_bist_wdata),
    .macro_rdata   (dl0_bist_rdata),
    .fail          (collar_fail[0]),
    .fail_addr     (collar_fail_addr[8:0])
  );

  // dl1: functional side dl1_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               dl1_en;
  logic               dl1_we;
  logic [7:0]         dl1_addr;
  logic [63:0]        dl1_wdata;
  logic [63:0]        dl1_rdata;
  logic               dl1_bist_en;
  logic               dl1_bist_men;
  logic               dl1_bist_wen;
  logic               dl1_bist_ren;
  logic [7:0]         dl1_bist_addr;
  logic [63:0]        dl1_bist_wdata;
  logic [63:0]        dl1_bist_rdata;

  sram_256x64 u_dl1 (
    .clk        (clk_i),
    .en         (dl1_en),
    .we         (dl1_we),
    .addr       (dl1_addr),
    .wdata      (dl1_wdata),
    .rdata      (dl1_rdata),
    .bist_en    (dl1_bist_en),
    .bist_men   (dl1_bist_men),
    .bist_wen   (dl1_bist_wen),
    .bist_ren   (dl1_bist_ren),
    .bist_addr  (dl1_bist_addr),
    .bist_wdata (dl1_bist_wdata),
    .bist_rdata (dl1_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (64)
  ) u_collar_dl1 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[1]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (dl1_bist_en),
    .macro_men     (dl1_bist_men),
    .macro_wen     (dl1_bist_wen),
    .macro_ren     (dl1_bist_ren),
    .macro_addr    (dl1_bist_addr),
    .macro_wdata   (dl1_bist_wdata),
    .macro_rdata   (dl1_bist_rdata),
    .fail          (collar_fail[1]),
    .fail_addr     (collar_fail_addr[17:9])
  );

  // dl2: functional side dl2_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               dl2_en;
  logic               dl2_we;
  logic [7:0]         dl2_addr;
  logic [63:0]        dl2_wdata;
  logic [63:0]        dl2_rdata;
  logic               dl2_bist_en;
  logic               dl2_bist_men;
  logic               dl2_bist_wen;
  logic               dl2_bist_ren;
  logic [7:0]         dl2_bist_addr;
  logic [63:0]        dl2_bist_wdata;
  logic [63:0]        dl2_bist_rdata;

  sram_256x64 u_dl2 (
    .clk        (clk_i),
    .en         (dl2_en),
    .we         (dl2_we),
    .addr       (dl2_addr),
    .wdata      (dl2_wdata),
    .rdata      (dl2_rdata),
    .bist_en    (dl2_bist_en),
    .bist_men   (dl2_bist_men),
    .bist_wen   (dl2_bist_wen),
    .bist_ren   (dl2_bist_ren),
    .bist_addr  (dl2_bist_addr),
    .bist_wdata (dl2_bist_wdata),
    .bist_rdata (dl2_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (64)
  ) u_collar_dl2 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[2]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (dl2_bist_en),
    .macro_men     (dl2_bist_men),
    .macro_wen     (dl2_bist_wen),
    .macro_ren     (dl2_bist_ren),
    .macro_addr    (dl2_bist_addr),
    .macro_wdata   (dl2_bist_wdata),
    .macro_rdata   (dl2_bist_rdata),
    .fail          (collar_fail[2]),
    .fail_addr     (collar_fail_addr[26:18])
  );

  // dl3: functional side dl3_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               dl3_en;
  logic               dl3_we;
  logic [7:0]         dl3_addr;
  logic [63:0]        dl3_wdata;
  logic [63:0]        dl3_rdata;
  logic               dl3_bist_en;
  logic               dl3_bist_men;
  logic               dl3_bist_wen;
  logic               dl3_bist_ren;
  logic [7:0]         dl3_bist_addr;
  logic [63:0]        dl3_bist_wdata;
  logic [63:0]        dl3_bist_rdata;

  sram_256x64 u_dl3 (
    .clk        (clk_i),
    .en         (dl3_en),
    .we         (dl3_we),
    .addr       (dl3_addr),
    .wdata      (dl3_wdata),
    .rdata      (dl3_rdata),
    .bist_en    (dl3_bist_en),
    .bist_men   (dl3_bist_men),
    .bist_wen   (dl3_bist_wen),
    .bist_ren   (dl3_bist_ren),
    .bist_addr  (dl3_bist_addr),
    .bist_wdata (dl3_bist_wdata),
    .bist_rdata (dl3_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (64)
  ) u_collar_dl3 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[3]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (dl3_bist_en),
    .macro_men     (dl3_bist_men),
    .macro_wen     (dl3_bist_wen),
    .macro_ren     (dl3_bist_ren),
    .macro_addr    (dl3_bist_addr),
    .macro_wdata   (dl3_bist_wdata),
    .macro_rdata   (dl3_bist_rdata),
    .fail          (collar_fail[3]),
    .fail_addr     (collar_fail_addr[35:27])
  );

  // replica: functional side replica_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               replica_en;
  logic               replica_we;
  logic [7:0]         replica_addr;
  logic [31:0]        replica_wdata;
  logic [31:0]        replica_rdata;
  logic               replica_bist_en;
  logic               replica_bist_men;
  logic               replica_bist_wen;
  logic               replica_bist_ren;
  logic [7:0]         replica_bist_addr;
  logic [31:0]        replica_bist_wdata;
  logic [31:0]        replica_bist_rdata;

  sram_256x32 u_replica (
    .clk        (clk_i),
    .en         (replica_en),
    .we         (replica_we),
    .addr       (replica_addr),
    .wdata      (replica_wdata),
    .rdata      (replica_rdata),
    .bist_en    (replica_bist_en),
    .bist_men   (replica_bist_men),
    .bist_wen   (replica_bist_wen),
    .bist_ren   (replica_bist_ren),
    .bist_addr  (replica_bist_addr),
    .bist_wdata (replica_bist_wdata),
    .bist_rdata (replica_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (8),
    .WIDTH     (32)
  ) u_collar_replica (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[4]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (replica_bist_en),
    .macro_men     (replica_bist_men),
    .macro_wen     (replica_bist_wen),
    .macro_ren     (replica_bist_ren),
    .macro_addr    (replica_bist_addr),
    .macro_wdata   (replica_bist_wdata),
    .macro_rdata   (replica_bist_rdata),
    .fail          (collar_fail[4]),
    .fail_addr     (collar_fail_addr[44:36])
  );

  // echo0: functional side echo0_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               echo0_en;
  logic               echo0_we;
  logic [8:0]         echo0_addr;
  logic [63:0]        echo0_wdata;
  logic [63:0]        echo0_rdata;
  logic               echo0_bist_en;
  logic               echo0_bist_men;
  logic               echo0_bist_wen;
  logic               echo0_bist_ren;
  logic [8:0]         echo0_bist_addr;
  logic [63:0]        echo0_bist_wdata;
  logic [63:0]        echo0_bist_rdata;

  sram_512x64 u_echo0 (
    .clk        (clk_i),
    .en         (echo0_en),
    .we         (echo0_we),
    .addr       (echo0_addr),
    .wdata      (echo0_wdata),
    .rdata      (echo0_rdata),
    .bist_en    (echo0_bist_en),
    .bist_men   (echo0_bist_men),
    .bist_wen   (echo0_bist_wen),
    .bist_ren   (echo0_bist_ren),
    .bist_addr  (echo0_bist_addr),
    .bist_wdata (echo0_bist_wdata),
    .bist_rdata (echo0_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (64)
  ) u_collar_echo0 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[5]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (echo0_bist_en),
    .macro_men     (echo0_bist_men),
    .macro_wen     (echo0_bist_wen),
    .macro_ren     (echo0_bist_ren),
    .macro_addr    (echo0_bist_addr),
    .macro_wdata   (echo0_bist_wdata),
    .macro_rdata   (echo0_bist_rdata),
    .fail          (collar_fail[5]),
    .fail_addr     (collar_fail_addr[53:45])
  );

  // echo1: functional side echo1_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               echo1_en;
  logic               echo1_we;
  logic [8:0]         echo1_addr;
  logic [63:0]        echo1_wdata;
  logic [63:0]        echo1_rdata;
  logic               echo1_bist_en;
  logic               echo1_bist_men;
  logic               echo1_bist_wen;
  logic               echo1_bist_ren;
  logic [8:0]         echo1_bist_addr;
  logic [63:0]        echo1_bist_wdata;
  logic [63:0]        echo1_bist_rdata;

  sram_512x64 u_echo1 (
    .clk        (clk_i),
    .en         (echo1_en),
    .we         (echo1_we),
    .addr       (echo1_addr),
    .wdata      (echo1_wdata),
    .rdata      (echo1_rdata),
    .bist_en    (echo1_bist_en),
    .bist_men   (echo1_bist_men),
    .bist_wen   (echo1_bist_wen),
    .bist_ren   (echo1_bist_ren),
    .bist_addr  (echo1_bist_addr),
    .bist_wdata (echo1_bist_wdata),
    .bist_rdata (echo1_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (64)
  ) u_collar_echo1 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[6]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (echo1_bist_en),
    .macro_men     (echo1_bist_men),
    .macro_wen     (echo1_bist_wen),
    .macro_ren     (echo1_bist_ren),
    .macro_addr    (echo1_bist_addr),
    .macro_wdata   (echo1_bist_wdata),
    .macro_rdata   (echo1_bist_rdata),
    .fail          (collar_fail[6]),
    .fail_addr     (collar_fail_addr[62:54])
  );

  // echo2: functional side echo2_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               echo2_en;
  logic               echo2_we;
  logic [8:0]         echo2_addr;
  logic [63:0]        echo2_wdata;
  logic [63:0]        echo2_rdata;
  logic               echo2_bist_en;
  logic               echo2_bist_men;
  logic               echo2_bist_wen;
  logic               echo2_bist_ren;
  logic [8:0]         echo2_bist_addr;
  logic [63:0]        echo2_bist_wdata;
  logic [63:0]        echo2_bist_rdata;

  sram_512x64 u_echo2 (
    .clk        (clk_i),
    .en         (echo2_en),
    .we         (echo2_we),
    .addr       (echo2_addr),
    .wdata      (echo2_wdata),
    .rdata      (echo2_rdata),
    .bist_en    (echo2_bist_en),
    .bist_men   (echo2_bist_men),
    .bist_wen   (echo2_bist_wen),
    .bist_ren   (echo2_bist_ren),
    .bist_addr  (echo2_bist_addr),
    .bist_wdata (echo2_bist_wdata),
    .bist_rdata (echo2_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (64)
  ) u_collar_echo2 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[7]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (echo2_bist_en),
    .macro_men     (echo2_bist_men),
    .macro_wen     (echo2_bist_wen),
    .macro_ren     (echo2_bist_ren),
    .macro_addr    (echo2_bist_addr),
    .macro_wdata   (echo2_bist_wdata),
    .macro_rdata   (echo2_bist_rdata),
    .fail          (collar_fail[7]),
    .fail_addr     (collar_fail_addr[71:63])
  );

  // echo3: functional side echo3_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               echo3_en;
  logic               echo3_we;
  logic [8:0]         echo3_addr;
  logic [63:0]        echo3_wdata;
  logic [63:0]        echo3_rdata;
  logic               echo3_bist_en;
  logic               echo3_bist_men;
  logic               echo3_bist_wen;
  logic               echo3_bist_ren;
  logic [8:0]         echo3_bist_addr;
  logic [63:0]        echo3_bist_wdata;
  logic [63:0]        echo3_bist_rdata;

  sram_512x64 u_echo3 (
    .clk        (clk_i),
    .en         (echo3_en),
    .we         (echo3_we),
    .addr       (echo3_addr),
    .wdata      (echo3_wdata),
    .rdata      (echo3_rdata),
    .bist_en    (echo3_bist_en),
    .bist_men   (echo3_bist_men),
    .bist_wen   (echo3_bist_wen),
    .bist_ren   (echo3_bist_ren),
    .bist_addr  (echo3_bist_addr),
    .bist_wdata (echo3_bist_wdata),
    .bist_rdata (echo3_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (64)
  ) u_collar_echo3 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[8]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (echo3_bist_en),
    .macro_men     (echo3_bist_men),
    .macro_wen     (echo3_bist_wen),
    .macro_ren     (echo3_bist_ren),
    .macro_addr    (echo3_bist_addr),
    .macro_wdata   (echo3_bist_wdata),
    .macro_rdata   (echo3_bist_rdata),
    .fail          (collar_fail[8]),
    .fail_addr     (collar_fail_addr[80:72])
  );

  // hist0: functional side hist0_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               hist0_en;
  logic               hist0_we;
  logic [8:0]         hist0_addr;
  logic [31:0]        hist0_wdata;
  logic [31:0]        hist0_rdata;
  logic               hist0_bist_en;
  logic               hist0_bist_men;
  logic               hist0_bist_wen;
  logic               hist0_bist_ren;
  logic [8:0]         hist0_bist_addr;
  logic [31:0]        hist0_bist_wdata;
  logic [31:0]        hist0_bist_rdata;

  sram_512x32 u_hist0 (
    .clk        (clk_i),
    .en         (hist0_en),
    .we         (hist0_we),
    .addr       (hist0_addr),
    .wdata      (hist0_wdata),
    .rdata      (hist0_rdata),
    .bist_en    (hist0_bist_en),
    .bist_men   (hist0_bist_men),
    .bist_wen   (hist0_bist_wen),
    .bist_ren   (hist0_bist_ren),
    .bist_addr  (hist0_bist_addr),
    .bist_wdata (hist0_bist_wdata),
    .bist_rdata (hist0_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (32)
  ) u_collar_hist0 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[9]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (hist0_bist_en),
    .macro_men     (hist0_bist_men),
    .macro_wen     (hist0_bist_wen),
    .macro_ren     (hist0_bist_ren),
    .macro_addr    (hist0_bist_addr),
    .macro_wdata   (hist0_bist_wdata),
    .macro_rdata   (hist0_bist_rdata),
    .fail          (collar_fail[9]),
    .fail_addr     (collar_fail_addr[89:81])
  );

  // hist1: functional side hist1_en/_we/_addr/_wdata/_rdata belongs to its unit
  logic               hist1_en;
  logic               hist1_we;
  logic [8:0]         hist1_addr;
  logic [31:0]        hist1_wdata;
  logic [31:0]        hist1_rdata;
  logic               hist1_bist_en;
  logic               hist1_bist_men;
  logic               hist1_bist_wen;
  logic               hist1_bist_ren;
  logic [8:0]         hist1_bist_addr;
  logic [31:0]        hist1_bist_wdata;
  logic [31:0]        hist1_bist_rdata;

  sram_512x32 u_hist1 (
    .clk        (clk_i),
    .en         (hist1_en),
    .we         (hist1_we),
    .addr       (hist1_addr),
    .wdata      (hist1_wdata),
    .rdata      (hist1_rdata),
    .bist_en    (hist1_bist_en),
    .bist_men   (hist1_bist_men),
    .bist_wen   (hist1_bist_wen),
    .bist_ren   (hist1_bist_ren),
    .bist_addr  (hist1_bist_addr),
    .bist_wdata (hist1_bist_wdata),
    .bist_rdata (hist1_bist_rdata)
  );

  mbist_collar #(
    .ADDR_BITS (9),
    .WIDTH     (32)
  ) u_collar_hist1 (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_en       (bist_en),
    .select        (bist_select[10]),
    .op_valid      (bist_op_valid),
    .op_write      (bist_op_write),
    .op_invert     (bist_op_invert),
    .op_addr       (bist_op_addr),
    .results_clear (bist_results_clear),
    .macro_bist_en (hist1_bist_en),
    .macro_men     (hist1_bist_men),
    .macro_wen     (hist1_bist_wen),
    .macro_ren     (hist1_bist_ren),
    .macro_addr    (hist1_bist_addr),
    .macro_wdata   (hist1_bist_wdata),
    .macro_rdata   (hist1_bist_rdata),
    .fail          (collar_fail[10]),
    .fail_addr     (collar_fail_addr[98:90])
  );

  assign func_idle = ~(dl0_en | dl1_en | dl2_en | dl3_en |
                       replica_en | echo0_en | echo1_en | echo2_en |
                       echo3_en | hist0_en | hist1_en);

  
  // ---------------------------------------------------------------- memory glue
  logic [3:0]         dl_en;
  logic               dl_we;
  logic [7:0]         dl_addr;
  logic [255:0]       dl_wdata;
  logic [255:0]       dl_rdata;
  logic               rep_en;
  logic               rep_we;
  logic [7:0]         rep_addr;
  logic [31:0]        rep_wdata;
  logic [31:0]        rep_rdata;
  logic               echo_en;
  logic               echo_we;
  logic [8:0]         echo_addr;
  logic [255:0]       echo_wdata;
  logic [255:0]       echo_rdata;

  assign dl0_en    = dl_en[0];
  assign dl1_en    = dl_en[1];
  assign dl2_en    = dl_en[2];
  assign dl3_en    = dl_en[3];
  assign dl0_we    = dl_we;
  assign dl1_we    = dl_we;
  assign dl2_we    = dl_we;
  assign dl3_we    = dl_we;
  assign dl0_addr  = dl_addr;
  assign dl1_addr  = dl_addr;
  assign dl2_addr  = dl_addr;
  assign dl3_addr  = dl_addr;
  assign dl0_wdata = dl_wdata[63:0];
  assign dl1_wdata = dl_wdata[127:64];
  assign dl2_wdata = dl_wdata[191:128];
  assign dl3_wdata = dl_wdata[255:192];
  assign dl_rdata  = {dl3_rdata, dl2_rdata, dl1_rdata, dl0_rdata};

  assign replica_en    = rep_en;
  assign replica_we    = rep_we;
  assign replica_addr  = rep_addr;
  assign replica_wdata = rep_wdata;
  assign rep_rdata     = replica_rdata;

  assign echo0_en    = echo_en;
  assign echo1_en    = echo_en;
  assign echo2_en    = echo_en;
  assign echo3_en    = echo_en;
  assign echo0_we    = echo_we;
  assign echo1_we    = echo_we;
  assign echo2_we    = echo_we;
  assign echo3_we    = echo_we;
  assign echo0_addr  = echo_addr;
  assign echo1_addr  = echo_addr;
  assign echo2_addr  = echo_addr;
  assign echo3_addr  = echo_addr;
  assign echo0_wdata = echo_wdata[63:0];
  assign echo1_wdata = echo_wdata[127:64];
  assign echo2_wdata = echo_wdata[191:128];
  assign echo3_wdata = echo_wdata[255:192];
  assign echo_rdata  = {echo3_rdata, echo2_rdata, echo1_rdata, echo0_rdata};

  // ---------------------------------------------------------------- faults and status
  logic [7:0]         fault_set;
  logic [1:0]         hist_valid;
  logic               hist_valid_port;
  logic               hist_valid_stbd;
  logic               hist_invalidate;
  logic               hist_clear_done;
  logic [10:0]        lane_cycles;

  logic               blk_valid;
  logic               blk_bank;
  logic               blk_index;
  logic [9:0]         blk_first_cell;
  logic [8:0]         blk_count;
  logic               blk_last;
  desc_t              blk_desc;
  logic               blk_done;
  logic               rd_req;
  logic [8:0]         rd_addr;
  logic               rd_grant;
  logic               rd_valid;
  logic [255:0]       rd_data;


// ---------------------------------------------------------------- front end
  logic                  beat_pop;
  logic                  beat_valid;
  logic [15:0]           beat_data;
  logic                  beat_first;
  logic                  beat_last;
  logic [7:0]            rx_fault_set;
  logic [7:0]            parse_fault_set;
  logic [7:0]            trig_fault_set;
  logic [7:0]            echo_fault_set;
  logic [7:0]            front_fault_set;
  logic                  clear_done;
  logic                  dl_clear_done;
  logic                  ping_active;
  logic                  sample_valid;
  logic [255:0]          sample_data;
  logic                  sample_done;
  logic                  sample_take;
  logic [16:0]           sample_index;
  logic                  replica_write;
  logic [7:0]            replica_address;
  logic [31:0]           replica_data;
  logic                  replica_loading;
  logic                  replica_start;
  logic                  replica_clear;
  logic                  replica_set;
  logic [8:0]            replica_taps;
  logic                  replica_valid;
  logic                  cfg_write;
  logic [3:0]            cfg_type;
  logic [63:0]           cfg_words;
  logic                  trig_accept;
  logic                  ping_end;
  logic [1:0]            banks_held;
  spirula_pkg::desc_t    desc_front;
  logic                  tap_valid;
  logic [7:0]            tap_index;
  logic [3:0]            tap_macros;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_first;
  logic [LANES-1:0]      lane_last;
  logic [LANES*32-1:0]   lane_sample;
  logic [LANES-1:0]      lane_result_valid;
  logic [LANES*32-1:0]   lane_result;
  logic                  cell_write;
  logic [9:0]            cell_index;
  logic [255:0]          cell_data;

  assign front_fault_set = rx_fault_set | parse_fault_set | trig_fault_set | echo_fault_set;
  assign clear_done      = dl_clear_done & hist_clear_done;

  sb_rx u_sb_rx (
    .sb_clk    (sb_clk_core),
    .rst_sb_n  (rst_sb_n),
    .sb_valid  (sb_valid),
    .sb_data   (sb_data),
    .clk       (clk_i),
    .rst_clk_n (rst_clk_n),
    .beat_pop  (beat_pop),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .beat_first(beat_first),
    .beat_last (beat_last),
    .fault_set (rx_fault_set)
  );

  pkt_parse #(
    .LANES(LANES)
  ) u_pkt_parse (
    .clk            (clk_i),
    .rst_n          (rst_clk_n),
    .bist_hold      (bist_hold),
    .clear_done     (clear_done),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_pop       (beat_pop),
    .ping_active    (ping_active),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_done    (sample_done),
    .sample_take    (sample_take),
    .replica_write  (replica_write),
    .replica_address(replica_address),
    .replica_data   (replica_data),
    .replica_loading(replica_loading),
    .replica_start  (replica_start),
    .replica_clear  (replica_clear),
    .replica_set    (replica_set),
    .replica_taps   (replica_taps),
    .cfg_write      (cfg_write),
    .cfg_type       (cfg_type),
    .cfg_words      (cfg_words),
    .fault_set      (parse_fault_set)
  );

  cfg_regs u_cfg_regs (
    .clk            (clk_i),
    .rst_n          (rst_clk_n),
    .bist_hold      (bist_hold),
    .cfg_write      (cfg_write),
    .cfg_type       (cfg_type),
    .cfg_words      (cfg_words),
    .replica_clear  (replica_clear),
    .replica_set    (replica_set),
    .replica_taps   (replica_taps),
    .trig_accept    (trig_accept),
    .fault_set      (fault_set),
    .status_clear   (status_clear),
    .status_clear_mask(status_clear_mask),
    .lane_cycles    (lane_cycles),
    .window_active  (ping_active),
    .clear_done     (clear_done),
    .hist_valid_port(hist_valid_port),
    .hist_valid_stbd(hist_valid_stbd),
    .desc_front     (desc_front),
    .replica_valid  (replica_valid),
    .hist_invalidate(hist_invalidate),
    .stat_fault     (stat_fault_func),
    .status_word    (status_word)
  );

  trig_ctrl u_trig_ctrl (
    .clk            (clk_i),
    .rst_n          (rst_clk_n),
    .bist_hold      (bist_hold),
    .trig_ping      (trig_ping),
    .replica_valid  (replica_valid),
    .replica_loading(replica_loading),
    .replica_start  (replica_start),
    .clear_done     (clear_done),
    .banks_held     (banks_held),
    .sample_done    (sample_done),
    .ping_end       (ping_end),
    .trig_accept    (trig_accept),
    .ping_active    (ping_active),
    .sample_index   (sample_index),
    .fault_set      (trig_fault_set)
  );

  dl_ctrl u_dl_ctrl (
    .clk            (clk_i),
    .rst_n          (rst_clk_n),
    .bist_hold      (bist_hold),
    .sample_write   (sample_take),
    .sample_data    (sample_data),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_macros     (tap_macros),
    .replica_write  (replica_write),
    .replica_address(replica_address),
    .replica_data   (replica_data),
    .clear_done     (dl_clear_done),
    .dl_en          (dl_en),
    .dl_we          (dl_we),
    .dl_addr        (dl_addr),
    .dl_wdata       (dl_wdata),
    .rep_en         (rep_en),
    .rep_we         (rep_we),
    .rep_addr       (rep_addr),
    .rep_wdata      (rep_wdata)
  );

  pc_sched #(
    .LANES(LANES)
  ) u_pc_sched (
    .clk              (clk_i),
    .rst_n            (rst_clk_n),
    .bist_hold        (bist_hold),
    .clear_done       (clear_done),
    .sample_valid     (sample_valid),
    .sample_index     (sample_index),
    .sample_take      (sample_take),
    .window_start     (desc_front.start),
    .window_length    (desc_front.length),
    .taps             (desc_front.taps),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_macros       (tap_macros),
    .dl_rdata         (dl_rdata),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_sample      (lane_sample),
    .lane_result_valid(lane_result_valid),
    .lane_result      (lane_result),
    .cell_write       (cell_write),
    .cell_index       (cell_index),
    .cell_data        (cell_data),
    .lane_cycles      (lane_cycles)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_mac_lane (
      .clk         (clk_i),
      .rst_n       (rst_clk_n),
      .bist_hold   (bist_hold),
      .tap_valid   (lane_valid[lane]),
      .tap_first   (lane_first[lane]),
      .tap_last    (lane_last[lane]),
      .sample_word (lane_sample[lane*32 +: 32]),
      .replica_word(rep_rdata),
      .shift       (desc_front.shift),
      .result_valid(lane_result_valid[lane]),
      .result_i    (lane_result[lane*32 +: 16]),
      .result_q    (lane_result[lane*32+16 +: 16])
    );
  end

  echo_ctrl u_echo_ctrl (
    .clk           (clk_i),
    .rst_n         (rst_clk_n),
    .bist_hold     (bist_hold),
    .cell_write    (cell_write),
    .cell_index    (cell_index),
    .cell_data     (cell_data),
    .trig_accept   (trig_accept),
    .desc_front    (desc_front),
    .ping_end      (ping_end),
    .banks_held    (banks_held),
    .fault_set     (echo_fault_set),
    .blk_valid     (blk_valid),
    .blk_bank      (blk_bank),
    .blk_index     (blk_index),
    .blk_first_cell(blk_first_cell),
    .blk_count     (blk_count),
    .blk_last      (blk_last),
    .blk_desc      (blk_desc),
    .blk_done      (blk_done),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .echo_en       (echo_en),
    .echo_we       (echo_we),
    .echo_addr     (echo_addr),
    .echo_wdata    (echo_wdata),
    .echo_rdata    (echo_rdata)
  );

  // back end: phase engine, angle solver, median filter and binner, sounding transmitter
  logic [2:0]         backend_pair_select;
  logic               backend_cell_valid;
  logic               backend_cell_taken;
  logic [9:0]         backend_cell_index;
  logic               backend_cell_block_first;
  logic               backend_cell_ping_first;
  logic               backend_cell_ping_last;
  desc_t              backend_block_desc;
  logic signed [36:0] backend_pair_re;
  logic signed [36:0] backend_pair_im;
  logic               backend_result_valid;
  logic               backend_result_ready;
  logic               backend_result_ping_first;
  logic               backend_result_ping_last;
  logic               backend_result_range_drop;
  logic signed [19:0] backend_result_across [2];
  logic signed [19:0] backend_result_depth [2];
  logic [7:0]         backend_result_seq;
  logic [15:0]        backend_result_start;
  logic [9:0]         backend_result_length;
  logic [15:0]        backend_result_bin_width;
  logic               backend_byte_valid;
  logic [7:0]         backend_byte_data;
  logic               backend_byte_last;
  logic               backend_byte_ready;

  phase_eng u_phase_eng (
    .clk              (clk_i),
    .rst_n            (rst_clk_n),
    .bist_hold        (bist_hold),
    .blk_valid        (blk_valid),
    .blk_bank         (blk_bank),
    .blk_index        (blk_index),
    .blk_first_cell   (blk_first_cell),
    .blk_count        (blk_count),
    .blk_last         (blk_last),
    .blk_desc         (blk_desc),
    .blk_done         (blk_done),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_grant         (rd_grant),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .cell_valid       (backend_cell_valid),
    .cell_taken       (backend_cell_taken),
    .cell_index       (backend_cell_index),
    .cell_block_first (backend_cell_block_first),
    .cell_ping_first  (backend_cell_ping_first),
    .cell_ping_last   (backend_cell_ping_last),
    .block_desc       (backend_block_desc),
    .pair_select      (backend_pair_select),
    .pair_re          (backend_pair_re),
    .pair_im          (backend_pair_im)
  );

  angle_solver u_angle_solver (
    .clk               (clk_i),
    .rst_n             (rst_clk_n),
    .bist_hold         (bist_hold),
    .hist_invalidate   (hist_invalidate),
    .cell_valid        (backend_cell_valid),
    .cell_taken        (backend_cell_taken),
    .cell_index        (backend_cell_index),
    .cell_block_first  (backend_cell_block_first),
    .cell_ping_first   (backend_cell_ping_first),
    .cell_ping_last    (backend_cell_ping_last),
    .block_desc        (backend_block_desc),
    .pair_select       (backend_pair_select),
    .pair_re           (backend_pair_re),
    .pair_im           (backend_pair_im),
    .hist0_en          (hist0_en),
    .hist0_we          (hist0_we),
    .hist0_addr        (hist0_addr),
    .hist0_wdata       (hist0_wdata),
    .hist0_rdata       (hist0_rdata),
    .hist1_en          (hist1_en),
    .hist1_we          (hist1_we),
    .hist1_addr        (hist1_addr),
    .hist1_wdata       (hist1_wdata),
    .hist1_rdata       (hist1_rdata),
    .hist_clear_done   (hist_clear_done),
    .hist_valid        (hist_valid),
    .result_valid      (backend_result_valid),
    .result_ready      (backend_result_ready),
    .result_ping_first (backend_result_ping_first),
    .result_ping_last  (backend_result_ping_last),
    .result_range_drop (backend_result_range_drop),
    .result_across     (backend_result_across),
    .result_depth      (backend_result_depth),
    .result_seq        (backend_result_seq),
    .result_start      (backend_result_start),
    .result_length     (backend_result_length),
    .result_bin_width  (backend_result_bin_width)
  );

  median_bin u_median_bin (
    .clk               (clk_i),
    .rst_n             (rst_clk_n),
    .bist_hold         (bist_hold),
    .result_valid      (backend_result_valid),
    .result_ready      (backend_result_ready),
    .result_ping_first (backend_result_ping_first),
    .result_ping_last  (backend_result_ping_last),
    .result_range_drop (backend_result_range_drop),
    .result_across     (backend_result_across),
    .result_depth      (backend_result_depth),
    .result_seq        (backend_result_seq),
    .result_start      (backend_result_start),
    .result_length     (backend_result_length),
    .result_bin_width  (backend_result_bin_width),
    .byte_valid        (backend_byte_valid),
    .byte_data         (backend_byte_data),
    .byte_last         (backend_byte_last),
    .byte_ready        (backend_byte_ready)
  );

  sd_tx u_sd_tx (
    .clk         (clk_i),
    .rst_clk_n   (rst_clk_n),
    .bist_hold   (bist_hold),
    .sd_clk_launch (sd_clk_launch),
    .rst_sd_n    (rst_sd_n),
    .byte_valid  (backend_byte_valid),
    .byte_data   (backend_byte_data),
    .byte_last   (backend_byte_last),
    .byte_ready  (backend_byte_ready),
    .sd_valid_o  (sd_valid_func),
    .sd_data_o   (sd_data_func),
    .trig_done_o (trig_done_func)
  );

  // fault causes from every unit, history flags to the STATUS word
  assign fault_set       = front_fault_set | (8'(bist_abort) << FAULT_BIST_ABORT);
  assign hist_valid_port = hist_valid[0];
  assign hist_valid_stbd = hist_valid[1];

endmodule
