// Channel alignment queue

module part_align_queue
  import bittern_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [6:0]             now,
  input  logic                   allocate,
  input  logic [6:0]             allocate_stamp,
  input  logic [ENERGY_BITS-1:0] allocate_energy,
  output logic                   full,
  input  logic                   fill,
  input  logic [7:0]             fill_fraction,
  input  logic [9:0]             fill_residual,
  output logic                   release_valid,
  output logic [7:0]             release_fraction,
  output logic [ENERGY_BITS-1:0] release_energy,
  output logic                   drop,
  output logic                   busy
);

  localparam int DEPTH = QUEUE_DEPTH;

  // Entries are allocated in order when an event enters the divider buffer,
  // and filled in the same order when its residual arrives.
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_filled;
  logic [6:0]             entry_cycle [DEPTH];
  logic [7:0]             entry_fraction [DEPTH];
  logic [ENERGY_BITS-1:0] entry_energy [DEPTH];
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             fill_pointer;

  function automatic logic [2:0] next(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign full = entry_valid[tail];
  assign busy = |entry_valid;

  // Add the residual to {release cycle, fraction} when the entry is
  // filled. The entry then holds the absolute release cycle, so nothing
  // counts in the queue.
  logic        fill_ok;
  logic [14:0] corrected;

  assign fill_ok = fill & entry_valid[fill_pointer] & ~entry_filled[fill_pointer];
  assign corrected = {entry_cycle[fill_pointer], fill_fraction} + {{5{fill_residual[9]}}, fill_residual};

  // Release the oldest entry that is due, or at once if it came late. A
  // correction can bring a younger event due before an older one, so any
  // entry may leave. A second entry due in the same cycle falls in the same
  // crossing and is dropped.
  logic [DEPTH-1:0] due;
  logic [DEPTH-1:0] chosen;
  logic [2:0]       chosen_index;
  logic             pop;

  always_comb begin
    logic [6:0] margin;
    logic [2:0] index;
    due = '0;
    for (int i = 0; i < DEPTH; i++) begin
      margin = now - entry_cycle[i];
      due[i] = entry_valid[i] & entry_filled[i] & ~margin[6];
    end
    chosen = '0;
    chosen_index = head;
    pop = 1'b0;
    index = head;
    for (int k = 0; k < DEPTH; k++) begin
      if (due[index] && !pop) begin
        chosen[index] = 1'b1;
        chosen_index = index;
        pop = 1'b1;
      end
      index = next(index);
    end
  end

  assign release_valid = pop & ~clear;
  assign release_fraction = entry_fraction[chosen_index];
  assign release_energy = entry_energy[chosen_index];
  assign drop = |(due & ~chosen) & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill_pointer <= '0;
    end else if (clear) begin
      head <= '0;
      tail <= '0;
      fill_pointer <= '0;
    end else begin
      if ((pop && chosen_index == head) || (!entry_valid[head] && head != tail)) begin
        head <= next(head);
      end
      if (allocate && !full) begin
        tail <= next(tail);
      end
      if (fill_ok) begin
        fill_pointer <= next(fill_pointer);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_filled <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_cycle[i] <= '0;
        entry_fraction[i] <= '0;
        entry_energy[i] <= '0;
      end
    end else if (clear) begin
      entry_valid <= '0;
      entry_filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (due[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (allocate && !full && tail == 3'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_filled[i] <= 1'b0;
          entry_cycle[i] <= allocate_stamp;
          entry_energy[i] <= allocate_energy;
        end
        if (fill_ok && fill_pointer == 3'(i)) begin
          entry_filled[i] <= 1'b1;
          entry_cycle[i] <= corrected[14:8];
          entry_fraction[i] <= corrected[7:0];
        end
      end
    end
  end

endmodule
