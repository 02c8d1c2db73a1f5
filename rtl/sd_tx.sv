// Sounding transmitter: byte FIFO in clk, output register on the falling edge of sd_clk_div
// (the rising edge of sd_clk_launch, which is clk itself in test mode).
// The output side toggles a tick flop on every falling edge; clk samples it and loads the hold
// register two clk cycles after each falling edge, so the hold register is stable for the two cycles
// before and after the next falling edge. Because sd_clk_div is clk divided by four, both crossings
// are timed as ordinary synchronous paths and the hold register leaves two cycles of margin each way.
module sd_tx (
  input  logic       clk,
  input  logic       rst_clk_n,
  input  logic       bist_hold,
  input  logic       sd_clk_launch,
  input  logic       rst_sd_n,

  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  output logic       byte_ready,

  output logic       sd_valid_o,
  output logic [7:0] sd_data_o,
  output logic       trig_done_o
);

  localparam int DEPTH = 16;

  // byte FIFO
  logic [8:0] entries [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fill;
  logic       push;
  logic       pop;

  // hold register and output slot
  logic       tick;
  logic       tick_seen;
  logic       tick_previous;
  logic       slot;
  logic       hold_valid;
  logic [7:0] hold_data;
  logic       hold_last;
  logic       bus_last;
  logic [1:0] done_count;

  assign byte_ready = (fill != 5'(DEPTH));
  assign push = byte_valid && byte_ready;
  assign slot = tick_seen ^ tick_previous;
  assign pop = slot && (fill != '0);

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      tick_seen <= 1'b0;
      tick_previous <= 1'b0;
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_last <= 1'b0;
      bus_last <= 1'b0;
      done_count <= '0;
      trig_done_o <= 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        entries[k] <= '0;
      end
    end else if (bist_hold) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      tick_seen <= tick;
      tick_previous <= tick_seen;
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_last <= 1'b0;
      bus_last <= 1'b0;
      done_count <= '0;
      trig_done_o <= 1'b0;
    end else begin
      tick_seen <= tick;
      tick_previous <= tick_seen;

      if (push) begin
        entries[write_pointer] <= {byte_last, byte_data};
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + 5'(push) - 5'(pop);

      if (slot) begin
        hold_valid <= pop;
        hold_data <= pop ? entries[read_pointer][7:0] : 8'd0;
        hold_last <= pop && entries[read_pointer][8];
        bus_last <= hold_valid && hold_last;
      end

      // trig_done rises once the trailer's last byte has had its full sd_clk period on the bus
      if (slot && bus_last) begin
        trig_done_o <= 1'b1;
        done_count <= 2'd3;
      end else if (done_count != '0) begin
        done_count <= done_count - 1'b1;
      end else begin
        trig_done_o <= 1'b0;
      end
    end
  end

  // output register, launched on the falling edge so that sd_data changes on the falling edge of sd_clk
  always_ff @(posedge sd_clk_launch or negedge rst_sd_n) begin
    if (!rst_sd_n) begin
      tick <= 1'b0;
      sd_valid_o <= 1'b0;
      sd_data_o <= '0;
    end else begin
      tick <= !tick;
      sd_valid_o <= hold_valid && !bist_hold;
      sd_data_o <= hold_data;
    end
  end

endmodule
