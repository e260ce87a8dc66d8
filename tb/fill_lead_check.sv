// Alignment queue fill check

// Stop the bench when a lookup result fills its queue entry after the
// entry's release cycle. The specification has no late release, and the
// queue's fill register relies on that lead.
module fill_lead_check (
  input logic       clk,
  input logic       rst_n,
  input logic       fill_ok,
  input logic [6:0] release_cycle,
  input logic [6:0] now_ahead
);

  logic [6:0] lead;

  assign lead = release_cycle - now_ahead;

  always_ff @(posedge clk)
    if (rst_n && fill_ok && lead[6])
      $error("fill_lead_check: %m: fill %0d cycles after its release cycle", -$signed(lead));

endmodule

bind part_align_queue fill_lead_check u_fill_lead_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .fill_ok      (fill_ok),
  .release_cycle(corrected[14:8]),
  .now_ahead    (now_ahead)
);
