// Behavioural single-port SRAM with BIST port, for RTL simulation only.
// Plusarg +sram_fault=<macro>:<address>:<bit>[:<value>] makes one bit of one macro read <value> (default 0); <macro> is the wrapper instance name (u_dl0 ... u_hist1) or its MBIST index 0 to 10.
module sram_1p_model #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 8
) (
  input  wire                 A_CLK,
  input  wire                 A_MEN,
  input  wire                 A_WEN,
  input  wire                 A_REN,
  input  wire [ADDR_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]     A_DIN,
  input  wire                 A_DLY,
  output wire [WIDTH-1:0]     A_DOUT,
  input  wire [WIDTH-1:0]     A_BM,
  input  wire                 A_BIST_CLK,
  input  wire                 A_BIST_EN,
  input  wire                 A_BIST_MEN,
  input  wire                 A_BIST_WEN,
  input  wire                 A_BIST_REN,
  input  wire [ADDR_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]     A_BIST_DIN,
  input  wire [WIDTH-1:0]     A_BIST_BM
);

  logic [WIDTH-1:0]     memory [0:(1 << ADDR_BITS) - 1];
  logic [WIDTH-1:0]     dout;
  logic                 fault_enable;
  int                   fault_address;
  int                   fault_bit;
  logic                 fault_value;
  logic                 bist_en_before;
  logic                 access_before;
  bit                   armed;
  int                   violations;

  wire                  clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                  men   = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                  wen   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                  ren   = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0]  addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]      din   = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]      mask  = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic string macro_name(input string field);
    string names [0:10];
    names[0]  = "u_dl0";
    names[1]  = "u_dl1";
    names[2]  = "u_dl2";
    names[3]  = "u_dl3";
    names[4]  = "u_replica";
    names[5]  = "u_echo0";
    names[6]  = "u_echo1";
    names[7]  = "u_echo2";
    names[8]  = "u_echo3";
    names[9]  = "u_hist0";
    names[10] = "u_hist1";
    for (int i = 0; i <= 10; i++) begin
      if (field == $sformatf("%0d", i)) begin
        return names[i];
      end
    end
    return field;
  endfunction

  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault plusarg
  initial begin
    string spec;
    string field [0:3];
    string letter;
    string path;
    int    count;
    fault_enable  = 1'b0;
    fault_address = 0;
    fault_bit     = 0;
    fault_value   = 1'b0;
    violations    = 0;
    if ($value$plusargs("sram_fault=%s", spec)) begin
      count = 0;
      field[0] = "";
      for (int i = 0; i < spec.len(); i++) begin
        letter = spec.substr(i, i);
        if (letter == ":") begin
          if (count < 3) begin
            count = count + 1;
            field[count] = "";
          end
        end else begin
          field[count] = {field[count], letter};
        end
      end
      path = $sformatf("%m");
      if ((count >= 2) && contains(path, {".", macro_name(field[0]), "."})) begin
        fault_enable  = 1'b1;
        letter        = field[1];
        fault_address = letter.atoi();
        letter        = field[2];
        fault_bit     = letter.atoi();
        letter        = field[3];
        fault_value   = (count == 3) && (letter.atoi() != 0);
        $display("sram model %s: bit %0d of word %0d stuck at %0d", path, fault_bit, fault_address, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] faulty(input logic [WIDTH-1:0] word, input int address);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_enable && (address == fault_address)) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // array, write-through when a read and a write meet
  always @(posedge clock) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~mask) | (din & mask);
      if (ren) begin
        dout <= faulty((memory[addr] & ~mask) | (din & mask), int'(addr));
      end
    end else if (men && ren) begin
      dout <= faulty(memory[addr], int'(addr));
    end
  end

  assign A_DOUT = dout;

  // No access is allowed on the clock edges just before and just after A_BIST_EN changes. Each
  // violation is an $error, which fails the run. The check starts at the first edge with A_BIST_EN
  // low and no access, that is once the reset has acted, so that a start from random or all-ones
  // flop values is not judged.
  initial begin
    bist_en_before = 1'b0;
    access_before  = 1'b0;
    armed          = 1'b0;
  end

  always @(posedge A_CLK) begin
    logic access_now;
    access_now = men && (wen || ren);
    if (!armed) begin
      armed = (A_BIST_EN === 1'b0) && (access_now === 1'b0);
    end else if ((A_BIST_EN !== bist_en_before) && (access_now || access_before)) begin
      violations = violations + 1;
      $display("ERROR: sram model %m: access next to an A_BIST_EN change at %0t", $realtime);
      $error("access next to an A_BIST_EN change, %0d in this macro", violations);
    end
    bist_en_before = A_BIST_EN;
    access_before  = access_now;
  end

endmodule
