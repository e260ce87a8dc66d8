// Bad input for scripts/risk_divided.tcl: the partition's ports without its cells
module bittern_part (cfg_clear,
    cfg_tbl_ack,
    cfg_tbl_req,
    cfg_tbl_write,
    clk_s,
    rst_n,
    scan_en,
    test_mode,
    cfg_cfd,
    cfg_drained,
    cfg_enable,
    cfg_frac_bypass,
    cfg_ped_lo,
    cfg_res_bypass,
    cfg_tbl_addr,
    cfg_tbl_rdata,
    cfg_tbl_wdata,
    cfg_threshold,
    res_drop,
    res_energy,
    res_time,
    res_valid,
    sample_data,
    sample_gain,
    scan_in,
    scan_out,
    xing_phase);
 input cfg_clear;
 output cfg_tbl_ack;
 input cfg_tbl_req;
 input cfg_tbl_write;
 input clk_s;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] cfg_cfd;
 output [3:0] cfg_drained;
 input [7:0] cfg_enable;
 input [7:0] cfg_frac_bypass;
 input [13:0] cfg_ped_lo;
 input [7:0] cfg_res_bypass;
 input [11:0] cfg_tbl_addr;
 output [15:0] cfg_tbl_rdata;
 input [15:0] cfg_tbl_wdata;
 input [15:0] cfg_threshold;
 output [7:0] res_drop;
 output [135:0] res_energy;
 output [79:0] res_time;
 output [7:0] res_valid;
 input [111:0] sample_data;
 input [7:0] sample_gain;
 input [5:0] scan_in;
 output [5:0] scan_out;
 input [1:0] xing_phase;
endmodule
