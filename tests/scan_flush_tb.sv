// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef TOP
  localparam int CHAINS = 31;
`else
  localparam int CHAINS = 6;
`endif
  localparam int LIMIT = 4096;
  localparam real PERIOD = 40.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are held low. Both clocks share the 25 MHz shift
  // clock, and the resets stay inactive.
`ifdef TOP
  bittern_top dut (
    .clk_s    (clock),
    .pclk     (clock),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .adc_data ('0),
    .fcmd     ('0),
    .psel     (1'b0),
    .penable  (1'b0),
    .pwrite   (1'b0),
    .paddr    ('0),
    .pwdata   ('0),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .scan_en  (1'b1),
    .test_mode(1'b1)
  );
`else
  bittern_part dut (
    .clk_s          (clock),
    .rst_n          (1'b1),
    .sample_data    ('0),
    .sample_gain    ('0),
    .xing_phase     ('0),
    .cfg_clear      (1'b0),
    .cfg_enable     ('0),
    .cfg_threshold  ('0),
    .cfg_cfd        ('0),
    .cfg_ped_lo     ('0),
    .cfg_frac_bypass('0),
    .cfg_res_bypass ('0),
    .cfg_tbl_req    (1'b0),
    .cfg_tbl_write  (1'b0),
    .cfg_tbl_addr   ('0),
    .cfg_tbl_wdata  ('0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );
`endif

  logic sent [CHAINS][LIMIT];
  logic seen [CHAINS][LIMIT];
  int length [CHAINS];
  logic invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int cycles;

  // mismatches of one chain at a given delay
  function automatic int mismatches(input int chain, input int delay);
    int count;
    count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[chain]))
        count++;
    return count;
  endfunction

  // first delay that matches to the end, or -1
  function automatic int measured(input int chain);
    int cycle;
    int found;
    found = -1;
    for (int delay = 0; delay <= cycles - 50 && found < 0; delay++) begin
      cycle = delay;
      while (cycle < cycles && seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert[chain]))
        cycle++;
      if (cycle == cycles)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    int longest;
    int failures;
    int value;
    int unknown;
    int ones;
    int delay;
    string name;

    longest = 0;
    failures = 0;

    // read chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_flush: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      name = $sformatf("invert%0d=%%d", chain);
      void'($value$plusargs(name, value));
      invert[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 32'h1234_5677 + 32'h9e37_79b9 * chain;
    end
    cycles = longest + 100;
    if (cycles > LIMIT) begin
      $display("scan_flush: %0d cycles exceed the limit of %0d", cycles, LIMIT);
      $finish;
    end
    $display("scan_flush: shifting %0d chains for %0d cycles", CHAINS, cycles);
    $fflush;

    // shift, driving with the clock low and sampling just before the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #1.0 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      if (cycle % 250 == 249) begin
        $display("scan_flush: %0d cycles shifted", cycle + 1);
        $fflush;
      end
    end

    // compare every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      ones = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] === 1'bx || seen[chain][cycle] === 1'bz)
          unknown++;
        else if (seen[chain][cycle] === 1'b1)
          ones++;
      end
      if (mismatches(chain, length[chain]) == 0) begin
        $display("scan_flush: chain %0d length %0d, flushed", chain, length[chain]);
        continue;
      end
      failures++;
      delay = measured(chain);
      if (unknown > 0)
        $display("scan_flush: chain %0d length %0d, X at scan_out in %0d of %0d cycles",
                 chain, length[chain], unknown, cycles - length[chain]);
      else if (ones == 0 || ones == cycles - length[chain])
        $display("scan_flush: chain %0d length %0d, scan_out constant at %0d",
                 chain, length[chain], ones != 0);
      else if (delay >= 0)
        $display("scan_flush: chain %0d length %0d, measured %0d", chain, length[chain], delay);
      else
        $display("scan_flush: chain %0d length %0d, scan_out does not follow scan_in",
                 chain, length[chain]);
    end

    if (failures == 0)
      $display("scan_flush: every chain flushed");
    else
      $display("scan_flush: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
