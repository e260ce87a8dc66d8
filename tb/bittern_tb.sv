// Bittern-CFD top-level testbench

`timescale 1ns / 1ps

// The SRAM watch reaches inside the design, which the sign-off bench must
// not do, so it is built only with BENCH_SRAM_WATCH (set by tb/run_bench.sh).
`ifdef BENCH_SRAM_WATCH
package table_watch;
  int watches = 0;
  int changes = 0;
  int entry_changes = 0;
  int writes_started = 0;
  int write_sram = -1;
  realtime write_time;
  realtime write_edge;
  event write_seen;

  // entry that a trial may change
  event take;
  event compare;
  int allowed_sram = -1;
  logic [8:0] allowed_address;
  logic [31:0] allowed_mask;
  logic [31:0] allowed_new;
endpackage

// Watch the pins of one table SRAM. An address, data or mask bit that
// changes between clk_h edges while the write is enabled could reach the
// SRAM inside its setup window, so the bench fails on any such change. The
// write is judged by its value before the time step, because zero-delay
// simulation orders the write and the other inputs of one step at random.
module table_ram_watch (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [8:0]  addr,
  input logic [31:0] wdata,
  input logic [31:0] wmask,
  input logic [31:0] memory [512]
);

  string   name;
  int      sram = -1;
  realtime last_edge = -1.0;
  realtime write_changed_at = -1.0;
  logic    written = 1'b0;
  logic    written_before = 1'b0;
  logic [31:0] kept [512];

  // name the SRAM by partition and pair
  initial begin
    int part = -1;
    int pair = -1;
    name = $sformatf("%m");
    for (int i = 0; i + 9 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_part")
        part = name.getc(i + 6) - "0";
      if (name.substr(i, i + 8) == "g_lookup[")
        pair = name.getc(i + 9) - "0";
    end
    if (part >= 0 && part < 4 && pair >= 0 && pair < 4)
      sram = 4 * part + pair;
    table_watch::watches++;
  end

  always @(posedge clk)
    last_edge = $realtime;

  // keep the write's value from before the current time step
  always @(enable or write) begin
    logic previous;
    if ($realtime != write_changed_at) begin
      written_before = written;
      write_changed_at = $realtime;
    end
    previous = written;
    written = enable & write;
    if (!previous && written) begin
      table_watch::write_sram = sram;
      table_watch::write_time = $realtime;
      table_watch::write_edge = last_edge;
      table_watch::writes_started++;
      -> table_watch::write_seen;
    end
  end

  function automatic logic written_until_now();
    return ($realtime == write_changed_at) ? written_before : written;
  endfunction

  always @(addr or wdata or wmask) begin
    if ($realtime != last_edge && written_until_now()) begin
      table_watch::changes++;
      if (table_watch::changes <= 8)
        $display("MISMATCH %0.3f ns SRAM %0d: address %03h data %08h mask %08h changed while written",
                 $realtime, sram, addr, wdata, wmask);
    end
  end

  // compare every entry with the copy taken before the trial
  always @(table_watch::take) begin
    for (int a = 0; a < 512; a++)
      kept[a] = memory[a];
  end

  always @(table_watch::compare) begin
    logic [31:0] mask;
    logic [31:0] updated;
    for (int a = 0; a < 512; a++) begin
      mask = 32'd0;
      if (sram == table_watch::allowed_sram && a == int'(table_watch::allowed_address))
        mask = table_watch::allowed_mask;
      updated = (kept[a] & ~mask) | (table_watch::allowed_new & mask);
      if (memory[a] !== kept[a] && memory[a] !== updated) begin
        table_watch::entry_changes++;
        if (table_watch::entry_changes <= 8)
          $display("MISMATCH SRAM %0d address %03h changed from %08h to %08h", sram, a, kept[a],
                   memory[a]);
      end
    end
  end

endmodule

bind table_ram table_ram_watch u_watch (
  .clk   (clk),
  .enable(enable),
  .write (write),
  .addr  (addr),
  .wdata (wdata),
  .wmask (wmask),
  .memory(u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
);
`endif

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
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "table_reset") begin
      table_reset_run();
    end else if (test_name == "apb_presetn") begin
      apb_presetn_run();
    end else begin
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
          $display("bench: hold %0d passed at line %0d, cycle %0d", holds_passed, line,
                   bench_cycle);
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

  // Run table_reset: rst_n during TBL_DATA writes, one SRAM a trial. It
  // has no vector files, because the reset must fall in the clk_h cycle
  // that presents the write, which an APB access cannot place.
  localparam logic [15:0] ADDRESS_TBL_ADDR = 16'h0040;
  localparam logic [15:0] ADDRESS_TBL_DATA = 16'h0044;
`ifdef BENCH_SRAM_WATCH
  localparam int TRIALS = 16;
  localparam int TRIAL_RESET_CYCLES = 10;
  localparam logic [13:0] TRIAL_ADDRESS [TRIALS] = '{
    14'h03A5, 14'h0512, 14'h0AFF, 14'h0C00, 14'h13C3, 14'h1477, 14'h1B5A, 14'h1E01,
    14'h2280, 14'h25F0, 14'h2A3C, 14'h2D0F, 14'h3301, 14'h34FE, 14'h3BA5, 14'h3D55};
  localparam logic [15:0] TRIAL_DATA [TRIALS] = '{
    16'hFFFF, 16'h8001, 16'h5A5A, 16'hA5A5, 16'h7FFE, 16'h0F0F, 16'hF0F0, 16'h1234,
    16'hFEDC, 16'h0001, 16'h8000, 16'hC3C3, 16'h3C3C, 16'h6996, 16'h9669, 16'hBEEF};

  // Time from rst_n to the clk_h edge that would take the write. A write
  // presented in the second clk_s cycle of its clk_h cycle leaves at most
  // 6 ns, so the later offsets fall right after it in those trials.
  localparam real TRIAL_BEFORE_EDGE_NS [TRIALS] = '{
    0.05, 0.2, 0.5, 1.0, 1.5, 2.5, 2.95, 3.05, 4.0, 5.0, 5.9, 6.5, 8.0, 9.5, 11.0, 11.9};

  task automatic table_apb(input logic write, input logic [15:0] address, input logic [31:0] data,
                           input string what, output logic [31:0] read_data);
    logic error;
    bit responded;
    apb_access(write, address, data, 1'b0, read_data, error, responded);
    if (!responded || error !== 1'b0)
      report($sformatf("%s: %s %h ended with pslverr %b", what, write ? "write" : "read",
                       address, error));
  endtask

  task automatic table_reset_trial(input int trial);
    logic [13:0] address;
    logic [15:0] data;
    logic [15:0] old;
    logic [15:0] other;
    logic [31:0] read_data;
    logic error;
    bit responded;
    int sram;
    int started;
    int changes_before;
    int entries_before;
    realtime target;
    realtime edge_next;
    string what;

    address = TRIAL_ADDRESS[trial];
    edge_next = $realtime;
    data = TRIAL_DATA[trial];
    old = ~data;
    other = 16'h1357 + 16'(trial);
    sram = int'(address[13:10]);
    what = $sformatf("trial %0d", trial);

    // load the entry and the other channel's half of its word
    table_apb(1'b1, ADDRESS_TBL_ADDR, 32'(address ^ 14'h200), what, read_data);
    table_apb(1'b1, ADDRESS_TBL_DATA, 32'(other), what, read_data);
    table_apb(1'b1, ADDRESS_TBL_ADDR, 32'(address), what, read_data);
    table_apb(1'b1, ADDRESS_TBL_DATA, 32'(old), what, read_data);
    table_apb(1'b1, ADDRESS_TBL_ADDR, 32'(address), what, read_data);

    table_watch::allowed_sram = sram;
    table_watch::allowed_address = address[8:0];
    table_watch::allowed_mask = address[9] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    table_watch::allowed_new = {data, data};
    -> table_watch::take;
    started = table_watch::writes_started;
    changes_before = table_watch::changes;
    entries_before = table_watch::entry_changes;

    // write the entry and cut it with rst_n
    fork
      begin
        apb_access(1'b1, ADDRESS_TBL_DATA, 32'(data), 1'b0, read_data, error, responded);
        if (!responded || error !== 1'b1)
          report($sformatf("%s: write cut by rst_n ended with pslverr %b", what, error));
      end
      begin
        fork
          @(table_watch::write_seen);
          #(400.0 * period_ns);
        join_any
        if (table_watch::writes_started == started) begin
          report($sformatf("%s: no SRAM write seen", what));
        end else begin
          if (table_watch::write_sram != sram)
            report($sformatf("%s: SRAM %0d written, expected %0d", what, table_watch::write_sram,
                             sram));
          edge_next = table_watch::write_edge + 2.0 * period_ns;
          target = edge_next - TRIAL_BEFORE_EDGE_NS[trial];
          if (target <= $realtime)
            target = $realtime + 0.01;
          #(target - $realtime);
        end
        rst_n = 1'b0;
        $display("bench: %s TBL_ADDR %h data %h, rst_n %0.2f ns before the clk_h edge, write from %0.2f ns before",
                 what, address, data, edge_next - $realtime, edge_next - table_watch::write_time);
        repeat (TRIAL_RESET_CYCLES) @(posedge clk_s);
        @(negedge clk_s);
        rst_n = 1'b1;
      end
    join
    repeat (10) @(posedge pclk);
    if (table_watch::changes != changes_before)
      report($sformatf("%s: %0d SRAM input changes while written", what,
                       table_watch::changes - changes_before));

    // no entry but the addressed one may have changed
    -> table_watch::compare;
    @(posedge pclk);
    if (table_watch::entry_changes != entries_before)
      report($sformatf("%s: %0d SRAM entries changed besides %h", what,
                       table_watch::entry_changes - entries_before, address));

    // read both halves of the word back
    table_apb(1'b1, ADDRESS_TBL_ADDR, 32'(address), what, read_data);
    table_apb(1'b0, ADDRESS_TBL_DATA, 32'(~old), what, read_data);
    if (read_data !== 32'(old) && read_data !== 32'(data))
      report($sformatf("%s: entry %h reads %h, expected %h or %h", what, address, read_data, old,
                       data));
    table_apb(1'b1, ADDRESS_TBL_ADDR, 32'(address ^ 14'h200), what, read_data);
    table_apb(1'b0, ADDRESS_TBL_DATA, 32'(~other), what, read_data);
    if (read_data !== 32'(other))
      report($sformatf("%s: entry %h reads %h, expected %h", what, address ^ 14'h200, read_data,
                       other));
  endtask

  task automatic table_reset_run();
    $display("bench: test table_reset, %0d trials, clk_s period %0.3f ns", TRIALS, period_ns);

    // power-up as in the vector runs
    repeat (4) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (16) @(posedge clk_s);
    @(negedge clk_s);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    if (table_watch::watches != PARTS * PAIRS)
      report($sformatf("%0d SRAMs watched, expected %0d", table_watch::watches, PARTS * PAIRS));

    for (int trial = 0; trial < TRIALS; trial++)
      table_reset_trial(trial);

    $display("bench: %0d trials run, %0d mismatches", TRIALS, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
`else
  task automatic table_reset_run();
    $display("bench: table_reset needs the SRAM watch, build with +define+BENCH_SRAM_WATCH");
    $display("BENCH FAIL");
    $finish;
  endtask
`endif

  // Run apb_presetn: accesses that meet presetn, from the interface's rule
  // for an access after presetn alone (as without the reset, with no stale
  // data and no extra PSLVERR) and the requirement that no port accepts a
  // transfer while the logic behind it is in reset. It has no vector files,
  // because presetn must rise at a set time between two pclk edges.
  //
  // Case a: presetn low for 100 to 150 ns, rising 0.4 to 46 ns before a pclk
  // edge; at that edge the master starts a TBL_DATA access to an entry whose
  // pair is disabled. The access must be made once: a write changes only the
  // addressed entry, a read returns it, and TBL_ADDR steps by one.
  // Case b: a TBL_DATA write held on the bus (psel and penable high) through
  // 6 us of presetn and dropped before presetn rises. It must have no effect
  // and no response: TBL_ADDR and the entries after it unchanged.
  localparam int PRESETN_TRIALS = 12;
  localparam real PRESETN_OFFSET_NS [PRESETN_TRIALS] = '{
    0.4, 1.0, 3.0, 6.5, 10.0, 15.0, 21.0, 25.0, 30.0, 36.0, 41.0, 46.0};
  localparam int PRESETN_HELD_ENTRIES = 24;

  int presetn_responses = 0;

  always @(posedge pclk)
    if (pready === 1'b1)
      presetn_responses++;

  function automatic logic [13:0] presetn_entry(int trial);
    // channels 0 to 7 of partition 0, both tables, entries 0x010 to 0x0C7
    return {5'(trial % 8), 1'(trial / 8), 8'(8'h10 + 8'(trial * 15))};
  endfunction

  task automatic presetn_apb(input logic write, input logic [15:0] address,
                             input logic [31:0] data, input string what,
                             output logic [31:0] read_data);
    logic error;
    bit responded;
    apb_access(write, address, data, 1'b0, read_data, error, responded);
    if (!responded || error !== 1'b0)
      report($sformatf("%s: %s %h ended with pslverr %b, responded %b", what,
                       write ? "write" : "read", address, error, responded));
  endtask

  task automatic presetn_read_entry(input logic [13:0] entry, input logic [15:0] expected,
                                    input string what);
    logic [31:0] read_data;
    presetn_apb(1'b1, ADDRESS_TBL_ADDR, 32'(entry), what, read_data);
    presetn_apb(1'b0, ADDRESS_TBL_DATA, 32'h0, what, read_data);
    if (read_data[15:0] !== expected)
      report($sformatf("%s: entry %h reads %h, expected %h", what, entry, read_data[15:0],
                       expected));
  endtask

  task automatic presetn_access_trial(input int trial);
    logic [13:0] entry;
    logic [15:0] value;
    logic [15:0] next_value;
    logic [15:0] data;
    logic [31:0] read_data;
    logic error;
    bit responded;
    bit write;
    realtime edge_time;
    realtime rise;
    string what;

    entry = presetn_entry(trial);
    value = 16'h5A00 + 16'(trial);
    next_value = 16'hA500 + 16'(trial);
    data = 16'h1234 + 16'(trial << 8);
    write = (trial % 3) != 2;
    what = $sformatf("case a trial %0d (%s, presetn rises %0.1f ns before the edge)", trial,
                     write ? "write" : "read", PRESETN_OFFSET_NS[trial]);

    // load the addressed entry and the next one, and point TBL_ADDR at the first
    presetn_apb(1'b1, ADDRESS_TBL_ADDR, 32'(entry), what, read_data);
    presetn_apb(1'b1, ADDRESS_TBL_DATA, 32'(value), what, read_data);
    presetn_apb(1'b1, ADDRESS_TBL_DATA, 32'(next_value), what, read_data);
    presetn_apb(1'b1, ADDRESS_TBL_ADDR, 32'(entry), what, read_data);
    repeat (4) @(posedge pclk);

    // presetn low for 149 ns less the offset, rising that long before the third edge
    @(posedge pclk);
    edge_time = $realtime;
    #1.0;
    presetn = 1'b0;
    rise = edge_time + 150.0 - PRESETN_OFFSET_NS[trial];
    #(rise - $realtime);
    presetn = 1'b1;

    // P1: the master starts the access
    @(posedge pclk);
    apb_access(write, ADDRESS_TBL_DATA, write ? 32'(data) : 32'h0, 1'b0, read_data, error,
               responded);
    if (!responded || error !== 1'b0)
      report($sformatf("%s: TBL_DATA %s ended with pslverr %b, responded %b", what,
                       write ? "write" : "read", error, responded));
    if (!write && read_data[15:0] !== value)
      report($sformatf("%s: TBL_DATA read %h, expected entry %h's %h", what, read_data[15:0],
                       entry, value));
    repeat (2) @(posedge pclk);

    // TBL_ADDR stepped once, and only the addressed entry written
    presetn_apb(1'b0, ADDRESS_TBL_ADDR, 32'h0, what, read_data);
    if (read_data[13:0] !== entry + 14'd1)
      report($sformatf("%s: TBL_ADDR %h after the access, expected %h", what, read_data[13:0],
                       entry + 14'd1));
    presetn_read_entry(entry, write ? data : value, what);
    presetn_read_entry(entry + 14'd1, next_value, what);
  endtask

  task automatic presetn_held_trial();
    logic [13:0] entry;
    logic [31:0] read_data;
    int responses;
    string what;

    entry = 14'h0310;
    what = "case b";
    presetn_apb(1'b1, ADDRESS_TBL_ADDR, 32'(entry), what, read_data);
    for (int i = 0; i < PRESETN_HELD_ENTRIES; i++)
      presetn_apb(1'b1, ADDRESS_TBL_DATA, 32'h6100 + 32'(i), what, read_data);
    presetn_apb(1'b1, ADDRESS_TBL_ADDR, 32'(entry), what, read_data);
    repeat (4) @(posedge pclk);

    // a master outside presetn holds a write on the bus through it
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    #20.0;
    responses = presetn_responses;
    psel = 1'b1;
    penable = 1'b1;
    pwrite = 1'b1;
    paddr = ADDRESS_TBL_DATA;
    pwdata = 32'h0000_BEEF;
    #6000.0;
    psel = 1'b0;
    penable = 1'b0;
    #20.0;
    if (presetn_responses != responses)
      report($sformatf("%s: %0d responses while presetn was low", what,
                       presetn_responses - responses));
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    presetn_apb(1'b0, ADDRESS_TBL_ADDR, 32'h0, what, read_data);
    if (read_data[13:0] !== entry)
      report($sformatf("%s: TBL_ADDR %h after presetn, expected %h", what, read_data[13:0],
                       entry));
    for (int i = 0; i < PRESETN_HELD_ENTRIES; i++)
      presetn_read_entry(entry + 14'(i), 16'h6100 + 16'(i), what);
  endtask

  task automatic apb_presetn_run();
    $display("bench: test apb_presetn, %0d trials of case a and one of case b", PRESETN_TRIALS);

    // power-up as in the vector runs; every channel is disabled after rst_n
    repeat (4) @(posedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (16) @(posedge clk_s);
    @(negedge clk_s);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);

    for (int trial = 0; trial < PRESETN_TRIALS; trial++)
      presetn_access_trial(trial);
    presetn_held_trial();

    $display("bench: %0d trials run, %0d mismatches", PRESETN_TRIALS + 1, mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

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
`ifdef BENCH_SRAM_WATCH
    if (table_watch::changes != 0)
      report($sformatf("%0d SRAM input changes while written", table_watch::changes));
`endif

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
