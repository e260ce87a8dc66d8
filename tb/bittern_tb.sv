// Bittern-CFD top-level testbench

`timescale 1ns / 1ps

module bittern_tb;
  import bittern_pkg::*;

  localparam int MAX_LINES = 8192;
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_OPS = 4096;
  localparam int MAX_EDGES = 65536;
  localparam int MAX_REPORTS = 12;
  localparam int APB_TIMEOUT = 400;
  localparam int REPLAY_LIMIT = 400000;
  localparam int LINE_BITS = 8 + CHANNELS + CHANNELS * SAMPLE_BITS;
  localparam int FRAME_LINE_BITS = 96 + FRAME_BITS;
  localparam int OP_BITS = 216;
  localparam real SLOW_PERIOD_NS = 100.0;

  localparam logic [7:0] KIND_WRITE = 8'h01;
  localparam logic [7:0] KIND_ERROR = 8'h02;
  localparam logic [7:0] KIND_ERROR_ANY = 8'h04;
  localparam logic [7:0] KIND_ALT = 8'h08;
  localparam logic [7:0] KIND_PRESETN_ACCESS = 8'h10;
  localparam logic [7:0] KIND_PRESETN = 8'h20;
  localparam logic [7:0] KIND_SYNC = 8'h40;
  localparam logic [7:0] KIND_FIGURE = 8'h80;

  // clocks and ports
  real period_ns = 6.0;
  bit slow_clock = 1'b0;
  bit slow_line = 1'b0;
  bit slowed = 1'b0;
  logic clk_s = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [CHANNELS*SAMPLE_BITS-1:0] adc_data = '0;
  logic [3:0] fcmd = 4'h0;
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

  // vectors
  logic [LINE_BITS-1:0] lines [MAX_LINES];
  logic [FRAME_LINE_BITS-1:0] frames [MAX_FRAMES];
  logic [OP_BITS-1:0] ops [MAX_OPS];
  logic [31:0] figure_counts [CHANNELS];
  string test_name = "workload";
  string case_dir = "tests/cases";
  int line_count;
  int frame_count;
  int op_count;
  bit figures_wanted;
  bit loaded = 1'b0;

  // bench state
  int line = 0;
  int bench_cycle = 0;
  int mismatches = 0;
  int holds_passed = 0;
  int syncs_reached = 0;
  bit apb_done = 1'b0;
  bit run_done = 1'b0;
  realtime last_toggle = -1.0e9;

  // figures
  int window_edges = 0;
  int window_matched = 0;
  int latency_max = 0;
  int edge_count = 0;
  int edge_line [MAX_EDGES];
  logic [31:0] drop_seen [CHANNELS] = '{default: '0};

  function automatic logic [3:0] line_control(int n);
    return lines[n][LINE_BITS-1 -: 4];
  endfunction

  function automatic logic [3:0] line_fcmd(int n);
    return lines[n][LINE_BITS-5 -: 4];
  endfunction

  function automatic logic [CHANNELS-1:0] line_gain(int n);
    return lines[n][CHANNELS*SAMPLE_BITS +: CHANNELS];
  endfunction

  function automatic bit in_reset(int n);
    if (n == 0)
      return 1'b1;
    return !line_control(n)[0] || !line_control(n - 1)[0];
  endfunction

  task automatic report(string text);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("MISMATCH %s", text);
    if (mismatches == MAX_REPORTS + 1)
      $display("MISMATCH further mismatches not shown");
  endtask

  // load vectors
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load;
    string base;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    base = {case_dir, "/", test_name};
    if (!file_exists({base, ".cyc"}) || !file_exists({base, ".frm"}) ||
        !file_exists({base, ".apb"})) begin
      $display("bench: vectors %s.* not found", base);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({base, ".cyc"}, lines);
    $readmemh({base, ".frm"}, frames);
    $readmemh({base, ".apb"}, ops);
    figures_wanted = file_exists({base, ".fig"});
    if (figures_wanted)
      $readmemh({base, ".fig"}, figure_counts);

    // count up to the end markers
    line_count = 0;
    while (line_count < MAX_LINES && line_control(line_count) !== 4'hF)
      line_count++;
    frame_count = 0;
    while (frame_count < MAX_FRAMES && frames[frame_count][FRAME_LINE_BITS-1 -: 32] !== 32'hFFFFFFFF)
      frame_count++;
    op_count = 0;
    while (op_count < MAX_OPS && ops[op_count][OP_BITS-1 -: 32] !== 32'hFFFFFFFF)
      op_count++;
    if (line_count == 0 || line_count == MAX_LINES || frame_count == MAX_FRAMES ||
        op_count == MAX_OPS) begin
      $display("bench: vectors of %s are empty or have no end marker", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("bench: test %s, %0d cycles, %0d clk_q edges, %0d accesses, clk_s period %0.3f ns",
             test_name, line_count, frame_count, op_count, period_ns);
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      period_ns = 6.0;
    forever #((slow_clock || slow_line ? SLOW_PERIOD_NS : period_ns) / 2.0) clk_s = ~clk_s;
  end

  initial begin
    #13.7;
    forever #25 pclk = ~pclk;
  end

  // clk_s side: drive the vectors and check every cycle
  function automatic int next_line(int n);
    if (line_control(n)[2] && syncs_reached <= holds_passed)
      return n - 7;
    return n + 1;
  endfunction

  int frame_pointer = 0;
  int frame_pointer_hold = 0;
  logic last_phase = 1'b0;
  logic [FRAME_BITS-1:0] last_frame = '0;

  task automatic check_cycle(int n);
    logic [CHANNELS-1:0] gain_expected;
    logic [31:0] edge_cycle;
    logic [31:0] flags;
    logic [31:0] zero_crossing;
    logic [FRAME_BITS-1:0] frame_expected;
    bit edge_expected;
    bit toggled;
    int start;

    if (line_control(n)[1])
      frame_pointer_hold = frame_pointer;
    gain_expected = line_gain(n);
    if (adc_gain !== gain_expected)
      report($sformatf("cycle %0d line %0d adc_gain expected %h got %h",
                       bench_cycle, n, gain_expected, adc_gain));

    if (in_reset(n)) begin
      if (trig_phase !== 1'b0 || trig_frame !== '0)
        report($sformatf("cycle %0d line %0d in reset: trig_phase %b trig_frame %h, expected 0",
                         bench_cycle, n, trig_phase, trig_frame));
      last_phase = 1'b0;
      last_frame = '0;
      return;
    end

    {edge_cycle, flags, zero_crossing, frame_expected} = frames[frame_pointer];
    edge_expected = frame_pointer < frame_count && edge_cycle == n;
    toggled = trig_phase !== last_phase;
    if (toggled && !edge_expected)
      report($sformatf("cycle %0d line %0d unexpected clk_q edge", bench_cycle, n));
    if (!toggled && edge_expected)
      report($sformatf("cycle %0d line %0d missing clk_q edge", bench_cycle, n));
    if (toggled) begin
      if (edge_count < MAX_EDGES)
        edge_line[edge_count] = n;
      edge_count++;
    end
    if (edge_expected) begin
      if (trig_frame !== frame_expected)
        report($sformatf("cycle %0d line %0d trig_frame expected %h got %h",
                         bench_cycle, n, frame_expected, trig_frame));
      if (flags[0]) begin
        window_edges++;
        if (toggled && trig_frame === frame_expected) begin
          window_matched++;
          if (zero_crossing != 32'hFFFFFFFF && edge_count <= MAX_EDGES) begin
            // crossing that holds the zero-crossing sample
            start = edge_count - 1;
            while (start > 0 && edge_line[start] > zero_crossing)
              start--;
            if (edge_count - 1 - start > latency_max)
              latency_max = edge_count - 1 - start;
          end
        end
      end
      frame_pointer++;
    end else if (trig_frame !== last_frame) begin
      report($sformatf("cycle %0d line %0d trig_frame changed between clk_q edges to %h",
                       bench_cycle, n, trig_frame));
    end
    last_phase = trig_phase;
    last_frame = trig_frame;
  endtask

  // Bit 3 of the control runs the line's cycle at the slow clk_s, where an
  // access takes about ten cycles instead of about sixty. The vectors count
  // cycles, so they hold at either period.
  task automatic drive_line(int n);
    adc_data <= lines[n][CHANNELS*SAMPLE_BITS-1:0];
    rst_n <= line_control(n)[0];
    if (line_control(n)[3] != slow_line)
      $display("bench: clk_s at %0.3f ns from line %0d", line_control(n)[3] ? SLOW_PERIOD_NS :
               period_ns, n);
    slow_line <= line_control(n)[3];
  endtask

  initial begin
    int following;
    load();

    // Power-on: hold both resets high for four pclk cycles, then assert them.
    // A flop with an asynchronous reset is cleared in simulation only on a
    // falling edge of its reset, and the reset synchronizers' outputs give
    // one only once they have shifted in a one.
    repeat (4) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    loaded = 1'b1;
    drive_line(0);
    fcmd = line_fcmd(0);
    forever begin
      @(posedge clk_s);
      following = next_line(line);

      // fast commands change right after the edge, as the serializer clock would
      #0.001;
      if (following < line_count)
        fcmd <= line_fcmd(following);

      @(negedge clk_s);
      check_cycle(line);
      if (following == line + 1 && line_control(line)[2]) begin
        holds_passed++;
        $display("bench: hold %0d passed at line %0d, cycle %0d", holds_passed, line, bench_cycle);
      end
      if (following < line)
        frame_pointer = frame_pointer_hold;
      bench_cycle++;
      if (bench_cycle > line_count + REPLAY_LIMIT) begin
        report($sformatf("cycle %0d watchdog: stuck at line %0d waiting for the APB side",
                         bench_cycle, line));
        break;
      end
      if (following >= line_count)
        break;
      drive_line(following);
      line = following;
    end
    run_done = 1'b1;
  end

  // trig_phase edges at least one clk_q period apart
  always @(trig_phase) begin
    if (rst_n === 1'b1 && loaded) begin
      if ($realtime - last_toggle < 4.0 * period_ns - 0.001)
        report($sformatf("cycle %0d trig_phase edges %0.3f ns apart", bench_cycle,
                         $realtime - last_toggle));
      last_toggle = $realtime;
    end else begin
      last_toggle = -1.0e9;
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, input bit reset_during,
                            output logic [31:0] read_data, output logic error,
                            output bit responded);
    int waited;
    responded = 1'b0;
    read_data = '0;
    error = 1'b0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        responded = 1'b1;
        break;
      end
      waited++;
      if (reset_during && waited == 3) begin
        // presetn while the request is raised
        presetn <= 1'b0;
        psel <= 1'b0;
        penable <= 1'b0;
        repeat (2) @(posedge pclk);
        presetn <= 1'b1;
        return;
      end
      if (waited > APB_TIMEOUT) begin
        report($sformatf("cycle %0d APB access to %h timed out", bench_cycle, address));
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] start;
    logic [31:0] deadline;
    logic [7:0] kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] alternative;
    logic [31:0] mask;
    logic [31:0] read_data;
    logic error;
    bit responded;
    bit data_ok;

    wait (loaded);
    repeat (4) @(posedge pclk);
    presetn <= 1'b1;
    for (int i = 0; i < op_count; i++) begin
      {start, deadline, kind, address, data, expected, alternative, mask} = ops[i];
      if (kind & KIND_SYNC) begin
        if (slow_clock) begin
          slow_clock = 1'b0;
          $display("bench: clk_s back to %0.3f ns at line %0d", period_ns, line);
        end
        syncs_reached++;
        continue;
      end
      do
        @(posedge pclk);
      while (line < start && !run_done);
      if (run_done) begin
        report($sformatf("access %0d never started", i));
        break;
      end

      // Run clk_s at 100 ns from the first access cut by presetn to the end
      // of its group, with pclk unchanged. The cut access is then
      // acknowledged after the next one has begun. By the specification's
      // rule APB during presetn, that access waits for the acknowledge and
      // is served as usual, whatever the ratio of the two clocks.
      if ((kind & KIND_PRESETN_ACCESS) && !slowed) begin
        slowed = 1'b1;
        slow_clock = 1'b1;
        $display("bench: clk_s at %0.3f ns from line %0d", SLOW_PERIOD_NS, line);
        repeat (2) @(posedge pclk);
      end

      if (kind & KIND_PRESETN) begin
        presetn <= 1'b0;
        repeat (2) @(posedge pclk);
        presetn <= 1'b1;
        continue;
      end

      apb_access(kind[0], address, data, (kind & KIND_PRESETN_ACCESS) != 0, read_data, error,
                 responded);
      if (kind & KIND_PRESETN_ACCESS)
        continue;
      if (!responded) begin
        report($sformatf("access %0d to %h got no response", i, address));
        continue;
      end
      if (deadline != 32'hFFFFFFFF) begin
        $display("bench: access %0d to %h answered at line %0d, deadline %0d", i, address, line,
                 deadline);
        if (line > deadline)
          report($sformatf("cycle %0d access %0d to %h answered after line %0d",
                           bench_cycle, i, address, deadline));
      end
      if (!(kind & KIND_ERROR_ANY) && error !== ((kind & KIND_ERROR) != 0))
        report($sformatf("cycle %0d access %0d %s %h pslverr expected %b got %b", bench_cycle, i,
                         kind[0] ? "write" : "read", address, (kind & KIND_ERROR) != 0, error));
      if (kind[0] && read_data !== '0)
        report($sformatf("cycle %0d access %0d write %h prdata %h, expected 0", bench_cycle, i,
                         address, read_data));
      if (error === 1'b0) begin
        data_ok = (read_data & mask) === (expected & mask);
        if ((kind & KIND_ALT) && (read_data & mask) === (alternative & mask))
          data_ok = 1'b1;
        if (!data_ok)
          report($sformatf("cycle %0d access %0d read %h prdata expected %h got %h",
                           bench_cycle, i, address, expected & mask, read_data));
      end
      if (kind & KIND_FIGURE)
        drop_seen[(address - 16'h80) >> 2] = read_data;
    end
    apb_done = 1'b1;
  end

  // results
  function automatic string figure(real value);
    if (value == $floor(value))
      return $sformatf("%0d", int'(value));
    return $sformatf("%0.3f", value);
  endfunction

  initial begin
    int slowest;
    int times;
    wait (run_done);
    repeat (2) @(posedge pclk);
    if (!apb_done)
      report($sformatf("APB sequence not finished at the end of the vectors"));
    if (frame_pointer != frame_count)
      report($sformatf("%0d of %0d expected clk_q edges seen", frame_pointer, frame_count));
    if (test_name == "reset_apb" && !slowed)
      report("no access cut by presetn ran with the slow clk_s");

    if (figures_wanted) begin
      slowest = 32'h7FFFFFFF;
      for (int c = 0; c < CHANNELS; c++) begin
        times = int'(figure_counts[c]) - int'(drop_seen[c][7:0]);
        if (times < slowest)
          slowest = times;
      end
      if (window_edges == 0 || slowest <= 0) begin
        report("figure window is empty");
      end else begin
        $display("FIGURE clk_h_per_time %s", figure(2.0 * window_edges / slowest));
        $display("FIGURE dividers %0d", DIVIDERS);
        $display("FIGURE frames_per_clk_q %s", figure(real'(window_matched) / window_edges));
        $display("FIGURE latency_crossings %0d", latency_max);
      end
    end

    $display("bench: %0d cycles run, %0d holds, %0d mismatches", bench_cycle, holds_passed,
             mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
