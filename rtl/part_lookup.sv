// Table lookup for one channel pair

module part_lookup
  import bittern_pkg::*;
#(
  parameter bit HOLD_EVENT = 1'b1
)
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  output logic [2:0]                  slot,
  input  logic [1:0]                  event_valid,
  input  logic [1:0][7:0]             event_fraction,
  input  logic [1:0][7:0]             event_bins,
  input  logic [1:0]                  frac_bypass,
  input  logic [1:0]                  res_bypass,
  input  logic                        table_go,
  input  logic                        table_select,
  input  logic                        table_write,
  input  logic [8:0]                  table_addr,
  input  logic                        table_half,
  input  logic [15:0]                 table_wdata,
  output logic                        table_done,
  output logic [15:0]                 table_rdata,
  output logic [1:0]                  ready,
  output logic [1:0][7:0]             fraction,
  output logic [1:0][9:0]             residual,
  output logic [1:0]                  busy
);

  // Slots in each group of four clk_h cycles: 0 fraction of the even
  // channel, 1 its residual, 2 fraction of the odd channel, 3 its residual.
  // Bit 2 of the slot counter marks alternate groups for shared dividers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  logic [1:0] slot_index;
  logic       odd;
  logic       residual_slot;

  assign slot_index = slot[1:0];
  assign odd = slot_index[1];
  assign residual_slot = slot_index[0];

  // held event of each channel, from its fraction slot on
  logic [1:0]                  held_valid;
  logic [1:0][7:0]             held_fraction;
  logic [1:0][7:0]             held_bins;

  // choose the slot's address
  logic       event_access;
  logic       table_access;
  logic [8:0] event_addr;
  logic       table_issued;
  logic       table_reading;

  always_comb begin
    if (residual_slot) begin
      event_access = held_valid[odd];
      event_addr = {1'b1, held_bins[odd]};
    end else begin
      event_access = event_valid[odd];
      event_addr = {1'b0, event_fraction[odd]};
    end
  end

  assign table_access = table_go & ~table_issued & ~event_access;

  logic        ram_enable;
  logic        ram_write;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_wmask;
  logic [31:0] ram_rdata;

  // The address follows the table while its access is requested, which
  // only a disabled, drained pair allows. A select without a reset keeps
  // the address still when rst_n clears the slot and event registers.
  assign ram_enable = event_access | table_access;
  assign ram_write = table_access & table_write;
  assign ram_addr = table_select ? table_addr : event_addr;
  assign ram_wdata = {table_wdata, table_wdata};
  assign ram_wmask = table_half ? 32'hFFFF_0000 : 32'h0000_FFFF;

  table_ram u_ram (
    .clk   (clk),
    .enable(ram_enable),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .rdata (ram_rdata)
  );

  // Capture each read one slot after its address. The data a slot
  // returns belongs to the previous slot's access.
  logic        data_odd;
  logic [15:0] data_half;

  assign data_odd = (slot_index == 2'd3) | (slot_index == 2'd0);
  assign data_half = data_odd ? ram_rdata[31:16] : ram_rdata[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= '0;
      fraction <= '0;
      residual <= '0;
      ready <= '0;
    end else begin
      ready <= '0;

      // take the event at its fraction slot
      if (clear) begin
        held_valid <= '0;
      end
      if (!residual_slot) begin
        held_valid[odd] <= event_valid[odd] & ~clear;
      end

      // land the fraction read
      if (slot_index == 2'd1) begin
        fraction[0] <= frac_bypass[0] ? held_fraction[0] : data_half[7:0];
      end
      if (slot_index == 2'd3) begin
        fraction[1] <= frac_bypass[1] ? held_fraction[1] : data_half[7:0];
      end

      // land the residual read and hand the event on
      if (slot_index == 2'd2) begin
        residual[0] <= res_bypass[0] ? '0 : data_half[9:0];
        ready[0] <= held_valid[0] & ~clear;
      end
      if (slot_index == 2'd0) begin
        residual[1] <= res_bypass[1] ? '0 : data_half[9:0];
        ready[1] <= held_valid[1] & ~clear;
      end
    end
  end

  // A divider that serves one channel keeps its result until the residual
  // read, so only a shared divider needs a copy here.
  if (HOLD_EVENT) begin : g_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_fraction <= '0;
        held_bins <= '0;
      end else if (!residual_slot) begin
        held_fraction[odd] <= event_fraction[odd];
        held_bins[odd] <= event_bins[odd];
      end
    end
  end else begin : g_direct
    assign held_fraction = event_fraction;
    assign held_bins = event_bins;
  end

  // serve a table access in a free slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_issued <= 1'b0;
      table_reading <= 1'b0;
      table_done <= 1'b0;
      table_rdata <= '0;
    end else if (!table_go) begin
      table_issued <= 1'b0;
      table_reading <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (table_access) begin
        table_issued <= 1'b1;
        table_reading <= ~table_write;
        table_done <= table_write;
      end
      if (table_reading) begin
        table_reading <= 1'b0;
        table_rdata <= table_half ? ram_rdata[31:16] : ram_rdata[15:0];
        table_done <= 1'b1;
      end
    end
  end

  assign busy = held_valid | ready;

endmodule
