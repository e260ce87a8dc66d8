// Fast-command decoder

module top_fcmd
  import bittern_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic              clk_q,
  input  logic              rst_n,
  input  logic [3:0]        fcmd,
  output logic              fast_reset,
  output logic [COPIES-1:0] clear,
  output logic              trig_phase
);

  logic [3:0] capture1;
  logic [3:0] capture2;
  logic       armed;
  logic       armed_next;
  logic       fast_reset_next;

  // act on two reset captures
  assign fast_reset = armed && (capture1 == FCMD_RESET) && (capture2 == FCMD_RESET);

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= FCMD_IDLE;
      capture2 <= FCMD_IDLE;
      armed <= 1'b1;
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

      trig_phase <= ~trig_phase;
    end
  end

  // clear for two crossings
  assign armed_next = fast_reset ? 1'b0
                    : ((capture1 == FCMD_IDLE) && (capture2 == FCMD_IDLE)) ? 1'b1
                    : armed;
  assign fast_reset_next = armed_next && (fcmd == FCMD_RESET) && (capture1 == FCMD_RESET);

  // Register the clear from the next values of the decoder, so it has the
  // value that the decoder gives it after the same edge. Every group of
  // loads gets its own copy. The copies are kept, because synthesis merges
  // registers that load the same value.
  for (genvar c = 0; c < COPIES; c++) begin : g_clear
    (* keep *)
    always_ff @(posedge clk_q or negedge rst_n) begin
      if (!rst_n) begin
        clear[c] <= 1'b0;
      end else begin
        clear[c] <= fast_reset_next || fast_reset;
      end
    end
  end

endmodule
