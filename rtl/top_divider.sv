// Pipelined divider, two quotient bits a stage

module top_divider (
  input  logic        clk_s,
  input  logic [18:0] dividend,
  input  logic [9:0]  divisor,
  output logic [9:0]  quotient
);

  // The quotient is below 1024 for every cluster, so the top nine dividend
  // bits are always below the divisor and start as the remainder.

  localparam int STAGES = 5;

  logic [9:0] remainder [STAGES];
  logic [9:0] bits      [STAGES];
  logic [9:0] held      [STAGES];

  // restore one quotient bit
  function automatic logic [10:0] divide_step(input logic [9:0] rem, input logic bit_in, input logic [9:0] den);
    logic [11:0] difference;
    difference = {1'b0, rem, bit_in} - {2'b00, den};
    if (!difference[11]) begin
      divide_step = {1'b1, difference[9:0]};
    end else begin
      divide_step = {1'b0, rem[8:0], bit_in};
    end
  endfunction

  // resolve two bits a stage
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [9:0] rem_in;
    logic [9:0] bits_in;
    logic [9:0] den_in;

    if (s == 0) begin : g_first
      assign rem_in = {1'b0, dividend[18:10]};
      assign bits_in = dividend[9:0];
      assign den_in = divisor;
    end else begin : g_next
      assign rem_in = remainder[s-1];
      assign bits_in = bits[s-1];
      assign den_in = held[s-1];
    end

    always_ff @(posedge clk_s) begin
      logic [10:0] first;
      logic [10:0] second;
      first = divide_step(rem_in, bits_in[9], den_in);
      second = divide_step(first[9:0], bits_in[8], den_in);
      remainder[s] <= second[9:0];
      bits[s] <= {bits_in[7:0], first[10], second[10]};
      held[s] <= den_in;
    end
  end

  assign quotient = bits[STAGES-1];

endmodule
