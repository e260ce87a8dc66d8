// Bittern-CFD top level

module bittern_top
  import bittern_pkg::*;
(
  input  logic                           clk_s,
  input  logic                           rst_n,

  // ADC row
  input  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data,
  output logic [CHANNELS-1:0]            adc_gain,

  // trigger serializers and fast commands
  output logic [FRAME_BITS-1:0]          trig_frame,
  output logic                           trig_phase,
  input  logic [3:0]                     fcmd,

  // APB
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           psel,
  input  logic                           penable,
  input  logic                           pwrite,
  input  logic [15:0]                    paddr,
  input  logic [31:0]                    pwdata,
  output logic [31:0]                    prdata,
  output logic                           pready,
  output logic                           pslverr,

  // scan
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,
  input  logic                           scan_en,
  input  logic                           test_mode
);

endmodule
