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

  assign busy = |entry_valid;

  // Add the residual to {release cycle, fraction} when the entry is
  // filled. The entry then holds the absolute release cycle, so nothing
  // counts in the queue.
  logic        fill_ok;
  logic [14:0] fill_sum;
  logic [14:0] corrected;

  // fill stage register
  // The lookup result comes from a clk_h register. Only the sum is formed
  // in the cycle it arrives; the fill, the due test and the release select
  // run a cycle later from clk_s registers. The fill still comes well
  // before the entry's release cycle. Fills are at least two cycles apart,
  // so the fill pointer is the same in both cycles, and an entry allocated
  // between them is not taken for the fill. Only a clear can change the
  // selected entry in between, and a clear overrides the fill.
  logic             fill_q;
  logic [DEPTH-1:0] fill_select;

  assign fill_sum = {entry_cycle[fill_pointer], fill_fraction} + {{5{fill_residual[9]}}, fill_residual};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      fill_select <= '0;
      corrected <= '0;
    end else begin
      fill_q <= fill & ~clear & entry_valid[fill_pointer] & ~entry_filled[fill_pointer];
      for (int i = 0; i < DEPTH; i++) begin
        fill_select[i] <= fill & ~clear & entry_valid[i] & ~entry_filled[i] & (fill_pointer == 3'(i));
      end
      corrected <= fill_sum;
    end
  end

  assign fill_ok = fill_q;

  // Release the oldest entry that is due, or at once if it came late. A
  // correction can bring a younger event due before an older one, so any
  // entry may leave. A second entry due in the same cycle falls in the same
  // crossing and is dropped. Every due entry leaves the queue, so the head
  // moves on when its own entry is due or already gone.
  logic [DEPTH-1:0] due;
  logic             allocate_ok;
  logic             advance;

  assign allocate_ok = allocate & ~full;

  // Register full from the next state, so that the channel's load and
  // drop start from a register and not from the tail select.
  logic full_next;
  assign advance = due[head] | (~entry_valid[head] & (head != tail));

  // form the next state
  logic [DEPTH-1:0]       valid_next;
  logic [DEPTH-1:0]       filled_next;
  logic [6:0]             cycle_next [DEPTH];
  logic [7:0]             fraction_next [DEPTH];
  logic [ENERGY_BITS-1:0] energy_next [DEPTH];
  logic [2:0]             head_next;
  logic [2:0]             tail_next;
  logic [2:0]             fill_pointer_next;

  always_comb begin
    head_next = advance ? next(head) : head;
    tail_next = allocate_ok ? next(tail) : tail;
    fill_pointer_next = fill_ok ? next(fill_pointer) : fill_pointer;
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = entry_valid[i] & ~due[i];
      filled_next[i] = entry_filled[i];
      cycle_next[i] = entry_cycle[i];
      fraction_next[i] = entry_fraction[i];
      energy_next[i] = entry_energy[i];
      if (allocate_ok && tail == 3'(i)) begin
        valid_next[i] = 1'b1;
        filled_next[i] = 1'b0;
        cycle_next[i] = allocate_stamp;
        energy_next[i] = allocate_energy;
      end
      if (fill_select[i]) begin
        filled_next[i] = 1'b1;
        cycle_next[i] = corrected[14:8];
        fraction_next[i] = corrected[7:0];
      end
    end
    if (clear) begin
      valid_next = '0;
      filled_next = '0;
      head_next = '0;
      tail_next = '0;
      fill_pointer_next = '0;
    end
    full_next = ~clear & (allocate_ok ? (entry_valid[next(tail)] & ~due[next(tail)])
                                      : (entry_valid[tail] & ~due[tail]));
  end

  // Decide the next cycle's release now, so that the release leaves from
  // registers. An entry allocated now is not filled, and an invalid entry
  // is never due, so the allocation stays out of this logic.
  logic [6:0]       now_ahead;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] match_next;
  logic [DEPTH-1:0] due_next;
  logic [DEPTH-1:0] after_head;
  logic [DEPTH-1:0] due_after_head;
  logic [DEPTH-1:0] chosen_next;
  logic             pop_next;
  logic             drop_next;

  // A filled entry that is not yet due comes due exactly when now reaches
  // its cycle, so a registered match with now + 1 is enough for it. The
  // entry being filled may be late and is compared in full.
  logic [6:0] fill_margin;
  logic [6:0] now_next;
  logic       fill_match;

  assign fill_margin = now_ahead - corrected[14:8];
  assign now_next = now_ahead + 7'd1;
  assign fill_match = corrected[14:8] == now_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill_select[i]) begin
        due_next[i] = ~clear & ~fill_margin[6];
        match_next[i] = fill_match;
      end else begin
        due_next[i] = ~clear & entry_valid[i] & ~due[i] & entry_filled[i] & match[i];
        match_next[i] = entry_cycle[i] == now_next;
      end
      after_head[i] = 3'(i) >= head_next;
    end
  end

  // pick the first due entry from the head on, wrapping once
  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] first;
    logic             seen;
    first = '0;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return first;
  endfunction

  assign due_after_head = due_next & after_head;
  assign chosen_next = |due_after_head ? lowest(due_after_head) : lowest(due_next);
  assign pop_next = |due_next;
  assign drop_next = |(due_next & ~chosen_next);

  // register the state and the release
  logic             release_pop;
  logic             release_drop;
  logic [DEPTH-1:0] chosen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      fill_pointer <= '0;
      entry_valid <= '0;
      entry_filled <= '0;
      full <= 1'b0;
      now_ahead <= 7'd1;
      match <= '0;
      due <= '0;
      release_pop <= 1'b0;
      release_drop <= 1'b0;
      chosen <= '0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      fill_pointer <= fill_pointer_next;
      entry_valid <= valid_next;
      entry_filled <= filled_next;
      full <= full_next;
      now_ahead <= now + 7'd2;
      match <= match_next;
      due <= due_next;
      release_pop <= pop_next;
      release_drop <= drop_next;
      chosen <= chosen_next;
    end
  end

  // Entry data is written during a clear as well. The entry is invalid
  // then, and its data is written again before it can be released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_cycle[i] <= '0;
        entry_fraction[i] <= '0;
        entry_energy[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_cycle[i] <= cycle_next[i];
        entry_fraction[i] <= fraction_next[i];
        entry_energy[i] <= energy_next[i];
      end
    end
  end

  // The chosen entry keeps its data through the release cycle, so the
  // release is a one-hot select of the entries.
  always_comb begin
    release_fraction = '0;
    release_energy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_fraction = release_fraction | (entry_fraction[i] & {8{chosen[i]}});
      release_energy = release_energy | (entry_energy[i] & {ENERGY_BITS{chosen[i]}});
    end
  end

  assign release_valid = release_pop & ~clear;
  assign drop = release_drop & ~clear;

endmodule
