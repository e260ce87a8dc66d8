// Channel trigger, CFD and zero-crossing search

module part_search
  import bittern_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         enable,
  input  logic [1:0]                   cfd_delay,
  input  logic [1:0]                   cfd_fraction,
  input  logic [6:0]                   now,
  input  logic signed [VALUE_BITS-1:0] value,
  input  logic                         over,
  input  logic                         armed,
  output logic                         event_valid,
  output logic [19:0]                  event_numerator,
  output logic [19:0]                  event_denominator,
  output logic [ENERGY_BITS-1:0]       event_energy,
  output logic [3:0]                   event_amplitude_bin,
  output logic [6:0]                   event_stamp,
  output logic                         in_flight
);

  localparam int CFD_BITS = 20;
  localparam int REGION = 8;

  // Sample A of a pair is seven cycles older than the search cycle that
  // sees the pair, so the release cycle is now + RELEASE_LATENCY - 7.
  localparam logic [6:0] STAMP_OFFSET = 7'(RELEASE_LATENCY - 7);

  logic signed [VALUE_BITS-1:0] past_value [1:4];

  // keep the last four values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        past_value[i] <= '0;
      end
    end else begin
      past_value[1] <= value;
      for (int i = 2; i <= 4; i++) begin
        past_value[i] <= past_value[i-1];
      end
    end
  end

  // trigger on the rising edge of D over the threshold
  logic       over_prev;
  logic [2:0] busy_count;
  logic       trigger;
  logic       trigger_q;
  logic       region_start;

  assign trigger = enable & armed & over & ~over_prev & (busy_count == 3'd0) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      over_prev <= 1'b0;
      busy_count <= '0;
      trigger_q <= 1'b0;
      region_start <= 1'b0;
    end else begin
      over_prev <= over;
      if (clear) begin
        busy_count <= '0;
      end else if (trigger) begin
        busy_count <= 3'(REGION - 1);
      end else if (busy_count != 3'd0) begin
        busy_count <= busy_count - 3'd1;
      end
      trigger_q <= trigger;
      region_start <= trigger_q & ~clear;
    end
  end

  // form cfd(n) = y(n-d) - f(y(n))
  logic signed [CFD_BITS-1:0] delayed;
  logic signed [CFD_BITS-1:0] value_ext;
  logic signed [CFD_BITS-1:0] part_major;
  logic signed [CFD_BITS-1:0] part_minor;
  logic signed [CFD_BITS-1:0] cfd_next;
  logic signed [CFD_BITS-1:0] cfd_now;
  logic signed [CFD_BITS-1:0] cfd_prev;

  function automatic logic signed [CFD_BITS-1:0] widen(input logic signed [VALUE_BITS-1:0] number);
    return {{(CFD_BITS - VALUE_BITS){number[VALUE_BITS-1]}}, number};
  endfunction

  always_comb begin
    case (cfd_delay)
      2'd0:    delayed = widen(past_value[1]);
      2'd1:    delayed = widen(past_value[2]);
      2'd2:    delayed = widen(past_value[3]);
      default: delayed = widen(past_value[4]);
    endcase
  end

  assign value_ext = widen(value);
  assign part_major = cfd_fraction[1] ? (value_ext >>> 1) : (value_ext >>> 2);

  always_comb begin
    case (cfd_fraction)
      2'd1:    part_minor = value_ext >>> 3;
      2'd3:    part_minor = value_ext >>> 2;
      default: part_minor = '0;
    endcase
  end

  assign cfd_next = delayed - part_major - part_minor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfd_now <= '0;
      cfd_prev <= '0;
    end else begin
      cfd_now <= cfd_next;
      cfd_prev <= cfd_now;
    end
  end

  // mark candidate pairs and their slopes
  logic              candidate;
  logic [19:0]       slope;
  logic [19:0]       first_negated;
  logic              candidate_q;
  logic [19:0]       slope_q;
  logic [19:0]       first_negated_q;

  assign candidate = (cfd_prev <= 0) & (cfd_now > 0);
  assign slope = 20'(cfd_now - cfd_prev);
  assign first_negated = 20'(-cfd_prev);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
      slope_q <= '0;
      first_negated_q <= '0;
    end else begin
      candidate_q <= candidate;
      slope_q <= slope;
      first_negated_q <= first_negated;
    end
  end

  // search the region for the steepest pair and the peak
  logic                   active;
  logic [2:0]             count;
  logic                   found;
  logic [19:0]            best_slope;
  logic [19:0]            best_numerator;
  logic [6:0]             best_stamp;
  logic [ENERGY_BITS-1:0] peak;

  logic                   in_region;
  logic [2:0]             index;
  logic                   last;
  logic                   found_before;
  logic                   better;
  logic [ENERGY_BITS-1:0] peak_sample;
  logic [ENERGY_BITS-1:0] peak_before;
  logic [ENERGY_BITS-1:0] peak_next;
  logic [19:0]            slope_next;
  logic [19:0]            numerator_next;
  logic [6:0]             stamp_next;

  assign in_region = region_start | active;
  assign index = region_start ? 3'd0 : count;
  assign last = in_region & (index == 3'(REGION - 1));
  assign found_before = found & ~region_start;
  assign better = in_region & candidate_q & (~found_before | (slope_q > best_slope));

  assign peak_sample = past_value[2][VALUE_BITS-1] ? '0 : past_value[2][ENERGY_BITS-1:0];
  assign peak_before = region_start ? '0 : peak;
  assign peak_next = (peak_sample > peak_before) ? peak_sample : peak_before;

  // Track the top bit of the peak beside it, so that the amplitude bin is
  // a mux behind the comparison and not an encoder after it.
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

  logic [3:0] peak_bin;
  logic [3:0] peak_bin_before;
  logic [3:0] peak_bin_next;

  assign peak_bin_before = region_start ? 4'd0 : peak_bin;
  assign peak_bin_next = (peak_sample > peak_before) ? top_bit(20'(peak_sample)) : peak_bin_before;

  assign slope_next = better ? slope_q : best_slope;
  assign numerator_next = better ? first_negated_q : best_numerator;
  assign stamp_next = better ? now + STAMP_OFFSET : best_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      found <= 1'b0;
      best_slope <= '0;
      best_numerator <= '0;
      best_stamp <= '0;
      peak <= '0;
      peak_bin <= '0;
    end else begin
      active <= in_region & ~last & ~clear;
      count <= index + 3'd1;
      found <= found_before | (in_region & candidate_q);
      best_slope <= slope_next;
      best_numerator <= numerator_next;
      best_stamp <= stamp_next;
      peak <= peak_next;
      peak_bin <= peak_bin_next;
    end
  end

  // Register the event from the next state of the search, so that the
  // channel's load starts from a register. The channel applies the clear
  // to the event, after its load enable.
  logic       region_start_next;
  logic       active_next;
  logic [2:0] count_next;
  logic       found_next;
  logic       last_next;
  logic       event_next;

  assign region_start_next = trigger_q & ~clear;
  assign active_next = in_region & ~last & ~clear;
  assign count_next = index + 3'd1;
  assign found_next = found_before | (in_region & candidate_q);
  assign last_next = ~region_start_next & active_next & (count_next == 3'(REGION - 1));
  assign event_next = last_next & ((found_next & ~region_start_next) | candidate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_next;
    end
  end

  assign event_numerator = numerator_next;
  assign event_denominator = slope_next;
  assign event_energy = peak_next;
  assign event_amplitude_bin = peak_bin_next;
  assign event_stamp = stamp_next;
  assign in_flight = trigger_q | region_start | active | (busy_count != 3'd0);

endmodule
