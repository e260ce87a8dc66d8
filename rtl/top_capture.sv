// Partition result capture

module top_capture
  import bittern_pkg::*;
(
  input  logic                      clk_s,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic [9:0]                load,
  input  logic [9:0]                res_valid,
  input  logic [10*TIME_BITS-1:0]   res_time,
  input  logic [10*ENERGY_BITS-1:0] res_energy,
  output logic [4*TIME_BITS-1:0]    times,
  output logic [4*ENERGY_BITS-1:0]  energies
);

  // The load falls on the clk_s edge that ends phase 1, two cycles after
  // the partitions load their results, and every later cycle moves the
  // lanes down by two channels. Slot k is then in lanes 0 to 3 for the
  // k-th cycle after the load. The res_* paths into these lanes have a
  // two-cycle multicycle exception in the SDC.

  logic [TIME_BITS-1:0]   time_lane [10];
  logic [ENERGY_BITS-1:0] energy_lane [10];

  for (genvar i = 0; i < 10; i++) begin : g_lane
    logic [TIME_BITS-1:0]   next_time;
    logic [ENERGY_BITS-1:0] next_energy;
    logic                   clear_held;

    // Hold the clear for the load, one copy a lane like the load itself.
    // The clear changes only at clk_q edges, and the load comes two cycles
    // after one, so the copy from the cycle before has the same value. The
    // copies are kept, because synthesis merges registers that load the
    // same value.
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        clear_held <= 1'b0;
      end else begin
        clear_held <= clear;
      end
    end

    if (i < 8) begin : g_shift
      assign next_time = time_lane[i+2];
      assign next_energy = energy_lane[i+2];
    end else begin : g_top
      assign next_time = '0;
      assign next_energy = '0;
    end

    // A channel without an event counts as zero energy. Its time is kept
    // as it is, because a zero weight never uses it.
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        time_lane[i] <= '0;
        energy_lane[i] <= '0;
      end else if (load[i]) begin
        time_lane[i] <= res_time[TIME_BITS*i +: TIME_BITS];
        energy_lane[i] <= (clear_held || !res_valid[i]) ? '0 : res_energy[ENERGY_BITS*i +: ENERGY_BITS];
      end else begin
        time_lane[i] <= next_time;
        energy_lane[i] <= next_energy;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign times[TIME_BITS*i +: TIME_BITS] = time_lane[i];
    assign energies[ENERGY_BITS*i +: ENERGY_BITS] = energy_lane[i];
  end

endmodule
