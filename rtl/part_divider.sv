// Fraction divider, two quotient bits a cycle

module part_divider
  import bittern_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   load,
  input  logic                   operand_valid,
  input  logic                   operand_channel,
  input  logic [19:0]            numerator,
  input  logic [19:0]            denominator,
  input  logic [3:0]             amplitude_bin,
  output logic                   result_valid,
  output logic                   result_channel,
  output logic [7:0]             result_fraction,
  output logic [7:0]             result_bins,
  output logic                   busy
);

  logic                   work_valid;
  logic                   work_channel;
  logic [19:0]            remainder;
  logic [19:0]            divisor;
  logic [5:0]             quotient;
  logic [3:0]             work_amplitude_bin;

  function automatic logic [3:0] top_bit(input logic [19:0] number);
    logic [4:0] position;
    position = '0;
    for (int i = 1; i < 20; i++) begin
      if (number[i]) begin
        position = 5'(i);
      end
    end
    return (position > 5'd15) ? 4'd15 : position[3:0];
  endfunction

  // two restoring steps
  logic [20:0] shifted_1;
  logic        bit_1;
  logic [19:0] remainder_1;
  logic [20:0] shifted_2;
  logic        bit_2;
  logic [19:0] remainder_2;

  assign shifted_1 = {remainder, 1'b0};
  assign bit_1 = shifted_1 >= {1'b0, divisor};
  assign remainder_1 = bit_1 ? 20'(shifted_1 - {1'b0, divisor}) : shifted_1[19:0];
  assign shifted_2 = {remainder_1, 1'b0};
  assign bit_2 = shifted_2 >= {1'b0, divisor};
  assign remainder_2 = bit_2 ? 20'(shifted_2 - {1'b0, divisor}) : shifted_2[19:0];

  // The load edge is also the last step of the running division, so the
  // result leaves and the next operands arrive at the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_channel <= 1'b0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      work_amplitude_bin <= '0;
    end else if (load) begin
      work_valid <= operand_valid & ~clear;
      work_channel <= operand_channel;
      remainder <= numerator;
      divisor <= denominator;
      work_amplitude_bin <= amplitude_bin;
    end else begin
      work_valid <= work_valid & ~clear;
      remainder <= remainder_2;
      quotient <= {quotient[3:0], bit_1, bit_2};
    end
  end

  // publish the finished quotient at the load edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_channel <= 1'b0;
      result_fraction <= '0;
      result_bins <= '0;
    end else if (load) begin
      result_valid <= work_valid & ~clear;
      result_channel <= work_channel;
      result_fraction <= {quotient, bit_1, bit_2};
      result_bins <= {work_amplitude_bin, top_bit(divisor)};
    end else if (clear) begin
      result_valid <= 1'b0;
    end
  end

  assign busy = work_valid | result_valid;

endmodule
