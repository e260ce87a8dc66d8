// Fast-command decoder

module top_fcmd
  import bittern_pkg::*;
(
  input  logic       clk_q,
  input  logic       rst_n,
  input  logic [3:0] fcmd,
  output logic       fast_reset,
  output logic       clear,
  output logic       trig_phase
);

  logic [3:0] capture1;
  logic [3:0] capture2;
  logic       armed;
  logic       fast_reset_late;

  // act on two reset captures
  assign fast_reset = armed && (capture1 == FCMD_RESET) && (capture2 == FCMD_RESET);

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= FCMD_IDLE;
      capture2 <= FCMD_IDLE;
      armed <= 1'b1;
      fast_reset_late <= 1'b0;
      trig_phase <= 1'b0;
    end else begin
      capture1 <= fcmd;
      capture2 <= capture1;

      // re-arm on two idle captures
      if (fast_reset) begin
        armed <= 1'b0;
      end else if ((capture1 == FCMD_IDLE) && (capture2 == FCMD_IDLE)) begin
        armed <= 1'b1;
      end

      fast_reset_late <= fast_reset;
      trig_phase <= ~trig_phase;
    end
  end

  // clear for two crossings
  assign clear = fast_reset || fast_reset_late;

endmodule
