// Cluster time unit, four seed positions

module top_time_unit
  import bittern_pkg::*;
(
  input  logic                         clk_s,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         start,
  input  logic [4*ENERGY_BITS-1:0]     energies,
  input  logic [4*TIME_BITS-1:0]       times,
  input  logic [ENERGY_BITS-1:0]       seed_thr,
  input  logic [TIME_BITS-1:0]         window_lo,
  input  logic [TIME_BITS-1:0]         window_hi,
  output logic                         kept,
  output logic                         side,
  output logic [ENERGY_BITS+1:0]       sum,
  output logic [ENERGY_BITS+1:0]       next_sum,
  output logic [2:0]                   exponent,
  output logic [9:0]                   mantissa,
  output logic [TIME_BITS-1:0]         cluster_time
);

  // The window holds four neighbouring channels of one slot, and its seed
  // candidates are the middle two.

  localparam int DIVIDE_STAGES = 5;

  logic [ENERGY_BITS-1:0] e0, e1, e2, e3;
  logic [TIME_BITS-1:0]   t0, t1, t2, t3;
  logic                   seed_low;
  logic                   seed_high;

  assign e0 = energies[ENERGY_BITS*0 +: ENERGY_BITS];
  assign e1 = energies[ENERGY_BITS*1 +: ENERGY_BITS];
  assign e2 = energies[ENERGY_BITS*2 +: ENERGY_BITS];
  assign e3 = energies[ENERGY_BITS*3 +: ENERGY_BITS];
  assign t0 = times[TIME_BITS*0 +: TIME_BITS];
  assign t1 = times[TIME_BITS*1 +: TIME_BITS];
  assign t2 = times[TIME_BITS*2 +: TIME_BITS];
  assign t3 = times[TIME_BITS*3 +: TIME_BITS];

  // find seed
  assign seed_low = (e1 > seed_thr) && (e1 > e0) && !(e2 > e1);
  assign seed_high = (e2 > seed_thr) && (e2 > e1) && !(e3 > e2);

  logic                   s_valid;
  logic                   s_side;
  logic [ENERGY_BITS-1:0] s_energy [4];
  logic [TIME_BITS-1:0]   s_time [4];

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_side <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        s_energy[i] <= '0;
        s_time[i] <= '0;
      end
    end else begin
      s_valid <= start && !clear && (seed_low || seed_high);
      s_side <= seed_high;
      s_energy[0] <= e0;
      s_energy[1] <= e1;
      s_energy[2] <= e2;
      s_energy[3] <= e3;
      s_time[0] <= t0;
      s_time[1] <= t1;
      s_time[2] <= t2;
      s_time[3] <= t3;
    end
  end

  // pick the neighbours
  logic                   a_valid;
  logic                   a_side;
  logic [ENERGY_BITS-1:0] a_left, a_seed, a_right;
  logic [TIME_BITS-1:0]   a_time_left, a_time_seed, a_time_right;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_side <= 1'b0;
      a_left <= '0;
      a_seed <= '0;
      a_right <= '0;
      a_time_left <= '0;
      a_time_seed <= '0;
      a_time_right <= '0;
    end else begin
      a_valid <= s_valid && !clear;
      a_side <= s_side;
      if (s_side) begin
        a_left <= s_energy[1];
        a_seed <= s_energy[2];
        a_right <= s_energy[3];
        a_time_left <= s_time[1];
        a_time_seed <= s_time[2];
        a_time_right <= s_time[3];
      end else begin
        a_left <= s_energy[0];
        a_seed <= s_energy[1];
        a_right <= s_energy[2];
        a_time_left <= s_time[0];
        a_time_seed <= s_time[1];
        a_time_right <= s_time[2];
      end
    end
  end

  // scale weights
  logic [4:0] seed_msb;
  logic [3:0] scale;

  // The seed is the largest of the three, so its top bit sets the shift.
  always_comb begin
    seed_msb = 5'd0;
    for (int b = 0; b < ENERGY_BITS; b++) begin
      if (a_seed[b]) begin
        seed_msb = 5'(b);
      end
    end
  end

  assign scale = (seed_msb > 5'd7) ? 4'(seed_msb - 5'd7) : 4'd0;

  logic                       b_valid;
  logic                       b_side;
  logic [7:0]                 b_weight_left, b_weight_seed, b_weight_right;
  logic signed [TIME_BITS:0]  b_delta_left, b_delta_right;
  logic [ENERGY_BITS+1:0]     b_sum;
  logic [TIME_BITS-1:0]       b_time_seed;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_side <= 1'b0;
      b_weight_left <= '0;
      b_weight_seed <= '0;
      b_weight_right <= '0;
      b_delta_left <= '0;
      b_delta_right <= '0;
      b_sum <= '0;
      b_time_seed <= '0;
    end else begin
      b_valid <= a_valid && !clear;
      b_side <= a_side;
      b_weight_left <= 8'(a_left >> scale);
      b_weight_seed <= 8'(a_seed >> scale);
      b_weight_right <= 8'(a_right >> scale);
      b_delta_left <= $signed({1'b0, a_time_left}) - $signed({1'b0, a_time_seed});
      b_delta_right <= $signed({1'b0, a_time_right}) - $signed({1'b0, a_time_seed});
      b_sum <= {2'b00, a_left} + {2'b00, a_seed} + {2'b00, a_right};
      b_time_seed <= a_time_seed;
    end
  end

  // weight the offsets in two halves
  logic                       c_valid;
  logic                       c_side;
  logic signed [14:0]         c_low_left, c_high_left;
  logic signed [14:0]         c_low_right, c_high_right;
  logic [9:0]                 c_denominator;
  logic [ENERGY_BITS+1:0]     c_sum;
  logic [TIME_BITS-1:0]       c_time_seed;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_side <= 1'b0;
      c_low_left <= '0;
      c_high_left <= '0;
      c_low_right <= '0;
      c_high_right <= '0;
      c_denominator <= '0;
      c_sum <= '0;
      c_time_seed <= '0;
    end else begin
      c_valid <= b_valid && !clear;
      c_side <= b_side;
      c_low_left <= 15'($signed({1'b0, b_weight_left[3:0]}) * b_delta_left);
      c_high_left <= 15'($signed({1'b0, b_weight_left[7:4]}) * b_delta_left);
      c_low_right <= 15'($signed({1'b0, b_weight_right[3:0]}) * b_delta_right);
      c_high_right <= 15'($signed({1'b0, b_weight_right[7:4]}) * b_delta_right);
      c_denominator <= {2'b00, b_weight_left} + {2'b00, b_weight_seed} + {2'b00, b_weight_right};
      c_sum <= b_sum;
      c_time_seed <= b_time_seed;
    end
  end

  // add the offsets
  logic signed [19:0]         numerator;
  logic                       n_valid;
  logic                       n_side;
  logic [9:0]                 n_denominator;
  logic [ENERGY_BITS+1:0]     n_sum;
  logic [TIME_BITS-1:0]       n_time_seed;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      n_valid <= 1'b0;
      n_side <= 1'b0;
      n_denominator <= '0;
      n_sum <= '0;
      n_time_seed <= '0;
    end else begin
      numerator <= 20'(c_low_left) + (20'(c_high_left) <<< 4)
                 + 20'(c_low_right) + (20'(c_high_right) <<< 4);
      n_valid <= c_valid && !clear;
      n_side <= c_side;
      n_denominator <= c_denominator;
      n_sum <= c_sum;
      n_time_seed <= c_time_seed;
    end
  end

  // take the magnitude of the offset sum
  logic                       d_valid;
  logic                       d_side;
  logic                       d_negative;
  logic [18:0]                d_magnitude;
  logic [9:0]                 d_denominator;
  logic [11:0]                d_denominator3;
  logic [ENERGY_BITS+1:0]     d_sum;
  logic [TIME_BITS-1:0]       d_time_seed;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_side <= 1'b0;
      d_negative <= 1'b0;
      d_magnitude <= '0;
      d_denominator <= '0;
      d_denominator3 <= '0;
      d_sum <= '0;
      d_time_seed <= '0;
    end else begin
      d_valid <= n_valid && !clear;
      d_side <= n_side;
      d_negative <= numerator[19];
      d_magnitude <= numerator[19] ? 19'(-numerator) : numerator[18:0];
      d_denominator <= n_denominator;
      d_denominator3 <= {2'b00, n_denominator} + {1'b0, n_denominator, 1'b0};
      d_sum <= n_sum;
      d_time_seed <= n_time_seed;
    end
  end

  // divide
  logic [9:0] quotient;

  top_divider u_divider (
    .clk_s   (clk_s),
    .dividend(d_magnitude),
    .divisor (d_denominator),
    .divisor3(d_denominator3),
    .quotient(quotient)
  );

  // delay the side band
  logic                   e_valid [DIVIDE_STAGES+1];
  logic                   e_side [DIVIDE_STAGES+1];
  logic                   e_negative [DIVIDE_STAGES+1];
  logic [ENERGY_BITS+1:0] e_sum [DIVIDE_STAGES+1];
  logic [TIME_BITS-1:0]   e_time_seed [DIVIDE_STAGES+1];

  always_comb e_valid[0] = d_valid;
  always_comb e_side[0] = d_side;
  always_comb e_negative[0] = d_negative;
  always_comb e_sum[0] = d_sum;
  always_comb e_time_seed[0] = d_time_seed;

  for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_side_band
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        e_valid[s] <= 1'b0;
        e_side[s] <= 1'b0;
        e_negative[s] <= 1'b0;
        e_sum[s] <= '0;
        e_time_seed[s] <= '0;
      end else begin
        e_valid[s] <= e_valid[s-1] && !clear;
        e_side[s] <= e_side[s-1];
        e_negative[s] <= e_negative[s-1];
        e_sum[s] <= e_sum[s-1];
        e_time_seed[s] <= e_time_seed[s-1];
      end
    end
  end

  assign next_sum = e_sum[DIVIDE_STAGES];

  // encode the sum for the record
  logic [ENERGY_BITS-1:0] units_of_four;
  logic [4:0]             top_bit;
  logic [2:0]             sum_exponent;

  assign units_of_four = e_sum[DIVIDE_STAGES][ENERGY_BITS+1:2];

  always_comb begin
    top_bit = 5'd0;
    for (int b = 0; b < ENERGY_BITS; b++) begin
      if (units_of_four[b]) begin
        top_bit = 5'(b);
      end
    end
  end

  assign sum_exponent = (top_bit > 5'd9) ? 3'(top_bit - 5'd9) : 3'd0;

  // apply offset and window
  logic [TIME_BITS:0] offset_time;
  logic [TIME_BITS-1:0] final_time;

  assign offset_time = e_negative[DIVIDE_STAGES]
                     ? {1'b0, e_time_seed[DIVIDE_STAGES]} - {1'b0, quotient}
                     : {1'b0, e_time_seed[DIVIDE_STAGES]} + {1'b0, quotient};
  assign final_time = offset_time[TIME_BITS-1:0];

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      kept <= 1'b0;
      side <= 1'b0;
      sum <= '0;
      exponent <= '0;
      mantissa <= '0;
      cluster_time <= '0;
    end else begin
      kept <= e_valid[DIVIDE_STAGES] && !clear
           && (final_time >= window_lo) && (final_time <= window_hi);
      side <= e_side[DIVIDE_STAGES];
      sum <= e_sum[DIVIDE_STAGES];
      exponent <= sum_exponent;
      mantissa <= 10'(units_of_four >> sum_exponent);
      cluster_time <= final_time;
    end
  end

endmodule
