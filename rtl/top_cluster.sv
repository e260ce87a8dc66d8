// Cluster finder and frame

module top_cluster
  import bittern_pkg::*;
(
  input  logic                            clk_s,
  input  logic                            clk_q,
  input  logic                            rst_n,
  input  logic [PARTS+1:0]                clear,
  input  logic [PARTS*10:0]               capture_load,
  input  logic [CHANNELS-1:0]             res_valid,
  input  logic [CHANNELS*ENERGY_BITS-1:0] res_energy,
  input  logic [CHANNELS*TIME_BITS-1:0]   res_time,
  input  logic [PARTS*ENERGY_BITS-1:0]    seed_thr,
  input  logic [PARTS*TIME_BITS-1:0]      window_lo,
  input  logic [PARTS*TIME_BITS-1:0]      window_hi,
  output logic [FRAME_BITS-1:0]           trig_frame
);

  localparam int UNITS = PARTS;
  localparam int UNIT_LATENCY = 12;
  localparam int SUM_BITS = ENERGY_BITS + 2;

  // The results are captured two cycles before the clk_q edge c that ends
  // the crossing, and every unit takes one seed position a cycle from the
  // next cycle. The last slot is merged at edge c+15 into the hold
  // register, which is sent at edge c+16, and the next crossing overwrites
  // it at edge c+19. A crossing is only ever stretched in phase 0 while the
  // fast-command clear empties this pipeline, so one hold register is
  // enough.

  // feed four slots a crossing
  logic       feed_start;
  logic [1:0] feed_slot;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      feed_start <= 1'b0;
      feed_slot <= 2'd0;
    end else if (capture_load[PARTS*10]) begin
      feed_start <= 1'b1;
      feed_slot <= 2'd0;
    end else if (feed_start) begin
      feed_start <= (feed_slot != 2'd3);
      feed_slot <= feed_slot + 2'd1;
    end
  end

  // pass slot tokens alongside
  logic       token_valid [UNIT_LATENCY+2];
  logic [1:0] token_slot [UNIT_LATENCY+2];

  always_comb token_valid[0] = feed_start;
  always_comb token_slot[0] = feed_slot;

  for (genvar s = 1; s <= UNIT_LATENCY + 1; s++) begin : g_token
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
  logic [CHANNELS+1:0]                 valid_row;
  logic [(CHANNELS+2)*ENERGY_BITS-1:0] energy_row;
  logic [(CHANNELS+2)*TIME_BITS-1:0]   time_row;

  assign valid_row = {1'b0, res_valid, 1'b0};
  assign energy_row = {{ENERGY_BITS{1'b0}}, res_energy, {ENERGY_BITS{1'b0}}};
  assign time_row = {{TIME_BITS{1'b0}}, res_time, {TIME_BITS{1'b0}}};

  // find cluster times
  logic [UNITS-1:0]           unit_kept;
  logic [UNITS-1:0]           unit_side;
  logic [UNITS*SUM_BITS-1:0]  unit_sum;
  logic [UNITS*SUM_BITS-1:0]  unit_next_sum;
  logic [UNITS*3-1:0]         unit_exponent;
  logic [UNITS*10-1:0]        unit_mantissa;
  logic [UNITS*TIME_BITS-1:0] unit_time;
  logic [UNITS*5-1:0]         unit_channel;

  // Unit u reads channels 8u-1 to 8u+8, so each unit has its own copy of
  // the capture and the channels at the partition edges are captured twice.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic [4*ENERGY_BITS-1:0] window_energy;
    logic [4*TIME_BITS-1:0]   window_time;

    top_capture u_capture (
      .clk_s     (clk_s),
      .rst_n     (rst_n),
      .clear     (clear[u]),
      .load      (capture_load[10*u +: 10]),
      .res_valid (valid_row[8*u +: 10]),
      .res_time  (time_row[TIME_BITS*8*u +: TIME_BITS*10]),
      .res_energy(energy_row[ENERGY_BITS*8*u +: ENERGY_BITS*10]),
      .times     (window_time),
      .energies  (window_energy)
    );

    top_time_unit u_unit (
      .clk_s       (clk_s),
      .rst_n       (rst_n),
      .clear       (clear[u]),
      .start       (feed_start),
      .energies    (window_energy),
      .times       (window_time),
      .seed_thr    (seed_thr[ENERGY_BITS*u +: ENERGY_BITS]),
      .window_lo   (window_lo[TIME_BITS*u +: TIME_BITS]),
      .window_hi   (window_hi[TIME_BITS*u +: TIME_BITS]),
      .kept        (unit_kept[u]),
      .side        (unit_side[u]),
      .sum         (unit_sum[SUM_BITS*u +: SUM_BITS]),
      .next_sum    (unit_next_sum[SUM_BITS*u +: SUM_BITS]),
      .exponent    (unit_exponent[3*u +: 3]),
      .mantissa    (unit_mantissa[10*u +: 10]),
      .cluster_time(unit_time[TIME_BITS*u +: TIME_BITS])
    );

    assign unit_channel[5*u +: 5] = {2'(u), token_slot[UNIT_LATENCY], unit_side[u]};
  end

  // rank the kept clusters
  logic [FRAME_BITS-1:0] records;
  logic                  rank_done;
  logic                  frame_load;

  // Mark the last merge from the token a stage early, with one copy for the
  // ranking and one for the hold register. The copies are kept, because
  // synthesis merges registers that load the same value.
  (* keep *)
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      rank_done <= 1'b0;
    end else begin
      rank_done <= token_valid[UNIT_LATENCY] && (token_slot[UNIT_LATENCY] == 2'd3);
    end
  end

  (* keep *)
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      frame_load <= 1'b0;
    end else begin
      frame_load <= token_valid[UNIT_LATENCY] && (token_slot[UNIT_LATENCY] == 2'd3);
    end
  end

  top_rank u_rank (
    .clk_s    (clk_s),
    .rst_n    (rst_n),
    .clear    (clear[UNITS]),
    .merge    (token_valid[UNIT_LATENCY+1]),
    .last     (rank_done),
    .kept     (unit_kept),
    .sums     (unit_sum),
    .next_sums(unit_next_sum),
    .exponents(unit_exponent),
    .mantissas(unit_mantissa),
    .channels (unit_channel),
    .times    (unit_time),
    .records  (records)
  );

  // hold until the frame edge
  logic [FRAME_BITS-1:0] frame_hold;

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      frame_hold <= '0;
    end else if (clear[UNITS+1]) begin
      frame_hold <= '0;
    end else if (frame_load) begin
      frame_hold <= records;
    end
  end

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      trig_frame <= '0;
    end else if (clear[UNITS+1]) begin
      trig_frame <= '0;
    end else begin
      trig_frame <= frame_hold;
    end
  end

endmodule
