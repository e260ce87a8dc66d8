// ADC interface

module top_adc_if
  import bittern_pkg::*;
(
  input  logic                            clk_s,
  input  logic                            rst_n,
  input  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data,
  output logic [CHANNELS-1:0]             adc_gain,
  input  logic                            gain_enable,
  input  logic [SAMPLE_BITS-1:0]          gain_hi,
  input  logic [SAMPLE_BITS-1:0]          gain_lo,
  input  logic [7:0]                      gain_hold,
  output logic [CHANNELS*SAMPLE_BITS-1:0] sample_data,
  output logic [CHANNELS-1:0]             sample_gain
);

  localparam int GROUPS = PARTS;
  localparam int GROUP_CHANNELS = CHANNELS / GROUPS;

  logic [GROUPS-1:0]      enable_local;
  logic [SAMPLE_BITS-1:0] hi_local [GROUPS];
  logic [SAMPLE_BITS-1:0] lo_local [GROUPS];
  logic [7:0]             hold_local [GROUPS];

  // Retime the gain settings into the strip, one copy for each group of
  // eight channels. A register write so takes effect one cycle later,
  // which no access can observe. The copies are kept, because synthesis
  // merges registers that load the same value.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        enable_local[g] <= 1'b0;
        hi_local[g] <= 14'h3E00;
        lo_local[g] <= 14'h0600;
        hold_local[g] <= 8'h10;
      end else begin
        enable_local[g] <= gain_enable;
        hi_local[g] <= gain_hi;
        lo_local[g] <= gain_lo;
        hold_local[g] <= gain_hold;
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    top_adc_channel u_channel (
      .clk_s      (clk_s),
      .rst_n      (rst_n),
      .adc_data   (adc_data[SAMPLE_BITS*c +: SAMPLE_BITS]),
      .adc_gain   (adc_gain[c]),
      .gain_enable(enable_local[c / GROUP_CHANNELS]),
      .gain_hi    (hi_local[c / GROUP_CHANNELS]),
      .gain_lo    (lo_local[c / GROUP_CHANNELS]),
      .gain_hold  (hold_local[c / GROUP_CHANNELS]),
      .sample_data(sample_data[SAMPLE_BITS*c +: SAMPLE_BITS]),
      .sample_gain(sample_gain[c])
    );
  end

endmodule
