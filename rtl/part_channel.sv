// Channel front end

module part_channel
  import bittern_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic                   gain,
  input  logic                   arm_load,
  input  logic                   armed,
  input  logic                   enable,
  input  logic [15:0]            threshold,
  input  logic [3:0]             cfd,
  input  logic [SAMPLE_BITS-1:0] ped_lo,
  input  logic [6:0]             now,
  input  logic                   take,
  input  logic                   queue_full,
  output logic                   buffer_valid,
  output logic [19:0]            buffer_numerator,
  output logic [19:0]            buffer_denominator,
  output logic [3:0]             buffer_amplitude_bin,
  output logic                   allocate,
  output logic [6:0]             allocate_stamp,
  output logic [ENERGY_BITS-1:0] allocate_energy,
  output logic                   drop,
  output logic                   in_flight
);

  logic signed [VALUE_BITS-1:0] value;
  logic                         over;
  logic                         value_armed;
  logic                         event_valid;
  logic [19:0]                  event_numerator;
  logic [19:0]                  event_denominator;
  logic [ENERGY_BITS-1:0]       event_energy;
  logic [3:0]                   event_amplitude_bin;
  logic [6:0]                   event_stamp;
  logic                         search_busy;

  part_baseline u_baseline (
    .clk        (clk),
    .rst_n      (rst_n),
    .sample     (sample),
    .gain       (gain),
    .arm_load   (arm_load),
    .armed      (armed),
    .threshold  (threshold),
    .ped_lo     (ped_lo),
    .value      (value),
    .over       (over),
    .value_armed(value_armed)
  );

  part_search u_search (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .enable           (enable),
    .cfd_delay        (cfd[1:0]),
    .cfd_fraction     (cfd[3:2]),
    .now              (now),
    .value            (value),
    .over             (over),
    .armed            (value_armed),
    .event_valid      (event_valid),
    .event_numerator  (event_numerator),
    .event_denominator(event_denominator),
    .event_energy     (event_energy),
    .event_amplitude_bin(event_amplitude_bin),
    .event_stamp      (event_stamp),
    .in_flight        (search_busy)
  );

  // One-entry buffer ahead of the divider. A new event may enter in the
  // same cycle as the divider takes the old one. Its energy and release
  // cycle go straight to the alignment queue. The load enable leaves out
  // the clear to keep it off its wide fanout. A cleared buffer stays
  // invalid and the queue drops the allocation, so the data is not used.
  logic load;

  assign load = event_valid & (~buffer_valid | take) & ~queue_full;
  assign drop = event_valid & ~clear & ~load;
  assign allocate = load;
  assign allocate_stamp = event_stamp;
  assign allocate_energy = event_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_numerator <= '0;
      buffer_denominator <= '0;
      buffer_amplitude_bin <= '0;
    end else begin
      buffer_valid <= ~clear & (load | (buffer_valid & ~take));
      if (load) begin
        buffer_numerator <= event_numerator;
        buffer_denominator <= event_denominator;
        buffer_amplitude_bin <= event_amplitude_bin;
      end
    end
  end

  assign in_flight = search_busy | buffer_valid;

endmodule
