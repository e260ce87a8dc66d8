// Cluster ranking, four best of sixteen

module top_rank
  import bittern_pkg::*;
(
  input  logic                         clk_s,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         merge,
  input  logic                         last,
  input  logic [3:0]                   kept,
  input  logic [4*(ENERGY_BITS+2)-1:0] sums,
  input  logic [4*(ENERGY_BITS+2)-1:0] next_sums,
  input  logic [4*3-1:0]               exponents,
  input  logic [4*10-1:0]              mantissas,
  input  logic [4*5-1:0]               channels,
  input  logic [4*TIME_BITS-1:0]       times,
  output logic [FRAME_BITS-1:0]        records
);

  // The four candidates of a slot are sorted in one cycle and merged into
  // the running list in the next. The last merge of a crossing goes to the
  // frame hold register and empties the list for the next crossing, so the
  // units encode the records beforehand.
  //
  // Entries are ordered by valid bit, then sum, then lower channel, and only
  // invalid entries can have equal keys. Ties go to the earlier position, so
  // the ranks always form a permutation and every output entry has exactly
  // one source.

  localparam int SUM_BITS = ENERGY_BITS + 2;
  localparam int KEY_BITS = 1 + SUM_BITS + 5;

  logic [KEY_BITS-1:0]    candidate_key [4];
  logic [RECORD_BITS-1:0] candidate_record [4];

  // gather the candidates
  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidate_key[i] = {kept[i], sums[SUM_BITS*i +: SUM_BITS], ~channels[5*i +: 5]};
    assign candidate_record[i] = kept[i]
      ? {channels[5*i +: 5], times[TIME_BITS*i +: TIME_BITS], exponents[3*i +: 3], mantissas[10*i +: 10]}
      : '0;
  end

  // sort the candidates
  logic [3:0]             candidate_beats [4];
  logic [1:0]             candidate_rank [4];
  logic [KEY_BITS-1:0]    sorted_key_next [4];
  logic [RECORD_BITS-1:0] sorted_record_next [4];

  // Compare the sums a cycle ahead, from the values the units load next.
  // Candidate i comes from unit i, whose channel field starts with i, so
  // equal sums go to the lower unit and the channel needs no comparison.
  logic [3:0] sum_beats [4];

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          sum_beats[i][j] <= (i < j);
        end
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i < j) begin
            sum_beats[i][j] <= (next_sums[SUM_BITS*i +: SUM_BITS] >= next_sums[SUM_BITS*j +: SUM_BITS]);
          end else begin
            sum_beats[i][j] <= (next_sums[SUM_BITS*i +: SUM_BITS] > next_sums[SUM_BITS*j +: SUM_BITS]);
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_sort_row
    for (genvar j = 0; j < 4; j++) begin : g_sort_column
      if (i == j) begin : g_self
        assign candidate_beats[i][j] = 1'b0;
      end else begin : g_other
        assign candidate_beats[i][j] = (kept[i] && !kept[j]) || ((kept[i] == kept[j]) && sum_beats[i][j]);
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      candidate_rank[x] = 2'd0;
      for (int y = 0; y < 4; y++) begin
        candidate_rank[x] = candidate_rank[x] + {1'b0, candidate_beats[y][x]};
      end
    end

    for (int k = 0; k < 4; k++) begin
      sorted_key_next[k] = '0;
      sorted_record_next[k] = '0;
      for (int x = 0; x < 4; x++) begin
        if (candidate_rank[x] == 2'(k)) begin
          sorted_key_next[k] = sorted_key_next[k] | candidate_key[x];
          sorted_record_next[k] = sorted_record_next[k] | candidate_record[x];
        end
      end
    end
  end

  logic [KEY_BITS-1:0]    sorted_key [4];
  logic [RECORD_BITS-1:0] sorted_record [4];

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sorted_key[k] <= '0;
        sorted_record[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        sorted_key[k] <= clear ? '0 : sorted_key_next[k];
        sorted_record[k] <= clear ? '0 : sorted_record_next[k];
      end
    end
  end

  // merge with the list
  logic [KEY_BITS-1:0]    list_key [4];
  logic [RECORD_BITS-1:0] list_record [4];
  logic [3:0]             list_beats [4];
  logic [KEY_BITS-1:0]    merged_key [4];
  logic [RECORD_BITS-1:0] merged_record [4];

  for (genvar i = 0; i < 4; i++) begin : g_list
    for (genvar j = 0; j < 4; j++) begin : g_compare
      assign list_beats[i][j] = (list_key[i] >= sorted_key[j]);
    end
  end

  // Both lists are sorted, so row x of list_beats rises once along the
  // sorted entries and column x falls once along the list entries. An entry
  // lands in position k where its row or column steps at k - x, which takes
  // one gate instead of counting the beats.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      merged_key[k] = '0;
      merged_record[k] = '0;
      if (list_beats[k][0]) begin
        merged_key[k] = merged_key[k] | list_key[k];
        merged_record[k] = merged_record[k] | list_record[k];
      end
      if (!list_beats[0][k]) begin
        merged_key[k] = merged_key[k] | sorted_key[k];
        merged_record[k] = merged_record[k] | sorted_record[k];
      end
      for (int x = 0; x < k; x++) begin
        if (list_beats[x][k-x] && !list_beats[x][k-x-1]) begin
          merged_key[k] = merged_key[k] | list_key[x];
          merged_record[k] = merged_record[k] | list_record[x];
        end
        if (!list_beats[k-x][x] && list_beats[k-x-1][x]) begin
          merged_key[k] = merged_key[k] | sorted_key[x];
          merged_record[k] = merged_record[k] | sorted_record[x];
        end
      end
    end
  end

  always_ff @(posedge clk_s or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        list_key[k] <= '0;
        list_record[k] <= '0;
      end
    end else if (clear || last) begin
      for (int k = 0; k < 4; k++) begin
        list_key[k] <= '0;
        list_record[k] <= '0;
      end
    end else if (merge) begin
      for (int k = 0; k < 4; k++) begin
        list_key[k] <= merged_key[k];
        list_record[k] <= merged_record[k];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_record
    assign records[RECORD_BITS*k +: RECORD_BITS] = merged_record[k];
  end

endmodule
