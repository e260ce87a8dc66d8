// Configuration registers and table access

module top_config
  import bittern_pkg::*;
(
  input  logic                            clk_s,
  input  logic                            rst_n,

  // access from the APB slave
  input  logic                            request,
  input  logic [13:0]                     hold_address,
  input  logic [31:0]                     hold_data,
  input  logic                            hold_write,
  output logic                            acknowledge,
  output logic                            alive,
  output logic [31:0]                     response_data,
  output logic                            response_error,

  // top settings
  output logic                            gain_enable,
  output logic [SAMPLE_BITS-1:0]          gain_hi,
  output logic [SAMPLE_BITS-1:0]          gain_lo,
  output logic [7:0]                      gain_hold,
  output logic [PARTS*ENERGY_BITS-1:0]    seed_thr,
  output logic [PARTS*TIME_BITS-1:0]      window_lo,
  output logic [PARTS*TIME_BITS-1:0]      window_hi,
  output logic [1:0]                      phase_adjust,
  input  logic                            adjust_load,
  input  logic                            clear,

  // partition configuration bus
  output logic [PARTS-1:0]                cfg_clear,
  output logic [CHANNELS-1:0]             cfg_enable,
  output logic [PARTS*16-1:0]             cfg_threshold,
  output logic [PARTS*4-1:0]              cfg_cfd,
  output logic [PARTS*SAMPLE_BITS-1:0]    cfg_ped_lo,
  output logic [CHANNELS-1:0]             cfg_frac_bypass,
  output logic [CHANNELS-1:0]             cfg_res_bypass,
  output logic [PARTS-1:0]                cfg_tbl_req,
  output logic [PARTS-1:0]                cfg_tbl_write,
  output logic [PARTS*12-1:0]             cfg_tbl_addr,
  output logic [PARTS*16-1:0]             cfg_tbl_wdata,
  input  logic [PARTS-1:0]                cfg_tbl_ack,
  input  logic [PARTS*16-1:0]             cfg_tbl_rdata,
  input  logic [PARTS*PAIRS-1:0]          cfg_drained,
  input  logic [CHANNELS-1:0]             res_drop
);

  localparam logic [31:0] BLOCK_ID = 32'h4254_0001;

  // word addresses
  localparam logic [13:0] ADDR_ID           = 14'd0;
  localparam logic [13:0] ADDR_CTRL         = 14'd1;
  localparam logic [13:0] ADDR_CH_ENABLE    = 14'd2;
  localparam logic [13:0] ADDR_THRESHOLD    = 14'd3;
  localparam logic [13:0] ADDR_CFD          = 14'd4;
  localparam logic [13:0] ADDR_PED_LO       = 14'd5;
  localparam logic [13:0] ADDR_GAIN         = 14'd6;
  localparam logic [13:0] ADDR_GAIN_HOLD    = 14'd7;
  localparam logic [13:0] ADDR_SEED_THR     = 14'd8;
  localparam logic [13:0] ADDR_WINDOW       = 14'd9;
  localparam logic [13:0] ADDR_PHASE_ADJUST = 14'd10;
  localparam logic [13:0] ADDR_FRAC_BYPASS  = 14'd11;
  localparam logic [13:0] ADDR_RES_BYPASS   = 14'd12;
  localparam logic [13:0] ADDR_TBL_ADDR     = 14'd16;
  localparam logic [13:0] ADDR_TBL_DATA     = 14'd17;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    TABLE,
    DONE
  } state_t;

  // registers
  logic [CHANNELS-1:0]    ch_enable;
  logic [15:0]            threshold;
  logic [3:0]             cfd;
  logic [SAMPLE_BITS-1:0] ped_lo;
  logic [CHANNELS-1:0]    frac_bypass;
  logic [CHANNELS-1:0]    res_bypass;
  logic [13:0]            tbl_addr;
  logic [7:0]             drop_count [CHANNELS];

  // access state
  state_t        state;
  logic          request_sync;
  logic [13:0]   command_address;
  logic [31:0]   command_data;
  logic          command_write;
  logic          select_register;
  logic          select_table;
  logic          select_drop;
  logic          table_allowed;
  logic          access_error;
  logic          write_strobe;
  logic [31:0]   read_value;
  logic [PARTS-1:0] table_request;
  logic [1:0]    table_part;
  logic [PARTS-1:0] table_select;
  logic          table_ack;
  logic [15:0]   table_data;
  logic [PARTS*PAIRS-1:0] pair_allowed;
  logic [CHANNELS-1:0]    drop;
  logic          clear_delay;

  sync_bit u_sync_request (
    .clk  (clk_s),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // flag the end of reset
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // register partition status
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      drop <= res_drop;
    end
  end

  // Judge every pair for table access ahead of the decode, which then only
  // selects. The channel enables cannot change in the cycle before a decode,
  // so the result is the same as judging them there.
  for (genvar i = 0; i < PARTS * PAIRS; i++) begin : g_pair
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        pair_allowed[i] <= 1'b0;
      end else begin
        pair_allowed[i] <= !ch_enable[2*i] && !ch_enable[2*i+1] && cfg_drained[i];
      end
    end
  end

  assign table_part = tbl_addr[13:12];

  // Pick the addressed partition's acknowledge and data through a one-hot
  // copy of the partition bits, loaded with the table address, to keep the
  // address decode off the path from the partition pins.
  always_comb begin
    table_ack = 1'b0;
    table_data = '0;
    for (int p = 0; p < PARTS; p++) begin
      table_ack = table_ack | (table_select[p] & cfg_tbl_ack[p]);
      table_data = table_data | ({16{table_select[p]}} & cfg_tbl_rdata[16*p +: 16]);
    end
  end

  // run the access
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      command_address <= '0;
      command_data <= '0;
      command_write <= 1'b0;
      select_register <= 1'b0;
      select_table <= 1'b0;
      select_drop <= 1'b0;
      table_allowed <= 1'b0;
      table_request <= '0;
      acknowledge <= 1'b0;
      response_data <= '0;
      response_error <= 1'b0;
    end else begin
      case (state)
        // sample the held access
        IDLE: begin
          if (request_sync) begin
            command_address <= hold_address;
            command_data <= hold_data;
            command_write <= hold_write;
            state <= DECODE;
          end
        end

        DECODE: begin
          select_register <= (command_address <= ADDR_RES_BYPASS)
                          || (command_address == ADDR_TBL_ADDR);
          select_table <= (command_address == ADDR_TBL_DATA);
          select_drop <= (command_address[13:5] == 9'd1);
          table_allowed <= pair_allowed[tbl_addr[13:10]];
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (access_error) begin
            response_data <= '0;
            response_error <= 1'b1;
            acknowledge <= 1'b1;
            state <= DONE;
          end else if (select_table) begin
            table_request[table_part] <= 1'b1;
            state <= TABLE;
          end else begin
            response_data <= command_write ? 32'd0 : read_value;
            response_error <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        // drop the request on the acknowledge
        TABLE: begin
          if (table_ack) begin
            table_request <= '0;
            response_data <= command_write ? 32'd0 : {16'd0, table_data};
            response_error <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // refuse bad accesses
  assign access_error = !(select_register || select_table || select_drop)
                     || (command_write && (command_address == ADDR_ID))
                     || (select_table && !table_allowed);

  assign write_strobe = (state == EXECUTE) && command_write && !access_error && !select_table;

  // write registers
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      gain_enable <= 1'b0;
      ch_enable <= '0;
      threshold <= 16'h0200;
      cfd <= 4'h9;
      ped_lo <= '0;
      gain_hi <= 14'h3E00;
      gain_lo <= 14'h0600;
      gain_hold <= 8'h10;
      frac_bypass <= '1;
      res_bypass <= '1;
    end else if (write_strobe) begin
      case (command_address)
        ADDR_CTRL: gain_enable <= command_data[0];
        ADDR_CH_ENABLE: ch_enable <= command_data;
        ADDR_THRESHOLD: threshold <= command_data[15:0];
        ADDR_CFD: cfd <= command_data[3:0];
        ADDR_PED_LO: ped_lo <= command_data[13:0];
        ADDR_GAIN: begin
          gain_hi <= command_data[13:0];
          gain_lo <= command_data[29:16];
        end
        ADDR_GAIN_HOLD: gain_hold <= command_data[7:0];
        ADDR_FRAC_BYPASS: frac_bypass <= command_data;
        ADDR_RES_BYPASS: res_bypass <= command_data;
        default: begin
        end
      endcase
    end
  end

  // Each cluster unit gets its own copy of the seed threshold and the
  // window, written together, because the units are spread along the die.
  // The copies are kept, because synthesis merges registers that load the
  // same value.
  for (genvar u = 0; u < PARTS; u++) begin : g_unit_settings
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        seed_thr[ENERGY_BITS*u +: ENERGY_BITS] <= 17'h00100;
        window_lo[TIME_BITS*u +: TIME_BITS] <= 10'h000;
        window_hi[TIME_BITS*u +: TIME_BITS] <= 10'h3FF;
      end else if (write_strobe && (command_address == ADDR_SEED_THR)) begin
        seed_thr[ENERGY_BITS*u +: ENERGY_BITS] <= command_data[16:0];
      end else if (write_strobe && (command_address == ADDR_WINDOW)) begin
        window_lo[TIME_BITS*u +: TIME_BITS] <= command_data[9:0];
        window_hi[TIME_BITS*u +: TIME_BITS] <= command_data[25:16];
      end
    end
  end

  // The phase generator clears the adjustment when it loads it. A write in
  // the same cycle wins and applies to the next fast-command reset.
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      phase_adjust <= 2'd0;
    end else if (write_strobe && (command_address == ADDR_PHASE_ADJUST)) begin
      phase_adjust <= command_data[1:0];
    end else if (adjust_load) begin
      phase_adjust <= 2'd0;
    end
  end

  // step the table address
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      tbl_addr <= '0;
      table_select <= PARTS'(1);
    end else if (write_strobe && (command_address == ADDR_TBL_ADDR)) begin
      tbl_addr <= command_data[13:0];
      table_select <= PARTS'(1) << command_data[13:12];
    end else if ((state == TABLE) && table_ack) begin
      tbl_addr[7:0] <= tbl_addr[7:0] + 8'd1;
    end
  end

  // count drops, a write clears
  for (genvar c = 0; c < CHANNELS; c++) begin : g_drop
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[c] <= 8'd0;
      end else if (write_strobe && select_drop && (command_address[4:0] == 5'(c))) begin
        drop_count[c] <= 8'd0;
      end else if (drop[c] && (drop_count[c] != 8'hFF)) begin
        drop_count[c] <= drop_count[c] + 8'd1;
      end
    end
  end

  // read back registers
  always_comb begin
    read_value = 32'd0;
    if (select_drop) begin
      read_value = {24'd0, drop_count[command_address[4:0]]};
    end else begin
      case (command_address)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_CTRL: read_value = {31'd0, gain_enable};
        ADDR_CH_ENABLE: read_value = ch_enable;
        ADDR_THRESHOLD: read_value = {16'd0, threshold};
        ADDR_CFD: read_value = {28'd0, cfd};
        ADDR_PED_LO: read_value = {18'd0, ped_lo};
        ADDR_GAIN: read_value = {2'd0, gain_lo, 2'd0, gain_hi};
        ADDR_GAIN_HOLD: read_value = {24'd0, gain_hold};
        ADDR_SEED_THR: read_value = {15'd0, seed_thr[ENERGY_BITS-1:0]};
        ADDR_WINDOW: read_value = {6'd0, window_hi[TIME_BITS-1:0], 6'd0, window_lo[TIME_BITS-1:0]};
        ADDR_PHASE_ADJUST: read_value = {30'd0, phase_adjust};
        ADDR_FRAC_BYPASS: read_value = frac_bypass;
        ADDR_RES_BYPASS: read_value = res_bypass;
        ADDR_TBL_ADDR: read_value = {18'd0, tbl_addr};
        default: read_value = 32'd0;
      endcase
    end
  end

  // delay the clear
  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= 1'b0;
    end else begin
      clear_delay <= clear;
    end
  end

  // Output registers towards the partitions. Every partition gets its own
  // copy of the shared settings, so that no register drives all four. The
  // copies are kept, because synthesis merges registers that load the same
  // value.
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    (* keep *)
    always_ff @(posedge clk_s or negedge rst_n) begin
      if (!rst_n) begin
        cfg_clear[p] <= 1'b0;
        cfg_enable[8*p +: 8] <= '0;
        cfg_frac_bypass[8*p +: 8] <= '1;
        cfg_res_bypass[8*p +: 8] <= '1;
        cfg_threshold[16*p +: 16] <= 16'h0200;
        cfg_cfd[4*p +: 4] <= 4'h9;
        cfg_ped_lo[SAMPLE_BITS*p +: SAMPLE_BITS] <= '0;
        cfg_tbl_write[p] <= 1'b0;
        cfg_tbl_addr[12*p +: 12] <= '0;
        cfg_tbl_wdata[16*p +: 16] <= '0;
      end else begin
        cfg_clear[p] <= clear_delay;
        cfg_enable[8*p +: 8] <= ch_enable[8*p +: 8];
        cfg_frac_bypass[8*p +: 8] <= frac_bypass[8*p +: 8];
        cfg_res_bypass[8*p +: 8] <= res_bypass[8*p +: 8];
        cfg_threshold[16*p +: 16] <= threshold;
        cfg_cfd[4*p +: 4] <= cfd;
        cfg_ped_lo[SAMPLE_BITS*p +: SAMPLE_BITS] <= ped_lo;
        cfg_tbl_write[p] <= command_write;
        cfg_tbl_addr[12*p +: 12] <= tbl_addr[11:0];
        cfg_tbl_wdata[16*p +: 16] <= command_data[15:0];
      end
    end
  end

  assign cfg_tbl_req = table_request;

endmodule
