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

  logic clk_q;

  // synchronize the reset
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk       (clk_s),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(rst_sync_n)
  );

  // generate phase and clk_q
  logic                fast_reset;
  logic [PARTS+2:0]    clear;
  logic                adjust_load;
  logic [1:0]          phase_adjust;
  logic [PARTS*2-1:0]  xing_phase;
  logic [PARTS*10:0]   capture_load;

  // one capture load for each lane of the four captures, and one for the slot feed
  top_phase #(
    .LOAD_COPIES(PARTS * 10 + 1)
  ) u_phase (
    .clk_s         (clk_s),
    .rst_n         (rst_sync_n),
    .test_mode     (test_mode),
    .fast_reset    (fast_reset),
    .phase_adjust  (phase_adjust),
    .adjust_load   (adjust_load),
    .xing_phase    (xing_phase),
    .capture_load  (capture_load),
    .clk_q         (clk_q)
  );

  // one clear for the configuration and one each for the cluster units, ranking and frame
  top_fcmd #(
    .COPIES(PARTS + 3)
  ) u_fcmd (
    .clk_q     (clk_q),
    .rst_n     (rst_sync_n),
    .fcmd      (fcmd),
    .fast_reset(fast_reset),
    .clear     (clear),
    .trig_phase(trig_phase)
  );

  // ADC interface
  logic                            gain_enable;
  logic [SAMPLE_BITS-1:0]          gain_hi;
  logic [SAMPLE_BITS-1:0]          gain_lo;
  logic [7:0]                      gain_hold;
  logic [CHANNELS*SAMPLE_BITS-1:0] sample_data;
  logic [CHANNELS-1:0]             sample_gain;

  top_adc_if u_adc_if (
    .clk_s      (clk_s),
    .rst_n      (rst_sync_n),
    .adc_data   (adc_data),
    .adc_gain   (adc_gain),
    .gain_enable(gain_enable),
    .gain_hi    (gain_hi),
    .gain_lo    (gain_lo),
    .gain_hold  (gain_hold),
    .sample_data(sample_data),
    .sample_gain(sample_gain)
  );

  // APB slave and its crossing
  logic        request;
  logic [13:0] hold_address;
  logic [31:0] hold_data;
  logic        hold_write;
  logic        acknowledge;
  logic        alive;
  logic [31:0] response_data;
  logic        response_error;

  top_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .rst_n         (rst_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (test_mode),
    .request       (request),
    .hold_address  (hold_address),
    .hold_data     (hold_data),
    .hold_write    (hold_write),
    .acknowledge   (acknowledge),
    .alive         (alive),
    .response_data (response_data),
    .response_error(response_error)
  );

  // hold the configuration
  logic [PARTS*ENERGY_BITS-1:0]    seed_thr;
  logic [PARTS*TIME_BITS-1:0]      window_lo;
  logic [PARTS*TIME_BITS-1:0]      window_hi;
  logic [PARTS-1:0]                cfg_clear;
  logic [CHANNELS-1:0]             cfg_enable;
  logic [PARTS*16-1:0]             cfg_threshold;
  logic [PARTS*4-1:0]              cfg_cfd;
  logic [PARTS*SAMPLE_BITS-1:0]    cfg_ped_lo;
  logic [CHANNELS-1:0]             cfg_frac_bypass;
  logic [CHANNELS-1:0]             cfg_res_bypass;
  logic [PARTS-1:0]                cfg_tbl_req;
  logic [PARTS-1:0]                cfg_tbl_write;
  logic [PARTS*12-1:0]             cfg_tbl_addr;
  logic [PARTS*16-1:0]             cfg_tbl_wdata;
  logic [PARTS-1:0]                cfg_tbl_ack;
  logic [PARTS*16-1:0]             cfg_tbl_rdata;
  logic [PARTS*PAIRS-1:0]          cfg_drained;
  logic [CHANNELS-1:0]             res_drop;

  top_config u_config (
    .clk_s          (clk_s),
    .rst_n          (rst_sync_n),
    .request        (request),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .hold_write     (hold_write),
    .acknowledge    (acknowledge),
    .alive          (alive),
    .response_data  (response_data),
    .response_error (response_error),
    .gain_enable    (gain_enable),
    .gain_hi        (gain_hi),
    .gain_lo        (gain_lo),
    .gain_hold      (gain_hold),
    .seed_thr       (seed_thr),
    .window_lo      (window_lo),
    .window_hi      (window_hi),
    .phase_adjust   (phase_adjust),
    .adjust_load    (adjust_load),
    .clear          (clear[PARTS+2]),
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
    .res_drop       (res_drop)
  );

  // instantiate partitions
  logic [CHANNELS-1:0]             res_valid;
  logic [CHANNELS*TIME_BITS-1:0]   res_time;
  logic [CHANNELS*ENERGY_BITS-1:0] res_energy;

  bittern_part u_part0 (
    .clk_s          (clk_s),
    .rst_n          (rst_sync_n),
    .sample_data    (sample_data[111:0]),
    .sample_gain    (sample_gain[7:0]),
    .xing_phase     (xing_phase[1:0]),
    .cfg_clear      (cfg_clear[0]),
    .cfg_enable     (cfg_enable[7:0]),
    .cfg_threshold  (cfg_threshold[15:0]),
    .cfg_cfd        (cfg_cfd[3:0]),
    .cfg_ped_lo     (cfg_ped_lo[13:0]),
    .cfg_frac_bypass(cfg_frac_bypass[7:0]),
    .cfg_res_bypass (cfg_res_bypass[7:0]),
    .cfg_tbl_req    (cfg_tbl_req[0]),
    .cfg_tbl_write  (cfg_tbl_write[0]),
    .cfg_tbl_addr   (cfg_tbl_addr[11:0]),
    .cfg_tbl_wdata  (cfg_tbl_wdata[15:0]),
    .cfg_tbl_ack    (cfg_tbl_ack[0]),
    .cfg_tbl_rdata  (cfg_tbl_rdata[15:0]),
    .cfg_drained    (cfg_drained[3:0]),
    .res_valid      (res_valid[7:0]),
    .res_time       (res_time[79:0]),
    .res_energy     (res_energy[135:0]),
    .res_drop       (res_drop[7:0]),
    .scan_in        (scan_in[5:0]),
    .scan_out       (scan_out[5:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bittern_part u_part1 (
    .clk_s          (clk_s),
    .rst_n          (rst_sync_n),
    .sample_data    (sample_data[223:112]),
    .sample_gain    (sample_gain[15:8]),
    .xing_phase     (xing_phase[3:2]),
    .cfg_clear      (cfg_clear[1]),
    .cfg_enable     (cfg_enable[15:8]),
    .cfg_threshold  (cfg_threshold[31:16]),
    .cfg_cfd        (cfg_cfd[7:4]),
    .cfg_ped_lo     (cfg_ped_lo[27:14]),
    .cfg_frac_bypass(cfg_frac_bypass[15:8]),
    .cfg_res_bypass (cfg_res_bypass[15:8]),
    .cfg_tbl_req    (cfg_tbl_req[1]),
    .cfg_tbl_write  (cfg_tbl_write[1]),
    .cfg_tbl_addr   (cfg_tbl_addr[23:12]),
    .cfg_tbl_wdata  (cfg_tbl_wdata[31:16]),
    .cfg_tbl_ack    (cfg_tbl_ack[1]),
    .cfg_tbl_rdata  (cfg_tbl_rdata[31:16]),
    .cfg_drained    (cfg_drained[7:4]),
    .res_valid      (res_valid[15:8]),
    .res_time       (res_time[159:80]),
    .res_energy     (res_energy[271:136]),
    .res_drop       (res_drop[15:8]),
    .scan_in        (scan_in[11:6]),
    .scan_out       (scan_out[11:6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bittern_part u_part2 (
    .clk_s          (clk_s),
    .rst_n          (rst_sync_n),
    .sample_data    (sample_data[335:224]),
    .sample_gain    (sample_gain[23:16]),
    .xing_phase     (xing_phase[5:4]),
    .cfg_clear      (cfg_clear[2]),
    .cfg_enable     (cfg_enable[23:16]),
    .cfg_threshold  (cfg_threshold[47:32]),
    .cfg_cfd        (cfg_cfd[11:8]),
    .cfg_ped_lo     (cfg_ped_lo[41:28]),
    .cfg_frac_bypass(cfg_frac_bypass[23:16]),
    .cfg_res_bypass (cfg_res_bypass[23:16]),
    .cfg_tbl_req    (cfg_tbl_req[2]),
    .cfg_tbl_write  (cfg_tbl_write[2]),
    .cfg_tbl_addr   (cfg_tbl_addr[35:24]),
    .cfg_tbl_wdata  (cfg_tbl_wdata[47:32]),
    .cfg_tbl_ack    (cfg_tbl_ack[2]),
    .cfg_tbl_rdata  (cfg_tbl_rdata[47:32]),
    .cfg_drained    (cfg_drained[11:8]),
    .res_valid      (res_valid[23:16]),
    .res_time       (res_time[239:160]),
    .res_energy     (res_energy[407:272]),
    .res_drop       (res_drop[23:16]),
    .scan_in        (scan_in[17:12]),
    .scan_out       (scan_out[17:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  bittern_part u_part3 (
    .clk_s          (clk_s),
    .rst_n          (rst_sync_n),
    .sample_data    (sample_data[447:336]),
    .sample_gain    (sample_gain[31:24]),
    .xing_phase     (xing_phase[7:6]),
    .cfg_clear      (cfg_clear[3]),
    .cfg_enable     (cfg_enable[31:24]),
    .cfg_threshold  (cfg_threshold[63:48]),
    .cfg_cfd        (cfg_cfd[15:12]),
    .cfg_ped_lo     (cfg_ped_lo[55:42]),
    .cfg_frac_bypass(cfg_frac_bypass[31:24]),
    .cfg_res_bypass (cfg_res_bypass[31:24]),
    .cfg_tbl_req    (cfg_tbl_req[3]),
    .cfg_tbl_write  (cfg_tbl_write[3]),
    .cfg_tbl_addr   (cfg_tbl_addr[47:36]),
    .cfg_tbl_wdata  (cfg_tbl_wdata[63:48]),
    .cfg_tbl_ack    (cfg_tbl_ack[3]),
    .cfg_tbl_rdata  (cfg_tbl_rdata[63:48]),
    .cfg_drained    (cfg_drained[15:12]),
    .res_valid      (res_valid[31:24]),
    .res_time       (res_time[319:240]),
    .res_energy     (res_energy[543:408]),
    .res_drop       (res_drop[31:24]),
    .scan_in        (scan_in[23:18]),
    .scan_out       (scan_out[23:18]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // build the frame
  top_cluster u_cluster (
    .clk_s         (clk_s),
    .clk_q         (clk_q),
    .rst_n         (rst_sync_n),
    .clear         (clear[PARTS+1:0]),
    .capture_load  (capture_load),
    .res_valid     (res_valid),
    .res_energy    (res_energy),
    .res_time      (res_time),
    .seed_thr      (seed_thr),
    .window_lo     (window_lo),
    .window_hi     (window_hi),
    .trig_frame    (trig_frame)
  );

  // Tie off the top chains. Scan insertion stitches chains 24 to 28 and
  // takes over these outputs.
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

endmodule
