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

  logic                   enable_local;
  logic [SAMPLE_BITS-1:0] hi_local;
  logic [SAMPLE_BITS-1:0] lo_local;
  logic [7:0]             hold_local;

  // Retime the gain settings into the strip. A register write so takes
  // effect one cycle later, which no access can observe.
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      enable_local <= 1'b0;
      hi_local <= 14'h3E00;
      lo_local <= 14'h0600;
      hold_local <= 8'h10;
    end else begin
      enable_local <= gain_enable;
      hi_local <= gain_hi;
      lo_local <= gain_lo;
      hold_local <= gain_hold;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    top_adc_channel u_channel (
      .clk_s      (clk_s),
      .rst_n      (rst_n),
      .adc_data   (adc_data[SAMPLE_BITS*c +: SAMPLE_BITS]),
      .adc_gain   (adc_gain[c]),
      .gain_enable(enable_local),
      .gain_hi    (hi_local),
      .gain_lo    (lo_local),
      .gain_hold  (hold_local),
      .sample_data(sample_data[SAMPLE_BITS*c +: SAMPLE_BITS]),
      .sample_gain(sample_gain[c])
    );
  end

endmodule
