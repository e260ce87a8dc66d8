// APB slave

module top_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        test_mode,

  // level handshake with the clk_s side
  output logic        request,
  output logic [13:0] hold_address,
  output logic [31:0] hold_data,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic        alive,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic {
    IDLE,
    BUSY
  } state_t;

  state_t state;
  logic   bus_rst_n;
  logic   side_rst_n;
  logic   acknowledge_sync;
  logic   alive_sync;
  logic   start;
  logic   launch;

  // synchronize both resets to pclk
  reset_sync u_reset_bus (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_sync(bus_rst_n)
  );

  reset_sync u_reset_side (
    .clk       (pclk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(side_rst_n)
  );

  // The handshake's synchronizers have no reset, because a reset of theirs
  // would have to come through a pclk synchronizer and would hold back the
  // first access after rst_n by two pclk cycles. A reset pulse that they
  // miss has still cleared the request, which ends the access below.
  sync_bit u_sync_acknowledge (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  sync_bit u_sync_alive (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    (alive),
    .q    (alive_sync)
  );

  // A new access waits until the last handshake is over, including one
  // that presetn has cut. The cycle that completes a transfer still shows
  // psel and is skipped. None starts while the bus logic is held in reset,
  // because the request register answers only to rst_n and the state
  // machine would stay in IDLE and raise it again after each handshake.
  assign start = bus_rst_n && (state == IDLE) && psel && !pready && !request && !acknowledge_sync;
  assign launch = start && alive_sync;

  // The request belongs to the clk_s side's handshake, so presetn leaves it
  // and a raised request always runs to its acknowledge. rst_n clears it
  // together with the clk_s side, which then never serves it after the
  // reset, however short the pulse, because its synchronizer asserts at once.
  always_ff @(posedge pclk or negedge side_rst_n) begin
    if (!side_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // answer the bus
  always_ff @(posedge pclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      case (state)
        IDLE: begin
          if (start && !alive_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (launch) begin
            state <= BUSY;
          end
        end

        // the request falls only with its acknowledge or with rst_n
        BUSY: begin
          if (!alive_sync || !request) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            pready <= 1'b1;
            pslverr <= response_error;
            if (!hold_write && !response_error) begin
              prdata <= response_data;
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the access through presetn
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_address <= paddr[15:2];
      hold_data <= pwdata;
      hold_write <= pwrite;
    end
  end

endmodule
