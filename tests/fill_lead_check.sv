// Alignment queue fill check, bound into the design by scripts/check_fill_lead.sh

// Stop the bench when a lookup result fills its queue entry after the
// entry's release cycle, or when two fills come in a row. The specification
// has no late release, and the queue's fill register relies on both.
module fill_lead_check (
  input logic       clk,
  input logic       rst_n,
  input logic       fill,
  input logic       fill_q,
  input logic       fill_ok,
  input logic [6:0] release_cycle,
  input logic [6:0] now_ahead
);

  logic [6:0] lead;

  assign lead = release_cycle - now_ahead;

  always_ff @(posedge clk)
    if (rst_n && fill_ok && lead[6])
      $error("fill_lead_check: %m: fill %0d cycles after its release cycle", -$signed(lead));

  // The fill register holds one result, and the queue reads its fill
  // pointer once for both cycles of a fill.
  always_ff @(posedge clk)
    if (rst_n && fill && fill_q)
      $error("fill_lead_check: %m: fills in two cycles in a row");

endmodule

bind part_align_queue fill_lead_check u_fill_lead_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .fill         (fill),
  .fill_q       (fill_q),
  .fill_ok      (fill_ok),
  .release_cycle(corrected[14:8]),
  .now_ahead    (now_ahead)
);
