// Reset X-propagation testbench

`timescale 1ns / 1ps

module reset_x_tb;
  import bittern_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam logic [15:0] CH_ENABLE = 16'h0008;
  localparam logic [15:0] ID = 16'h0000;

  logic clk_s = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data;
  logic [3:0] fcmd = FCMD_IDLE;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire [CHANNELS-1:0] adc_gain;
  wire [FRAME_BITS-1:0] trig_frame;
  wire trig_phase;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  bittern_top dut (
    .clk_s     (clk_s),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_gain  (adc_gain),
    .trig_frame(trig_frame),
    .trig_phase(trig_phase),
    .fcmd      (fcmd),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // clocks
  always #3.0 clk_s = ~clk_s;

  initial begin
    #13.7;
    forever #25 pclk = ~pclk;
  end


  // pedestal of 500 on every channel, a pulse on channel 3 every 64 cycles
  int cycle = 0;

  always @(negedge clk_s) begin
    for (int c = 0; c < CHANNELS; c++)
      adc_data[c*SAMPLE_BITS +: SAMPLE_BITS] <= 14'd500;
    if (cycle % 64 >= 40 && cycle % 64 < 44)
      adc_data[3*SAMPLE_BITS +: SAMPLE_BITS] <= 14'd500 + (14'd3000 >> (cycle % 64 - 40));
  end

  // check the control outputs every cycle after the release
  int checked = 0;
  int failures = 0;
  int frames = 0;
  logic last_phase = 1'b0;

  task automatic check(string name, logic [FRAME_BITS-1:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10)
        $display("reset_x: cycle %0d %s is %h", cycle, name, value);
    end
  endtask

  always @(negedge clk_s) begin
    cycle++;
    if (rst_n === 1'b1 && cycle > RESET_CYCLES + 1) begin
      checked++;
      check("adc_gain", adc_gain);
      check("trig_frame", trig_frame);
      check("trig_phase", trig_phase);
      check("pready", pready);
      check("pslverr", pslverr);
      check("prdata", prdata);
      check("scan_out", scan_out);
      if (trig_phase !== last_phase && trig_frame !== '0)
        frames++;
      last_phase = trig_phase;
    end
  end

  task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
`ifdef LEAVE_PWDATA_X
    // A deliberate fault: the write data is left unknown.
    pwdata <= 'x;
`endif
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 400);
    $display("reset_x: %s %h, pready %b pslverr %b prdata %h", write ? "write" : "read",
             address, pready, pslverr, prdata);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  initial begin
    $display("reset_x: rst_n and presetn low for %0d cycles, SRAMs not loaded", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_s);
    #1.0 rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    presetn <= 1'b1;
    $display("reset_x: released at %0.1f ns", $realtime);

    // read the ID, then enable channel 3
    repeat (40) @(posedge clk_s);
    apb(1'b0, ID, 0);
    apb(1'b1, CH_ENABLE, 32'h0000_0008);
    apb(1'b0, CH_ENABLE, 0);
    while (checked < CHECK_CYCLES)
      @(posedge clk_s);

    $display("reset_x: %0d cycles checked, %0d frames with clusters, %0d unknown values",
             checked, frames, failures);

    // the pulses of channel 3 must reach the frame
    if (frames == 0) begin
      $display("reset_x: no frame carried a cluster");
      failures++;
    end
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
