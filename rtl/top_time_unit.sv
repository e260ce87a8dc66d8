// Cluster time unit, four seed positions

module top_time_unit
  import bittern_pkg::*;
(
  input  logic                         clk_s,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         start,
  input  logic [1:0]                   slot,
  input  logic [10*ENERGY_BITS-1:0]    energies,
  input  logic [10*TIME_BITS-1:0]      times,
  input  logic [ENERGY_BITS-1:0]       seed_thr,
  input  logic [TIME_BITS-1:0]         window_lo,
  input  logic [TIME_BITS-1:0]         window_hi,
  output logic                         kept,
  output logic                         side,
  output logic [ENERGY_BITS+1:0]       sum,
  output logic [TIME_BITS-1:0]         cluster_time
);

  // Local channel i is channel 8u-1+i of unit u, so slot k looks at local
  // channels 2k to 2k+3 and its seed candidates are 2k+1 and 2k+2.

  localparam int DIVIDE_STAGES = 5;

  logic [ENERGY_BITS-1:0] energy [10];
  logic [TIME_BITS-1:0]   hit_time [10];

  for (genvar i = 0; i < 10; i++) begin : g_unpack
    assign energy[i] = energies[ENERGY_BITS*i +: ENERGY_BITS];
    assign hit_time[i] = times[TIME_BITS*i +: TIME_BITS];
  end

  // select window
  logic [ENERGY_BITS-1:0] window_energy [4][4];
  logic [TIME_BITS-1:0]   window_time [4][4];

  for (genvar k = 0; k < 4; k++) begin : g_slot
    for (genvar i = 0; i < 4; i++) begin : g_channel
      assign window_energy[k][i] = energy[2*k+i];
      assign window_time[k][i] = hit_time[2*k+i];
    end
  end

  logic [ENERGY_BITS-1:0] e0, e1, e2, e3;
  logic [TIME_BITS-1:0]   t0, t1, t2, t3;
  logic                   seed_low;
  logic                   seed_high;

  assign e0 = window_energy[slot][0];
  assign e1 = window_energy[slot][1];
  assign e2 = window_energy[slot][2];
  assign e3 = window_energy[slot][3];
  assign t0 = window_time[slot][0];
  assign t1 = window_time[slot][1];
  assign t2 = window_time[slot][2];
  assign t3 = window_time[slot][3];

  // find seed
  assign seed_low = (e1 > seed_thr) && (e1 > e0) && !(e2 > e1);
  assign seed_high = (e2 > seed_thr) && (e2 > e1) && !(e3 > e2);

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
      a_valid <= start && !clear && (seed_low || seed_high);
      a_side <= seed_high;
      if (seed_high) begin
        a_left <= e1;
        a_seed <= e2;
        a_right <= e3;
        a_time_left <= t1;
        a_time_seed <= t2;
        a_time_right <= t3;
      end else begin
        a_left <= e0;
        a_seed <= e1;
        a_right <= e2;
        a_time_left <= t0;
        a_time_seed <= t1;
        a_time_right <= t2;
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

  // weight the offsets
  logic                       c_valid;
  logic                       c_side;
  logic signed [18:0]         c_product_left;
  logic signed [18:0]         c_product_right;
  logic [9:0]                 c_denominator;
  logic [ENERGY_BITS+1:0]     c_sum;
  logic [TIME_BITS-1:0]       c_time_seed;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_side <= 1'b0;
      c_product_left <= '0;
      c_product_right <= '0;
      c_denominator <= '0;
      c_sum <= '0;
      c_time_seed <= '0;
    end else begin
      c_valid <= b_valid && !clear;
      c_side <= b_side;
      c_product_left <= 19'($signed({1'b0, b_weight_left}) * b_delta_left);
      c_product_right <= 19'($signed({1'b0, b_weight_right}) * b_delta_right);
      c_denominator <= {2'b00, b_weight_left} + {2'b00, b_weight_seed} + {2'b00, b_weight_right};
      c_sum <= b_sum;
      c_time_seed <= b_time_seed;
    end
  end

  // take the magnitude of the offset sum
  logic signed [19:0]         numerator;
  logic                       d_valid;
  logic                       d_side;
  logic                       d_negative;
  logic [18:0]                d_magnitude;
  logic [9:0]                 d_denominator;
  logic [ENERGY_BITS+1:0]     d_sum;
  logic [TIME_BITS-1:0]       d_time_seed;

  assign numerator = 20'(c_product_left) + 20'(c_product_right);

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_side <= 1'b0;
      d_negative <= 1'b0;
      d_magnitude <= '0;
      d_denominator <= '0;
      d_sum <= '0;
      d_time_seed <= '0;
    end else begin
      d_valid <= c_valid && !clear;
      d_side <= c_side;
      d_negative <= numerator[19];
      d_magnitude <= numerator[19] ? 19'(-numerator) : numerator[18:0];
      d_denominator <= c_denominator;
      d_sum <= c_sum;
      d_time_seed <= c_time_seed;
    end
  end

  // divide
  logic [9:0] quotient;

  top_divider u_divider (
    .clk_s   (clk_s),
    .dividend(d_magnitude),
    .divisor (d_denominator),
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
      cluster_time <= '0;
    end else begin
      kept <= e_valid[DIVIDE_STAGES] && !clear
           && (final_time >= window_lo) && (final_time <= window_hi);
      side <= e_side[DIVIDE_STAGES];
      sum <= e_sum[DIVIDE_STAGES];
      cluster_time <= final_time;
    end
  end

endmodule
