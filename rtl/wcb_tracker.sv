// ============================================================================
// wcb_tracker.sv    Snoop tracker tags, generations and payload
// ============================================================================

module wcb_tracker #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_mode,
  input  logic                    scan_en,

  // Heads of the write and snoop buffers, one address copy per group
  input  logic [GROUPS-1:0][45:0] write_addr,
  input  logic                    snoop_valid,
  input  logic [45:0]             snoop_addr,
  input  logic [GROUPS-1:0][45:0] snoop_addr_copy,

  // Compare results for the decision stage
  output logic [23:0]             write_hit,
  output logic [23:0]             snoop_hit,
  output logic                    full,
  output logic [4:0]              free_index,
  output logic [4:0]              free_generation,
  input  logic [4:0]              birsp_index,
  input  logic [4:0]              birsp_generation,
  output logic                    birsp_match,

  // Decisions
  input  logic                    allocate,
  input  logic                    snoop_drain_wait,
  input  logic [3:0]              snoop_lookup,
  input  logic                    release_valid,
  input  logic [4:0]              release_index,
  output logic [3:0]              release_lookup,

  // Marked combine entries and the BISnp hold
  input  logic [5:0]              snoop_tail_index,
  input  logic                    accept_valid,
  input  logic [5:0]              accept_index,
  output logic [23:0]             entry_drain_busy,

  // Lookup compare
  input  logic                    lookup_compare,
  input  logic [3:0]              lookup_slot,
  input  logic [45:0]             lookup_addr,
  output logic [3:0]              lookup_waiting,

  // Packer
  input  logic                    bisnp_sent,
  input  logic [4:0]              bisnp_sent_index,
  input  logic                    payload_read_enable,
  input  logic [4:0]              payload_read_index,
  output logic [45:0]             payload_read_data,

  output logic [4:0]              busy_count
);

  logic [23:0]       busy;
  logic              new_valid_q;
  logic [23:0]       new_onehot_q;
  logic              new_drain_wait_q;
  logic [3:0]        new_lookup_q;
  logic [23:0][4:0]  next_generation;
  logic [23:0]       birsp_entry_match;
  logic [23:0]       free_onehot;
  logic [23:0][3:0]  lookup_bits;
  logic [4:0]        busy_count_q;
  logic [4:0]        busy_count_kept;
  logic              full_q;
  logic              payload_write;

  // --------------------------------------------------------------------------
  // Free entry
  // --------------------------------------------------------------------------

  assign free_onehot = ~busy & (busy + 24'd1);

  always_comb begin
    free_index = 5'd0;
    for (int t = 0; t < 24; t++) begin
      free_index = free_index | ({5{free_onehot[t]}} & 5'(t));
    end
  end

  assign full          = full_q;
  assign payload_write = snoop_valid & ~full_q;

  always_comb begin
    free_generation = 5'd0;
    for (int t = 0; t < 24; t++) begin
      free_generation = free_generation | ({5{free_onehot[t]}} & next_generation[t]);
    end
  end

  // --------------------------------------------------------------------------
  // New entry
  // --------------------------------------------------------------------------

  // As in the combine buffer, the decision only sets new_valid_q, and the
  // new entry takes its state in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      new_valid_q <= 1'b0;
    end else begin
      new_valid_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    new_onehot_q     <= free_onehot;
    new_drain_wait_q <= snoop_drain_wait;
    new_lookup_q     <= snoop_lookup;
  end

  // --------------------------------------------------------------------------
  // BIRsp check
  // --------------------------------------------------------------------------

  assign birsp_match = |birsp_entry_match;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < 24; t++) begin : g_entry
    localparam int Group = t * GROUPS / 24;

    logic        busy_q;
    logic        sent_q;
    logic        drain_busy_q;
    logic [3:0]  lookup_q;
    logic [5:0]  drain_index_q;
    logic [4:0]  generation_q;
    logic [45:0] tag_q;
    logic        entry_clk;
    logic        is_new;
    logic        entry_busy;
    logic        entry_drain_wait;
    logic        tag_load;
    logic        release_hit;
    logic        sent_hit;
    logic        tail_accepted;
    logic        lookup_hit;
    logic [3:0]  entry_lookup;

    assign is_new           = new_valid_q & new_onehot_q[t];
    assign entry_busy       = busy_q | is_new;
    assign entry_drain_wait = is_new ? new_drain_wait_q : drain_busy_q;
    assign tag_load         = payload_write & free_onehot[t];
    assign release_hit      = release_valid & (release_index == 5'(t));
    assign sent_hit         = bisnp_sent & (bisnp_sent_index == 5'(t));
    assign tail_accepted    = accept_valid & (accept_index == drain_index_q);
    assign entry_lookup     = lookup_q | ({4{is_new}} & new_lookup_q);

    // Compares
    assign write_hit[t] = entry_busy & (tag_q == write_addr[Group]);
    assign snoop_hit[t] = entry_busy & (tag_q == snoop_addr_copy[Group]);
    assign lookup_hit   = entry_busy & (tag_q == lookup_addr);

    // The free entry's tag and drain wait follow the waiting snoop, like its
    // payload row, so the clock gate does not wait for the decision
    wcb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tag_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q         <= snoop_addr;
      drain_index_q <= snoop_tail_index;
    end

    // State
    always_ff @(posedge clk) begin
      if (reset) begin
        busy_q       <= 1'b0;
        sent_q       <= 1'b0;
        generation_q <= 5'd0;
        lookup_q     <= 4'd0;
      end else if (release_hit) begin
        busy_q       <= 1'b0;
        lookup_q     <= 4'd0;
      end else begin
        busy_q       <= entry_busy;
        sent_q       <= ~is_new & (sent_q | sent_hit);
        generation_q <= is_new ? next_generation[t] : generation_q;
        lookup_q     <= entry_lookup | ({4{lookup_compare & lookup_hit}} & lookup_slot);
      end
    end

    // The BISnp waits until DRAM accepts the youngest entry that its snoop
    // marked. Entries of one line reach DRAM in allocation order, so every
    // older marked entry has gone by then. The acceptance arrives registered,
    // so an entry accepted in the decision cycle clears the wait one cycle
    // later.
    always_ff @(posedge clk) begin
      if (reset) begin
        drain_busy_q <= 1'b0;
      end else begin
        drain_busy_q <= entry_drain_wait & ~tail_accepted;
      end
    end

    // BIRsp check against this entry. A BISnp counts as sent from the cycle
    // after the beat that carries it.
    assign birsp_entry_match[t] = (birsp_index == 5'(t)) & busy_q & ~release_hit & sent_q & (generation_q == birsp_generation);

    assign busy[t]             = entry_busy;
    assign next_generation[t]  = generation_q + 5'd1;
    assign entry_drain_busy[t] = entry_drain_wait;
    assign lookup_bits[t]      = entry_lookup;
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------

  // A BIRsp hands its entry's lookup bits to the held entry that it releases
  assign release_lookup = lookup_bits[release_index];

  always_comb begin
    lookup_waiting = 4'd0;
    for (int t = 0; t < 24; t++) begin
      lookup_waiting = lookup_waiting | lookup_bits[t];
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // The full flag is a flop, so that the snoop port's readiness starts the
  // decision cycle settled. The count takes the last cycle's allocation from
  // a flop, and this cycle's allocation, which settles late, only selects
  // between two precomputed compares.
  assign busy_count_kept = busy_count_q + 5'(new_valid_q) - 5'(release_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count_q <= 5'd0;
      full_q       <= 1'b0;
    end else begin
      busy_count_q <= busy_count_kept;
      full_q       <= allocate ? (busy_count_kept == 5'd23) : (busy_count_kept == 5'd24);
    end
  end

  assign busy_count = busy_count_q;

  // --------------------------------------------------------------------------
  // Payload macro
  // --------------------------------------------------------------------------

  // The snoop head's line is written into the free row in every cycle that
  // a snoop waits, so the write does not wait for the decision. A free row
  // is never read, because the packer has taken a BISnp's line before its
  // BIRsp can free the entry.
  wcb_sram_32x46 u_payload (
    .clk          (clk),
    .test_mode    (scan_mode),
    .read_enable  (payload_read_enable),
    .read_addr    (payload_read_index),
    .read_data    (payload_read_data),
    .write_enable (payload_write),
    .write_addr   (free_index),
    .write_data   (snoop_addr),
    .write_mask   ({46{1'b1}})
  );

endmodule
