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

endmodule
