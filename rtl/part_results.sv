// Crossing staging and result registers

module part_results
  import bittern_pkg::*;
(
  input  logic                                    clk_s,
  input  logic                                    clk_h,
  input  logic                                    rst_n,
  input  logic [PART_CHANNELS-1:0]                clear,
  input  logic [PART_CHANNELS-1:0][1:0]           phase,
  input  logic [PART_CHANNELS-1:0]                release_valid,
  input  logic [PART_CHANNELS-1:0][7:0]           release_fraction,
  input  logic [PART_CHANNELS-1:0][ENERGY_BITS-1:0] release_energy,
  output logic [PART_CHANNELS-1:0]                collision,
  output logic [PART_CHANNELS-1:0]                res_valid,
  output logic [PART_CHANNELS*TIME_BITS-1:0]      res_time,
  output logic [PART_CHANNELS*ENERGY_BITS-1:0]    res_energy
);

  logic [PART_CHANNELS-1:0]                  crossing_end;
  logic [PART_CHANNELS-1:0]                  stage_valid;
  logic [PART_CHANNELS-1:0][TIME_BITS-1:0]   stage_time;
  logic [PART_CHANNELS-1:0][ENERGY_BITS-1:0] stage_energy;
  logic [PART_CHANNELS-1:0]                  merged_valid;
  logic [PART_CHANNELS-1:0][TIME_BITS-1:0]   merged_time;
  logic [PART_CHANNELS-1:0][ENERGY_BITS-1:0] merged_energy;

  // keep the first release of each channel in the crossing
  always_comb begin
    for (int c = 0; c < PART_CHANNELS; c++) begin
      crossing_end[c] = phase[c] == 2'd3;
      collision[c] = release_valid[c] & stage_valid[c];
      merged_valid[c] = stage_valid[c] | release_valid[c];
      if (stage_valid[c]) begin
        merged_time[c] = stage_time[c];
        merged_energy[c] = stage_energy[c];
      end else if (release_valid[c]) begin
        merged_time[c] = {phase[c], release_fraction[c]};
        merged_energy[c] = release_energy[c];
      end else begin
        merged_time[c] = '0;
        merged_energy[c] = '0;
      end
    end
  end

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_time <= '0;
      stage_energy <= '0;
    end else begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        stage_valid[c] <= merged_valid[c] & ~clear[c] & ~crossing_end[c];
      end
      stage_time <= merged_time;
      stage_energy <= merged_energy;
    end
  end

  // The result registers run on clk_h but load only at the edge that ends
  // a crossing, where the staging registers empty into them.
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_time <= '0;
      res_energy <= '0;
    end else begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        if (crossing_end[c]) begin
          res_valid[c] <= merged_valid[c] & ~clear[c];
          res_time[c*TIME_BITS +: TIME_BITS] <= clear[c] ? '0 : merged_time[c];
          res_energy[c*ENERGY_BITS +: ENERGY_BITS] <= clear[c] ? '0 : merged_energy[c];
        end
      end
    end
  end

endmodule
