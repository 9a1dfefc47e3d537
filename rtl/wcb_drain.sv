// ============================================================================
// wcb_drain.sv    Drain choice, line reads and DRAM output
// ============================================================================

module wcb_drain #(
  parameter int COMBINE_ENTRIES = 36
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // Candidates from the combine buffer
  input  logic [COMBINE_ENTRIES-1:0] candidate_marked,
  input  logic [COMBINE_ENTRIES-1:0] candidate_whole,
  input  logic [COMBINE_ENTRIES-1:0] candidate_idle,
  input  logic [COMBINE_ENTRIES-1:0] candidate_oldest,
  input  logic [COMBINE_ENTRIES-1:0] candidate_following,
  input  logic [COMBINE_ENTRIES-1:0] candidate_third,
  input  logic [COMBINE_ENTRIES-1:0] candidate_open,
  input  logic                       oldest_moved,
  input  logic                       oldest_aged,
  input  logic [COMBINE_ENTRIES-1:0] candidate_flush,
  output logic                       pick_valid,
  output logic [5:0]                 pick_index,
  output logic [COMBINE_ENTRIES-1:0] pick_onehot,
  output logic                       pick_oldest,
  output logic                       accept_valid,
  output logic [5:0]                 accept_index,
  output logic [COMBINE_ENTRIES-1:0] accept_onehot,
  output logic [5:0]                 address_index,
  input  logic [45:0]                address,

  // Line store read
  output logic                       read_enable,
  output logic [5:0]                 read_row,
  input  logic [511:0]               read_data,
  input  logic [63:0]                read_mask,

  // Lines to DRAM
  output logic                       dram_valid,
  input  logic                       dram_ready,
  output logic [45:0]                dram_addr,
  output logic [511:0]               dram_data,
  output logic [63:0]                dram_mask,

  // Lookup port
  input  logic                       dram_lkp_valid,
  output logic                       dram_lkp_ready,
  input  logic [45:0]                dram_lkp_addr,
  input  logic [1:0]                 dram_lkp_id,
  output logic                       dram_lkp_done,
  output logic [1:0]                 dram_lkp_done_id,
  output logic                       lookup_compare,
  output logic [3:0]                 lookup_slot,
  output logic [45:0]                lookup_addr,
  input  logic [3:0]                 lookup_waiting,
  output logic                       lookup_pending,

  output logic                       event_drain,
  output logic                       event_lookup
);

  localparam int Entries = COMBINE_ENTRIES;
  localparam int Width   = 622;

  logic [Entries-1:0] marked_q;
  logic [Entries-1:0] whole_q;
  logic [Entries-1:0] idle_q;
  logic [Entries-1:0] oldest_q;
  logic [Entries-1:0] following_q;
  logic [Entries-1:0] third_q;
  logic [Entries-1:0] open_q;
  logic [Entries-1:0] in_order;
  logic               any_in_order;
  logic [Entries-1:0] oldest_head;
  logic [Entries-1:0] oldest_next;
  logic               head_taken;
  logic               aged_q;
  logic               aged_first;
  logic [Entries-1:0] flush_q;
  logic [Entries-1:0] pick_onehot_q;
  logic [Entries-1:0] accept_onehot_q;
  logic [Entries-1:0] marked;
  logic [Entries-1:0] whole;
  logic [Entries-1:0] idle;
  logic [Entries-1:0] oldest;
  logic [Entries-1:0] flush;
  logic [Entries-1:0] selected;
  logic [Entries-1:0] selected_lowest;
  logic               any_marked;
  logic               any_whole;
  logic               any_idle;
  logic               any_oldest;
  logic               any_flush;
  logic               choose_valid;
  logic [5:0]         choose_index;
  logic               pick_open;
  logic               pick_valid_q;
  logic [5:0]         pick_index_q;
  logic               read_valid_q;
  logic [5:0]         read_index_q;
  logic               read_fire;
  logic               read_open;
  logic               data_valid_q;
  logic [5:0]         data_index_q;
  logic               data_move;
  logic [Width-1:0]   push_word;
  logic               head_valid_q;
  logic               spare_valid_q;
  logic               skid_ready_q;
  logic [5:0]         head_index_q;
  logic [5:0]         spare_index_q;
  logic [Width-1:0]   head_word_q;
  logic [Width-1:0]   spare_word_q;
  logic               pop;
  logic               head_open;
  logic               head_fill;
  logic               spare_fill;
  logic               head_valid_next;
  logic               spare_valid_next;
  logic               spare_load;
  logic               spare_clk;
  logic               accept_valid_q;
  logic [5:0]         accept_index_q;
  logic               lookup_accept;
  logic               lookup_ready_q;
  logic               compare_valid_q;
  logic [3:0]         compare_slot_q;
  logic [45:0]        lookup_addr_q;
  logic [1:0]         lookup_id_q;
  logic [3:0]         slot_busy_q;
  logic [3:0][1:0]    slot_id_q;
  logic [3:0]         slot_taken;
  logic [3:0]         slot_free_onehot;
  logic [3:0]         slot_complete;
  logic [3:0]         done_onehot;
  logic [1:0]         done_slot;
  logic [1:0]         done_pointer_q;
  logic [3:0]         slot_busy_next;
  logic [3:0]         slot_taken_next;
  logic               done_q;
  logic [1:0]         done_id_q;

  // --------------------------------------------------------------------------
  // Choice: aged, marked, whole, idle, oldest, then flush
  // --------------------------------------------------------------------------

  // The candidates are registered to keep the choice short. An entry picked
  // in the previous cycle is still a candidate here and is masked off. Once
  // the oldest pointer has moved, the line that followed the oldest one in
  // the last cycle is the oldest. An oldest line picked in the last cycle,
  // by any class, has closed, so the line after it is offered instead. When
  // none of them can be taken, any open line is, and only a pick in order
  // moves the pointer.
  always_ff @(posedge clk) begin
    if (reset) begin
      marked_q    <= '0;
      whole_q     <= '0;
      idle_q      <= '0;
      oldest_q    <= '0;
      following_q <= '0;
      third_q     <= '0;
      open_q      <= '0;
      flush_q     <= '0;
      aged_q      <= 1'b0;
    end else begin
      marked_q    <= candidate_marked;
      whole_q     <= candidate_whole;
      idle_q      <= candidate_idle;
      oldest_q    <= candidate_oldest;
      following_q <= candidate_following;
      third_q     <= candidate_third;
      open_q      <= candidate_open;
      flush_q     <= candidate_flush;
      aged_q      <= oldest_aged;
    end
  end

  assign marked = marked_q & ~pick_onehot_q;
  assign whole  = whole_q & ~pick_onehot_q;
  assign idle   = idle_q & ~pick_onehot_q;
  assign flush  = flush_q & ~pick_onehot_q;

  // Oldest lines
  assign oldest_head  = oldest_moved ? following_q : oldest_q;
  assign oldest_next  = oldest_moved ? third_q : following_q;
  assign head_taken   = |(oldest_head & pick_onehot_q);
  assign in_order     = (head_taken ? oldest_next : oldest_head) & ~pick_onehot_q;
  assign any_in_order = |in_order;
  assign oldest       = any_in_order ? in_order : open_q & ~pick_onehot_q;

  assign any_marked = |marked;
  assign any_whole  = |whole;
  assign any_idle   = |idle;
  assign any_oldest = |oldest;
  assign any_flush  = |flush;

  // An aged oldest line goes ahead of every class
  assign aged_first = aged_q & any_in_order;

  always_comb begin
    if (aged_first) begin
      selected = in_order;
    end else if (any_marked) begin
      selected = marked;
    end else if (any_whole) begin
      selected = whole;
    end else if (any_idle) begin
      selected = idle;
    end else if (any_oldest) begin
      selected = oldest;
    end else begin
      selected = flush;
    end
  end

  // Lowest candidate of the class
  assign selected_lowest = selected & (~selected + Entries'(1));

  always_comb begin
    choose_index = 6'd0;
    for (int i = 0; i < Entries; i++) begin
      choose_index = choose_index | ({6{selected_lowest[i]}} & 6'(i));
    end
  end

  assign choose_valid = any_marked | any_whole | any_idle | any_oldest | any_flush;
  assign pick_open    = ~pick_valid_q | read_open;
  assign pick_oldest  = pick_open & (aged_first | ~any_marked & ~any_whole & ~any_idle & any_in_order);

  // --------------------------------------------------------------------------
  // Pipeline: pick, read request, macro output, skid buffer
  // --------------------------------------------------------------------------

  // The pick stage holds a chosen entry for one cycle before its read, so
  // that a merge decided in the cycle of the choice is in the macro first.
  // The macro output holds while the skid buffer is full.
  assign data_move = data_valid_q & skid_ready_q;
  assign read_fire = read_valid_q & (~data_valid_q | data_move);
  assign read_open = ~read_valid_q | read_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid_q  <= 1'b0;
      pick_onehot_q <= '0;
      read_valid_q  <= 1'b0;
      data_valid_q  <= 1'b0;
    end else begin
      if (pick_open) begin
        pick_valid_q  <= choose_valid;
        pick_onehot_q <= selected_lowest;
      end
      if (read_open) begin
        read_valid_q  <= pick_valid_q;
      end
      if (read_fire | data_move) begin
        data_valid_q  <= read_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_open) begin
      pick_index_q <= choose_index;
    end
    if (read_open) begin
      read_index_q <= pick_index_q;
    end
    if (read_fire) begin
      data_index_q <= read_index_q;
    end
  end

  assign push_word = {address, read_mask, read_data};

  // --------------------------------------------------------------------------
  // DRAM skid buffer
  // --------------------------------------------------------------------------

  assign pop        = head_valid_q & dram_ready;
  assign head_open  = ~head_valid_q | pop;
  assign head_fill  = head_open & (spare_valid_q | data_move);
  assign spare_fill = data_move & ~head_open;

  assign head_valid_next  = head_open ? (spare_valid_q | data_move) : 1'b1;
  assign spare_valid_next = spare_valid_q ? ~head_open : spare_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q   <= 1'b0;
      spare_valid_q  <= 1'b0;
      skid_ready_q   <= 1'b0;
      accept_valid_q <= 1'b0;
    end else begin
      head_valid_q   <= head_valid_next;
      spare_valid_q  <= spare_valid_next;
      skid_ready_q   <= ~spare_valid_next;
      accept_valid_q <= pop;
    end
  end

  // The acceptance reaches the combine buffer and the tracker one cycle
  // later, from flops, because dram_ready arrives late in the cycle. The
  // entry is freed in that cycle and is invisible to its compares.
  always_ff @(posedge clk) begin
    accept_index_q <= head_index_q;
    for (int i = 0; i < Entries; i++) begin
      accept_onehot_q[i] <= head_index_q == 6'(i);
    end
  end

  // dram_ready arrives late in the cycle, so the head takes a load enable
  // rather than a clock gate, which is clocked ahead of its registers. The
  // spare loads whenever a word moves while it is empty, which keeps
  // dram_ready off its gate enable.
  assign spare_load = data_move & ~spare_valid_q;

  wcb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge clk) begin
    if (head_fill) begin
      head_word_q  <= spare_valid_q ? spare_word_q : push_word;
      head_index_q <= spare_valid_q ? spare_index_q : data_index_q;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_word_q  <= push_word;
    spare_index_q <= data_index_q;
  end

  // --------------------------------------------------------------------------
  // Lookup port
  // --------------------------------------------------------------------------

  // A lookup taken in cycle t goes to the lowest free slot. Its address and
  // id are captured in every cycle, so the port's valid reaches no load
  // enable. In t+1 the address is compared with every combine and tracker
  // tag and the slot's bit is set on each entry of the line. From t+2 the
  // slot is complete once no entry carries its bit.
  assign lookup_accept    = dram_lkp_valid & lookup_ready_q;
  assign slot_taken       = slot_busy_q | ({4{compare_valid_q}} & compare_slot_q);
  assign slot_free_onehot = ~slot_taken & (slot_taken + 4'd1);
  assign slot_complete    = slot_busy_q & ~lookup_waiting;

  // One done per cycle, in turn from the slot after the last one done
  always_comb begin
    done_onehot = 4'd0;
    done_slot   = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_complete[done_pointer_q + 2'(k)]) begin
        done_onehot = 4'd1 << (done_pointer_q + 2'(k));
        done_slot   = done_pointer_q + 2'(k);
      end
    end
  end

  assign slot_busy_next  = slot_taken & ~done_onehot;
  assign slot_taken_next = slot_busy_next | ({4{lookup_accept}} & slot_free_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_ready_q  <= 1'b0;
      compare_valid_q <= 1'b0;
      slot_busy_q     <= 4'd0;
      done_pointer_q  <= 2'd0;
      done_q          <= 1'b0;
      done_id_q       <= 2'd0;
    end else begin
      lookup_ready_q  <= ~&slot_taken_next;
      compare_valid_q <= lookup_accept;
      slot_busy_q     <= slot_busy_next;
      done_q          <= |slot_complete;
      if (|slot_complete) begin
        done_pointer_q <= done_slot + 2'd1;
        done_id_q      <= slot_id_q[done_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_slot_q <= slot_free_onehot;
    lookup_addr_q  <= dram_lkp_addr;
    lookup_id_q    <= dram_lkp_id;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (compare_valid_q & compare_slot_q[s]) begin
        slot_id_q[s] <= lookup_id_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign pick_valid     = pick_valid_q;
  assign pick_index     = pick_index_q;
  assign pick_onehot    = pick_onehot_q;
  assign accept_valid   = accept_valid_q;
  assign accept_index   = accept_index_q;
  assign accept_onehot  = accept_onehot_q;
  assign address_index  = data_index_q;
  assign read_enable    = read_fire;
  assign read_row       = read_index_q;
  assign dram_valid     = head_valid_q;
  assign dram_addr      = head_word_q[621:576];
  assign dram_mask      = head_word_q[575:512];
  assign dram_data      = head_word_q[511:0];
  assign event_drain    = accept_valid_q;

  assign dram_lkp_ready   = lookup_ready_q;
  assign dram_lkp_done    = done_q;
  assign dram_lkp_done_id = done_id_q;
  assign lookup_compare   = compare_valid_q;
  assign lookup_slot      = compare_slot_q;
  assign lookup_addr      = lookup_addr_q;
  assign lookup_pending   = |slot_taken;
  assign event_lookup     = done_q;

endmodule
