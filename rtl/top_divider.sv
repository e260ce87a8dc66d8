// Pipelined divider, two quotient bits a stage

module top_divider (
  input  logic        clk_s,
  input  logic [18:0] dividend,
  input  logic [9:0]  divisor,
  input  logic [11:0] divisor3,
  output logic [9:0]  quotient
);

  // The quotient is below 1024 for every cluster, so the top nine dividend
  // bits are always below the divisor and start as the remainder. The two
  // bits of a stage come from three trial subtractions side by side, of one,
  // two and three divisors, instead of two restoring steps in a row.

  localparam int STAGES = 5;

  logic [9:0]  remainder [STAGES];
  logic [9:0]  bits      [STAGES];
  logic [9:0]  held      [STAGES];
  logic [11:0] held3     [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [9:0]  rem_in;
    logic [9:0]  bits_in;
    logic [9:0]  den_in;
    logic [11:0] den3_in;
    logic [11:0] shifted;
    logic [12:0] less1;
    logic [12:0] less2;
    logic [12:0] less3;

    if (s == 0) begin : g_first
      assign rem_in = {1'b0, dividend[18:10]};
      assign bits_in = dividend[9:0];
      assign den_in = divisor;
      assign den3_in = divisor3;
    end else begin : g_next
      assign rem_in = remainder[s-1];
      assign bits_in = bits[s-1];
      assign den_in = held[s-1];
      assign den3_in = held3[s-1];
    end

    // try one, two and three divisors
    assign shifted = {rem_in, bits_in[9:8]};
    assign less1 = {1'b0, shifted} - {3'b000, den_in};
    assign less2 = {1'b0, shifted} - {2'b00, den_in, 1'b0};
    assign less3 = {1'b0, shifted} - {1'b0, den3_in};

    always_ff @(posedge clk_s) begin
      held[s] <= den_in;
      held3[s] <= den3_in;
      if (!less3[12]) begin
        remainder[s] <= less3[9:0];
        bits[s] <= {bits_in[7:0], 2'd3};
      end else if (!less2[12]) begin
        remainder[s] <= less2[9:0];
        bits[s] <= {bits_in[7:0], 2'd2};
      end else if (!less1[12]) begin
        remainder[s] <= less1[9:0];
        bits[s] <= {bits_in[7:0], 2'd1};
      end else begin
        remainder[s] <= shifted[9:0];
        bits[s] <= {bits_in[7:0], 2'd0};
      end
    end
  end

  assign quotient = bits[STAGES-1];

endmodule
