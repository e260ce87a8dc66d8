// Bittern-CFD partition, 8 channels

module bittern_part
  import bittern_pkg::*;
(
  input  logic                         clk_s,
  input  logic                         rst_n,

  // samples from the top's ADC interface
  input  logic [PART_CHANNELS*SAMPLE_BITS-1:0] sample_data,
  input  logic [PART_CHANNELS-1:0]     sample_gain,
  input  logic [1:0]                   xing_phase,

  // configuration bus
  input  logic                         cfg_clear,
  input  logic [PART_CHANNELS-1:0]     cfg_enable,
  input  logic [15:0]                  cfg_threshold,
  input  logic [3:0]                   cfg_cfd,
  input  logic [SAMPLE_BITS-1:0]       cfg_ped_lo,
  input  logic [PART_CHANNELS-1:0]     cfg_frac_bypass,
  input  logic [PART_CHANNELS-1:0]     cfg_res_bypass,
  input  logic                         cfg_tbl_req,
  input  logic                         cfg_tbl_write,
  input  logic [11:0]                  cfg_tbl_addr,
  input  logic [15:0]                  cfg_tbl_wdata,
  output logic                         cfg_tbl_ack,
  output logic [15:0]                  cfg_tbl_rdata,
  output logic [PAIRS-1:0]             cfg_drained,

  // results, one crossing each
  output logic [PART_CHANNELS-1:0]     res_valid,
  output logic [PART_CHANNELS*TIME_BITS-1:0]   res_time,
  output logic [PART_CHANNELS*ENERGY_BITS-1:0] res_energy,
  output logic [PART_CHANNELS-1:0]     res_drop,

  // scan
  input  logic [PART_CHAINS-1:0]       scan_in,
  output logic [PART_CHAINS-1:0]       scan_out,
  input  logic                         scan_en,
  input  logic                         test_mode
);

  localparam int GATES = DIVIDERS + PAIRS + 1;

  // reset copies
  localparam int RESET_CORE = 0;
  localparam int RESET_CHANNEL = 1;
  localparam int RESET_LOOKUP = RESET_CHANNEL + PART_CHANNELS;
  localparam int RESET_RESULTS = RESET_LOOKUP + 1;
  localparam int RESETS = RESET_RESULTS + 1;

  // Register the reset in parallel copies, each a single stage from rst_n.
  // A channel's copy also serves its queue and divider, and a shared
  // divider takes the copy of its even channel. The copies are kept,
  // because synthesis merges registers that load the same value.
  logic [RESETS-1:0] rst_q;
  logic [RESETS-1:0] rst_local;

  for (genvar r = 0; r < RESETS; r++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        rst_q[r] <= 1'b0;
      end else begin
        rst_q[r] <= 1'b1;
      end
    end

    assign rst_local[r] = test_mode ? rst_n : rst_q[r];
  end

  // register every input
  logic [SAMPLE_BITS-1:0]   sample_q [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] gain_q;
  logic [1:0]               xing_q;
  logic [PART_CHANNELS-1:0] enable_q;
  logic [15:0]              threshold_q;
  logic [3:0]               cfd_q;
  logic [SAMPLE_BITS-1:0]   ped_lo_q;
  logic [PART_CHANNELS-1:0] frac_bypass_q;
  logic [PART_CHANNELS-1:0] res_bypass_q;
  logic                     table_request_q;
  logic                     table_write_q;
  logic [11:0]              table_addr_q;
  logic [15:0]              table_wdata_q;

  always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
    if (!rst_local[RESET_CORE]) begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        sample_q[c] <= '0;
      end
      gain_q <= '0;
      xing_q <= '0;
      enable_q <= '0;
      threshold_q <= 16'h0200;
      cfd_q <= 4'h9;
      ped_lo_q <= '0;
      frac_bypass_q <= '1;
      res_bypass_q <= '1;
      table_request_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        sample_q[c] <= sample_data[c*SAMPLE_BITS +: SAMPLE_BITS];
      end
      gain_q <= sample_gain;
      xing_q <= xing_phase;
      enable_q <= cfg_enable;
      threshold_q <= cfg_threshold;
      cfd_q <= cfg_cfd;
      ped_lo_q <= cfg_ped_lo;
      frac_bypass_q <= cfg_frac_bypass;
      res_bypass_q <= cfg_res_bypass;
      table_request_q <= cfg_tbl_req;
      table_write_q <= cfg_tbl_write;
    end
  end

  // Register the table address, data and request for the SRAMs' address,
  // data and mask without a reset. rst_n can then cut a table write only by
  // its write enable, never by moving the entry the SRAM is about to take.
  // During rst_n they load the top's cleared outputs at every clk_s edge.
  logic table_request_held;

  always_ff @(posedge clk_s) begin
    table_request_held <= cfg_tbl_req;
    table_addr_q <= cfg_tbl_addr;
    table_wdata_q <= cfg_tbl_wdata;
  end

  // Register the clear in parallel copies, one for each channel and one
  // for each pair, kept like the reset copies. The clear is not static,
  // so every copy loads from the pin in the same cycle.
  logic [PART_CHANNELS-1:0] clear_channel;
  logic [PAIRS-1:0]         clear_pair;

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_clear_channel
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
      if (!rst_local[RESET_CORE]) begin
        clear_channel[c] <= 1'b0;
      end else begin
        clear_channel[c] <= cfg_clear;
      end
    end
  end

  for (genvar k = 0; k < PAIRS; k++) begin : g_clear_pair
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
      if (!rst_local[RESET_CORE]) begin
        clear_pair[k] <= 1'b0;
      end else begin
        clear_pair[k] <= cfg_clear;
      end
    end
  end

  // Count the cycles after reset. The first input after reset is the top's
  // cleared output register, so sample k reaches the baseline decision
  // when age is k + 2. The window load is then at the 16th real sample and
  // arming at the 24th. xing_q names the next cycle, so the gate enables
  // loaded from it are high exactly in cycles of phase 1 and 3.
  logic [GATES-1:0] gate_enable;
  logic [4:0]       age;

  always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
    if (!rst_local[RESET_CORE]) begin
      gate_enable <= '0;
      age <= '0;
    end else begin
      gate_enable <= {GATES{xing_q[0]}};
      if (age != 5'd26) begin
        age <= age + 5'd1;
      end
    end
  end

  // Give each channel its own copy of the crossing phase, cycle count,
  // arming and static configuration, kept like the reset copies. The
  // arming copies decode age a cycle early to stay in step with it.
  logic [PART_CHANNELS-1:0][1:0] phase;
  logic [PART_CHANNELS-1:0]      after_edge;
  logic [6:0]                    now [PART_CHANNELS];
  logic [PART_CHANNELS-1:0]      arm_load;
  logic [PART_CHANNELS-1:0]      armed;
  logic [15:0]                   threshold [PART_CHANNELS];
  logic [3:0]                    cfd [PART_CHANNELS];
  logic [SAMPLE_BITS-1:0]        ped_lo [PART_CHANNELS];

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_local
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_local[RESET_CHANNEL + c]) begin
      if (!rst_local[RESET_CHANNEL + c]) begin
        phase[c] <= '0;
        after_edge[c] <= 1'b0;
        now[c] <= '0;
        arm_load[c] <= 1'b0;
        armed[c] <= 1'b0;
        threshold[c] <= 16'h0200;
        cfd[c] <= 4'h9;
        ped_lo[c] <= '0;
      end else begin
        phase[c] <= xing_q;
        after_edge[c] <= phase[c][0];
        now[c] <= now[c] + 7'd1;
        arm_load[c] <= age == 5'd17;
        armed[c] <= age >= 5'd25;
        threshold[c] <= threshold_q;
        cfd[c] <= cfd_q;
        ped_lo[c] <= ped_lo_q;
      end
    end
  end

  // gate clk_h for each divider, lookup and the results
  logic [GATES-1:0] gated_clk;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    clock_gate u_gate (
      .clk      (clk_s),
      .enable   (gate_enable[g]),
      .test_mode(test_mode),
      .gated_clk(gated_clk[g])
    );
  end

  // channel front ends
  logic [PART_CHANNELS-1:0]        take;
  logic [PART_CHANNELS-1:0]        buffer_valid;
  logic [19:0]                     buffer_numerator [PART_CHANNELS];
  logic [19:0]                     buffer_denominator [PART_CHANNELS];
  logic [3:0]                      buffer_amplitude_bin [PART_CHANNELS];
  logic [PART_CHANNELS-1:0]        allocate;
  logic [6:0]                      allocate_stamp [PART_CHANNELS];
  logic [ENERGY_BITS-1:0]          allocate_energy [PART_CHANNELS];
  logic [PART_CHANNELS-1:0]        queue_full;
  logic [PART_CHANNELS-1:0]        buffer_drop;
  logic [PART_CHANNELS-1:0]        front_busy;

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_channel
    part_channel u_channel (
      .clk               (clk_s),
      .rst_n             (rst_local[RESET_CHANNEL + c]),
      .clear             (clear_channel[c]),
      .sample            (sample_q[c]),
      .gain              (gain_q[c]),
      .arm_load          (arm_load[c]),
      .armed             (armed[c]),
      .enable            (enable_q[c]),
      .threshold         (threshold[c]),
      .cfd               (cfd[c]),
      .ped_lo            (ped_lo[c]),
      .now               (now[c]),
      .take              (take[c]),
      .queue_full        (queue_full[c]),
      .buffer_valid      (buffer_valid[c]),
      .buffer_numerator  (buffer_numerator[c]),
      .buffer_denominator(buffer_denominator[c]),
      .buffer_amplitude_bin(buffer_amplitude_bin[c]),
      .allocate          (allocate[c]),
      .allocate_stamp    (allocate_stamp[c]),
      .allocate_energy   (allocate_energy[c]),
      .drop              (buffer_drop[c]),
      .in_flight         (front_busy[c])
    );
  end

  // divider results
  logic [2:0]             slot [PAIRS];
  logic [DIVIDERS-1:0]    divider_valid;
  logic [DIVIDERS-1:0]    divider_channel;
  logic [7:0]             divider_fraction [DIVIDERS];
  logic [7:0]             divider_bins [DIVIDERS];
  logic [DIVIDERS-1:0]    divider_busy;

  // events offered to the lookups
  logic [PAIRS-1:0][1:0]                  event_valid;
  logic [PAIRS-1:0][1:0][7:0]             event_fraction;
  logic [PAIRS-1:0][1:0][7:0]             event_bins;
  logic [PAIRS-1:0]                       pair_divider_busy;

  if (DIVIDERS == PART_CHANNELS) begin : g_private
    // Each channel has its own divider, started two slots ahead of its
    // fraction slot so the quotient is ready without waiting.
    for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_divider
      localparam logic [1:0] START = (c % 2 == 0) ? 2'd3 : 2'd1;
      logic start;

      assign start = slot[c/2][1:0] == START;
      assign take[c] = buffer_valid[c] & phase[c][0] & start;

      part_divider u_divider (
        .clk                 (gated_clk[c]),
        .rst_n               (rst_local[RESET_CHANNEL + c]),
        .clear               (clear_channel[c]),
        .load                (start),
        .operand_valid       (buffer_valid[c]),
        .operand_channel     (1'b0),
        .numerator           (buffer_numerator[c]),
        .denominator         (buffer_denominator[c]),
        .amplitude_bin       (buffer_amplitude_bin[c]),
        .result_valid        (divider_valid[c]),
        .result_channel      (divider_channel[c]),
        .result_fraction     (divider_fraction[c]),
        .result_bins         (divider_bins[c]),
        .busy                (divider_busy[c])
      );

      assign event_valid[c/2][c%2] = divider_valid[c];
      assign event_fraction[c/2][c%2] = divider_fraction[c];
      assign event_bins[c/2][c%2] = divider_bins[c];
    end

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair_busy
      assign pair_divider_busy[k] = divider_busy[2*k] | divider_busy[2*k+1];
    end
  end else begin : g_shared
    // A pair shares one divider in alternate groups of four slots. The odd
    // channel's quotient then waits two slots in the result register.
    for (genvar k = 0; k < PAIRS; k++) begin : g_divider
      logic start;
      logic odd;

      assign start = slot[k][1:0] == 2'd3;
      assign odd = slot[k][2];
      assign take[2*k] = buffer_valid[2*k] & phase[2*k][0] & start & ~odd;
      assign take[2*k+1] = buffer_valid[2*k+1] & phase[2*k+1][0] & start & odd;

      part_divider u_divider (
        .clk                 (gated_clk[k]),
        .rst_n               (rst_local[RESET_CHANNEL + 2*k]),
        .clear               (clear_pair[k]),
        .load                (start),
        .operand_valid       (odd ? buffer_valid[2*k+1] : buffer_valid[2*k]),
        .operand_channel     (odd),
        .numerator           (odd ? buffer_numerator[2*k+1] : buffer_numerator[2*k]),
        .denominator         (odd ? buffer_denominator[2*k+1] : buffer_denominator[2*k]),
        .amplitude_bin       (odd ? buffer_amplitude_bin[2*k+1] : buffer_amplitude_bin[2*k]),
        .result_valid        (divider_valid[k]),
        .result_channel      (divider_channel[k]),
        .result_fraction     (divider_fraction[k]),
        .result_bins         (divider_bins[k]),
        .busy                (divider_busy[k])
      );

      for (genvar j = 0; j < 2; j++) begin : g_event
        assign event_valid[k][j] = divider_valid[k] & (divider_channel[k] == 1'(j));
        assign event_fraction[k][j] = divider_fraction[k];
        assign event_bins[k][j] = divider_bins[k];
      end

      assign pair_divider_busy[k] = divider_busy[k];
    end
  end

  // table lookups
  logic [PAIRS-1:0]                       table_go;
  logic [PAIRS-1:0]                       table_done;
  logic [PAIRS-1:0][15:0]                 table_rdata;
  logic [PAIRS-1:0][1:0]                  lookup_ready;
  logic [PAIRS-1:0][1:0][7:0]             lookup_fraction;
  logic [PAIRS-1:0][1:0][9:0]             lookup_residual;
  logic [PAIRS-1:0][1:0]                  lookup_busy;

  for (genvar k = 0; k < PAIRS; k++) begin : g_lookup
    part_lookup #(
      .HOLD_EVENT(DIVIDERS != PART_CHANNELS)
    ) u_lookup (
      .clk                (gated_clk[DIVIDERS + k]),
      .rst_n              (rst_local[RESET_LOOKUP]),
      .clear              (clear_pair[k]),
      .slot               (slot[k]),
      .event_valid        (event_valid[k]),
      .event_fraction     (event_fraction[k]),
      .event_bins         (event_bins[k]),
      .frac_bypass        (frac_bypass_q[2*k +: 2]),
      .res_bypass         (res_bypass_q[2*k +: 2]),
      .table_go           (table_go[k]),
      .table_select       (table_request_held && table_addr_q[11:10] == 2'(k)),
      .table_write        (table_write_q),
      .table_addr         (table_addr_q[8:0]),
      .table_half         (table_addr_q[9]),
      .table_wdata        (table_wdata_q),
      .table_done         (table_done[k]),
      .table_rdata        (table_rdata[k]),
      .ready              (lookup_ready[k]),
      .fraction           (lookup_fraction[k]),
      .residual           (lookup_residual[k]),
      .busy               (lookup_busy[k])
    );
  end

  part_table_access u_table_access (
    .clk       (clk_s),
    .rst_n     (rst_local[RESET_CORE]),
    .request   (table_request_q),
    .addr      (table_addr_q),
    .done      (table_done),
    .pair_rdata(table_rdata),
    .go        (table_go),
    .ack       (cfg_tbl_ack),
    .rdata     (cfg_tbl_rdata)
  );

  // Alignment queues. A lookup result is held for a whole clk_h cycle, so
  // take it only in the first clk_s cycle after the edge.
  logic [PART_CHANNELS-1:0]                  release_valid;
  logic [PART_CHANNELS-1:0][7:0]             release_fraction;
  logic [PART_CHANNELS-1:0][ENERGY_BITS-1:0] release_energy;
  logic [PART_CHANNELS-1:0]                  queue_busy;
  logic [PART_CHANNELS-1:0]                  queue_drop;

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_queue
    part_align_queue u_queue (
      .clk             (clk_s),
      .rst_n           (rst_local[RESET_CHANNEL + c]),
      .clear           (clear_channel[c]),
      .now             (now[c]),
      .allocate        (allocate[c]),
      .allocate_stamp  (allocate_stamp[c]),
      .allocate_energy (allocate_energy[c]),
      .full            (queue_full[c]),
      .fill            (lookup_ready[c/2][c%2] & after_edge[c]),
      .fill_fraction   (lookup_fraction[c/2][c%2]),
      .fill_residual   (lookup_residual[c/2][c%2]),
      .release_valid   (release_valid[c]),
      .release_fraction(release_fraction[c]),
      .release_energy  (release_energy[c]),
      .drop            (queue_drop[c]),
      .busy            (queue_busy[c])
    );
  end

  // crossing results
  logic [PART_CHANNELS-1:0] collision;

  part_results u_results (
    .clk_s           (clk_s),
    .clk_h           (gated_clk[GATES-1]),
    .rst_n           (rst_local[RESET_RESULTS]),
    .clear           (clear_channel),
    .phase           (phase),
    .release_valid   (release_valid),
    .release_fraction(release_fraction),
    .release_energy  (release_energy),
    .collision       (collision),
    .res_valid       (res_valid),
    .res_time        (res_time),
    .res_energy      (res_energy)
  );

  // Pulse res_drop once for each drop. Two drops of one channel in one
  // cycle are rare but possible, so the second is sent a cycle later.
  logic [PART_CHANNELS-1:0][1:0] drop_backlog;
  logic [PART_CHANNELS-1:0][2:0] drops;

  always_comb begin
    for (int c = 0; c < PART_CHANNELS; c++) begin
      drops[c] = 3'(buffer_drop[c]) + 3'(queue_drop[c]) + 3'(collision[c]) + 3'(drop_backlog[c]);
    end
  end

  always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
    if (!rst_local[RESET_CORE]) begin
      res_drop <= '0;
      drop_backlog <= '0;
    end else begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        res_drop[c] <= drops[c] != 3'd0;
        drop_backlog[c] <= (drops[c] == 3'd0) ? 2'd0 : 2'(drops[c] - 3'd1);
      end
    end
  end

  // report drained pairs
  always_ff @(posedge clk_s or negedge rst_local[RESET_CORE]) begin
    if (!rst_local[RESET_CORE]) begin
      cfg_drained <= '1;
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        cfg_drained[k] <= ~(front_busy[2*k] | front_busy[2*k+1]
                          | pair_divider_busy[k]
                          | (|lookup_busy[k])
                          | queue_busy[2*k] | queue_busy[2*k+1]);
      end
    end
  end

  // tie off scan, the flow stitches the chains
  assign scan_out = '0;

endmodule
