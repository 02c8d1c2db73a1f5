// Spirula-SBP chip testbench
`timescale 1ns / 1ps

// The level's design file sets these, as for the chip; without them the bench is release 1.0's.
`ifndef SPIRULA_LANES
`define SPIRULA_LANES 1
`endif
`ifndef SPIRULA_PART_NUMBER
`define SPIRULA_PART_NUMBER 16'h5B50
`endif

module spirula_tb;

  // pins
  logic        clk;
  logic        rst_n;
  logic        sb_clk;
  logic        sb_valid;
  logic [15:0] sb_data;
  wire         sd_clk;
  wire         sd_valid;
  wire  [7:0]  sd_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  logic        trig_ping;
  wire         trig_done;
  wire         stat_fault;

  // stimulus operations, one 24-bit word each: operation [23:16], argument [15:0]
  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_BEAT      = 8'h01;
  localparam logic [7:0] OP_IDLE      = 8'h02;
  localparam logic [7:0] OP_TRIGGER   = 8'h03;
  localparam logic [7:0] OP_WAIT_DONE = 8'h04;
  localparam logic [7:0] OP_RESET     = 8'h05;
  localparam logic [7:0] OP_RELEASE   = 8'h06;
  localparam logic [7:0] OP_TRST      = 8'h07;
  localparam logic [7:0] OP_FAULT     = 8'h08;
  localparam logic [7:0] OP_STATUS    = 8'h09;
  localparam logic [7:0] OP_ARRIVAL   = 8'h0B;
  localparam logic [7:0] OP_TAP       = 8'h0C;
  localparam logic [7:0] OP_DONE_IS   = 8'h0D;
  localparam logic [7:0] OP_FIGURE    = 8'h0E;
  localparam logic [7:0] OP_DATA      = 8'h0F;
  localparam logic [7:0] OP_LIMIT     = 8'h10;
  localparam logic [7:0] OP_TIME      = 8'h11;
  localparam logic [7:0] OP_CLEAR_TRIGGER = 8'h12;

  // TAP procedures
  localparam int TAP_IDENTITY     = 1;
  localparam int TAP_BOUNDARY     = 2;
  localparam int TAP_SET_BYPASS   = 3;
  localparam int TAP_STILL_BYPASS = 4;
  localparam int TAP_MBIST_START  = 5;
  localparam int TAP_MBIST_FINISH = 6;
  localparam int TAP_MBIST_ABORT  = 7;
  localparam int TAP_SCAN_MODE    = 8;

  // TAP instructions and registers
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b1010;
  localparam logic [3:0] IR_STATUS       = 4'b1011;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [15:0] PART_NUMBER = `SPIRULA_PART_NUMBER;
  localparam logic [31:0] IDCODE = {4'h1, PART_NUMBER, 11'h000, 1'b1};
  localparam int STATUS_LENGTH = 32;
  localparam int MBIST_STATUS_LENGTH = 2 + 11 * 11;
  localparam int MACROS = 11;

  // part size
  localparam int LANES = `SPIRULA_LANES;
  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // A March C- is 10 operations a word over 4,352 words, plus the handshakes.
  localparam int MBIST_LIMIT_CYCLES = 48000;

  localparam int STIMULUS_DEPTH = 32768;
  logic [23:0] stimulus [0:STIMULUS_DEPTH-1];

  string test;
  string case_dir;
  int pc = 0;
  int errors = 0;
  int done_count = 0;
  logic done_previous = 1'b0;
  bit bist_running = 0;
  bit pins_from_bsr = 0;
  bit tap_busy = 0;
  realtime arrival_time [0:3];
  logic [31:0] status_read = 'x;
  int clear_trigger_cycles = 0;
  int clear_trigger_delay = 0;
  logic [3:0] bypass_codes [0:6] = '{4'b1111, 4'b0011, 4'b0100, 4'b0111, 4'b1100, 4'b1101, 4'b1110};

  spirula dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sb_clk     (sb_clk),
    .sb_valid   (sb_valid),
    .sb_data    (sb_data),
    .sd_clk     (sd_clk),
    .sd_valid   (sd_valid),
    .sd_data    (sd_data),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo),
    .trig_ping  (trig_ping),
    .trig_done  (trig_done),
    .stat_fault (stat_fault)
  );

  tb_clocks clocks (
    .clk    (clk),
    .sb_clk (sb_clk),
    .tck    (tck)
  );

  tb_sample_bus bus (
    .sb_clk   (sb_clk),
    .sb_valid (sb_valid),
    .sb_data  (sb_data)
  );

  tb_sounding_monitor monitor (
    .sd_clk   (sd_clk),
    .sd_valid (sd_valid),
    .sd_data  (sd_data)
  );

  tb_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  tb_watchdog watchdog (
    .clk (clk)
  );

  tb_pin_checks pins (
    .clk           (clk),
    .rst_n         (rst_n),
    .trig_done     (trig_done),
    .stat_fault    (stat_fault),
    .sd_clk        (sd_clk),
    .sd_valid      (sd_valid),
    .sd_data       (sd_data),
    .bist_running  (bist_running),
    .pins_from_bsr (pins_from_bsr)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t %s: %s", $realtime, test, message);
  endfunction

  // trig_done pulses
  always @(posedge clk) begin
    if (trig_done === 1'b1 && done_previous !== 1'b1 && !pins_from_bsr)
      done_count++;
    done_previous = trig_done;
  end

  // cases of the part, written by model/cases.py for its lane count
  function automatic string case_folder();
    case (LANES)
      1:       return "tests/cases/";
      2:       return "tests/cases/two_lane/";
      default: return "";
    endcase
  endfunction

  function automatic logic [15:0] next_data();
    logic [23:0] word;
    word = stimulus[pc];
    pc++;
    if (word[23:16] != OP_DATA)
      fail($sformatf("stimulus word %0d is not a data word", pc - 1));
    return word[15:0];
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic trigger_pulse(input int cycles);
    trig_ping = 1'b1;
    wait_clk(cycles);
    trig_ping = 1'b0;
  endtask

  task automatic claim_tap();
    wait (tap_busy == 0);
    tap_busy = 1;
  endtask

  // IDCODE in the first tck cycle after a TAP reset
  task automatic check_idcode_after_reset();
    logic [127:0] out;
    tap.scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after TAP reset %h", out[31:0]));
  endtask

  task automatic trst_in_traffic();
    tap.pulse_trst();
    check_idcode_after_reset();
    tap_busy = 0;
  endtask

  // IDCODE, IR capture, BYPASS and a code that decodes to BYPASS
  task automatic tap_identity();
    logic [127:0] out;
    logic [127:0] pattern;
    tap.pulse_trst();
    check_idcode_after_reset();

    tap.load_instruction(IR_BYPASS);
    tap.reset_by_tms();
    tap.scan_dr(32, '0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after TMS reset %h", out[31:0]));

    pattern = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    tap.load_instruction(IR_IDCODE);
    tap.scan_dr(96, pattern, out);
    if (out[31:0] !== IDCODE || out[95:32] !== pattern[63:0])
      fail($sformatf("IDCODE pass-through %h", out[95:0]));

    foreach (bypass_codes[i]) begin
      tap.load_instruction(bypass_codes[i]);
      tap.scan_dr(40, pattern, out);
      if (out[0] !== 1'b0 || out[39:1] !== pattern[38:0])
        fail($sformatf("IR %b is not BYPASS: %h", bypass_codes[i], out[39:0]));
    end
  endtask

  task automatic tap_set_bypass();
    tap.load_instruction(IR_BYPASS);
  endtask

  // A reset of the chip must leave the instruction register alone.
  task automatic tap_still_bypass();
    logic [127:0] out;
    tap.scan_dr(8, 128'hA5, out);
    if (out[7:0] !== 8'h4A)
      fail($sformatf("BYPASS lost across rst_n: %h", out[7:0]));
  endtask

  // A trigger armed by the stimulus is raised a set number of clk cycles after Update-DR, so that
  // its cause is set after the clear and must be kept.
  task automatic trigger_after_clear();
    int cycles = clear_trigger_cycles;
    int delay = clear_trigger_delay;
    clear_trigger_cycles = 0;
    fork
      begin
        wait_clk(delay);
        trigger_pulse(cycles);
      end
    join_none
  endtask

  task automatic tap_status(input logic [31:0] expected, input logic [31:0] care);
    logic [127:0] out;
    tap.load_instruction(IR_STATUS);
    tap.scan_dr(STATUS_LENGTH, '0, out);
    if (clear_trigger_cycles > 0)
      trigger_after_clear();
    status_read = out[STATUS_LENGTH-1:0];
    if ((status_read & care) !== (expected & care))
      fail($sformatf("STATUS %h, expected %h under mask %h", status_read, expected, care));
  endtask

  task automatic mbist_start();
    tap.load_instruction(IR_MBIST_RUN);
    tap.idle(4);
    bist_running = 1;
  endtask

  task automatic mbist_read(output logic [127:0] status);
    tap.load_instruction(IR_MBIST_STATUS);
    tap.scan_dr(MBIST_STATUS_LENGTH, '0, status);
  endtask

  // expectation word: [15] a failure expected, [14:11] macro, [8:0] first failing address
  task automatic mbist_finish(input logic [15:0] expectation);
    realtime started = $realtime;
    wait_clk(MBIST_LIMIT_CYCLES);
    mbist_check(expectation, started);
  endtask

  // MBIST_STATUS read and compared with the expectation word, for a run asked for at started
  task automatic mbist_check(input logic [15:0] expectation, input realtime started);
    logic [127:0] status;
    int base;
    string not_done = "";
    mbist_read(status);
    bist_running = 0;
    $display("MBIST_STATUS %h, read %0d clk cycles after the start", status[MBIST_STATUS_LENGTH-1:0],
             int'(($realtime - started) / clocks.clk_period));
    if (status[0] !== 1'b1)
      fail("MBIST not done within the limit");
    if (status[1] !== !expectation[15])
      fail($sformatf("MBIST pass flag %b", status[1]));
    for (int m = 0; m < MACROS; m++) begin
      base = 2 + 11 * m;
      if (status[base] !== 1'b1)
        not_done = {not_done, $sformatf(" %0d", m)};
      if (expectation[15] && m == int'(expectation[14:11])) begin
        if (status[base + 1] !== 1'b1)
          fail($sformatf("MBIST macro %0d did not fail", m));
        if (status[base + 2 +: 9] !== expectation[8:0])
          fail($sformatf("MBIST macro %0d first failing address %h, expected %h",
                         m, status[base + 2 +: 9], expectation[8:0]));
      end else if (status[base + 1] !== 1'b0) begin
        fail($sformatf("MBIST macro %0d failed at %h", m, status[base + 2 +: 9]));
      end
    end
    if (not_done != "")
      fail({"MBIST macros not done:", not_done});
  endtask

  // TAP reset in mid-run: the march stops, reports not done and sets BIST_ABORT.
  task automatic mbist_abort(input int run_cycles);
    logic [127:0] status;
    mbist_start();
    wait_clk(run_cycles);
    tap.pulse_trst();
    bist_running = 0;
    check_idcode_after_reset();
    mbist_read(status);
    if (status[0] !== 1'b0)
      fail("MBIST reports done after an abort");
    // Done bits belong to the run that set them: a macro that this run never reached is not done,
    // even when an earlier run completed it. hist1 is the last macro, about 40,000 cycles in.
    if (run_cycles < 30000 && status[2 + 11 * (MACROS - 1)] !== 1'b0)
      fail("MBIST reports the last macro done after an abort that came before it");
    $display("MBIST aborted after %0d clk cycles", run_cycles);
  endtask

  // Each register selected by SAMPLE/PRELOAD, EXTEST and SCAN_MODE must be exactly 33 cells long.
  task automatic bsr_length(input logic [3:0] code);
    logic [127:0] out;
    logic [127:0] pattern;
    pattern = 128'h3C5A_96E1_0F87_D2B4_4B2D_78F0_1E69_A5C3;
    tap.load_instruction(code);
    tap.scan_dr(BSR_LENGTH + 40, pattern, out);
    if (out[BSR_LENGTH +: 40] !== pattern[39:0])
      fail($sformatf("IR %b: register is not %0d cells between tdi and tdo", code, BSR_LENGTH));
  endtask

  // SCAN_MODE is loaded with rst_n low, as its clock multiplexers switch then. In it the register
  // shifts only while scan_en (the sb_valid pad) is high, and the bus pads carry scan data, so the
  // pin checks pause until rst_n is released.
  task automatic tap_scan_mode();
    pins_from_bsr = 1;
    monitor.set_enabled(0);
    if (rst_n !== 1'b0)
      fail("SCAN_MODE test needs rst_n low");
    bsr_length(IR_SAMPLE);
    bsr_length(IR_EXTEST);
    bus.sb_valid = 1'b1;
    bsr_length(IR_SCAN_MODE);
    scan_mode_capture();
    bus.sb_valid = 1'b0;
    tap.load_instruction(IR_BYPASS);
  endtask

  // In SCAN_MODE the divider that makes sd_clk is reset straight from rst_n and counts clk rising
  // edges, which the bench counts too.
  int divider_count = 0;
  realtime last_clk_rise = 0.0;
  int phases_compared [0:1] = '{0, 0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      divider_count = 0;
    else
      divider_count++;
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

  // Divider bit 1 just before the current tck rising edge, or -1 with a clk edge within 0.5 ns
  function automatic int divider_phase_now();
    realtime since = $realtime - last_clk_rise;
    if (since < 0.5 || since > clocks.clk_period - 0.5)
      return -1;
    return int'(divider_count[1]);
  endfunction

  function automatic void compare_phase(input int predicted, input logic seen);
    if (predicted < 0)
      return;
    phases_compared[predicted]++;
    if (seen !== 1'(predicted))
      fail($sformatf("SCAN_MODE capture of sd_clk %b, expected %0d", seen, predicted));
  endfunction

  // One tck cycle in Shift-DR, from just after a rising edge. scan_en (the sb_valid pad) changes a
  // quarter period later, clear of both tck edges.
  task automatic scan_step(input logic scan_enable, input logic data, output logic out);
    #(clocks.tck_period / 4.0);
    bus.sb_valid = scan_enable;
    tap.step(1'b0, data, out);
  endtask

  // One shift with the core out of reset. scan_en is high for 2 ns around the tck edge alone, so that
  // the scan flops of a stitched netlist, which shift on clk while it is high, keep their state.
  task automatic scan_pulse_step(output logic out);
    fork
      begin
        #(clocks.tck_period - 1.0);
        bus.sb_valid = 1'b1;
        #2.0;
        bus.sb_valid = 1'b0;
      end
    join_none
    tap.step(1'b0, 1'b0, out);
  endtask

  // True when the next tck rising edge lies more than 1.5 ns from every clk rising edge
  function automatic bit next_tck_edge_clear();
    real ahead = $realtime + clocks.tck_period - last_clk_rise;
    real offset = ahead - $floor(ahead / clocks.clk_period) * clocks.clk_period;
    return offset > 1.5 && offset < clocks.clk_period - 1.5;
  endfunction

  // SCAN_MODE with the core running on clk. The register is loaded in reset, and then parked in
  // Shift-DR with scan_en low, where the output cells capture on every tck edge, so that tdo shows
  // the sd_clk cell edge by edge. After the post-reset clear one shift moves a 1 into the sb_valid
  // cell, over sb_data cells of 0. The sample bus, clocked by clk in this mode, then takes beats
  // with a bad header, and the stat_fault cell must capture the fault. scan_en is high only while
  // rst_n is low, apart from that one shift.
  localparam int SCAN_PARK_CYCLES = 64;
  localparam int SCAN_VALID_CELL = 26;
  localparam int SCAN_STAT_FAULT_CELL = 28;

  task automatic scan_mode_capture();
    logic [BSR_LENGTH-1:0] load;
    logic [BSR_LENGTH-1:0] cells;
    logic out;
    int phase;

    phases_compared = '{0, 0};
    load = '0;
    load[SCAN_VALID_CELL + 1] = 1'b1;

    // Select-DR, Capture-DR, Shift-DR
    tap.step_quiet(1'b1);
    tap.step_quiet(1'b0);
    tap.step_quiet(1'b0);
    tap.shifting = 1;
    for (int i = 0; i < BSR_LENGTH; i++)
      scan_step(1'b1, load[i], out);

    // park, and release rst_n on a falling clk edge, away from the divider's clock
    scan_step(1'b0, 1'b0, out);
    phase = divider_phase_now();
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < SCAN_PARK_CYCLES || !next_tck_edge_clear(); i++) begin
      scan_step(1'b0, 1'b0, out);
      compare_phase(phase, out);
      phase = divider_phase_now();
    end

    // sb_valid cell to 1, then the fault
    scan_pulse_step(out);
    compare_phase(phase, out);
    phase = -1;
    for (int i = 0; i < 8; i++) begin
      scan_step(1'b0, 1'b0, out);
      compare_phase(phase, out);
      phase = divider_phase_now();
    end

    // reset before the register shifts out what it captured last
    #(clocks.tck_period / 8.0);
    rst_n = 1'b0;
    for (int i = 0; i < BSR_LENGTH; i++) begin
      scan_step(1'b1, 1'b0, out);
      cells[i] = out;
    end
    compare_phase(phase, cells[0]);

    // Exit1-DR, Update-DR, Run-Test/Idle
    tap.shifting = 0;
    tap.step_quiet(1'b1);
    tap.step_quiet(1'b1);
    tap.step_quiet(1'b0);

    if (cells[SCAN_VALID_CELL] !== 1'b1 || cells[SCAN_STAT_FAULT_CELL] !== 1'b1)
      fail($sformatf("SCAN_MODE: sb_valid cell %b, stat_fault cell %b after a bad header, expected 1 and 1",
                     cells[SCAN_VALID_CELL], cells[SCAN_STAT_FAULT_CELL]));
    if (phases_compared[0] < 4 || phases_compared[1] < 4)
      fail($sformatf("SCAN_MODE: sd_clk compared %0d times low and %0d high", phases_compared[0],
                     phases_compared[1]));
  endtask

  // lane cycles of the last compressed sample, from the latest STATUS read
  task automatic lane_cycles_figure();
    if ($isunknown(status_read[26:16]))
      fail($sformatf("no lane cycles in STATUS %h", status_read));
    $display("FIGURE lane_cycles %0d", status_read[26:16]);
  endtask

  // replica length of the last compressed sample, from its lane cycles in the latest STATUS read
  task automatic replica_taps_figure();
    int loaded = int'(next_data());
    int cycles = int'(status_read[26:16]);
    if ($isunknown(status_read[26:16]) || cycles != ROUNDS * loaded)
      fail($sformatf("lane cycles %0d in STATUS, not %0d rounds of the %0d taps loaded", cycles, ROUNDS,
                     loaded));
    $display("FIGURE replica_taps %0d", cycles / ROUNDS);
  endtask

  // Cross-check at the pins: the ping header leaves later by the compression time of the extra taps.
  task automatic header_latency_check();
    int long_segment = int'(next_data());
    int short_segment = int'(next_data());
    int long_taps = int'(next_data());
    int short_taps = int'(next_data());
    int expected = int'(next_data());
    real long_latency;
    real short_latency;
    int cycles;
    long_latency = (monitor.first_byte_time[long_segment] - arrival_time[0]) / clocks.clk_period;
    short_latency = (monitor.first_byte_time[short_segment] - arrival_time[1]) / clocks.clk_period;
    $display("header latency %0.2f clk cycles with %0d taps, %0.2f with %0d taps", long_latency,
             long_taps, short_latency, short_taps);
    if (monitor.first_byte_time[long_segment] < 0.0 || monitor.first_byte_time[short_segment] < 0.0) begin
      fail("header latency measurement incomplete");
    end else begin
      cycles = int'((long_latency - short_latency) * real'(long_taps) / real'(long_taps - short_taps));
      $display("lane cycles from the header latency %0d, expected %0d", cycles, expected);
      if (cycles != expected)
        fail($sformatf("lane cycles from the header latency %0d, expected %0d", cycles, expected));
    end
  endtask

  task automatic run_tap_procedure(input int procedure);
    claim_tap();
    case (procedure)
      TAP_IDENTITY:     tap_identity();
      TAP_BOUNDARY:     tap_boundary();
      TAP_SET_BYPASS:   tap_set_bypass();
      TAP_STILL_BYPASS: tap_still_bypass();
      TAP_MBIST_START:  mbist_start();
      TAP_MBIST_FINISH: mbist_finish(next_data());
      TAP_MBIST_ABORT:  mbist_abort(int'(next_data()) * 16);
      TAP_SCAN_MODE:    tap_scan_mode();
      default:          fail($sformatf("unknown TAP procedure %0d", procedure));
    endcase
    tap_busy = 0;
  endtask

  // boundary-scan cells, bit 0 nearest tdo
  localparam int BSR_LENGTH = 33;
  localparam int PIN_CLK = 0;
  localparam int PIN_RST_N = 1;
  localparam int PIN_SB_CLK = 2;
  localparam int PIN_SB_VALID = 3;
  localparam int PIN_SB_DATA = 4;
  localparam int PIN_SD_CLK = 20;
  localparam int PIN_SD_VALID = 21;
  localparam int PIN_SD_DATA = 22;
  localparam int PIN_TRIG_PING = 30;
  localparam int PIN_TRIG_DONE = 31;
  localparam int PIN_STAT_FAULT = 32;
  int bsr_pin [0:BSR_LENGTH-1] = '{
    PIN_SD_CLK, PIN_SD_VALID,
    PIN_SD_DATA + 0, PIN_SD_DATA + 1, PIN_SD_DATA + 2, PIN_SD_DATA + 3,
    PIN_SD_DATA + 4, PIN_SD_DATA + 5, PIN_SD_DATA + 6, PIN_SD_DATA + 7,
    PIN_SB_DATA + 15, PIN_SB_DATA + 14, PIN_SB_DATA + 13, PIN_SB_DATA + 12,
    PIN_SB_DATA + 11, PIN_SB_DATA + 10, PIN_SB_DATA + 9, PIN_SB_DATA + 8,
    PIN_SB_DATA + 7, PIN_SB_DATA + 6, PIN_SB_DATA + 5, PIN_SB_DATA + 4,
    PIN_SB_DATA + 3, PIN_SB_DATA + 2, PIN_SB_DATA + 1, PIN_SB_DATA + 0,
    PIN_SB_VALID, PIN_SB_CLK, PIN_STAT_FAULT, PIN_TRIG_DONE, PIN_TRIG_PING, PIN_CLK, PIN_RST_N};

  // pin values indexed by pin number
  function automatic logic [BSR_LENGTH-1:0] pins_now();
    logic [BSR_LENGTH-1:0] value;
    value[PIN_CLK] = clk;
    value[PIN_RST_N] = rst_n;
    value[PIN_SB_CLK] = sb_clk;
    value[PIN_SB_VALID] = sb_valid;
    value[PIN_SB_DATA +: 16] = sb_data;
    value[PIN_SD_CLK] = sd_clk;
    value[PIN_SD_VALID] = sd_valid;
    value[PIN_SD_DATA +: 8] = sd_data;
    value[PIN_TRIG_PING] = trig_ping;
    value[PIN_TRIG_DONE] = trig_done;
    value[PIN_STAT_FAULT] = stat_fault;
    return value;
  endfunction

  function automatic logic [BSR_LENGTH-1:0] to_chain(input logic [BSR_LENGTH-1:0] by_pin);
    logic [BSR_LENGTH-1:0] chain;
    for (int b = 0; b < BSR_LENGTH; b++)
      chain[b] = by_pin[bsr_pin[b]];
    return chain;
  endfunction

  function automatic logic [BSR_LENGTH-1:0] from_chain(input logic [BSR_LENGTH-1:0] chain);
    logic [BSR_LENGTH-1:0] by_pin;
    for (int b = 0; b < BSR_LENGTH; b++)
      by_pin[bsr_pin[b]] = chain[b];
    return by_pin;
  endfunction

  function automatic void compare_pins(input string what, input logic [BSR_LENGTH-1:0] seen,
                                       input logic [BSR_LENGTH-1:0] expected,
                                       input logic [BSR_LENGTH-1:0] care);
    if ((seen & care) !== (expected & care))
      fail($sformatf("%s: pins %h, expected %h under mask %h", what, seen & care,
                     expected & care, care));
  endfunction

  // SAMPLE/PRELOAD captures the pins, EXTEST drives the output pins from the register. Output cells
  // capture the core's side, so under EXTEST only the input cells are compared.
  // The inputs that would start traffic (sb_valid, trig_ping, rst_n) keep their idle values,
  // because the core may see them in EXTEST.
  // boundary-scan cells that sit on output pads
  function automatic logic [BSR_LENGTH-1:0] output_cells();
    output_cells = '0;
    output_cells[PIN_SD_CLK] = 1'b1;
    output_cells[PIN_SD_VALID] = 1'b1;
    output_cells[PIN_SD_DATA +: 8] = '1;
    output_cells[PIN_TRIG_DONE] = 1'b1;
    output_cells[PIN_STAT_FAULT] = 1'b1;
  endfunction

  task automatic tap_boundary();
    logic [127:0] out;
    logic [BSR_LENGTH-1:0] inputs_care;
    logic [BSR_LENGTH-1:0] outputs_care;
    logic [BSR_LENGTH-1:0] idle_care;
    logic [BSR_LENGTH-1:0] drive [0:1];
    logic [BSR_LENGTH-1:0] expected;

    inputs_care = '0;
    inputs_care[PIN_RST_N] = 1'b1;
    inputs_care[PIN_SB_VALID] = 1'b1;
    inputs_care[PIN_SB_DATA +: 16] = '1;
    inputs_care[PIN_TRIG_PING] = 1'b1;
    outputs_care = output_cells();
    idle_care = '0;
    idle_care[PIN_SD_VALID] = 1'b1;
    idle_care[PIN_TRIG_DONE] = 1'b1;
    idle_care[PIN_STAT_FAULT] = 1'b1;

    drive[0] = '0;
    drive[0][PIN_RST_N] = 1'b1;
    drive[0][PIN_SD_CLK] = 1'b1;
    drive[0][PIN_SD_DATA +: 8] = 8'hA6;
    drive[0][PIN_TRIG_DONE] = 1'b1;
    drive[1] = '0;
    drive[1][PIN_RST_N] = 1'b1;
    drive[1][PIN_SD_VALID] = 1'b1;
    drive[1][PIN_SD_DATA +: 8] = 8'h59;
    drive[1][PIN_STAT_FAULT] = 1'b1;

    // sample
    bus.sb_data = 16'hC3A5;
    expected = pins_now();
    tap.load_instruction(IR_SAMPLE);
    tap.scan_dr(BSR_LENGTH, {95'd0, to_chain(drive[0])}, out);
    compare_pins("SAMPLE capture", from_chain(out[BSR_LENGTH-1:0]), expected, inputs_care | idle_care);

    // drive from the register
    pins_from_bsr = 1;
    monitor.set_enabled(0);
    tap.load_instruction(IR_EXTEST);
    wait_clk(2);
    compare_pins("EXTEST preload", pins_now(), drive[0], outputs_care);
    bus.sb_data = 16'h5A3C;
    expected = pins_now();
    tap.scan_dr(BSR_LENGTH, {95'd0, to_chain(drive[1])}, out);
    compare_pins("EXTEST capture", from_chain(out[BSR_LENGTH-1:0]), expected, inputs_care);
    wait_clk(2);
    compare_pins("EXTEST update", pins_now(), drive[1], outputs_care);

    // back to the core
    tap.load_instruction(IR_BYPASS);
    wait_clk(8);
    pins_from_bsr = 0;
    monitor.set_enabled(1);
    expected = '0;
    compare_pins("after EXTEST", pins_now(), expected, idle_care & ~(BSR_LENGTH'(1) << PIN_STAT_FAULT));
  endtask

  // Runs that the bench sequences itself, from the rules of the interface specification and the
  // test structure, with no stimulus file and no sounding byte expected.
  function automatic bit own_run(input string name);
    return name == "mbist_tck_stop" || name == "bsr_tap_reset" || name == "mbist_reset";
  endfunction

  // The post-reset clear takes 512 clk cycles; STATUS then shows it done, with no cause, no valid
  // replica or history and no window active.
  localparam int CLEAR_CYCLES = 560;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_1000;
  localparam logic [31:0] STATUS_AFTER_RESET_CARE = 32'hF800_FFFF;

  task automatic post_reset_clear();
    wait_clk(CLEAR_CYCLES);
    tap_status(STATUS_AFTER_RESET, STATUS_AFTER_RESET_CARE);
  endtask

  // MBIST_RUN loaded and Run-Test/Idle entered, then tck stopped at 0 for the whole march: the run
  // starts without another tck edge, every macro is done and passes, and no abort is recorded.
  localparam int BIST_ABORT_CAUSE = 5;

  task automatic mbist_tck_stop();
    realtime started;
    wait_clk(CLEAR_CYCLES);
    tap.load_instruction(IR_MBIST_RUN);
    clocks.hold_tck(1'b1);
    @(negedge tck);
    started = $realtime;
    bist_running = 1;
    wait_clk(MBIST_LIMIT_CYCLES);
    $display("tck held at 0 in Run-Test/Idle for %0d clk cycles", int'(($realtime - started) / clocks.clk_period));
    clocks.hold_tck(1'b0);
    mbist_check(16'h0000, started);
    if (stat_fault !== 1'b0)
      fail($sformatf("stat_fault %b after a march with tck stopped, expected 0", stat_fault));
    tap_status(32'h0, 32'(1) << BIST_ABORT_CAUSE);
  endtask

  // Five tck cycles with tms high reset the boundary-scan register to its safe value 0: after
  // SAMPLE/PRELOAD of all ones, a reset by tms and EXTEST, every output pin that a cell drives reads
  // 0 from the falling edge of tck in Update-IR on. The run ends in EXTEST.
  localparam int EXTEST_CHECK_CYCLES = 64;

  task automatic bsr_tap_reset();
    logic [127:0] out;
    logic [BSR_LENGTH-1:0] outputs_care;
    logic [BSR_LENGTH-1:0] seen;
    logic [BSR_LENGTH-1:0] first_seen;
    int mismatches = 0;
    realtime first_time = 0.0;

    outputs_care = output_cells();

    tap.load_instruction(IR_SAMPLE);
    tap.scan_dr(BSR_LENGTH, {95'd0, {BSR_LENGTH{1'b1}}}, out);
    tap.reset_by_tms();

    pins_from_bsr = 1;
    monitor.set_enabled(0);
    fork
      tap.load_instruction(IR_EXTEST);
      begin
        @(tap.update_fall);
        #1.0;
        for (int i = 0; i <= EXTEST_CHECK_CYCLES; i++) begin
          if (i > 0)
            @(posedge clk);
          seen = pins_now() & outputs_care;
          if (seen !== '0) begin
            if (mismatches == 0) begin
              first_seen = seen;
              first_time = $realtime;
            end
            mismatches++;
          end
        end
      end
    join
    if (mismatches > 0)
      fail($sformatf("EXTEST after a reset by tms: sd_clk %b sd_valid %b sd_data %h trig_done %b stat_fault %b at %0.1f ns, expected all 0 (%0d of %0d samples wrong)",
                     first_seen[PIN_SD_CLK], first_seen[PIN_SD_VALID], first_seen[PIN_SD_DATA +: 8],
                     first_seen[PIN_TRIG_DONE], first_seen[PIN_STAT_FAULT], first_time, mismatches,
                     EXTEST_CHECK_CYCLES + 1));
  endtask

  // rst_n in mid-march, at points spread over the macros and at several phases of clk (a fraction
  // of its period after a rising edge): the run stops at once, and the SRAM models report any
  // access next to an A_BIST_EN change as an error. Each reset is released on an sb_clk edge and
  // followed by the post-reset clear, and a complete march closes the run.
  localparam int MBIST_RESETS = 8;
  localparam int RESET_HOLD_CYCLES = 8;
  int reset_cycles [0:MBIST_RESETS-1] = '{100, 4321, 9876, 15003, 21777, 27450, 34567, 43000};
  real reset_phase [0:MBIST_RESETS-1] = '{0.0, 0.15, 0.5, 0.33, 0.71, 0.08, 0.92, 0.38};

  task automatic mbist_reset();
    for (int i = 0; i <= MBIST_RESETS; i++) begin
      post_reset_clear();
      mbist_start();
      if (i == MBIST_RESETS)
        break;
      wait_clk(reset_cycles[i]);
      #(reset_phase[i] * clocks.clk_period);
      rst_n = 1'b0;
      bist_running = 0;
      monitor.set_enabled(0);
      $display("rst_n low %0d clk cycles and %0.2f ns into a march", reset_cycles[i],
               reset_phase[i] * clocks.clk_period);
      wait_clk(RESET_HOLD_CYCLES);
      @(posedge sb_clk);
      #3.0;
      rst_n = 1'b1;
      wait_clk(16);
      monitor.set_enabled(1);
    end
    mbist_finish(16'h0000);
  endtask

  // watchdog limits, about twice each run
  function automatic longint own_run_limit(input string name);
    longint cycles = 0;
    case (name)
      "mbist_tck_stop": cycles = MBIST_LIMIT_CYCLES + 6000;
      "bsr_tap_reset":  cycles = 1200;
      "mbist_reset": begin
        for (int i = 0; i < MBIST_RESETS; i++)
          cycles += reset_cycles[i] + 2500;
        cycles += MBIST_LIMIT_CYCLES + 4000;
      end
      default: cycles = 0;
    endcase
    return 2 * cycles;
  endfunction

  task automatic run_own(input string name);
    watchdog.set_limit(own_run_limit(name));
    case (name)
      "mbist_tck_stop": mbist_tck_stop();
      "bsr_tap_reset":  bsr_tap_reset();
      "mbist_reset":    mbist_reset();
      default:          fail($sformatf("no procedure for run %s", name));
    endcase
  endtask

  task automatic run_stimulus();
    logic [23:0] word;
    logic [15:0] argument;
    logic [15:0] care;
    logic [15:0] upper;
    logic [15:0] upper_care;
    forever begin
      word = stimulus[pc];
      pc++;
      argument = word[15:0];
      case (word[23:16])
        OP_END: begin
          return;
        end
        OP_BEAT: begin
          bus.beat(argument);
        end
        OP_IDLE: begin
          bus.idle(int'(argument));
        end
        OP_TRIGGER: begin
          fork
            trigger_pulse(int'(argument));
          join_none
        end
        OP_WAIT_DONE: begin
          wait (done_count >= int'(argument));
        end
        OP_RESET: begin
          rst_n = 1'b0;
          monitor.set_enabled(0);
          monitor.resume_at(int'(argument));
        end
        OP_RELEASE: begin
          @(posedge sb_clk);
          #3.0;
          rst_n = 1'b1;
          bus.hold_cycle();
          fork
            begin
              wait_clk(16);
              pins_from_bsr = 0;
              monitor.set_enabled(1);
            end
          join_none
        end
        OP_TRST: begin
          claim_tap();
          fork
            trst_in_traffic();
          join_none
        end
        OP_FAULT: begin
          wait_clk(32);
          if (stat_fault !== argument[0])
            fail($sformatf("stat_fault %b, expected %b", stat_fault, argument[0]));
        end
        OP_STATUS: begin
          care = next_data();
          upper = next_data();
          upper_care = next_data();
          claim_tap();
          tap_status({upper, argument}, {upper_care, care});
          tap_busy = 0;
        end
        OP_ARRIVAL: begin
          arrival_time[argument[1:0]] = bus.last_beat_time;
        end
        OP_TAP: begin
          run_tap_procedure(int'(argument));
        end
        OP_DONE_IS: begin
          if (done_count != int'(argument))
            fail($sformatf("%0d pings done, expected %0d", done_count, argument));
        end
        OP_FIGURE: begin
          case (argument)
            16'd0:   lane_cycles_figure();
            16'd1:   header_latency_check();
            16'd2:   replica_taps_figure();
            default: fail($sformatf("unknown figure %0d", argument));
          endcase
        end
        OP_TIME: begin
          if (argument == 0)
            $display("FIGURE sustained_start_ns %0d", longint'($realtime));
          else
            $display("FIGURE sustained_end_ns %0d", longint'($realtime));
        end
        OP_CLEAR_TRIGGER: begin
          clear_trigger_cycles = int'(argument);
          clear_trigger_delay = int'(next_data());
        end
        OP_LIMIT: begin
          watchdog.set_limit(longint'(argument) * 1024);
        end
        default: begin
          fail($sformatf("unknown stimulus word %h at %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case_dir = {case_folder(), test, "/"};
    if (case_folder() == "")
      fail($sformatf("no case folder for %0d lanes", LANES));
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = 24'h000000;
    if (own_run(test)) begin
      monitor.clear();
    end else begin
      $readmemh({case_dir, "stimulus.hex"}, stimulus);
      monitor.load({case_dir, "expected.hex"});
    end
    #1.0;
    monitor.clk_period = clocks.clk_period;
    if (test == "workload")
      clocks.lock_sample_clock();

    // power-on: both resets, then the chip reset released on an sb_clk edge
    rst_n = 1'b0;
    trig_ping = 1'b0;
    tap.pulse_trst();
    wait_clk(20);
    @(posedge sb_clk);
    #3.0;
    rst_n = 1'b1;
    wait_clk(16);
    monitor.set_enabled(1);

    if (own_run(test))
      run_own(test);
    else
      run_stimulus();
    wait (tap_busy == 0);
    wait_clk(64);

    if (!monitor.at_end())
      fail($sformatf("%0d sounding bytes missing", monitor.remaining()));
    errors += monitor.errors + tap.errors + pins.errors;
    $display("%s: %0d clk cycles, %0d sounding bytes, %0d pings done, %0d sample beats, %0d errors",
             test, int'($realtime / clocks.clk_period), monitor.bytes, done_count, bus.beats, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
