// Partition result capture

module top_capture
  import bittern_pkg::*;
(
  input  logic                                 clk_q,
  input  logic                                 rst_n,
  input  logic                                 clear,
  input  logic [PART_CHANNELS-1:0]             res_valid,
  input  logic [PART_CHANNELS*TIME_BITS-1:0]   res_time,
  input  logic [PART_CHANNELS*ENERGY_BITS-1:0] res_energy,
  output logic [PART_CHANNELS*TIME_BITS-1:0]   times,
  output logic [PART_CHANNELS*ENERGY_BITS-1:0] energies
);

  // A channel without an event counts as zero energy. Its time is kept
  // as it is, because a zero weight never uses it.
  for (genvar i = 0; i < PART_CHANNELS; i++) begin : g_channel
    always_ff @(posedge clk_q or negedge rst_n) begin
      if (!rst_n) begin
        times[TIME_BITS*i +: TIME_BITS] <= '0;
        energies[ENERGY_BITS*i +: ENERGY_BITS] <= '0;
      end else begin
        times[TIME_BITS*i +: TIME_BITS] <= res_time[TIME_BITS*i +: TIME_BITS];
        energies[ENERGY_BITS*i +: ENERGY_BITS] <= (clear || !res_valid[i]) ? '0 : res_energy[ENERGY_BITS*i +: ENERGY_BITS];
      end
    end
  end

endmodule
