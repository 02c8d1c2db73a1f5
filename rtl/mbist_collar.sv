// March BIST collar beside one SRAM macro.
// The sequencer broadcasts one operation a cycle to every collar, and only the
// selected collar turns it into an access on its macro's BIST port. Reads are
// compared against the background (or its inverse) three cycles later, and the
// address of the first mismatch is kept until the next run clears it.
module mbist_collar #(
  parameter int ADDR_BITS = 8,
  parameter int WIDTH     = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // from mbist_seq
  input  logic                 bist_en,
  input  logic                 select,
  input  logic                 op_valid,
  input  logic                 op_write,
  input  logic                 op_invert,
  input  logic [8:0]           op_addr,
  input  logic                 results_clear,

  // to the wrapper's BIST port
  output logic                 macro_bist_en,
  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_wdata,
  input  logic [WIDTH-1:0]     macro_rdata,

  // result
  output logic                 fail,
  output logic [8:0]           fail_addr
);

  localparam logic [WIDTH-1:0] BACKGROUND = {(WIDTH / 2){2'b01}};

  logic             access;
  logic             read_issued;
  logic             read_at_macro;
  logic             read_compare;
  logic             invert_issued;
  logic             invert_at_macro;
  logic             invert_compare;
  logic [8:0]       addr_at_macro;
  logic [8:0]       addr_compare;
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

  assign access = select & op_valid;

  // The macro's port select follows bist_en one clk edge later from a register without an
  // asynchronous reset, so that rst_n, which stops the accesses at once, changes it only on the
  // first clk edge of the reset, which makes no access, with none on the edge after.
  always_ff @(posedge clk) begin
    macro_bist_en <= bist_en;
  end

  // BIST port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men     <= 1'b0;
      macro_wen     <= 1'b0;
      macro_ren     <= 1'b0;
      macro_addr    <= '0;
      macro_wdata   <= '0;
    end else begin
      macro_men     <= access;
      macro_wen     <= access & op_write;
      macro_ren     <= access & ~op_write;
      if (access) begin
        macro_addr  <= op_addr[ADDR_BITS-1:0];
        macro_wdata <= BACKGROUND ^ {WIDTH{op_invert}};
      end
    end
  end

  // read pipeline, aligned with the read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued     <= 1'b0;
      read_at_macro   <= 1'b0;
      read_compare    <= 1'b0;
      invert_issued   <= 1'b0;
      invert_at_macro <= 1'b0;
      invert_compare  <= 1'b0;
      addr_at_macro   <= '0;
      addr_compare    <= '0;
    end else begin
      read_issued     <= access & ~op_write;
      read_at_macro   <= read_issued;
      read_compare    <= read_at_macro;
      invert_issued   <= op_invert;
      invert_at_macro <= invert_issued;
      invert_compare  <= invert_at_macro;
      addr_at_macro   <= 9'(macro_addr);
      addr_compare    <= addr_at_macro;
    end
  end

  // BIST read data register beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_rdata;
  end

  // compare
  assign expected = BACKGROUND ^ {WIDTH{invert_compare}};
  assign mismatch = read_compare & (read_data != expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (results_clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (mismatch & ~fail) begin
      fail      <= 1'b1;
      fail_addr <= addr_compare;
    end
  end

endmodule
