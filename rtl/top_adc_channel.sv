// ADC channel port and gain switch

module top_adc_channel
  import bittern_pkg::*;
(
  input  logic                   clk_s,
  input  logic                   rst_n,
  input  logic [SAMPLE_BITS-1:0] adc_data,
  output logic                   adc_gain,
  input  logic                   gain_enable,
  input  logic [SAMPLE_BITS-1:0] gain_hi,
  input  logic [SAMPLE_BITS-1:0] gain_lo,
  input  logic [7:0]             gain_hold,
  output logic [SAMPLE_BITS-1:0] sample_data,
  output logic                   sample_gain
);

  logic [SAMPLE_BITS-1:0] sample;
  logic                   gain_state;
  logic [7:0]             hold_count;
  logic                   gain_delay1;
  logic                   gain_delay2;

  // capture the port
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= adc_data;
    end
  end

  // delay the gain to tag the sample
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      gain_delay1 <= 1'b0;
      gain_delay2 <= 1'b0;
    end else begin
      gain_delay1 <= gain_state;
      gain_delay2 <= gain_delay1;
    end
  end

  // switch the gain
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      gain_state <= 1'b0;
      hold_count <= 8'd0;
    end else if (!gain_enable) begin
      gain_state <= 1'b0;
      hold_count <= 8'd0;
    end else if (!gain_state) begin
      if (!gain_delay2 && (sample >= gain_hi)) begin
        gain_state <= 1'b1;
        hold_count <= gain_hold;
      end
    end else if (hold_count != 8'd0) begin
      hold_count <= hold_count - 8'd1;
    end else if (gain_delay2 && (sample < gain_lo)) begin
      gain_state <= 1'b0;
    end
  end

  assign adc_gain = gain_state;

  // register towards the partition
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_gain <= 1'b0;
    end else begin
      sample_data <= sample;
      sample_gain <= gain_delay2;
    end
  end

endmodule
