// Channel baseline and pre-data sum

module part_baseline
  import bittern_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SAMPLE_BITS-1:0]       sample,
  input  logic                         gain,
  input  logic                         arm_load,
  input  logic                         armed,
  input  logic [15:0]                  threshold,
  input  logic [SAMPLE_BITS-1:0]       ped_lo,
  output logic signed [VALUE_BITS-1:0] value,
  output logic                         over,
  output logic                         value_armed
);

  localparam int WIDE = VALUE_BITS + 3;
  localparam int WINDOW_BITS = SAMPLE_BITS + 3;
  localparam int QUIET_FULL = 16;
  localparam int STALE_FULL = 64;

  logic [SAMPLE_BITS-1:0] past_sample [1:16];
  logic [16:1]            past_gain;
  logic [WINDOW_BITS-1:0] window_sum;
  logic [SAMPLE_BITS-1:0] window_mean;
  logic                   window_high;
  logic [SAMPLE_BITS-1:0] base;
  logic [WIDE-1:0]        pair_margin;
  logic                   over_hold;
  logic                   over_load;
  logic                   update;
  logic [4:0]             quiet;
  logic [5:0]             stale;

  function automatic logic [WIDE-1:0] majority(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b,
    input logic [WIDE-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // shift the raw samples and gain tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 16; i++) begin
        past_sample[i] <= '0;
      end
      past_gain <= '0;
    end else begin
      past_sample[1] <= sample;
      for (int i = 2; i <= 16; i++) begin
        past_sample[i] <= past_sample[i-1];
      end
      past_gain <= {past_gain[15:1], gain};
    end
  end

  // Keep a running sum of the baseline window. It is exact only because
  // reset clears the sum together with the delay line.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else begin
      window_sum <= window_sum + WINDOW_BITS'(past_sample[8]) - WINDOW_BITS'(past_sample[16]);
    end
  end

  assign window_mean = window_sum[WINDOW_BITS-1:3];
  assign window_high = ~|past_gain[16:9];

  // split each y into a raw term and a negated offset
  logic [WIDE-1:0] ped_scaled;
  logic [WIDE-1:0] raw_new;
  logic [WIDE-1:0] offset_new_hold;
  logic [WIDE-1:0] offset_new_load;
  logic [WIDE-1:0] raw_old;
  logic [WIDE-1:0] offset_old;

  assign ped_scaled = WIDE'({ped_lo, 3'b000});
  assign raw_new = gain ? WIDE'({sample, 3'b000}) : WIDE'(sample);
  assign offset_new_hold = gain ? ~ped_scaled : ~WIDE'(base);
  assign offset_new_load = gain ? ~ped_scaled : ~WIDE'(window_mean);
  assign raw_old = past_gain[1] ? WIDE'({past_sample[1], 3'b000}) : WIDE'(past_sample[1]);
  assign offset_old = past_gain[1] ? ~ped_scaled : ~WIDE'(base);

  // Compare D of the next sample with the threshold for both possible
  // baselines, so the baseline decision below is a mux and not an adder.
  // The older pair and the threshold arrive as one registered margin, and
  // the carry-save tree keeps this at three full-adder levels and one
  // carry chain.
  logic [WIDE-1:0] sum_1;
  logic [WIDE-1:0] carry_1;
  logic [WIDE-1:0] sum_2;
  logic [WIDE-1:0] carry_2;
  logic [WIDE-1:0] sum_hold;
  logic [WIDE-1:0] carry_hold;
  logic [WIDE-1:0] sum_load;
  logic [WIDE-1:0] carry_load;
  logic [WIDE-1:0] margin_hold;
  logic [WIDE-1:0] margin_load;

  assign sum_1 = raw_new ^ raw_old ^ offset_old;
  assign carry_1 = {(WIDE-1)'(majority(raw_new, raw_old, offset_old)), 1'b1};
  assign sum_2 = sum_1 ^ carry_1 ^ pair_margin;
  assign carry_2 = {(WIDE-1)'(majority(sum_1, carry_1, pair_margin)), 1'b1};

  assign sum_hold = sum_2 ^ carry_2 ^ offset_new_hold;
  assign carry_hold = {(WIDE-1)'(majority(sum_2, carry_2, offset_new_hold)), 1'b0};
  assign sum_load = sum_2 ^ carry_2 ^ offset_new_load;
  assign carry_load = {(WIDE-1)'(majority(sum_2, carry_2, offset_new_load)), 1'b0};

  assign margin_hold = sum_hold + carry_hold;
  assign margin_load = sum_load + carry_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_hold <= 1'b0;
      over_load <= 1'b0;
    end else begin
      over_hold <= ~margin_hold[WIDE-1];
      over_load <= ~margin_load[WIDE-1];
    end
  end

  // decide quiet count and baseline for the current sample
  logic                   over_now;
  logic                   quiet_full;
  logic                   stale_full;
  logic                   update_next;
  logic [4:0]             quiet_next;
  logic [WIDE-1:0]        value_wide;
  logic [WIDE-1:0]        pair_wide;

  assign over_now = update ? over_load : over_hold;
  assign quiet_full = armed & ~over_now & (quiet >= 5'(QUIET_FULL - 1));
  assign stale_full = armed & over_now & (stale == 6'(STALE_FULL - 1));
  assign update_next = arm_load | (window_high & (quiet_full | stale_full));

  always_comb begin
    if (!armed || over_now) begin
      quiet_next = '0;
    end else if (quiet == 5'(QUIET_FULL)) begin
      quiet_next = quiet;
    end else begin
      quiet_next = quiet + 5'd1;
    end
  end

  assign value_wide = raw_old + offset_old + WIDE'(1);

  // count samples over the threshold in a row
  logic [5:0] stale_next;

  always_comb begin
    if (!armed || !over_now || (stale_full & window_high)) begin
      stale_next = '0;
    end else if (stale == 6'(STALE_FULL - 1)) begin
      stale_next = stale;
    end else begin
      stale_next = stale + 6'd1;
    end
  end

  // prepare y(n) + y(n-1) - THRESHOLD - 1 for the next comparison
  logic [WIDE-1:0] value_ext;
  logic [WIDE-1:0] threshold_inv;
  logic [WIDE-1:0] pair_sum_1;
  logic [WIDE-1:0] pair_carry_1;
  logic [WIDE-1:0] pair_sum_2;
  logic [WIDE-1:0] pair_carry_2;

  assign value_ext = {{(WIDE - VALUE_BITS){value[VALUE_BITS-1]}}, value};
  assign threshold_inv = ~WIDE'(threshold);
  assign pair_sum_1 = raw_old ^ offset_old ^ value_ext;
  assign pair_carry_1 = {(WIDE-1)'(majority(raw_old, offset_old, value_ext)), 1'b1};
  assign pair_sum_2 = pair_sum_1 ^ pair_carry_1 ^ threshold_inv;
  assign pair_carry_2 = {(WIDE-1)'(majority(pair_sum_1, pair_carry_1, threshold_inv)), 1'b0};
  assign pair_wide = pair_sum_2 + pair_carry_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      quiet <= '0;
      stale <= '0;
      base <= '0;
      value <= '0;
      pair_margin <= '0;
      over <= 1'b0;
      value_armed <= 1'b0;
    end else begin
      update <= update_next;
      quiet <= quiet_next;
      stale <= stale_next;
      if (update_next) begin
        base <= window_mean;
      end
      value <= value_wide[VALUE_BITS-1:0];
      pair_margin <= pair_wide;
      over <= over_now;
      value_armed <= armed;
    end
  end

endmodule
