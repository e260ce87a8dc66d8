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
  logic   acknowledge_sync;
  logic   alive_sync;
  logic   start;
  logic   launch;

  // Both synchronizers are cleared by rst_n rather than presetn, so they
  // show the clk_s side as it is right after presetn. Their input is low
  // whenever rst_n releases them.
  sync_bit u_sync_acknowledge (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  sync_bit u_sync_alive (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (alive),
    .q    (alive_sync)
  );

  // A new access waits until the last handshake is over, including one
  // that presetn has cut. The cycle that completes a transfer still shows
  // psel and is skipped.
  assign start = (state == IDLE) && psel && !pready && !request && !acknowledge_sync;
  assign launch = start && alive_sync;

  // The request belongs to the clk_s side's handshake, so presetn leaves it
  // and a raised request always runs to its acknowledge. rst_n clears it
  // together with the clk_s side, which then never serves it after the
  // reset, however short the pulse.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end
  end

  // answer the bus
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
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

        BUSY: begin
          if (!alive_sync) begin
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
