// Bittern-CFD partition testbench

`timescale 1ns / 1ps

module bittern_part_tb;
  import bittern_pkg::*;

  localparam int CYCLES = 24000;
  localparam int EVENTS = 2048;
  localparam int CLEARS = 256;
  localparam int RESETS = 8;
  localparam int ACCESSES = 1024;
  localparam int TRIALS = 64;
  localparam int ACK_TIMEOUT = 200;
  localparam int MAX_REPORTS = 12;

  localparam int NONE = -1;
  localparam int ANY = -2;

  localparam int RULE_LOW = 0;
  localparam int RULE_ANY = 1;
  localparam int RULE_HIGH = 2;

  localparam int KIND_EXACT = 0;
  localparam int KIND_LOST = 1;
  localparam int KIND_LOOSE = 2;

  // Latencies that the partition ports leave open. A pair must report an
  // event from DRAIN_FALL cycles after its trigger sample is captured at
  // the top, and must be drained again DRAIN_RISE cycles after the release
  // or CLEAR_DRAIN cycles after cfg_clear rises. The enable for a sample is
  // the one on the pins ENABLE_LAG cycles after the sample.
  localparam int DRAIN_FALL = 8;
  localparam int DRAIN_RISE = 6;
  localparam int CLEAR_DRAIN = 4;
  localparam int ENABLE_LAG = 2;
  localparam int JUDGE_AFTER_RESET = 4;

  // A dropped event must pulse res_drop once from DROP_FROM to DROP_TO
  // cycles after its release cycle.
  localparam int DROP_FROM = 0;
  localparam int DROP_TO = 3;

  // arming after rst_n, in samples from the first one
  localparam int UNARMED_SAMPLES = 20;
  localparam int ARMED_SAMPLE = 24;
  localparam int SETTLE_SAMPLES = 64;

  // clock and pins
  real period_ns = 6.0;
  logic clk_s = 1'b0;
  logic rst_n = 1'b0;
  logic [PART_CHANNELS*SAMPLE_BITS-1:0] sample_data = '0;
  logic [PART_CHANNELS-1:0] sample_gain = '0;
  logic [1:0] xing_phase = 2'd2;
  logic cfg_clear = 1'b0;
  logic [PART_CHANNELS-1:0] cfg_enable = '0;
  logic [15:0] cfg_threshold = 16'h0200;
  logic [3:0] cfg_cfd = 4'h9;
  logic [SAMPLE_BITS-1:0] cfg_ped_lo = '0;
  logic [PART_CHANNELS-1:0] cfg_frac_bypass = '1;
  logic [PART_CHANNELS-1:0] cfg_res_bypass = '1;
  logic cfg_tbl_req = 1'b0;
  logic cfg_tbl_write = 1'b0;
  logic [11:0] cfg_tbl_addr = '0;
  logic [15:0] cfg_tbl_wdata = '0;
  logic [PART_CHAINS-1:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire cfg_tbl_ack;
  wire [15:0] cfg_tbl_rdata;
  wire [PAIRS-1:0] cfg_drained;
  wire [PART_CHANNELS-1:0] res_valid;
  wire [PART_CHANNELS*TIME_BITS-1:0] res_time;
  wire [PART_CHANNELS*ENERGY_BITS-1:0] res_energy;
  wire [PART_CHANNELS-1:0] res_drop;
  wire [PART_CHAINS-1:0] scan_out;

  bittern_part dut (
    .clk_s          (clk_s),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .sample_gain    (sample_gain),
    .xing_phase     (xing_phase),
    .cfg_clear      (cfg_clear),
    .cfg_enable     (cfg_enable),
    .cfg_threshold  (cfg_threshold),
    .cfg_cfd        (cfg_cfd),
    .cfg_ped_lo     (cfg_ped_lo),
    .cfg_frac_bypass(cfg_frac_bypass),
    .cfg_res_bypass (cfg_res_bypass),
    .cfg_tbl_req    (cfg_tbl_req),
    .cfg_tbl_write  (cfg_tbl_write),
    .cfg_tbl_addr   (cfg_tbl_addr),
    .cfg_tbl_wdata  (cfg_tbl_wdata),
    .cfg_tbl_ack    (cfg_tbl_ack),
    .cfg_tbl_rdata  (cfg_tbl_rdata),
    .cfg_drained    (cfg_drained),
    .res_valid      (res_valid),
    .res_time       (res_time),
    .res_energy     (res_energy),
    .res_drop       (res_drop),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // run plan, one entry a clk_s cycle
  string test_name;
  int run_cycles;
  bit trace;
  int seed;
  bit rst_low [CYCLES];
  bit clear_on [CYCLES];
  logic [PART_CHANNELS-1:0] enable_on [CYCLES];
  logic [PART_CHANNELS-1:0] frac_bypass_on [CYCLES];
  logic [PART_CHANNELS-1:0] res_bypass_on [CYCLES];
  int phase_at [CYCLES];
  int crossing_at [CYCLES];
  int release_at [CYCLES];
  bit judged [CYCLES];
  int pulse_y [PART_CHANNELS][CYCLES];
  int base [PART_CHANNELS][CYCLES];
  bit base_free [PART_CHANNELS][CYCLES];
  int pedestal [PART_CHANNELS];
  logic [15:0] threshold;
  logic [3:0] cfd_setting;
  bit tables_open;

  // resets: rst_n low from reset_from to reset_to - 1
  int reset_count;
  int reset_from [RESETS];
  int reset_to [RESETS];

  // fast-command clears
  int clear_count;
  int clear_request [CLEARS];
  int clear_adjust [CLEARS];
  int clear_edge [CLEARS];
  bit clear_free [CLEARS];

  // events of the reference
  int event_count;
  int event_channel [EVENTS];
  int event_trigger [EVENTS];
  int event_release [EVENTS];
  int event_kind [EVENTS];
  int event_clear_start [EVENTS];
  int event_f0 [EVENTS];
  int event_residual_entry [EVENTS];
  bit event_dropped [EVENTS];
  int event_reset_end [EVENTS];
  bit drop_seen [EVENTS];
  logic [TIME_BITS-1:0] event_time [EVENTS];
  logic [ENERGY_BITS-1:0] event_energy [EVENTS];

  // expected outputs
  int shown [CYCLES][PART_CHANNELS];
  int drop_open [CYCLES][PART_CHANNELS];
  int drain_rule [CYCLES][PAIRS];

  // Baseline trials: D of the sample must lie from low to high, so that
  // the trial straddles the threshold as planned.
  int trial_count;
  int trial_channel [TRIALS];
  int trial_sample [TRIALS];
  int trial_low [TRIALS];
  int trial_high [TRIALS];

  // tables as planned and as written
  logic [15:0] plan_table [PART_CHANNELS][2][256];
  bit plan_loaded [PART_CHANNELS][2][256];
  logic [15:0] shadow [PART_CHANNELS][2][256];
  bit shadow_valid [PART_CHANNELS][2][256];

  // table accesses
  int access_count;
  bit access_write [ACCESSES];
  logic [11:0] access_addr [ACCESSES];
  logic [15:0] access_data [ACCESSES];
  int access_after [ACCESSES];
  int access_deadline [ACCESSES];
  int access_hold [ACCESSES];
  int access_gap [ACCESSES];

  // checker state
  int errors;
  int checks;
  string first_error;

  task automatic fail(input int cycle, input string text);
    string line;
    line = $sformatf("cycle %0d: %s", cycle, text);
    if (errors == 0) begin
      first_error = line;
    end
    if (errors < MAX_REPORTS) begin
      $display("MISMATCH %s", line);
    end
    errors++;
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int top_bit(input longint value);
    for (int i = 62; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  // plan building
  task automatic clear_plan();
    run_cycles = 0;
    reset_count = 0;
    clear_count = 0;
    event_count = 0;
    access_count = 0;
    trial_count = 0;
    tables_open = 1'b0;
    threshold = 16'h0200;
    cfd_setting = 4'h9;
    for (int c = 0; c < CYCLES; c++) begin
      rst_low[c] = 1'b0;
      clear_on[c] = 1'b0;
      enable_on[c] = '0;
      frac_bypass_on[c] = '1;
      res_bypass_on[c] = '1;
      phase_at[c] = 0;
      crossing_at[c] = 0;
      release_at[c] = -1;
      judged[c] = 1'b0;
      for (int ch = 0; ch < PART_CHANNELS; ch++) begin
        pulse_y[ch][c] = 0;
        base_free[ch][c] = 1'b0;
        shown[c][ch] = NONE;
        drop_open[c][ch] = NONE;
      end
      for (int p = 0; p < PAIRS; p++) begin
        drain_rule[c][p] = RULE_HIGH;
      end
    end
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      pedestal[ch] = 900 + 53 * ch;
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < 256; e++) begin
          plan_table[ch][t][e] = '0;
          plan_loaded[ch][t][e] = 1'b0;
          shadow[ch][t][e] = '0;
          shadow_valid[ch][t][e] = 1'b0;
        end
      end
    end
  endtask

  task automatic plan_reset(input int from, input int to);
    reset_from[reset_count] = from;
    reset_to[reset_count] = to;
    reset_count++;
    for (int c = from; c < to; c++) begin
      rst_low[c] = 1'b1;
    end
  endtask

  task automatic plan_enable(input int from, input logic [PART_CHANNELS-1:0] value);
    for (int c = from; c < CYCLES; c++) begin
      enable_on[c] = value;
    end
  endtask

  task automatic plan_enable_bit(input int from, input int channel, input bit value);
    for (int c = from; c < CYCLES; c++) begin
      enable_on[c][channel] = value;
    end
  endtask

  task automatic plan_bypass(input int from, input logic [PART_CHANNELS-1:0] frac,
                             input logic [PART_CHANNELS-1:0] res);
    for (int c = from; c < CYCLES; c++) begin
      frac_bypass_on[c] = frac;
      res_bypass_on[c] = res;
    end
  endtask

  task automatic plan_clear(input int earliest, input int adjust);
    clear_request[clear_count] = earliest;
    clear_adjust[clear_count] = adjust;
    clear_free[clear_count] = 1'b0;
    clear_count++;
  endtask

  // A free clear starts on the pins in the given cycle, whatever its
  // phase, and lasts two crossings without a phase adjustment.
  task automatic plan_free_clear(input int start);
    clear_request[clear_count] = start - 2;
    clear_adjust[clear_count] = 0;
    clear_free[clear_count] = 1'b1;
    clear_count++;
  endtask

  // pulse shapes in thousandths of the amplitude
  function automatic int shape_value(input int shape, input int k);
    int fast [10] = '{0, 400, 1000, 700, 400, 200, 80, 0, 0, 0};
    int moderate [10] = '{0, 150, 550, 1000, 800, 500, 250, 100, 0, 0};
    int slow [10] = '{0, 80, 250, 500, 800, 1000, 850, 600, 350, 150};
    int late [10] = '{0, 60, 120, 300, 700, 1000, 600, 300, 120, 0};
    if (k < 0 || k > 9) begin
      return 0;
    end
    case (shape % 4)
      0: return fast[k];
      1: return moderate[k];
      2: return slow[k];
      default: return late[k];
    endcase
  endfunction

  task automatic place(input int channel, input int start, input int shape, input int amplitude);
    for (int k = 0; k < 11; k++) begin
      pulse_y[channel][start + k] += (shape_value(shape, k) * amplitude) / 1000;
    end
  endtask

  task automatic plan_access(input bit write, input int channel, input int table_index,
                             input int entry, input logic [15:0] data, input int after,
                             input int deadline, input int longest_hold);
    int n;
    n = access_count;
    access_write[n] = write;
    access_addr[n] = {3'(channel), 1'(table_index), 8'(entry)};
    access_data[n] = write ? data : 16'h0;
    access_after[n] = after;
    access_deadline[n] = deadline;
    access_hold[n] = random_range(1, longest_hold);
    access_gap[n] = random_range(1, 6);
    access_count++;
    if (write) begin
      plan_table[channel][table_index][entry] = data;
      plan_loaded[channel][table_index][entry] = 1'b1;
    end
  endtask

  // phases as the top's lead counter makes them
  task automatic build_phases();
    int phase;
    int crossing;
    int hold;
    int release_cycle;
    int next_clear;
    bit in_reset;
    phase = 0;
    crossing = 0;
    hold = 0;
    release_cycle = -1;
    next_clear = 0;
    in_reset = 1'b1;
    for (int c = 0; c < run_cycles; c++) begin
      if (rst_low[c]) begin
        in_reset = 1'b1;
        phase = 0;
        hold = 0;
      end else if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = c;
        phase = 0;
        crossing++;
      end else if (phase == 3) begin
        phase = 0;
        crossing++;
      end else if (phase == 0 && hold > 0) begin
        hold--;
      end else begin
        phase++;
      end
      phase_at[c] = phase;
      crossing_at[c] = crossing;
      release_at[c] = release_cycle;
      judged[c] = !in_reset && release_cycle >= 0 && c >= release_cycle + JUDGE_AFTER_RESET;

      // resolve a clear to the next clk_q edge
      if (next_clear < clear_count && !in_reset && c >= clear_request[next_clear] &&
          (clear_free[next_clear] || (phase == 0 && c > 0 && phase_at[c - 1] == 3))) begin
        clear_edge[next_clear] = c;
        for (int k = 2; k < 10 + clear_adjust[next_clear]; k++) begin
          clear_on[c + k] = 1'b1;
        end
        next_clear++;
      end
      for (int n = 0; n < next_clear; n++) begin
        if (c == clear_edge[n] + 4 && !clear_free[n]) begin
          hold = clear_adjust[n];
        end
      end
    end
    if (next_clear != clear_count) begin
      fail(0, "plan: a fast-command clear could not be placed");
    end
  endtask

  // reference channel, written from the specification
  function automatic int value_y(input int channel, input int n);
    if (n < 0) begin
      return 0;
    end
    return pedestal[channel] + pulse_y[channel][n] - base[channel][n];
  endfunction

  function automatic int value_d(input int channel, input int n);
    int sum;
    sum = 0;
    for (int k = 0; k < 4; k++) begin
      sum += value_y(channel, n - k);
    end
    return sum;
  endfunction

  // Track the baseline of every sample. Arming loads the pedestal, since
  // no plan puts a pulse into the window that arming reads.
  task automatic build_baselines();
    int quiet;
    int sum;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      quiet = 0;
      base[ch][0] = pedestal[ch];
      for (int n = 0; n < run_cycles - 1; n++) begin
        if (release_at[n] < 0 || rst_low[n] || n - release_at[n] + 1 < ARMED_SAMPLE) begin
          quiet = 0;
          base[ch][n + 1] = pedestal[ch];
          continue;
        end
        quiet = value_d(ch, n) > int'(threshold) ? 0 : (quiet < 16 ? quiet + 1 : 16);
        base[ch][n + 1] = base[ch][n];
        if (quiet == 16) begin
          sum = 0;
          for (int k = n - 15; k <= n - 8; k++) begin
            sum += pedestal[ch] + (k >= 0 ? pulse_y[ch][k] : 0);
          end
          base[ch][n + 1] = sum / 8;
        end
      end
    end
  endtask

  function automatic int fraction_of(input int y);
    case (cfd_setting[3:2])
      2'd0: return y >>> 2;
      2'd1: return (y >>> 2) + (y >>> 3);
      2'd2: return y >>> 1;
      default: return (y >>> 1) + (y >>> 2);
    endcase
  endfunction

  function automatic int value_cfd(input int channel, input int n);
    int delay;
    delay = int'(cfd_setting[1:0]) + 1;
    return value_y(channel, n - delay) - fraction_of(value_y(channel, n));
  endfunction

  function automatic int clear_before(input int cycle);
    for (int n = 0; n < clear_count; n++) begin
      if (clear_edge[n] > cycle) begin
        return n;
      end
    end
    return -1;
  endfunction

  task automatic add_event(input int channel, input int trigger);
    int best;
    int best_slope;
    int a;
    int b;
    int energy;
    int f0;
    int fraction;
    int residual;
    int amplitude_bin;
    int slope_bin;
    longint corrected;
    int release_cycle;
    int n;
    int next;
    logic [15:0] entry;
    best = -1;
    best_slope = 0;
    energy = 0;
    for (int k = trigger; k <= trigger + 7; k++) begin
      if (value_cfd(channel, k - 1) <= 0 && value_cfd(channel, k) > 0 &&
          (best < 0 || value_cfd(channel, k) - value_cfd(channel, k - 1) > best_slope)) begin
        best = k;
        best_slope = value_cfd(channel, k) - value_cfd(channel, k - 1);
      end
      if (value_y(channel, k) > energy) begin
        energy = value_y(channel, k);
      end
    end
    if (energy > 131071) begin
      energy = 131071;
    end
    if (best < 0) begin
      fail(0, $sformatf("plan: channel %0d trigger %0d has no zero crossing", channel, trigger));
      return;
    end
    a = value_cfd(channel, best - 1);
    b = value_cfd(channel, best);
    f0 = (256 * (0 - a)) / (b - a);
    amplitude_bin = energy <= 1 ? 0 : (top_bit(energy) > 15 ? 15 : top_bit(energy));
    slope_bin = top_bit(b - a) > 15 ? 15 : top_bit(b - a);
    fraction = f0;
    if (!frac_bypass_on[trigger][channel]) begin
      entry = plan_table[channel][0][f0];
      if (!plan_loaded[channel][0][f0] && !tables_open) begin
        fail(0, $sformatf("plan: fraction entry %0d of channel %0d not loaded", f0, channel));
      end
      fraction = int'(entry[7:0]);
    end
    residual = 0;
    if (!res_bypass_on[trigger][channel]) begin
      entry = plan_table[channel][1][amplitude_bin * 16 + slope_bin];
      if (!plan_loaded[channel][1][amplitude_bin * 16 + slope_bin] && !tables_open) begin
        fail(0, $sformatf("plan: residual entry %0d of channel %0d not loaded",
                          amplitude_bin * 16 + slope_bin, channel));
      end
      residual = int'(signed'(entry[9:0]));
    end
    corrected = 256 * longint'(best - 1) + fraction + residual;
    if (trace) begin
      $display("event ch %0d t %0d nA %0d A %0d B %0d f0 %0d bins %0d/%0d F %0d R %0d", channel, trigger,
               best - 1, a, b, f0, amplitude_bin, slope_bin, fraction, residual);
    end
    release_cycle = int'(corrected >>> 8) + RELEASE_LATENCY;

    n = event_count;
    event_channel[n] = channel;
    event_trigger[n] = trigger;
    event_release[n] = release_cycle;
    event_time[n] = {2'(phase_at[release_cycle]), 8'(corrected & 255)};
    event_energy[n] = 17'(energy);
    event_kind[n] = KIND_EXACT;
    event_clear_start[n] = -1;
    event_f0[n] = f0;
    event_residual_entry[n] = amplitude_bin * 16 + slope_bin;

    // fast-command clears around the event
    next = clear_before(trigger);
    if (next >= 0 && clear_edge[next] + 2 <= release_cycle + 1) begin
      event_kind[n] = KIND_LOST;
      event_clear_start[n] = clear_edge[next] + 2;
    end else if (next >= 0 && clear_edge[next] + 2 <= release_cycle + 12) begin
      event_kind[n] = KIND_LOOSE;
    end
    for (int m = 0; m < clear_count; m++) begin
      if (trigger >= clear_edge[m] && trigger < clear_edge[m] + 16 + clear_adjust[m]) begin
        event_kind[n] = KIND_LOOSE;
      end
    end

    // a reset in flight loses the event
    event_reset_end[n] = -1;
    for (int r = 0; r < reset_count; r++) begin
      if (reset_from[r] <= release_cycle + 12 && reset_to[r] > trigger - 4) begin
        event_kind[n] = KIND_LOOSE;
        event_reset_end[n] = reset_to[r];
      end
    end
    event_count++;
  endtask

  task automatic build_events();
    int busy_until;
    int release_cycle;
    int position;
    build_baselines();
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      busy_until = -1;
      for (int n = 4; n < run_cycles - 12; n++) begin
        release_cycle = release_at[n];
        if (release_cycle < 0 || rst_low[n] || rst_low[n + 1]) begin
          busy_until = -1;
          continue;
        end
        position = n - release_cycle + 1;

        // samples before arming never trigger, and the first cycles are left open
        if (position <= UNARMED_SAMPLES) begin
          continue;
        end
        if (position < SETTLE_SAMPLES) begin
          if (value_d(ch, n) > int'(threshold) && enable_on[n + 1 + ENABLE_LAG][ch]) begin
            fail(0, $sformatf("plan: channel %0d pulse at sample %0d while arming", ch, n));
          end
          continue;
        end

        if (enable_on[n + 1 + ENABLE_LAG][ch] && n > busy_until &&
            value_d(ch, n) > int'(threshold) && value_d(ch, n - 1) <= int'(threshold)) begin
          busy_until = n + 7;
          add_event(ch, n);
        end
      end
    end
  endtask

  // The baseline must stay at the pedestal, so every non-zero sample has
  // to be followed within eight samples by one whose D is over the
  // threshold. That freezes the tracking until it has left the window.
  // Only the samples of the baseline trials may move it.
  task automatic check_baseline();
    bit covered;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      for (int n = 0; n < run_cycles; n++) begin
        if (pulse_y[ch][n] != 0 && !base_free[ch][n]) begin
          covered = 1'b0;
          for (int k = n; k <= n + 7; k++) begin
            if (value_d(ch, k) > int'(threshold)) begin
              covered = 1'b1;
            end
          end
          if (!covered) begin
            fail(0, $sformatf("plan: channel %0d sample %0d would move the baseline", ch, n));
          end
        end
      end
    end

    // each baseline trial straddles the threshold as planned
    for (int n = 0; n < trial_count; n++) begin
      if (value_d(trial_channel[n], trial_sample[n]) < trial_low[n] ||
          value_d(trial_channel[n], trial_sample[n]) > trial_high[n]) begin
        fail(0, $sformatf("plan: baseline trial on channel %0d at sample %0d has D %0d, not %0d to %0d",
                          trial_channel[n], trial_sample[n], value_d(trial_channel[n], trial_sample[n]),
                          trial_low[n], trial_high[n]));
      end
    end
  endtask

  // expected results and drained flags
  function automatic int rule_min(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic mark_drain(input int pair, input int from, input int to, input int rule);
    for (int c = from; c <= to; c++) begin
      if (c >= 0 && c < run_cycles) begin
        drain_rule[c][pair] = rule_min(drain_rule[c][pair], rule);
      end
    end
  endtask

  task automatic build_expectations();
    int ch;
    int pair;
    int shown_crossing;
    int end_low;
    int last_shown [PART_CHANNELS];
    for (int n = 0; n < PART_CHANNELS; n++) begin
      last_shown[n] = -1;
    end

    // of two events of a channel due in one cycle the younger is dropped
    for (int e = 0; e < event_count; e++) begin
      event_dropped[e] = 1'b0;
      drop_seen[e] = 1'b0;
      for (int f = 0; f < event_count; f++) begin
        if (event_kind[e] == KIND_EXACT && event_kind[f] == KIND_EXACT &&
            event_channel[f] == event_channel[e] && event_release[f] == event_release[e] &&
            event_trigger[f] < event_trigger[e]) begin
          event_dropped[e] = 1'b1;
        end
      end
    end

    for (int e = 0; e < event_count; e++) begin
      ch = event_channel[e];
      pair = ch / 2;
      shown_crossing = crossing_at[event_release[e]] + 1;
      case (event_kind[e])
        KIND_EXACT: begin
          if (event_dropped[e]) begin
            for (int c = event_release[e] + DROP_FROM; c <= event_release[e] + DROP_TO; c++) begin
              if (drop_open[c][ch] != NONE) begin
                fail(0, $sformatf("plan: channel %0d has two drops at cycle %0d", ch, c));
              end
              drop_open[c][ch] = e;
            end
          end else begin
            if (shown_crossing == last_shown[ch]) begin
              fail(0, $sformatf("plan: channel %0d has two events in one crossing", ch));
            end
            last_shown[ch] = shown_crossing;
            for (int c = event_release[e]; c < run_cycles && c < event_release[e] + 20; c++) begin
              if (crossing_at[c] == shown_crossing) begin
                shown[c][ch] = e;
              end
            end
          end
          end_low = event_release[e];
          mark_drain(pair, event_trigger[e], event_trigger[e] + DRAIN_FALL - 1, RULE_ANY);
          mark_drain(pair, event_trigger[e] + DRAIN_FALL, end_low, RULE_LOW);
          mark_drain(pair, end_low + 1, end_low + DRAIN_RISE, RULE_ANY);
        end
        KIND_LOST: begin
          end_low = event_clear_start[e] - 1;
          mark_drain(pair, event_trigger[e], event_trigger[e] + DRAIN_FALL - 1, RULE_ANY);
          mark_drain(pair, event_trigger[e] + DRAIN_FALL, end_low, RULE_LOW);
          mark_drain(pair, end_low + 1, end_low + CLEAR_DRAIN, RULE_ANY);
        end
        default: begin
          for (int c = event_trigger[e]; c < run_cycles && c < event_release[e] + 20; c++) begin
            shown[c][ch] = ANY;
          end
          end_low = event_release[e] + 20;
          if (event_reset_end[e] >= 0 && event_reset_end[e] - 1 < end_low) begin
            end_low = event_reset_end[e] - 1;
          end
          mark_drain(pair, event_trigger[e] - 4, end_low, RULE_ANY);
        end
      endcase
    end

    // a result shown while a clear arrives may be cut short
    for (int c = 1; c < run_cycles; c++) begin
      if (clear_on[c] && !clear_on[c - 1]) begin
        for (int k = c - 8; k < c + 12; k++) begin
          for (int n = 0; n < PART_CHANNELS; n++) begin
            if (k >= 0 && shown[k][n] >= 0) begin
              shown[k][n] = ANY;
            end
          end
        end
      end
    end
  endtask

  // table access driver
  int access_next;
  int access_state;
  int access_since;
  int access_wait;
  int access_current;
  logic [15:0] access_expect;
  int accesses_done;

  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_WAIT = 1;
  localparam int ACCESS_HOLD = 2;
  localparam int ACCESS_GAP = 3;

  function automatic bit pair_free(input int cycle, input int pair);
    for (int c = cycle - 3; c <= cycle; c++) begin
      if (c < 0 || enable_on[c][2 * pair] || enable_on[c][2 * pair + 1]) begin
        return 1'b0;
      end
    end
    return cfg_drained[pair] === 1'b1;
  endfunction

  task automatic step_access(input int cycle);
    int channel;
    int table_index;
    int entry;

    // count every acknowledge against the open request
    if (judged[cycle] && cfg_tbl_ack === 1'b1) begin
      if (access_state == ACCESS_WAIT) begin
        channel = int'(access_addr[access_current][11:9]);
        table_index = int'(access_addr[access_current][8]);
        entry = int'(access_addr[access_current][7:0]);
        checks++;
        if (access_write[access_current]) begin
          shadow[channel][table_index][entry] = access_data[access_current];
          shadow_valid[channel][table_index][entry] = 1'b1;
        end else if (cfg_tbl_rdata !== access_expect) begin
          fail(cycle, $sformatf("access %0d read %03h cfg_tbl_rdata expected %04h got %04h",
                                access_current, access_addr[access_current],
                                access_expect, cfg_tbl_rdata));
        end
        access_state = ACCESS_HOLD;
        access_wait = access_hold[access_current];
        accesses_done++;
      end else if (access_state == ACCESS_HOLD || access_state == ACCESS_GAP) begin
        fail(cycle, $sformatf("access %0d addr %03h got a second cfg_tbl_ack",
                              access_current, access_addr[access_current]));
      end else begin
        fail(cycle, "cfg_tbl_ack without a request");
      end
    end

    case (access_state)
      ACCESS_WAIT: begin
        if (cycle - access_since > ACK_TIMEOUT) begin
          fail(cycle, $sformatf("access %0d addr %03h has no cfg_tbl_ack after %0d cycles",
                                access_current, access_addr[access_current], ACK_TIMEOUT));
          access_state = ACCESS_GAP;
          access_wait = 1;
          cfg_tbl_req = 1'b0;
        end
      end
      ACCESS_HOLD: begin
        if (access_wait == 0) begin
          cfg_tbl_req = 1'b0;
          access_state = ACCESS_GAP;
          access_wait = access_gap[access_current];
        end else begin
          access_wait--;
        end
      end
      ACCESS_GAP: begin
        if (access_wait == 0) begin
          access_state = ACCESS_IDLE;
        end else begin
          access_wait--;
        end
      end
      default: begin
        if (access_next < access_count && judged[cycle] &&
            cycle >= access_after[access_next] &&
            pair_free(cycle, int'(access_addr[access_next][11:10]))) begin
          access_current = access_next;
          access_next++;
          channel = int'(access_addr[access_current][11:9]);
          table_index = int'(access_addr[access_current][8]);
          entry = int'(access_addr[access_current][7:0]);
          access_expect = shadow[channel][table_index][entry];
          if (!access_write[access_current] && !shadow_valid[channel][table_index][entry]) begin
            fail(cycle, $sformatf("plan: access %0d reads an entry never written",
                                  access_current));
          end
          cfg_tbl_req = 1'b1;
          cfg_tbl_write = access_write[access_current];
          cfg_tbl_addr = access_addr[access_current];
          cfg_tbl_wdata = access_write[access_current] ? access_data[access_current] :
                                                         16'($urandom);
          access_state = ACCESS_WAIT;
          access_since = cycle;
        end
      end
    endcase

    // accesses that traffic depends on
    for (int n = accesses_done; n < access_count; n++) begin
      if (access_deadline[n] > 0 && cycle == access_deadline[n]) begin
        fail(cycle, $sformatf("access %0d addr %03h not done by its deadline", n,
                              access_addr[n]));
      end
    end
  endtask

  // output checks
  logic [PART_CHANNELS-1:0] last_valid;
  logic [PART_CHANNELS*TIME_BITS-1:0] last_time;
  logic [PART_CHANNELS*ENERGY_BITS-1:0] last_energy;
  int results_seen;
  int drops_seen;
  int drained_low_cycles;

  task automatic check_outputs(input int cycle);
    int e;
    int rule;
    if (!judged[cycle]) begin
      return;
    end

    // results change only at the clk_h edge that ends a crossing
    if (judged[cycle - 1] && crossing_at[cycle] == crossing_at[cycle - 1] &&
        (res_valid !== last_valid || res_time !== last_time || res_energy !== last_energy)) begin
      fail(cycle, "result registers changed inside a crossing");
    end

    // results against the reference
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      e = shown[cycle][ch];
      if (e == ANY) begin
        continue;
      end
      checks++;
      if (e == NONE) begin
        if (res_valid[ch] !== 1'b0) begin
          fail(cycle, $sformatf("res_valid[%0d] expected 0 got %b (time %03h energy %05h)",
                                ch, res_valid[ch], res_time[TIME_BITS*ch +: TIME_BITS],
                                res_energy[ENERGY_BITS*ch +: ENERGY_BITS]));
        end
      end else if (res_valid[ch] !== 1'b1) begin
        fail(cycle, $sformatf("res_valid[%0d] expected 1 got %b, trigger %0d release_cycle %0d",
                              ch, res_valid[ch], event_trigger[e], event_release[e]));
      end else if (res_time[TIME_BITS*ch +: TIME_BITS] !== event_time[e] ||
                   res_energy[ENERGY_BITS*ch +: ENERGY_BITS] !== event_energy[e]) begin
        fail(cycle, $sformatf("channel %0d trigger %0d time/energy expected %03h/%05h got %03h/%05h",
                              ch, event_trigger[e], event_time[e], event_energy[e],
                              res_time[TIME_BITS*ch +: TIME_BITS],
                              res_energy[ENERGY_BITS*ch +: ENERGY_BITS]));
      end
      if (e >= 0 && crossing_at[cycle] != crossing_at[cycle - 1]) begin
        results_seen++;
      end
    end

    // one res_drop pulse for each planned drop, and none other
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      e = drop_open[cycle][ch];
      checks++;
      if (res_drop[ch] !== 1'b0) begin
        if (e == NONE || drop_seen[e] || res_drop[ch] !== 1'b1) begin
          fail(cycle, $sformatf("res_drop %08b without a planned drop on channel %0d", res_drop, ch));
        end else begin
          drop_seen[e] = 1'b1;
          drops_seen++;
        end
      end
      if (e != NONE && cycle == event_release[e] + DROP_TO && !drop_seen[e]) begin
        fail(cycle, $sformatf("channel %0d trigger %0d dropped with no res_drop pulse",
                              ch, event_trigger[e]));
      end
    end

    // Random initial values can keep a pair busy for about 20 cycles after
    // the first rst_n, so drained flags are judged from the end of its
    // arming window. A later rst_n leaves no event in flight.
    for (int p = 0; p < PAIRS; p++) begin
      rule = drain_rule[cycle][p];
      if (release_at[cycle] == reset_to[0] && cycle < release_at[cycle] + SETTLE_SAMPLES) begin
        rule = RULE_ANY;
      end
      checks++;
      if (rule == RULE_LOW && cfg_drained[p] !== 1'b0) begin
        fail(cycle, $sformatf("cfg_drained[%0d] high with an event in flight", p));
      end
      if (rule == RULE_HIGH && cfg_drained[p] !== 1'b1) begin
        fail(cycle, $sformatf("cfg_drained[%0d] low with no event in flight", p));
      end
      if (cfg_drained[p] === 1'b0) begin
        drained_low_cycles++;
      end
    end
  endtask

  // drive the pins for one cycle
  task automatic drive(input int cycle);
    int sample;
    rst_n = !rst_low[cycle];
    if (rst_low[cycle] || release_at[cycle] < 0) begin
      xing_phase = 2'd2;
    end else begin
      xing_phase = 2'(phase_at[cycle + 2]);
    end
    cfg_clear = clear_on[cycle];
    cfg_enable = enable_on[cycle];
    cfg_threshold = threshold;
    cfg_cfd = cfd_setting;
    cfg_ped_lo = '0;
    cfg_frac_bypass = frac_bypass_on[cycle];
    cfg_res_bypass = res_bypass_on[cycle];

    // sample n is on the pins during cycle n + 1
    sample = cycle - 1;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      if (sample >= 0) begin
        sample_data[SAMPLE_BITS*ch +: SAMPLE_BITS] = SAMPLE_BITS'(pedestal[ch] + pulse_y[ch][sample]);
      end else begin
        sample_data[SAMPLE_BITS*ch +: SAMPLE_BITS] = SAMPLE_BITS'(pedestal[ch]);
      end
    end
    sample_gain = '0;
  endtask

  // runs
  task automatic random_traffic(input logic [PART_CHANNELS-1:0] channels, input int from,
                                input int to, input int min_gap, input int max_gap);
    int start;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      if (!channels[ch]) begin
        continue;
      end
      start = from + random_range(0, max_gap);
      while (start < to) begin
        place(ch, start, random_range(0, 3), random_range(900, 13000));
        start += random_range(min_gap, max_gap);
      end
    end
  endtask

  task automatic plan_drained();
    run_cycles = 6600;
    plan_reset(0, 10);
    plan_enable(40, 8'hFF);

    // channels alone, then pairs hit together
    random_traffic(8'b0101_0101, 120, 1600, 24, 70);
    random_traffic(8'b1010_1010, 1700, 3000, 24, 70);
    for (int start = 3100; start < 4600; start += random_range(24, 60)) begin
      for (int p = 0; p < PAIRS; p++) begin
        place(2 * p, start + p, random_range(0, 3), random_range(900, 13000));
        place(2 * p + 1, start + p + random_range(0, 3), random_range(0, 3),
              random_range(900, 13000));
      end
    end
    plan_baseline_trials(4800, 6);
    plan_resets_in_flight(5700, 3);
  endtask

  // A step of 400 in one sample raises the baseline by 50 when it enters
  // the baseline window nine samples later, and lowers it again when it
  // leaves eight samples after that. A sample at the rise brings D just
  // under the threshold, and one at the fall just over it, so a decision
  // made with the baseline of the sample before goes the other way.
  task automatic plan_baseline_trials(input int from, input int count);
    int step;
    int sample;
    int margin;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      for (int n = 0; n < count; n++) begin
        step = from + 9 * ch + 80 * n;
        margin = random_range(0, 49);
        pulse_y[ch][step] = 400;
        base_free[ch][step] = 1'b1;
        trial_channel[trial_count] = ch;

        // rise: no trigger, fall: an event
        if (n % 2 == 0) begin
          sample = step + 9;
          pulse_y[ch][sample] = int'(threshold) + 1 + margin;
          base_free[ch][sample] = 1'b1;
          trial_low[trial_count] = int'(threshold) - 49;
          trial_high[trial_count] = int'(threshold);
        end else begin
          sample = step + 17;
          pulse_y[ch][sample] = int'(threshold) + 151 + margin;
          trial_low[trial_count] = int'(threshold) + 1;
          trial_high[trial_count] = int'(threshold) + 50;
        end
        trial_sample[trial_count] = sample;
        trial_count++;
      end
    end
  endtask

  // Assert rst_n while every channel has an event in its divider buffer.
  // An event enters the buffer about 14 samples after its trigger, so the
  // triggers are placed 15 to 17 samples ahead of the resets.
  task automatic plan_resets_in_flight(input int from, input int count);
    int start;
    for (int n = 0; n < count; n++) begin
      start = from + 300 * n;
      plan_reset(start, start + 20);
      for (int ch = 0; ch < PART_CHANNELS; ch++) begin
        place(ch, start - 16 - n, 0, 6000);
      end
    end
  endtask

  task automatic plan_enable_edges();
    int edge_cycle;
    run_cycles = 7200;
    plan_reset(0, 10);

    // enabled before reset ends, with a pulse before arming
    plan_enable(0, 8'hFF);
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      place(ch, 19, 0, 4000);
    end
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      place(ch, 120 + 9 * ch, ch % 4, 3000 + 500 * ch);
    end

    // Pulses one sample either side of each enable edge. A pulse starts a
    // sample ahead of its trigger.
    plan_enable(300, 8'h00);
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      edge_cycle = 400 + 300 * ch;

      // rise, pulse before: no trigger
      plan_enable_bit(edge_cycle, ch, 1'b1);
      place(ch, edge_cycle - ENABLE_LAG - 3, 0, 5000);
      plan_enable_bit(edge_cycle + 60, ch, 1'b0);

      // rise, pulse after: trigger
      plan_enable_bit(edge_cycle + 100, ch, 1'b1);
      place(ch, edge_cycle + 100 - ENABLE_LAG - 1, 1, 6000);

      // fall, pulse before: the event completes
      plan_enable_bit(edge_cycle + 160, ch, 1'b0);
      place(ch, edge_cycle + 160 - ENABLE_LAG - 3, 1, 7000);

      // fall, pulse after: no trigger
      plan_enable_bit(edge_cycle + 200, ch, 1'b1);
      plan_enable_bit(edge_cycle + 240, ch, 1'b0);
      place(ch, edge_cycle + 240 - ENABLE_LAG - 1, 0, 8000);
    end

    // With shared dividers the second event of a pair can find its buffer
    // full, a drop whose slot the specification leaves open.
    if (DIVIDERS == PART_CHANNELS) begin
      plan_pileups(2900);
    end
  endtask

  // Two events of a channel due in one cycle. The first has a late zero
  // crossing and a residual of +511, the second an early one and -512,
  // so the second is dropped. Three single events after each pair move
  // the next pair on by five queue entries, which reaches every entry.
  task automatic plan_pileups(input int from);
    int pileup [10] = '{1100, 0, 0, 0, 0, 0, 2000, -900, -900, 5000};
    int start;

    // load the residual entries with every pair idle
    plan_enable(from, 8'h00);
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      plan_access(1'b1, ch, 1, (10 << 4) | 10, 16'h01FF, from + 40, from + 900, 3);
      plan_access(1'b1, ch, 1, (12 << 4) | 12, 16'h0200, from + 40, from + 900, 3);
      plan_access(1'b1, ch, 1, (9 << 4) | 9, 16'h0000, from + 40, from + 900, 3);
      plan_access(1'b1, ch, 1, (9 << 4) | 8, ch % 2 == 0 ? 16'h036A : 16'h0064, from + 40, from + 900, 3);
      plan_access(1'b1, ch, 1, (9 << 4) | 7, 16'h00C8, from + 40, from + 900, 3);
    end
    plan_bypass(from + 940, '1, '0);
    plan_enable(from + 950, 8'hFF);

    // pairs and singles on every channel
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      start = from + 1020 + 7 * ch;
      for (int group = 0; group < 12; group++) begin
        for (int k = 0; k < 10; k++) begin
          pulse_y[ch][start + k] += pileup[k];
        end
        for (int single = 0; single < 3; single++) begin
          pulse_y[ch][start + 30 + 24 * single] += 5000;
        end
        start += 110;
      end
    end
    plan_trains(from + 2500);
  endtask

  // Trains of events eight samples apart whose zero crossings come six
  // samples after the trigger. Each stays in the queue for about 40
  // cycles, so the queue fills: the oldest leaves in the cycle of the
  // sixth allocation or one or two cycles later, with a residual of -150
  // on even channels and +100 on odd ones and tail shapes that give
  // fractions of 141 and 156. The last two events are due in one cycle.
  // A train has eight events, so the six trains of a shape end on three
  // different queue entries.
  task automatic plan_trains(input int from);
    int tails [2][3] = '{'{150, 320, 40}, '{130, 330, 50}};
    int start;
    int shape;
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      for (int train = 0; train < 12; train++) begin
        start = from + 5 * ch + 130 * train;
        shape = train / 6;

        // a first event, then the queued ones with their tails
        for (int n = 0; n < 6; n++) begin
          pulse_y[ch][start + 8 * n] += 600;
          pulse_y[ch][start + 8 * n + 5] += tails[shape][0];
          pulse_y[ch][start + 8 * n + 6] += tails[shape][1];
          pulse_y[ch][start + 8 * n + 7] += tails[shape][2];
        end

        // a later release, then a spike due in the same cycle
        pulse_y[ch][start + 48] += 600;
        pulse_y[ch][start + 53] += 60;
        pulse_y[ch][start + 54] += 320;
        pulse_y[ch][start + 55] += -20;
        pulse_y[ch][start + 56] += 5000;
      end
    end
  endtask

  task automatic plan_clear_run();
    int edge_cycle;
    int offset;
    run_cycles = 6000;
    plan_reset(0, 10);
    plan_enable(40, 8'hFF);

    // one clear a trial, with pulses in flight at every offset before it
    for (int trial = 0; trial < 38; trial++) begin
      plan_clear(200 + 146 * trial, trial % 4);
    end
    build_phases();
    for (int trial = 0; trial < 38; trial++) begin
      edge_cycle = clear_edge[trial];
      offset = 1 + trial;
      place(0, edge_cycle - offset - 1, trial % 4, random_range(1500, 12000));
      place(1 + trial % 7, edge_cycle - 1 - ((offset * 7) % 46) - 1, (trial + 1) % 4,
            random_range(1500, 12000));

      // after the clear, processed normally
      place(0, edge_cycle + 24 + clear_adjust[trial], (trial + 2) % 4, random_range(1500, 12000));
      place(3 + trial % 5, edge_cycle + 30 + clear_adjust[trial], trial % 4,
            random_range(1500, 12000));
    end
  endtask

  // clears at every cycle of a divider's four clk_h slots
  task automatic plan_clear_any();
    int start;
    int trial;
    run_cycles = 19600;
    plan_reset(0, 10);
    plan_enable(40, 8'hFF);
    trial = 0;
    for (int lead = 6; lead < 30; lead++) begin
      for (int shift = 0; shift < 8; shift++) begin
        start = 210 + 100 * trial + shift;
        plan_free_clear(start);
        place(0, start - 2 - lead - 1, trial % 2, random_range(1500, 12000));
        place(1 + trial % 7, start - 2 - 1 - (trial * 5) % 40, (trial + 1) % 4,
              random_range(1500, 12000));
        place(0, start + 24, (trial + 2) % 4, random_range(1500, 12000));
        place(3 + trial % 5, start + 30, trial % 4, random_range(1500, 12000));
        trial++;
      end
    end
  endtask

  task automatic plan_tables();
    int entry;
    int channel;
    int table_index;
    int load_from;
    logic [15:0] data;
    run_cycles = 9200;
    plan_reset(0, 10);
    cfd_setting = 4'b0110;

    // pairs 0 and 1 disabled: handshakes, both halves of a word
    plan_enable(40, 8'hF0);
    random_traffic(8'hF0, 120, 1500, 24, 50);
    for (int n = 0; n < 24; n++) begin
      channel = random_range(0, 3);
      table_index = random_range(0, 1);
      entry = random_range(0, 255);
      plan_access(1'b1, channel, table_index, entry, 16'($urandom), 100, 0, 24);
      plan_access(1'b1, channel ^ 1, table_index, entry, 16'($urandom), 100, 0, 24);
      if (n % 3 == 0) begin
        plan_access(1'b0, channel, table_index, entry, 'x, 100, 0, 24);
        plan_access(1'b0, channel ^ 1, table_index, entry, 'x, 100, 0, 24);
      end
    end
    for (int n = 0; n < 24; n++) begin
      plan_access(1'b0, int'(access_addr[n][11:9]), int'(access_addr[n][8]),
                  int'(access_addr[n][7:0]), 'x, 100, 0, 24);
    end

    // traffic on pairs 0 and 1 through the tables, pairs 2 and 3 disabled
    load_from = 4000;
    plan_enable(load_from, 8'h0F);
    plan_bypass(load_from, 8'hF4, 8'hF2);
    random_traffic(8'h0F, load_from + 60, 5600, 50, 100);

    // load every entry that traffic uses
    tables_open = 1'b1;
    build_phases();
    build_events();
    tables_open = 1'b0;
    for (int e = 0; e < event_count; e++) begin
      channel = event_channel[e];
      if (channel < 4 && event_trigger[e] > load_from) begin
        if (!plan_loaded[channel][0][event_f0[e]]) begin
          plan_access(1'b1, channel, 0, event_f0[e], 16'($urandom), 100, load_from, 3);
        end
        entry = event_residual_entry[e];
        if (!plan_loaded[channel][1][entry]) begin
          data = 16'($urandom);
          if (e % 5 == 0) begin
            data[9:0] = e % 2 == 0 ? 10'h1FF : 10'h200;
          end
          plan_access(1'b1, channel, 1, entry, data, 100, load_from, 3);
        end
      end
    end
    event_count = 0;

    // handshakes on pairs 2 and 3 during that traffic
    for (int n = 0; n < 12; n++) begin
      channel = random_range(4, 7);
      entry = random_range(0, 255);
      plan_access(1'b1, channel, n % 2, entry, 16'($urandom), load_from, 0, 24);
      plan_access(1'b0, channel, n % 2, entry, 'x, load_from, 0, 24);
    end
  endtask

  // rst_n in mid-run, tables kept
  task automatic plan_tables_reset();
    int count;
    plan_reset(6000, 6040);
    plan_enable(6000, 8'h00);
    plan_bypass(6000, 8'hFF, 8'hFF);
    count = access_count;
    for (int n = 0; n < count; n += 7) begin
      if (access_write[n]) begin
        plan_access(1'b0, int'(access_addr[n][11:9]), int'(access_addr[n][8]),
                    int'(access_addr[n][7:0]), 'x, 6200, 0, 24);
      end
    end
    for (int ch = 0; ch < PART_CHANNELS; ch++) begin
      plan_enable_bit(6900 + 20 * ch, ch, 1'b1);
    end
    random_traffic(8'hFF, 7100, 8900, 24, 60);
  endtask

  // verdict
  task automatic finish_run(input int cycle);
    if (accesses_done != access_count) begin
      fail(cycle, $sformatf("%0d of %0d table accesses done", accesses_done, access_count));
    end
    $display("part_tb: %0d checks, %0d results seen, %0d drops, %0d accesses, %0d cycles with a pair not drained",
             checks, results_seen, drops_seen, accesses_done, drained_low_cycles);
    if (errors == 0 && results_seen == 0) begin
      fail(cycle, "no result was seen");
    end
    if (errors > 0) begin
      $display("part_tb: %0d mismatches, first at %s", errors, first_error);
      $display("BENCH FAIL");
      $fatal(1, "part_tb: run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
  endtask

  // main
  initial begin
    int cycle;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("part_tb: clk_s period %0.3f ns", period_ns);
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    errors = 0;
    checks = 0;
    results_seen = 0;
    drops_seen = 0;
    drained_low_cycles = 0;
    accesses_done = 0;
    access_next = 0;
    access_state = ACCESS_IDLE;
    access_current = 0;
    access_wait = 0;
    access_since = 0;
    first_error = "";

    // plan the run
    clear_plan();
    case (test_name)
      "drained": plan_drained();
      "enable": plan_enable_edges();
      "clear": plan_clear_run();
      "clear_any": plan_clear_any();
      "tables": begin
        plan_tables();
        plan_tables_reset();
      end
      default: begin
        $display("part_tb: unknown test %s", test_name);
        $display("BENCH FAIL");
        $fatal(1, "part_tb: unknown test %s", test_name);
      end
    endcase
    for (int n = 0; n < CYCLES; n++) begin
      clear_on[n] = 1'b0;
    end
    build_phases();
    build_events();
    check_baseline();
    build_expectations();
    $display("part_tb: run %s, %0d cycles, %0d events, %0d clears, %0d table accesses",
             test_name, run_cycles, event_count, clear_count, access_count);
    if (errors > 0) begin
      $display("part_tb: the plan is not valid: %s", first_error);
      $display("BENCH FAIL");
      $fatal(1, "part_tb: run %s has no valid plan", test_name);
    end

    // simulate
    drive(0);
    for (cycle = 0; cycle < run_cycles - 4 && errors < MAX_REPORTS * 4; cycle++) begin
      @(posedge clk_s);
      @(negedge clk_s);
      check_outputs(cycle);
      if (trace && judged[cycle]) begin
        $display("trace %0d ph %0d drained %04b valid %08b drop %08b clear %b ack %b req %b",
                 cycle, phase_at[cycle], cfg_drained, res_valid, res_drop, clear_on[cycle],
                 cfg_tbl_ack, cfg_tbl_req);
      end
      last_valid = res_valid;
      last_time = res_time;
      last_energy = res_energy;
      drive(cycle);
      step_access(cycle);
      if (cycle % 2000 == 0) begin
        $display("part_tb: cycle %0d, %0d results seen, %0d errors", cycle, results_seen, errors);
      end
    end

    finish_run(cycle);
    $finish;
  end

  // Watch for a hung run. The period is read here too, because this block
  // may start before the main one reads the plusargs.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * CYCLES * 1.5);
    $display("part_tb: watchdog expired");
    $display("BENCH FAIL");
    $fatal(1, "part_tb: watchdog expired");
  end

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_s = ~clk_s;
    end
  end

endmodule
