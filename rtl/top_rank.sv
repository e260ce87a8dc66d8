// Cluster ranking, four best of sixteen

module top_rank
  import bittern_pkg::*;
(
  input  logic                         clk_s,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         merge,
  input  logic                         first,
  input  logic [3:0]                   kept,
  input  logic [4*(ENERGY_BITS+2)-1:0] sums,
  input  logic [4*5-1:0]               channels,
  input  logic [4*TIME_BITS-1:0]       times,
  output logic [3:0]                   best_valid,
  output logic [4*(ENERGY_BITS+2)-1:0] best_sums,
  output logic [4*5-1:0]               best_channels,
  output logic [4*TIME_BITS-1:0]       best_times
);

  // Each merge takes the four candidates of one slot and the running list,
  // and keeps the four best of the eight. Entries are ordered by valid bit,
  // then sum, then lower channel. Equal keys only occur between invalid
  // entries and are broken by position, so the ranks always form a
  // permutation and every output entry has exactly one source.

  localparam int SUM_BITS = ENERGY_BITS + 2;
  localparam int ENTRY_BITS = 1 + SUM_BITS + 5 + TIME_BITS;

  logic [ENTRY_BITS-1:0] entry [8];
  logic [SUM_BITS+5:0]   key [8];
  logic [ENTRY_BITS-1:0] list [4];

  // gather list and candidates
  for (genvar i = 0; i < 4; i++) begin : g_gather
    assign list[i] = {best_valid[i],
                      best_sums[SUM_BITS*i +: SUM_BITS],
                      best_channels[5*i +: 5],
                      best_times[TIME_BITS*i +: TIME_BITS]};
    assign entry[i] = first ? '0 : list[i];
    assign entry[4+i] = {kept[i],
                         sums[SUM_BITS*i +: SUM_BITS],
                         channels[5*i +: 5],
                         times[TIME_BITS*i +: TIME_BITS]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_key
    assign key[i] = {entry[i][ENTRY_BITS-1 -: 1 + SUM_BITS], ~entry[i][TIME_BITS +: 5]};
  end

  // compare pairwise
  logic [7:0] beats [8];

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b0;
      end else if ((i < 4) && (j < 4)) begin : g_list
        assign beats[i][j] = (i < j);
      end else if (i < j) begin : g_before
        assign beats[i][j] = (key[i] >= key[j]);
      end else begin : g_after
        assign beats[i][j] = (key[i] > key[j]);
      end
    end
  end

  // rank and select
  logic [2:0]            rank [8];
  logic [ENTRY_BITS-1:0] merged [4];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      rank[x] = 3'd0;
      for (int y = 0; y < 8; y++) begin
        rank[x] = rank[x] + {2'b00, beats[y][x]};
      end
    end

    for (int k = 0; k < 4; k++) begin
      merged[k] = '0;
      for (int x = 0; x < 8; x++) begin
        // list entries only ever move down
        if (((x >= 4) || (x <= k)) && (rank[x] == 3'(k))) begin
          merged[k] = merged[k] | entry[x];
        end
      end
    end
  end

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
      best_sums <= '0;
      best_channels <= '0;
      best_times <= '0;
    end else if (clear) begin
      best_valid <= '0;
      best_sums <= '0;
      best_channels <= '0;
      best_times <= '0;
    end else if (merge) begin
      for (int k = 0; k < 4; k++) begin
        {best_valid[k], best_sums[SUM_BITS*k +: SUM_BITS], best_channels[5*k +: 5],
         best_times[TIME_BITS*k +: TIME_BITS]} <= merged[k];
      end
    end
  end

endmodule
