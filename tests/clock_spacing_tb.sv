// Divided clock spacing testbench

`timescale 1ns / 1ps

module clock_spacing_monitor #(
  parameter string NAME = "clk",
  parameter real FIRST_RISE_NS = 3.0
) (
  input logic clk_s,
  input logic gated,
  input real  period_ns,
  input real  minimum_ns,
  input bit   active,
  output int  rises,
  output int  errors,
  output real closest
);

  realtime last_rise = -1.0e9;

  initial begin
    rises = 0;
    errors = 0;
    closest = 1.0e9;
  end

  always @(posedge gated) begin
    real offset;
    if (active) begin
      rises++;

      // the edge must be a clk_s rising edge
      offset = $realtime - FIRST_RISE_NS;
      offset = offset - period_ns * $floor(offset / period_ns + 0.5);
      if (clk_s !== 1'b1 || offset > 0.001 || offset < -0.001) begin
        errors++;
        if (errors <= 4)
          $display("clock_spacing: %s rises at %0.3f ns, not on a clk_s rising edge", NAME,
                   $realtime);
      end

      // and far enough from the previous one
      if ($realtime - last_rise < closest)
        closest = $realtime - last_rise;
      if ($realtime - last_rise < minimum_ns - 0.001) begin
        errors++;
        if (errors <= 4)
          $display("clock_spacing: %s rises at %0.3f ns, %0.3f ns after the previous edge",
                   NAME, $realtime, $realtime - last_rise);
      end
    end
    last_rise = $realtime;
  end

endmodule


module clock_spacing_tb;
  import bittern_pkg::*;

  localparam int GATES = DIVIDERS + PAIRS + 1;
  localparam int PROBES = PARTS * GATES + 1;
  localparam logic [15:0] PHASE_ADJUST = 16'h0028;
  localparam logic [15:0] CH_ENABLE = 16'h0008;

  real period_ns = 6.0;
  real minimum_h_ns = 12.0;
  real minimum_q_ns = 24.0;
  logic clk_s = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [3:0] fcmd = 4'h0;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  bit active = 1'b0;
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
    .scan_in   ('0),
    .scan_out  (scan_out),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  // clocks
  initial forever #(period_ns / 2.0) clk_s = ~clk_s;

  initial begin
    #13.7;
    forever #25 pclk = ~pclk;
  end

  // pedestal of 500, and a pulse every 32 cycles on one channel a partition
  int cycle = 0;

  always @(negedge clk_s) begin
    cycle++;
    for (int c = 0; c < CHANNELS; c++) begin
      adc_data[c*SAMPLE_BITS +: SAMPLE_BITS] <= 14'd500;
      if (c % PART_CHANNELS == 3 && cycle % 32 >= 8 && cycle % 32 < 12)
        adc_data[c*SAMPLE_BITS +: SAMPLE_BITS] <= 14'd500 + (14'd3000 >> (cycle % 32 - 8));
    end
  end

  // probe every clk_h gate of the partitions and the clk_q gate
  logic [GATES-1:0] clk_h [PARTS];
  logic clk_q;
  int rises_h [PARTS][GATES];
  int errors_h [PARTS][GATES];
  real closest_h [PARTS][GATES];
  int rises_q;
  int errors_q;
  real closest_q;

  for (genvar g = 0; g < GATES; g++) begin : g_probe
    assign clk_h[0][g] = dut.u_part0.g_gate[g].u_gate.u_gate.GCLK;
    assign clk_h[1][g] = dut.u_part1.g_gate[g].u_gate.u_gate.GCLK;
    assign clk_h[2][g] = dut.u_part2.g_gate[g].u_gate.u_gate.GCLK;
    assign clk_h[3][g] = dut.u_part3.g_gate[g].u_gate.u_gate.GCLK;
  end
  assign clk_q = dut.u_phase.u_gate_q.u_gate.GCLK;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar g = 0; g < GATES; g++) begin : g_gate
      clock_spacing_monitor #(.NAME($sformatf("u_part%0d clk_h gate %0d", p, g))) u_monitor (
        .clk_s     (clk_s),
        .gated     (clk_h[p][g]),
        .period_ns (period_ns),
        .minimum_ns(minimum_h_ns),
        .active    (active),
        .rises     (rises_h[p][g]),
        .errors    (errors_h[p][g]),
        .closest   (closest_h[p][g])
      );
    end
  end

  clock_spacing_monitor #(.NAME("clk_q gate")) u_monitor_q (
    .clk_s     (clk_s),
    .gated     (clk_q),
    .period_ns (period_ns),
    .minimum_ns(minimum_q_ns),
    .active    (active),
    .rises     (rises_q),
    .errors    (errors_q),
    .closest   (closest_q)
  );

  // longest clk_q period since the last clear
  realtime last_q = 0.0;
  real longest_q = 0.0;

  always @(posedge clk_q) begin
    if (last_q > 0.0 && $realtime - last_q > longest_q)
      longest_q = $realtime - last_q;
    last_q = $realtime;
  end

  // The cluster captures res_* two cycles after the partitions load them, at
  // the edge that ends phase 1, and the SDC times that path over two clk_s
  // periods. Check that the results change only at the edge that ends
  // phase 3.
  logic [CHANNELS-1:0]             last_valid;
  logic [CHANNELS*TIME_BITS-1:0]   last_time;
  logic [CHANNELS*ENERGY_BITS-1:0] last_energy;
  bit ends_phase3 = 1'b0;
  bit at_capture = 1'b0;
  int result_changes = 0;
  int result_errors = 0;

  always @(posedge clk_s) begin
    ends_phase3 <= dut.u_phase.q_enable;
    at_capture <= dut.u_phase.capture_load[0];
  end

  always @(negedge clk_s) begin
    if (active && rst_n) begin
      if (dut.res_valid !== last_valid || dut.res_time !== last_time
          || dut.res_energy !== last_energy) begin
        result_changes++;
        if (!ends_phase3) begin
          result_errors++;
          if (result_errors <= 4 && at_capture)
            $display("clock_spacing: partition results change at the capture edge at %0.3f ns",
                     $realtime - period_ns / 2.0);
          else if (result_errors <= 4)
            $display("clock_spacing: partition results change at %0.3f ns, not at the end of phase 3",
                     $realtime - period_ns / 2.0);
        end
      end
    end
    last_valid = dut.res_valid;
    last_time = dut.res_time;
    last_energy = dut.res_energy;
  end

`ifdef RESULT_AT_CAPTURE
  // A deliberate fault: partition 1 changes its results at a capture edge.
  initial begin
    #3000.0;
    @(posedge clk_s iff dut.u_phase.capture_load[0]);
    force dut.u_part1.res_time = '1;
    @(posedge clk_s);
    @(negedge clk_s);
    release dut.u_part1.res_time;
  end
`endif

`ifdef EXTRA_GATE_ENABLE
  // A deliberate fault: one extra clk_h pulse in partition 2.
  initial begin
    #2000.0;
    @(negedge clk_s);
    force dut.u_part2.gate_enable = '1;
    @(negedge clk_s);
    @(negedge clk_s);
    release dut.u_part2.gate_enable;
  end
`endif

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= 1'b1;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 400);
    if (pready !== 1'b1 || pslverr !== 1'b0)
      $display("clock_spacing: write of %h to %h failed (pready %b pslverr %b)", data, address,
               pready, pslverr);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic crossings(int count);
    repeat (count) @(posedge clk_q);
  endtask

  int failures = 0;

  initial begin
    int rises;
    void'($value$plusargs("min_h_ns=%f", minimum_h_ns));
    void'($value$plusargs("min_q_ns=%f", minimum_q_ns));
    $display("clock_spacing: %0d clk_h gates and one clk_q gate, minimum %0.1f ns and %0.1f ns",
             PROBES - 1, minimum_h_ns, minimum_q_ns);

    // power up
    active = 1'b1;
    repeat (10) @(posedge clk_s);
    #1.0 rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    repeat (40) @(posedge clk_s);
    $display("clock_spacing: out of rst_n at %0.1f ns", $realtime);

    // enable the pulsed channels
    apb_write(CH_ENABLE, 32'h0808_0808);

    // fast-command reset with each phase adjustment
    for (int adjust = 0; adjust < 4; adjust++) begin
      apb_write(PHASE_ADJUST, adjust);
      crossings(4);
      longest_q = 0.0;
      @(posedge clk_q);
      #0.001 fcmd = FCMD_RESET;
      crossings(5);
      #0.001 fcmd = FCMD_IDLE;
      crossings(8);
      $display("clock_spacing: PHASE_ADJUST %0d, longest clk_q period %0.1f ns", adjust,
               longest_q);
      if (longest_q < (4 + adjust) * period_ns - 0.001 ||
          longest_q > (4 + adjust) * period_ns + 0.001) begin
        $display("clock_spacing: expected a %0.1f ns crossing after the reset",
                 (4 + adjust) * period_ns);
        failures++;
      end
    end
    crossings(8);

    // collect the monitors
    rises = rises_h[0][0];
    for (int p = 0; p < PARTS; p++) begin
      for (int g = 0; g < GATES; g++) begin
        failures += errors_h[p][g];
        if (rises_h[p][g] != rises) begin
          $display("clock_spacing: u_part%0d clk_h gate %0d has %0d edges, u_part0 gate 0 %0d",
                   p, g, rises_h[p][g], rises);
          failures++;
        end
      end
    end
    failures += errors_q;
    failures += result_errors;
    $display("clock_spacing: partition results changed at %0d clk_s edges, %0d outside the end of phase 3",
             result_changes, result_errors);
    if (result_changes < 8) begin
      $display("clock_spacing: too few result changes seen");
      failures++;
    end
    $display("clock_spacing: %0d clk_h edges a gate (closest %0.1f ns), %0d clk_q edges (closest %0.1f ns)",
             rises, closest_h[0][0], rises_q, closest_q);
    if (rises < 100 || rises_q < 50) begin
      $display("clock_spacing: too few edges seen");
      failures++;
    end

    if (failures == 0)
      $display("CLOCK SPACING PASS");
    else
      $display("CLOCK SPACING FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
