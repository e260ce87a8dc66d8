// Table access handshake

module part_table_access
  import bittern_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request,
  input  logic [11:0]            addr,
  input  logic [PAIRS-1:0]       done,
  input  logic [PAIRS-1:0][15:0] pair_rdata,
  output logic [PAIRS-1:0]       go,
  output logic                   ack,
  output logic [15:0]            rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    WAIT
  } state_t;

  state_t     state;
  logic       pending;
  logic [1:0] pair;

  assign pair = addr[11:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      ack <= 1'b0;
      case (state)
        IDLE: begin
          if (request && done == '0) begin
            pending <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (done[pair]) begin
            pending <= 1'b0;
            ack <= 1'b1;
            rdata <= pair_rdata[pair];
            state <= WAIT;
          end
        end
        default: begin
          // wait for the request to fall before taking another
          if (!request && done == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_comb begin
    go = '0;
    go[pair] = pending;
  end

endmodule
