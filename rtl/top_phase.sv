// Crossing phase generator

module top_phase
  import bittern_pkg::*;
#(
  parameter int LOAD_COPIES = PARTS
) (
  input  logic                clk_s,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                fast_reset,
  input  logic [1:0]          phase_adjust,
  output logic                adjust_load,
  output logic [PARTS*2-1:0]  xing_phase,
  output logic [LOAD_COPIES-1:0] capture_load,
  output logic                clk_q
);

  logic [1:0] lead;
  logic [1:0] hold_count;
  logic [1:0] phase_ahead2;
  logic [1:0] phase_ahead1;
  logic       q_enable;
  logic       stretch;

  // The lead counter runs three cycles ahead of the phase. Its reset value
  // and those of the stages below are the values of cycle e+1, the first
  // cycle out of reset, which has phase 0.

  // load the stretch once
  assign adjust_load = fast_reset && (lead == 2'd3);

  // stretch only in phase 0
  assign stretch = (hold_count != 2'd0) && (lead == 2'd0);

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 2'd3;
      hold_count <= 2'd0;
    end else begin
      if (adjust_load) begin
        hold_count <= phase_adjust;
      end else if (stretch) begin
        hold_count <= hold_count - 2'd1;
      end

      if (!stretch) begin
        lead <= lead + 2'd1;
      end
    end
  end

  // Register the phase per partition. The copies are kept, because
  // synthesis merges registers that load the same value.
  for (genvar p = 0; p < PARTS; p++) begin : g_xing
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        xing_phase[2*p +: 2] <= 2'd2;
      end else begin
        xing_phase[2*p +: 2] <= lead;
      end
    end
  end

  // enable the clk_q gate
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      phase_ahead2 <= 2'd2;
      phase_ahead1 <= 2'd1;
      q_enable <= 1'b0;
    end else begin
      phase_ahead2 <= lead;
      phase_ahead1 <= phase_ahead2;
      q_enable <= (phase_ahead1 == 2'd3);
    end
  end

  // Load the result capture at the end of phase 1, with a copy for each
  // capture lane, so that no copy drives more than one lane's multiplexers.
  // The copies are kept, because synthesis merges registers that load the
  // same value.
  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_capture
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        capture_load[c] <= 1'b0;
      end else begin
        capture_load[c] <= (phase_ahead1 == 2'd1);
      end
    end
  end

  clock_gate u_gate_q (
    .clk      (clk_s),
    .enable   (q_enable),
    .test_mode(test_mode),
    .gated_clk(clk_q)
  );

endmodule
