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

  typedef enum logic [1:0] {
    DRAIN,
    IDLE,
    BUSY
  } state_t;

  state_t     state;
  logic [2:0] quiet_count;
  logic       acknowledge_sync;
  logic       alive_sync;
  logic       start;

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

  // A new access waits for the old acknowledge to fall. The cycle that
  // completes a transfer still shows psel and is skipped.
  assign start = (state == IDLE) && psel && !pready && !acknowledge_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= DRAIN;
      quiet_count <= 3'd0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;

      case (state)
        // A request cut by presetn may still be served, so wait until the
        // acknowledge has stayed low for eight cycles.
        DRAIN: begin
          if (acknowledge_sync) begin
            quiet_count <= 3'd0;
          end else if (quiet_count == 3'd7) begin
            state <= IDLE;
          end else begin
            quiet_count <= quiet_count + 3'd1;
          end
        end

        IDLE: begin
          if (start && !alive_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (start) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!alive_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= IDLE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            if (!hold_write && !response_error) begin
              prdata <= response_data;
            end
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the access through presetn
  always_ff @(posedge pclk) begin
    if (start && alive_sync) begin
      hold_address <= paddr[15:2];
      hold_data <= pwdata;
      hold_write <= pwrite;
    end
  end

endmodule
