// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n_sync
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Copy the last stage for each group of loads. Every copy loads from
  // stage1, so all of them release in the same cycle. The copies are kept,
  // because synthesis merges registers that load the same value.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic stage2;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2 <= 1'b0;
      end else begin
        stage2 <= stage1;
      end
    end

    // bypass in scan so the flops behind it are controllable
    assign rst_n_sync[c] = test_mode ? rst_n : stage2;
  end

endmodule
