// Cluster finder and frame

module top_cluster
  import bittern_pkg::*;
(
  input  logic                            clk_s,
  input  logic                            clk_q,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic                            crossing_last,
  input  logic [CHANNELS*ENERGY_BITS-1:0] energies,
  input  logic [CHANNELS*TIME_BITS-1:0]   times,
  input  logic [ENERGY_BITS-1:0]          seed_thr,
  input  logic [TIME_BITS-1:0]            window_lo,
  input  logic [TIME_BITS-1:0]            window_hi,
  output logic [FRAME_BITS-1:0]           trig_frame
);

  localparam int UNITS = 4;
  localparam int UNIT_LATENCY = 10;
  localparam int SUM_BITS = ENERGY_BITS + 2;

  // Every unit takes one seed position a cycle from the first cycle of the
  // crossing. The ranked records are loaded into the hold register at edge
  // 15 after the capture edge and sent at edge 16, and the next crossing
  // overwrites them at edge 19. A crossing is only ever stretched while the
  // fast-command clear empties this pipeline, so one hold register is
  // enough.

  // feed four slots a crossing
  logic       feed_start;
  logic [1:0] feed_slot;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      feed_start <= 1'b0;
      feed_slot <= 2'd0;
    end else if (crossing_last) begin
      feed_start <= 1'b1;
      feed_slot <= 2'd0;
    end else if (feed_start) begin
      feed_start <= (feed_slot != 2'd3);
      feed_slot <= feed_slot + 2'd1;
    end
  end

  // pass slot tokens alongside
  logic       token_valid [UNIT_LATENCY+1];
  logic [1:0] token_slot [UNIT_LATENCY+1];

  always_comb token_valid[0] = feed_start;
  always_comb token_slot[0] = feed_slot;

  for (genvar s = 1; s <= UNIT_LATENCY; s++) begin : g_token
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        token_valid[s] <= 1'b0;
        token_slot[s] <= 2'd0;
      end else begin
        token_valid[s] <= token_valid[s-1];
        token_slot[s] <= token_slot[s-1];
      end
    end
  end

  // pad channels -1 and 32
  logic [(CHANNELS+2)*ENERGY_BITS-1:0] energy_row;
  logic [(CHANNELS+2)*TIME_BITS-1:0]   time_row;

  assign energy_row = {{ENERGY_BITS{1'b0}}, energies, {ENERGY_BITS{1'b0}}};
  assign time_row = {{TIME_BITS{1'b0}}, times, {TIME_BITS{1'b0}}};

  // find cluster times
  logic [UNITS-1:0]          unit_kept;
  logic [UNITS-1:0]          unit_side;
  logic [UNITS*SUM_BITS-1:0] unit_sum;
  logic [UNITS*TIME_BITS-1:0] unit_time;
  logic [UNITS*5-1:0]        unit_channel;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic       unit_start;
    logic [1:0] unit_slot;

    // Count the slots again for each unit. The slot selects the window of
    // every unit, so a shared counter would drive hundreds of loads.
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        unit_start <= 1'b0;
        unit_slot <= 2'd0;
      end else if (crossing_last) begin
        unit_start <= 1'b1;
        unit_slot <= 2'd0;
      end else if (unit_start) begin
        unit_start <= (unit_slot != 2'd3);
        unit_slot <= unit_slot + 2'd1;
      end
    end

    top_time_unit u_unit (
      .clk_s       (clk_s),
      .rst_n       (rst_n),
      .clear       (clear),
      .start       (unit_start),
      .slot        (unit_slot),
      .energies    (energy_row[ENERGY_BITS*8*u +: ENERGY_BITS*10]),
      .times       (time_row[TIME_BITS*8*u +: TIME_BITS*10]),
      .seed_thr    (seed_thr),
      .window_lo   (window_lo),
      .window_hi   (window_hi),
      .kept        (unit_kept[u]),
      .side        (unit_side[u]),
      .sum         (unit_sum[SUM_BITS*u +: SUM_BITS]),
      .cluster_time(unit_time[TIME_BITS*u +: TIME_BITS])
    );

    assign unit_channel[5*u +: 5] = {2'(u), token_slot[UNIT_LATENCY], unit_side[u]};
  end

  // rank the kept clusters
  logic [3:0]            best_valid;
  logic [4*SUM_BITS-1:0] best_sums;
  logic [4*5-1:0]        best_channels;
  logic [4*TIME_BITS-1:0] best_times;
  logic                  rank_done;

  top_rank u_rank (
    .clk_s        (clk_s),
    .rst_n        (rst_n),
    .clear        (clear),
    .merge        (token_valid[UNIT_LATENCY]),
    .first        (token_slot[UNIT_LATENCY] == 2'd0),
    .kept         (unit_kept),
    .sums         (unit_sum),
    .channels     (unit_channel),
    .times        (unit_time),
    .best_valid   (best_valid),
    .best_sums    (best_sums),
    .best_channels(best_channels),
    .best_times   (best_times)
  );

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      rank_done <= 1'b0;
    end else begin
      rank_done <= token_valid[UNIT_LATENCY] && (token_slot[UNIT_LATENCY] == 2'd3);
    end
  end

  // encode the records
  logic [FRAME_BITS-1:0] records;

  for (genvar r = 0; r < 4; r++) begin : g_record
    logic [ENERGY_BITS-1:0] units_of_four;
    logic [4:0]             top_bit;
    logic [2:0]             exponent;
    logic [9:0]             mantissa;

    assign units_of_four = best_sums[SUM_BITS*r + 2 +: ENERGY_BITS];

    always_comb begin
      top_bit = 5'd0;
      for (int b = 0; b < ENERGY_BITS; b++) begin
        if (units_of_four[b]) begin
          top_bit = 5'(b);
        end
      end
    end

    assign exponent = (top_bit > 5'd9) ? 3'(top_bit - 5'd9) : 3'd0;
    assign mantissa = 10'(units_of_four >> exponent);

    assign records[RECORD_BITS*r +: RECORD_BITS] = best_valid[r]
      ? {best_channels[5*r +: 5], best_times[TIME_BITS*r +: TIME_BITS], exponent, mantissa}
      : '0;
  end

  // hold until the frame edge
  logic [FRAME_BITS-1:0] frame_hold;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      frame_hold <= '0;
    end else if (clear) begin
      frame_hold <= '0;
    end else if (rank_done) begin
      frame_hold <= records;
    end
  end

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      trig_frame <= '0;
    end else if (clear) begin
      trig_frame <= '0;
    end else begin
      trig_frame <= frame_hold;
    end
  end

endmodule
