// Boundary-scan register and instructions of the chip against its BSDL, through the TAP pins.
// The cell table and the instructions come from bsdl_check.py, which reads them from the BSDL.
`timescale 1ns / 1ps

module tb_bsdl;

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sb_clk = 1'b0;
  logic        sb_valid = 1'b0;
  logic [15:0] sb_data = '0;
  wire         sd_clk;
  wire         sd_valid;
  wire  [7:0]  sd_data;
  logic        tck = 1'b0;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  wire         tdo;
  logic        trig_ping = 1'b0;
  wire         trig_done;
  wire         stat_fault;

  spirula dut (.*);

  tb_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  always #50 tck = ~tck;

  initial begin
    #20ms;
    $display("BSDL: watchdog expired");
    $display("BSDL CHECK: FAIL");
    $finish;
  end

  localparam int MAX_CELLS = 128;
  localparam int MAX_INSTRUCTIONS = 64;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BSDL: %s", message);
  endfunction

  // BSDL facts
  int          cells = 0;
  string       cell_port [MAX_CELLS];
  int          cell_bit [MAX_CELLS];
  string       cell_function [MAX_CELLS];
  int          instructions = 0;
  string       instruction_name [MAX_INSTRUCTIONS];
  string       instruction_text [MAX_INSTRUCTIONS];
  logic [31:0] instruction_code [MAX_INSTRUCTIONS];
  int          instruction_length [MAX_INSTRUCTIONS];
  int          ir_length;
  int          boundary_length;
  logic [31:0] capture_value;
  logic [31:0] capture_care;
  logic [31:0] idcode_code;
  logic [31:0] idcode_value;
  logic [31:0] idcode_care;
  logic [31:0] sample_code;
  logic [31:0] extest_code;

  task automatic read_bsdl();
    string path;
    int file;
    int number;
    string port;
    int index;
    string function_name;
    string name;
    string code;
    int length;

    if (!$value$plusargs("cells=%s", path))
      $fatal(1, "BSDL: no +cells");
    file = $fopen(path, "r");
    while ($fscanf(file, "%d %s %d %s\n", number, port, index, function_name) == 4) begin
      if (number != cells)
        fail($sformatf("cell %0d out of order in %s", number, path));
      cell_port[cells] = port;
      cell_bit[cells] = index;
      cell_function[cells] = function_name;
      cells++;
    end
    $fclose(file);

    if (!$value$plusargs("instructions=%s", path))
      $fatal(1, "BSDL: no +instructions");
    file = $fopen(path, "r");
    while ($fscanf(file, "%s %s %d\n", name, code, length) == 3) begin
      instruction_name[instructions] = name;
      instruction_text[instructions] = code;
      instruction_code[instructions] = code.atobin();
      instruction_length[instructions] = length;
      instructions++;
    end
    $fclose(file);

    void'($value$plusargs("ir_length=%d", ir_length));
    void'($value$plusargs("boundary_length=%d", boundary_length));
    void'($value$plusargs("capture=%b", capture_value));
    void'($value$plusargs("capture_care=%b", capture_care));
    void'($value$plusargs("idcode_code=%b", idcode_code));
    void'($value$plusargs("idcode=%b", idcode_value));
    void'($value$plusargs("idcode_care=%b", idcode_care));
    void'($value$plusargs("sample=%b", sample_code));
    void'($value$plusargs("extest=%b", extest_code));
    $display("BSDL: %0d cells, %0d instruction codes, IR %0d bits", cells, instructions, ir_length);
  endtask

  // pins by their BSDL names
  task automatic drive_pin(input string port, input int index, input logic value);
    case (port)
      "clk":       clk = value;
      "rst_n":     rst_n = value;
      "sb_clk":    sb_clk = value;
      "sb_valid":  sb_valid = value;
      "sb_data":   sb_data[index] = value;
      "trig_ping": trig_ping = value;
      default:     fail($sformatf("%s is not an input pin of the chip", port));
    endcase
  endtask

  function automatic logic output_pin(input string port, input int index);
    case (port)
      "sd_clk":     return sd_clk;
      "sd_valid":   return sd_valid;
      "sd_data":    return sd_data[index];
      "trig_done":  return trig_done;
      "stat_fault": return stat_fault;
      default: begin
        fail($sformatf("%s is not an output pin of the chip", port));
        return 1'bx;
      end
    endcase
  endfunction

  function automatic string pin_name(input int number);
    return cell_bit[number] < 0 ? cell_port[number] : $sformatf("%s(%0d)", cell_port[number], cell_bit[number]);
  endfunction

  function automatic bit is_input(input int number);
    return cell_function[number] == "INPUT" || cell_function[number] == "CLOCK" ||
           cell_function[number] == "OBSERVE_ONLY";
  endfunction

  function automatic bit is_output(input int number);
    return cell_function[number] == "OUTPUT2";
  endfunction

  // Pattern p sets cell c to bit p/2 of c, inverted on odd p, so every two cells differ in some
  // pattern and every cell sees both values.
  function automatic logic pattern_bit(input int number, input int pattern);
    return 1'(((number >> (pattern / 2)) & 1) ^ (pattern % 2));
  endfunction

  task automatic load(input logic [31:0] code);
    logic [127:0] out;
    tap.scan(1'b1, ir_length, {96'd0, code}, out);
    if ((out[31:0] & capture_care) !== (capture_value & capture_care))
      fail($sformatf("Capture-IR gave %b, INSTRUCTION_CAPTURE says %b", out[31:0] & capture_care,
                     capture_value & capture_care));
  endtask

  // A marker shifted in must leave after exactly the register's length. The marker has its top
  // bit set and no period shorter than itself, so a longer or shorter register moves it visibly.
  localparam logic [15:0] MARKER = 16'hC5B4;

  task automatic register_lengths();
    logic [127:0] out;
    int extra;
    // SCAN_MODE shifts its register only while sb_valid, the scan enable, is high
    sb_valid = 1'b1;
    for (int i = 0; i < instructions; i++) begin
      extra = 128 - instruction_length[i] < 16 ? 128 - instruction_length[i] : 16;
      load(instruction_code[i]);
      tap.scan_dr(instruction_length[i] + extra, {112'd0, MARKER}, out);
      for (int b = 0; b < extra; b++)
        if (out[instruction_length[i] + b] !== MARKER[b]) begin
          fail($sformatf("%s (%s) does not select a register of %0d bits", instruction_name[i],
                         instruction_text[i], instruction_length[i]));
          break;
        end
    end
    sb_valid = 1'b0;
  endtask

  task automatic identity();
    logic [127:0] out;
    load(idcode_code);
    tap.scan_dr(32, '0, out);
    if ((out[31:0] & idcode_care) !== (idcode_value & idcode_care))
      fail($sformatf("IDCODE reads %h, IDCODE_REGISTER says %h", out[31:0], idcode_value));
  endtask

  function automatic int patterns();
    return 2 * $clog2(cells);
  endfunction

  task automatic apply_inputs(input int pattern);
    for (int number = 0; number < cells; number++)
      if (is_input(number))
        drive_pin(cell_port[number], cell_bit[number], pattern_bit(number, pattern));
    #100;
  endtask

  task automatic check_inputs(input string instruction, input int pattern, input logic [127:0] out);
    for (int number = 0; number < cells; number++)
      if (is_input(number) && out[number] !== pattern_bit(number, pattern))
        fail($sformatf("%s pattern %0d: cell %0d captured %b, but %s is %b", instruction, pattern,
                       number, out[number], pin_name(number), pattern_bit(number, pattern)));
  endtask

  task automatic check_outputs(input int pattern);
    logic seen;
    for (int number = 0; number < cells; number++)
      if (is_output(number)) begin
        seen = output_pin(cell_port[number], cell_bit[number]);
        if (seen !== pattern_bit(number, pattern))
          fail($sformatf("EXTEST pattern %0d: %s is %b, but cell %0d holds %b", pattern,
                         pin_name(number), seen, number, pattern_bit(number, pattern)));
      end
  endtask

  function automatic logic [127:0] output_data(input int pattern);
    logic [127:0] data = '0;
    for (int number = 0; number < cells; number++)
      if (is_output(number))
        data[number] = pattern_bit(number, pattern);
    return data;
  endfunction

  // SAMPLE: every input cell captures its own pin
  task automatic sample_inputs();
    logic [127:0] out;
    load(sample_code);
    for (int pattern = 0; pattern < patterns(); pattern++) begin
      apply_inputs(pattern);
      tap.scan_dr(boundary_length, '0, out);
      check_inputs("SAMPLE", pattern, out);
    end
  endtask

  // EXTEST: the preloaded pattern reaches the output pins as EXTEST comes in, each later
  // pattern after its Update-DR, while the input cells keep capturing their pins
  task automatic extest_outputs();
    logic [127:0] out;
    load(sample_code);
    tap.scan_dr(boundary_length, output_data(0), out);
    load(extest_code);
    check_outputs(0);
    for (int pattern = 1; pattern < patterns(); pattern++) begin
      apply_inputs(pattern);
      tap.scan_dr(boundary_length, output_data(pattern), out);
      check_inputs("EXTEST", pattern, out);
      check_outputs(pattern);
    end
  endtask

  initial begin
    read_bsdl();
    tap.pulse_trst();
    tap.reset_by_tms();

    register_lengths();
    identity();
    sample_inputs();
    extest_outputs();
    tap.reset_by_tms();

    errors += tap.errors;
    if (errors == 0)
      $display("BSDL CHECK: PASS");
    else
      $display("BSDL CHECK: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
