// ============================================================================
// wcb_combine.sv    Combine buffer tags, states and drain candidates
// ============================================================================

module wcb_combine #(
  parameter int COMBINE_ENTRIES = 36,
  parameter int GROUPS          = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Heads of the write and snoop buffers, one address copy per group
  input  logic [GROUPS-1:0][45:0]    write_addr,
  input  logic                       write_whole,
  input  logic                       write_go,
  input  logic [GROUPS-1:0][45:0]    snoop_addr,
  input  logic                       snoop_ready,

  // Compare results for the decision stage
  output logic                       any_free,
  output logic [5:0]                 free_index,
  output logic                       window_full,
  output logic                       merge_found,
  output logic [5:0]                 merge_index,
  output logic                       snoop_hit_any,
  output logic [5:0]                 snoop_tail_index,

  // Decisions
  input  logic                       allocate_held,
  input  logic [4:0]                 held_index,
  input  logic                       snoop_mark,
  input  logic [4:0]                 birsp_index,
  input  logic                       release_valid,
  input  logic [3:0]                 release_lookup,

  // Drain
  output logic [COMBINE_ENTRIES-1:0] candidate_marked,
  output logic [COMBINE_ENTRIES-1:0] candidate_whole,
  output logic [COMBINE_ENTRIES-1:0] candidate_idle,
  output logic [COMBINE_ENTRIES-1:0] candidate_oldest,
  output logic [COMBINE_ENTRIES-1:0] candidate_following,
  output logic [COMBINE_ENTRIES-1:0] candidate_third,
  output logic [COMBINE_ENTRIES-1:0] candidate_open,
  output logic                       oldest_moved,
  output logic                       oldest_aged,
  output logic [COMBINE_ENTRIES-1:0] candidate_flush,
  input  logic                       pick_valid,
  input  logic [5:0]                 pick_index,
  input  logic [COMBINE_ENTRIES-1:0] pick_onehot,
  input  logic                       pick_oldest,
  input  logic                       accept_valid,
  input  logic [COMBINE_ENTRIES-1:0] accept_onehot,
  input  logic [5:0]                 address_index,
  output logic [45:0]                address,

  // Lookup compare
  input  logic                       lookup_compare,
  input  logic [3:0]                 lookup_slot,
  input  logic [45:0]                lookup_addr,
  output logic [3:0]                 lookup_waiting,

  // Registers
  input  logic                       control_flush,
  input  logic [9:0]                 idle_timeout,
  input  logic [5:0]                 high_water,
  output logic [5:0]                 live_count
);

  localparam int Entries = COMBINE_ENTRIES;

  // Entry state, gathered from the entries below
  logic [Entries-1:0]       live;
  logic [Entries-1:0]       picked;
  logic [Entries-1:0]       tail;
  logic [Entries-1:0]       gone;
  logic [Entries-1:0][3:0]  lookup_bits;
  logic [Entries-1:0][45:0] tag;

  // Per-entry compare results
  logic [Entries-1:0]       free_onehot;
  logic [Entries-1:0]       write_hit;
  logic [Entries-1:0]       snoop_hit;
  logic [Entries-1:0]       merge_hit;
  logic [Entries-1:0]       head_match;
  logic [Entries-1:0]       following_match;
  logic [Entries-1:0]       third_match;
  logic [Entries-1:0]       tail_hit;
  logic [Entries-1:0]       snoop_tail_hit;

  // New entry, applied in the cycle after its allocation
  logic                     new_go_q;
  logic                     new_merged_q;
  logic                     new_valid;
  logic [Entries-1:0]       new_onehot_q;
  logic                     new_held_q;
  logic                     new_open;
  logic [4:0]               new_tracker_index_q;
  logic                     new_release_match_q;
  logic                     new_older_valid_q;
  logic                     new_tail_valid_q;
  logic [5:0]               new_tail_index_q;
  logic                     new_older_picked;
  logic                     tail_valid;
  logic                     older_valid;
  logic [5:0]               tail_index;

  logic [6:0]               allocate_sequence_q;
  logic [6:0]               allocate_sequence;
  logic [6:0]               oldest_sequence_q;
  logic [6:0]               oldest_sequence_next;
  logic [6:0]               following_sequence_q;
  logic [6:0]               third_sequence_q;
  logic                     oldest_moved_q;
  logic                     drain_oldest;
  logic                     drain_any;
  logic [6:0]               window;
  logic [6:0]               window_next;
  logic                     window_full_q;
  logic                     aged;
  logic                     head_present;
  logic                     oldest_advance;
  logic                     starved_pre_q;
  logic                     starved;
  logic [5:0]               live_count_q;
  logic [5:0]               live_count_next;
  logic                     above_high_water;
  logic                     timeout_enabled;
  logic [9:0]               time_q;
  logic [9:0]               deadline;
  logic [9:0]               merge_deadline_q;
  logic                     merge_whole_q;

  // --------------------------------------------------------------------------
  // Free entry and drain acceptance
  // --------------------------------------------------------------------------

  // Lowest free entry, by the two's complement of the live vector so that
  // the search is a prefix network rather than a chain
  assign free_onehot = ~live & (live + Entries'(1));
  assign any_free    = ~&live;

  always_comb begin
    free_index = 6'd0;
    for (int i = 0; i < Entries; i++) begin
      free_index = free_index | ({6{free_onehot[i]}} & 6'(i));
    end
  end

  assign gone = {Entries{accept_valid}} & accept_onehot;

  // --------------------------------------------------------------------------
  // New entry
  // --------------------------------------------------------------------------

  // The free entry is taken whenever the write needs no merge. The write's
  // merge result and the new entry's context are kept here for one cycle and
  // read by the entry through its new flag, so that the late tag compare
  // drives a handful of flops rather than the state of every entry.
  assign tail_hit    = write_hit & tail;
  assign tail_valid  = |tail_hit;
  assign older_valid = |(tail_hit & ~picked & ~pick_onehot);

  always_comb begin
    tail_index = 6'd0;
    for (int i = 0; i < Entries; i++) begin
      tail_index = tail_index | ({6{tail_hit[i]}} & 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      new_go_q      <= 1'b0;
      new_merged_q  <= 1'b0;
      starved_pre_q <= 1'b0;
    end else begin
      new_go_q      <= write_go & any_free & ~window_full_q;
      new_merged_q  <= merge_found;
      starved_pre_q <= write_go & ~(any_free & ~window_full_q);
    end
  end

  assign new_valid = new_go_q & ~new_merged_q;
  assign starved   = starved_pre_q & ~new_merged_q;

  always_ff @(posedge clk) begin
    new_onehot_q        <= free_onehot;
    new_held_q          <= allocate_held;
    new_tracker_index_q <= held_index;
    new_release_match_q <= held_index == birsp_index;
    new_older_valid_q   <= older_valid;
    new_tail_valid_q    <= tail_valid;
    new_tail_index_q    <= tail_index;
  end

  assign new_older_picked = new_tail_index_q == pick_index;

  // --------------------------------------------------------------------------
  // Allocation order
  // --------------------------------------------------------------------------

  // Open lines carry an allocation sequence number. The oldest open line is
  // the one whose number equals the oldest pointer, which skips one closed
  // number per cycle. Allocations stall while the window is full, so that
  // numbers never alias, and a line that has stayed open through 96 later
  // allocations drains as the oldest even below the high-water mark. The
  // count takes the allocation of the last cycle from a flop. The full flag
  // is a flop set at a window of 126, one short of the limit, so that this
  // cycle's allocation need not reach it.
  //
  // The drain registers its candidates, so the two lines that follow the
  // oldest one are offered beside it. The drain takes the next one in the
  // cycle after the pointer moves, or when the oldest line was picked by
  // another class in the last cycle. Without them the oldest line drains
  // every other cycle. When none of the three can be taken, because their
  // numbers have closed, any open line drains in their place while the
  // buffer is above the high-water mark or a write waits for an entry, so
  // that a run of closed numbers costs no drain while the pointer steps over
  // it. An aged line is the oldest one, and only it drains below the mark.
  // It also drains ahead of every other class, or a stream of whole lines
  // would hold it until the window fills and stalls the write port.
  assign new_open             = new_valid & ~new_held_q;
  assign allocate_sequence    = allocate_sequence_q + 7'(new_open);
  assign window               = allocate_sequence - oldest_sequence_q;
  assign aged                 = &window[6:5];
  assign head_present         = |head_match;
  assign oldest_advance       = (window != 7'd0) & (~head_present | pick_oldest);
  assign oldest_sequence_next = oldest_sequence_q + 7'(oldest_advance);
  assign window_next          = allocate_sequence - oldest_sequence_next;
  assign window_full          = window_full_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_sequence_q  <= 7'd0;
      oldest_sequence_q    <= 7'd0;
      following_sequence_q <= 7'd1;
      third_sequence_q     <= 7'd2;
      oldest_moved_q       <= 1'b0;
      window_full_q        <= 1'b0;
    end else begin
      allocate_sequence_q  <= allocate_sequence;
      oldest_sequence_q    <= oldest_sequence_next;
      following_sequence_q <= oldest_advance ? oldest_sequence_q + 7'd2 : oldest_sequence_q + 7'd1;
      third_sequence_q     <= oldest_advance ? oldest_sequence_q + 7'd3 : oldest_sequence_q + 7'd2;
      oldest_moved_q       <= oldest_advance;
      window_full_q        <= window_next >= 7'd126;
    end
  end

  assign oldest_moved = oldest_moved_q;
  assign oldest_aged  = aged;
  assign drain_oldest = above_high_water | aged | starved;
  assign drain_any    = above_high_water | starved;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // The register counts from the registered allocation and acceptance, one
  // cycle behind. The high-water compare takes this cycle's count, because
  // a chosen line frees its entry only six cycles later and every cycle of
  // delay lets one more line in while a burst of new lines arrives.
  assign live_count_next = live_count_q + 6'(new_valid) - 6'(accept_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      live_count_q <= 6'd0;
    end else begin
      live_count_q <= live_count_next;
    end
  end

  assign live_count       = live_count_q;
  assign above_high_water = live_count_next > high_water;
  assign timeout_enabled  = idle_timeout != 10'd0;

  // --------------------------------------------------------------------------
  // Idle timeout
  // --------------------------------------------------------------------------

  // Every write stores the cycle at which its line times out; a free-running
  // cycle count is compared with it, which costs one adder in all rather
  // than a counter per entry
  always_ff @(posedge clk) begin
    if (reset) begin
      time_q <= 10'd0;
    end else begin
      time_q <= time_q + 10'd1;
    end
  end

  assign deadline = time_q + idle_timeout;

  // A merge updates its entry's deadline and whole flag in the next cycle,
  // from a registered per-entry flag, so that the tag compare reaches no
  // load enable of the entries
  always_ff @(posedge clk) begin
    merge_deadline_q <= deadline;
    merge_whole_q    <= write_whole;
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < Entries; i++) begin : g_entry
    localparam int Group = i * GROUPS / Entries;

    logic        live_q;
    logic        held_q;
    logic        draining_q;
    logic        picked_q;
    logic        older_valid_q;
    logic        tail_q;
    logic        whole_q;
    logic        expired_q;
    logic [3:0]  lookup_q;
    logic [4:0]  tracker_index_q;
    logic        release_match_q;
    logic [4:0]  entry_tracker_index;
    logic [5:0]  older_index_q;
    logic [6:0]  sequence_q;
    logic [9:0]  deadline_q;
    logic [45:0] tag_q;
    logic        entry_clk;
    logic        allocate_clk;
    logic        context_clk;
    logic        is_new;
    logic        entry_live;
    logic        entry_held;
    logic        entry_older_valid;
    logic        entry_tail;
    logic        visible;
    logic        open;
    logic        release_match;
    logic        release_hit;
    logic        older_picked;
    logic        tail_clear;
    logic        lookup_hit;
    logic        lookup_mark;
    logic        merge_write;
    logic        merged_q;
    logic        expired;
    logic        whole;
    logic        eligible;

    // State as seen in this cycle, with the allocation of the last cycle
    assign is_new              = new_valid & new_onehot_q[i];
    assign entry_live          = live_q | is_new;
    assign entry_held          = is_new ? new_held_q : held_q;
    assign entry_older_valid   = is_new ? new_older_valid_q : older_valid_q;
    assign entry_tracker_index = is_new ? new_tracker_index_q : tracker_index_q;
    assign tail_clear          = new_valid & new_tail_valid_q & (new_tail_index_q == 6'(i));
    assign entry_tail          = is_new | (tail_q & ~tail_clear);
    assign release_match       = is_new ? new_release_match_q : release_match_q;
    assign older_picked        = pick_valid & (is_new ? new_older_picked : (older_index_q == pick_index));

    // An entry accepted on the DRAM port in the last cycle is freed in this
    // one and is invisible to every compare
    assign visible = entry_live & ~gone[i];
    assign open    = visible & ~entry_held & ~draining_q;

    // Compares
    assign write_hit[i] = visible & (tag_q == write_addr[Group]);
    assign snoop_hit[i] = visible & (tag_q == snoop_addr[Group]);
    assign lookup_hit   = visible & (tag_q == lookup_addr);
    assign release_hit  = release_valid & entry_held & release_match;
    assign lookup_mark  = lookup_compare & lookup_hit;

    // A write merges into a held entry not released in this cycle, or into
    // an open entry that is neither picked nor marked by this cycle's snoop
    assign merge_hit[i] = write_hit[i] & ((entry_held & ~release_hit) | (open & ~pick_onehot[i] & ~(snoop_ready & snoop_hit[i])));
    assign merge_write  = write_go & merge_hit[i];

    // State
    always_ff @(posedge clk) begin
      if (reset | gone[i]) begin
        live_q        <= 1'b0;
        held_q        <= 1'b0;
        draining_q    <= 1'b0;
        picked_q      <= 1'b0;
        older_valid_q <= 1'b0;
        tail_q        <= 1'b0;
        lookup_q      <= 4'd0;
      end else begin
        live_q        <= entry_live;
        held_q        <= entry_held & ~release_hit;
        draining_q    <= draining_q | release_hit | (snoop_mark & snoop_hit[i]) | (lookup_mark & ~entry_held) | pick_onehot[i];
        picked_q      <= picked_q | pick_onehot[i];
        older_valid_q <= entry_older_valid & ~older_picked;
        tail_q        <= entry_tail;
        lookup_q      <= lookup_q | ({4{lookup_mark}} & lookup_slot) | ({4{release_hit}} & release_lookup);
      end
    end

    // Merge of the last cycle
    always_ff @(posedge clk) begin
      if (reset) begin
        merged_q <= 1'b0;
      end else begin
        merged_q <= merge_write;
      end
    end

    // The flag stays set once the count has passed the deadline, until the
    // next write. In the cycle after a merge the flag is masked, so the
    // line is not idle while its deadline is being moved.
    always_ff @(posedge clk) begin
      if (reset | ~visible) begin
        expired_q <= 1'b0;
      end else if (merged_q) begin
        expired_q <= time_q == merge_deadline_q;
      end else if (time_q == deadline_q) begin
        expired_q <= 1'b1;
      end
    end

    assign expired = expired_q & ~merged_q;

    // The lowest free entry takes the write head's line in every cycle, so
    // that an allocation only has to set the new flag
    always_ff @(posedge clk) begin
      if (free_onehot[i]) begin
        whole_q <= write_whole;
      end else begin
        whole_q <= whole;
      end
    end

    assign whole = whole_q | (merged_q & merge_whole_q);

    // Tag, clocked when the entry is the lowest free one; a merge keeps the
    // entry's own tag. The gate's enable comes from registered state alone,
    // because the merge decision arrives too late for the gate's setup time.
    wcb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (free_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= write_addr[Group];
    end

    always_ff @(posedge clk) begin
      if (free_onehot[i]) begin
        deadline_q <= deadline;
      end else if (merged_q) begin
        deadline_q <= merge_deadline_q;
      end
    end

    wcb_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (free_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      sequence_q <= allocate_sequence;
    end

    // A BIRsp is checked one cycle before it is applied, so the entry
    // compares its tracker index with the checked BIRsp's index then and the
    // release needs no compare in the decision cycle
    always_ff @(posedge clk) begin
      release_match_q <= entry_tracker_index == birsp_index;
    end

    // Snoop that a held entry waits on and drain order, from the context
    wcb_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (is_new),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      tracker_index_q <= new_tracker_index_q;
      older_index_q   <= new_tail_index_q;
    end

    // Drain candidates by class
    assign head_match[i]      = open & ~pick_onehot[i] & (sequence_q == oldest_sequence_q);
    assign following_match[i] = open & ~pick_onehot[i] & (sequence_q == following_sequence_q);
    assign third_match[i]     = open & ~pick_onehot[i] & (sequence_q == third_sequence_q);
    assign eligible           = ~entry_older_valid & ~picked_q & ~pick_onehot[i];

    assign candidate_marked[i]    = visible & draining_q & eligible;
    assign candidate_whole[i]     = open & whole & eligible;
    assign candidate_idle[i]      = open & expired & timeout_enabled & eligible;
    assign candidate_oldest[i]    = head_match[i] & drain_oldest & eligible;
    assign candidate_following[i] = following_match[i] & drain_oldest & eligible;
    assign candidate_third[i]     = third_match[i] & drain_oldest & eligible;
    assign candidate_open[i]      = open & drain_any & eligible;
    assign candidate_flush[i]     = open & control_flush & eligible;

    // Views for the shared logic
    assign live[i]        = entry_live;
    assign picked[i]      = picked_q;
    assign tail[i]        = entry_tail;
    assign lookup_bits[i] = lookup_q & {4{~gone[i]}};
    assign tag[i]         = tag_q;
  end

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  assign merge_found = |merge_hit;

  always_comb begin
    merge_index = 6'd0;
    for (int i = 0; i < Entries; i++) begin
      merge_index = merge_index | ({6{merge_hit[i]}} & 6'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Snoop port
  // --------------------------------------------------------------------------

  // Youngest entry of the snoop's line, the last of its marked entries to
  // reach DRAM
  assign snoop_hit_any  = |snoop_hit;
  assign snoop_tail_hit = snoop_hit & tail;

  always_comb begin
    snoop_tail_index = 6'd0;
    for (int i = 0; i < Entries; i++) begin
      snoop_tail_index = snoop_tail_index | ({6{snoop_tail_hit[i]}} & 6'(i));
    end
  end

  // --------------------------------------------------------------------------
  // Drain address and lookups
  // --------------------------------------------------------------------------

  assign address = tag[address_index];

  always_comb begin
    lookup_waiting = 4'd0;
    for (int i = 0; i < Entries; i++) begin
      lookup_waiting = lookup_waiting | lookup_bits[i];
    end
  end

endmodule
