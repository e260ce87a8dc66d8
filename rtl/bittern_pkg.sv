// Bittern-CFD parameters

package bittern_pkg;

  // sizes
  localparam int CHANNELS = 32;
  localparam int PARTS = 4;
  localparam int PART_CHANNELS = 8;
  localparam int PAIRS = PART_CHANNELS / 2;
  localparam int SAMPLE_BITS = 14;
  localparam int VALUE_BITS = 18;
  localparam int ENERGY_BITS = 17;
  localparam int TIME_BITS = 10;
  localparam int RECORD_BITS = 28;
  localparam int FRAME_BITS = 4 * RECORD_BITS;

  // interpolation dividers a partition, 8 or 4
  // Sharing a divider makes an odd channel wait two more slots for its
  // tables, so the release latency grows by 5 clk_s cycles (48 to 53).
`ifdef BITTERN_DIVIDERS_4
  // 53 is the least latency at which the odd channel's residual reaches
  // its queue by the release cycle at every phase of the slot counter.
  localparam int DIVIDERS = 4;
  localparam int RELEASE_LATENCY = 53;
`else
  localparam int DIVIDERS = 8;
  localparam int RELEASE_LATENCY = 48;
`endif

  // fixed latencies in clk_s cycles or crossings
  localparam int ADC_LATENCY = 2;
  localparam int FRAME_LATENCY = 6;
  localparam int QUEUE_DEPTH = (RELEASE_LATENCY + 7) / 8;

  // scan chains
  localparam int PART_CHAINS = 6;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CHAINS + 1;

  // fast command codes
  localparam logic [3:0] FCMD_IDLE = 4'h0;
  localparam logic [3:0] FCMD_RESET = 4'hA;

endpackage
