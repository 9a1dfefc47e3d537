// ============================================================================
// wcb.sv    Back-invalidate-aware write combiner, top level
// ============================================================================

module wcb #(
  parameter int COMBINE_ENTRIES = 36
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // M2S RwD
  input  logic         rwd_valid,
  output logic         rwd_ready,
  input  logic [45:0]  rwd_addr,
  input  logic [15:0]  rwd_tag,
  input  logic [3:0]   rwd_opcode,
  input  logic [3:0]   rwd_ldid,
  input  logic [511:0] rwd_data,
  input  logic [63:0]  rwd_be,

  // BIRsp
  input  logic         birsp_valid,
  output logic         birsp_ready,
  input  logic [11:0]  birsp_bitag,
  input  logic [3:0]   birsp_opcode,

  // Flits
  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [511:0] flit_data,
  output logic         flit_last,

  // Snoop requests
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [45:0]  snp_addr,
  input  logic [3:0]   snp_opcode,

  // Lines to DRAM
  output logic         dram_valid,
  input  logic         dram_ready,
  output logic [45:0]  dram_addr,
  output logic [511:0] dram_data,
  output logic [63:0]  dram_mask,

  // DRAM lookup
  input  logic         dram_lkp_valid,
  output logic         dram_lkp_ready,
  input  logic [45:0]  dram_lkp_addr,
  input  logic [1:0]   dram_lkp_id,
  output logic         dram_lkp_done,
  output logic [1:0]   dram_lkp_done_id,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after synthesis
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // Resets
  logic         reset_sync;
  logic         ring_reset_sync;
  logic         ring_reset;
  logic         core_reset;
  logic         unit_reset;
  logic         core_in_reset;

  // Ring crossing
  logic         ring_request;
  logic [6:0]   ring_addr;
  logic         ring_write;
  logic [31:0]  ring_wdata;
  logic         ring_ack;
  logic [31:0]  ring_rdata;
  logic         ring_error;

  // Registers
  logic [1:0]   epoch;
  logic         control_flush;
  logic [9:0]   idle_timeout;
  logic [5:0]   high_water;

  // Counter events and status
  logic         event_write;
  logic         event_bad_opcode;
  logic         event_snoop;
  logic         event_birsp_drop;
  logic         event_drain;
  logic         event_lookup;
  logic         event_flit;
  logic [5:0]   live_entries;
  logic [4:0]   busy_tracker_entries;
  logic         completion_queue_empty;
  logic         snoop_queue_empty;
  logic         lookup_pending;

  // Buffer heads, with address copies for the combine groups and the tracker
  logic              write_valid;
  logic [45:0]       write_addr;
  logic [5:0][45:0]  write_addr_copy;
  logic [15:0]       write_tag;
  logic [3:0]        write_ldid;
  logic [511:0]      write_data;
  logic [63:0]       write_be;
  logic              write_bad;
  logic              write_whole;
  logic              write_pop;
  logic              snoop_valid;
  logic [45:0]       snoop_addr;
  logic [2:0][45:0]  snoop_addr_copy;
  logic [3:0]        snoop_opcode;
  logic              snoop_pop;
  logic         birsp_head_valid;
  logic [11:0]  birsp_head_bitag;
  logic [3:0]   birsp_head_opcode;

  // Tracker
  logic [23:0]  tracker_write_hit;
  logic [23:0]  tracker_snoop_hit;
  logic         tracker_full;
  logic [4:0]   tracker_free_index;
  logic [4:0]   tracker_free_generation;
  logic [4:0]   tracker_birsp_index;
  logic [4:0]   tracker_birsp_generation;
  logic         tracker_birsp_match;
  logic         tracker_allocate;
  logic [5:0]   snoop_tail_index;
  logic [23:0]  entry_drain_busy;
  logic [3:0]   tracker_release_lookup;
  logic [3:0]   tracker_lookup_waiting;
  logic [3:0]   snoop_lookup_waiting;
  logic [3:0]   snoop_head_lookup;

  // Combine buffer
  logic         combine_any_free;
  logic [5:0]   combine_free_index;
  logic         combine_window_full;
  logic         combine_merge_found;
  logic [5:0]   combine_merge_index;
  logic         combine_snoop_hit_any;
  logic         combine_write_go;
  logic         combine_snoop_ready;
  logic         combine_allocate_held;
  logic [4:0]   combine_held_index;
  logic         combine_snoop_mark;
  logic [3:0]   combine_lookup_waiting;
  logic         release_valid;
  logic [4:0]   release_index;

  // Line store
  logic         write_allocate_ok;
  logic         line_read_enable;
  logic [5:0]   line_read_row;
  logic [511:0] line_read_data;
  logic [63:0]  line_read_mask;

  // Drain
  logic [COMBINE_ENTRIES-1:0] candidate_marked;
  logic [COMBINE_ENTRIES-1:0] candidate_whole;
  logic [COMBINE_ENTRIES-1:0] candidate_idle;
  logic [COMBINE_ENTRIES-1:0] candidate_oldest;
  logic [COMBINE_ENTRIES-1:0] candidate_following;
  logic [COMBINE_ENTRIES-1:0] candidate_third;
  logic [COMBINE_ENTRIES-1:0] candidate_open;
  logic                       oldest_moved;
  logic                       oldest_aged;
  logic [COMBINE_ENTRIES-1:0] candidate_flush;
  logic         pick_valid;
  logic [5:0]   pick_index;
  logic         pick_oldest;
  logic         accept_valid;
  logic [5:0]   accept_index;
  logic [COMBINE_ENTRIES-1:0] pick_onehot;
  logic [COMBINE_ENTRIES-1:0] accept_onehot;
  logic [5:0]   drain_address_index;
  logic [45:0]  drain_address;
  logic         lookup_compare;
  logic [3:0]   lookup_slot;
  logic [45:0]  lookup_addr;

  // Queues and packer
  logic         ndr_push;
  logic [23:0]  ndr_word;
  logic [7:0]   ndr_write_pointer;
  logic         ndr_space;
  logic         bisnp_push;
  logic [23:0]  bisnp_header;
  logic         snoop_space;
  logic         payload_read_enable;
  logic [4:0]   payload_read_index;
  logic [45:0]  payload_read_data;
  logic         bisnp_sent;
  logic [4:0]   bisnp_sent_index;

  // Queue to packer
  logic [1:0]   ndr_ready_count;
  logic [23:0]  ndr_head_word0;
  logic [23:0]  ndr_head_word1;
  logic [1:0]   ndr_take;
  logic [2:0]   bisnp_due;
  logic [3:0]   bisnp_head_opcode;
  logic [11:0]  bisnp_head_bitag;
  logic         bisnp_take;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wcb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (scan_mode),
    .reset     (reset_sync)
  );

  wcb_reset_sync u_ring_reset_core_sync (
    .clk       (clk),
    .rst_n     (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset_sync)
  );

  wcb_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (scan_mode),
    .reset     (ring_reset)
  );

  // The core units also take the synchronized pin, one cycle ahead of the
  // core reset flop, so that every ready and valid output is already low in
  // the first cycle of the core reset
  assign unit_reset = core_reset | reset_sync;

  // ==========================================================================
  // Register ring and core registers
  // ==========================================================================

  wcb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .core_reset     (core_reset),
    .core_in_reset  (core_in_reset),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_request   (ring_request),
    .ring_addr      (ring_addr),
    .ring_write     (ring_write),
    .ring_wdata     (ring_wdata),
    .ring_ack       (ring_ack),
    .ring_rdata     (ring_rdata),
    .ring_error     (ring_error)
  );

  wcb_regs #(
    .COMBINE_ENTRIES (COMBINE_ENTRIES)
  ) u_regs (
    .clk                    (clk),
    .reset_sync             (reset_sync),
    .ring_reset_sync        (ring_reset_sync),
    .ring_node_reset        (ring_reset),
    .ring_sees_core_reset   (core_in_reset),
    .scan_mode              (scan_mode),
    .core_reset             (core_reset),
    .epoch                  (epoch),
    .ring_request           (ring_request),
    .ring_addr              (ring_addr),
    .ring_write             (ring_write),
    .ring_wdata             (ring_wdata),
    .ring_ack               (ring_ack),
    .ring_rdata             (ring_rdata),
    .ring_error             (ring_error),
    .event_write            (event_write),
    .event_snoop            (event_snoop),
    .event_birsp_drop       (event_birsp_drop),
    .event_drain            (event_drain),
    .event_bad_opcode       (event_bad_opcode),
    .event_flit             (event_flit),
    .event_lookup           (event_lookup),
    .live_entries           (live_entries),
    .busy_tracker_entries   (busy_tracker_entries),
    .completion_queue_empty (completion_queue_empty),
    .snoop_queue_empty      (snoop_queue_empty),
    .lookup_pending         (lookup_pending),
    .control_flush          (control_flush),
    .idle_timeout           (idle_timeout),
    .high_water             (high_water)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  // Write address copies 0 to 3 serve the combine groups, 4 and 5 the
  // tracker; snoop copies 0 and 1 serve two combine groups each, 2 the tracker
  wcb_rwd_ingress #(
    .ADDRESS_COPIES (6)
  ) u_rwd_ingress (
    .clk              (clk),
    .reset            (unit_reset),
    .scan_en          (scan_en),
    .rwd_valid        (rwd_valid),
    .rwd_ready        (rwd_ready),
    .rwd_addr         (rwd_addr),
    .rwd_tag          (rwd_tag),
    .rwd_opcode       (rwd_opcode),
    .rwd_ldid         (rwd_ldid),
    .rwd_data         (rwd_data),
    .rwd_be           (rwd_be),
    .head_valid       (write_valid),
    .head_addr        (write_addr),
    .head_addr_copy   (write_addr_copy),
    .head_tag         (write_tag),
    .head_ldid        (write_ldid),
    .head_data        (write_data),
    .head_be          (write_be),
    .head_bad         (write_bad),
    .head_whole       (write_whole),
    .head_pop         (write_pop),
    .event_write      (event_write),
    .event_bad_opcode (event_bad_opcode)
  );

  wcb_snoop_ingress #(
    .ADDRESS_COPIES (3)
  ) u_snoop_ingress (
    .clk            (clk),
    .reset          (unit_reset),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_opcode     (snp_opcode),
    .head_valid     (snoop_valid),
    .head_addr      (snoop_addr),
    .head_addr_copy (snoop_addr_copy),
    .head_opcode    (snoop_opcode),
    .head_pop       (snoop_pop),
    .lookup_compare (lookup_compare),
    .lookup_slot    (lookup_slot),
    .lookup_addr    (lookup_addr),
    .head_lookup    (snoop_head_lookup),
    .lookup_waiting (snoop_lookup_waiting),
    .event_snoop    (event_snoop)
  );

  wcb_birsp_ingress u_birsp_ingress (
    .clk          (clk),
    .reset        (unit_reset),
    .birsp_valid  (birsp_valid),
    .birsp_ready  (birsp_ready),
    .birsp_bitag  (birsp_bitag),
    .birsp_opcode (birsp_opcode),
    .head_valid   (birsp_head_valid),
    .head_bitag   (birsp_head_bitag),
    .head_opcode  (birsp_head_opcode)
  );

  // ==========================================================================
  // Decision stage, combine buffer and tracker
  // ==========================================================================

  wcb_decide u_decide (
    .clk                      (clk),
    .reset                    (unit_reset),
    .write_valid              (write_valid),
    .write_bad                (write_bad),
    .write_addr               (write_addr),
    .write_tag                (write_tag),
    .write_ldid               (write_ldid),
    .write_pop                (write_pop),
    .snoop_valid              (snoop_valid),
    .snoop_addr               (snoop_addr),
    .snoop_opcode             (snoop_opcode),
    .snoop_pop                (snoop_pop),
    .birsp_valid              (birsp_head_valid),
    .birsp_bitag              (birsp_head_bitag),
    .birsp_opcode             (birsp_head_opcode),
    .epoch                    (epoch),
    .tracker_write_hit        (tracker_write_hit),
    .tracker_snoop_hit        (tracker_snoop_hit),
    .tracker_full             (tracker_full),
    .tracker_free_index       (tracker_free_index),
    .tracker_free_generation  (tracker_free_generation),
    .tracker_birsp_index      (tracker_birsp_index),
    .tracker_birsp_generation (tracker_birsp_generation),
    .tracker_birsp_match      (tracker_birsp_match),
    .tracker_allocate         (tracker_allocate),
    .combine_any_free         (combine_any_free),
    .combine_window_full      (combine_window_full),
    .combine_merge_found      (combine_merge_found),
    .combine_write_go         (combine_write_go),
    .combine_snoop_ready      (combine_snoop_ready),
    .combine_allocate_held    (combine_allocate_held),
    .combine_held_index       (combine_held_index),
    .combine_snoop_mark       (combine_snoop_mark),
    .release_valid            (release_valid),
    .release_index            (release_index),
    .write_allocate_ok        (write_allocate_ok),
    .ndr_space                (ndr_space),
    .snoop_space              (snoop_space),
    .ndr_write_pointer        (ndr_write_pointer),
    .ndr_push                 (ndr_push),
    .ndr_word                 (ndr_word),
    .bisnp_push               (bisnp_push),
    .bisnp_header             (bisnp_header),
    .event_birsp_drop         (event_birsp_drop)
  );

  wcb_combine #(
    .COMBINE_ENTRIES (COMBINE_ENTRIES),
    .GROUPS          (4)
  ) u_combine (
    .clk                 (clk),
    .reset               (unit_reset),
    .scan_en             (scan_en),
    .write_addr          (write_addr_copy[3:0]),
    .write_whole         (write_whole),
    .write_go            (combine_write_go),
    .snoop_addr          ({snoop_addr_copy[1], snoop_addr_copy[1], snoop_addr_copy[0], snoop_addr_copy[0]}),
    .snoop_ready         (combine_snoop_ready),
    .any_free            (combine_any_free),
    .free_index          (combine_free_index),
    .window_full         (combine_window_full),
    .merge_found         (combine_merge_found),
    .merge_index         (combine_merge_index),
    .snoop_hit_any       (combine_snoop_hit_any),
    .snoop_tail_index    (snoop_tail_index),
    .allocate_held       (combine_allocate_held),
    .held_index          (combine_held_index),
    .snoop_mark          (combine_snoop_mark),
    .birsp_index         (tracker_birsp_index),
    .release_valid       (release_valid),
    .release_lookup      (tracker_release_lookup),
    .candidate_marked    (candidate_marked),
    .candidate_whole     (candidate_whole),
    .candidate_idle      (candidate_idle),
    .candidate_oldest    (candidate_oldest),
    .candidate_following (candidate_following),
    .candidate_third     (candidate_third),
    .candidate_open      (candidate_open),
    .oldest_moved        (oldest_moved),
    .oldest_aged         (oldest_aged),
    .candidate_flush     (candidate_flush),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_onehot         (pick_onehot),
    .pick_oldest         (pick_oldest),
    .accept_valid        (accept_valid),
    .accept_onehot       (accept_onehot),
    .address_index       (drain_address_index),
    .address             (drain_address),
    .lookup_compare      (lookup_compare),
    .lookup_slot         (lookup_slot),
    .lookup_addr         (lookup_addr),
    .lookup_waiting      (combine_lookup_waiting),
    .control_flush       (control_flush),
    .idle_timeout        (idle_timeout),
    .high_water          (high_water),
    .live_count          (live_entries)
  );

  wcb_tracker #(
    .GROUPS (2)
  ) u_tracker (
    .clk                 (clk),
    .reset               (unit_reset),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .write_addr          (write_addr_copy[5:4]),
    .snoop_valid         (snoop_valid),
    .snoop_addr          (snoop_addr),
    .snoop_addr_copy     ({snoop_addr_copy[2], snoop_addr_copy[2]}),
    .write_hit           (tracker_write_hit),
    .snoop_hit           (tracker_snoop_hit),
    .full                (tracker_full),
    .free_index          (tracker_free_index),
    .free_generation     (tracker_free_generation),
    .birsp_index         (tracker_birsp_index),
    .birsp_generation    (tracker_birsp_generation),
    .birsp_match         (tracker_birsp_match),
    .allocate            (tracker_allocate),
    .snoop_drain_wait    (combine_snoop_hit_any),
    .snoop_lookup        (snoop_head_lookup),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .release_lookup      (tracker_release_lookup),
    .snoop_tail_index    (snoop_tail_index),
    .accept_valid        (accept_valid),
    .accept_index        (accept_index),
    .entry_drain_busy    (entry_drain_busy),
    .lookup_compare      (lookup_compare),
    .lookup_slot         (lookup_slot),
    .lookup_addr         (lookup_addr),
    .lookup_waiting      (tracker_lookup_waiting),
    .bisnp_sent          (bisnp_sent),
    .bisnp_sent_index    (bisnp_sent_index),
    .payload_read_enable (payload_read_enable),
    .payload_read_index  (payload_read_index),
    .payload_read_data   (payload_read_data),
    .busy_count          (busy_tracker_entries)
  );

  // ==========================================================================
  // Line store and drain
  // ==========================================================================

  wcb_line_store u_line_store (
    .clk               (clk),
    .reset             (unit_reset),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .stage_load        (write_valid),
    .write_go          (combine_write_go),
    .write_allocate_ok (write_allocate_ok),
    .write_merge       (combine_merge_found),
    .write_merge_row   (combine_merge_index),
    .write_free_row    (combine_free_index),
    .write_data        (write_data),
    .write_be          (write_be),
    .read_enable       (line_read_enable),
    .read_row          (line_read_row),
    .read_data         (line_read_data),
    .read_mask         (line_read_mask)
  );

  wcb_drain #(
    .COMBINE_ENTRIES (COMBINE_ENTRIES)
  ) u_drain (
    .clk                 (clk),
    .reset               (unit_reset),
    .scan_en             (scan_en),
    .candidate_marked    (candidate_marked),
    .candidate_whole     (candidate_whole),
    .candidate_idle      (candidate_idle),
    .candidate_oldest    (candidate_oldest),
    .candidate_following (candidate_following),
    .candidate_third     (candidate_third),
    .candidate_open      (candidate_open),
    .oldest_moved        (oldest_moved),
    .oldest_aged         (oldest_aged),
    .candidate_flush     (candidate_flush),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_onehot         (pick_onehot),
    .pick_oldest         (pick_oldest),
    .accept_valid        (accept_valid),
    .accept_index        (accept_index),
    .accept_onehot       (accept_onehot),
    .address_index       (drain_address_index),
    .address             (drain_address),
    .read_enable         (line_read_enable),
    .read_row            (line_read_row),
    .read_data           (line_read_data),
    .read_mask           (line_read_mask),
    .dram_valid          (dram_valid),
    .dram_ready          (dram_ready),
    .dram_addr           (dram_addr),
    .dram_data           (dram_data),
    .dram_mask           (dram_mask),
    .dram_lkp_valid      (dram_lkp_valid),
    .dram_lkp_ready      (dram_lkp_ready),
    .dram_lkp_addr       (dram_lkp_addr),
    .dram_lkp_id         (dram_lkp_id),
    .dram_lkp_done       (dram_lkp_done),
    .dram_lkp_done_id    (dram_lkp_done_id),
    .lookup_compare      (lookup_compare),
    .lookup_slot         (lookup_slot),
    .lookup_addr         (lookup_addr),
    .lookup_waiting      (combine_lookup_waiting | tracker_lookup_waiting | snoop_lookup_waiting),
    .lookup_pending      (lookup_pending),
    .event_drain         (event_drain),
    .event_lookup        (event_lookup)
  );

  // ==========================================================================
  // Completion and snoop queues, flit packer
  // ==========================================================================

  wcb_msg_queue u_queue (
    .clk                    (clk),
    .reset                  (unit_reset),
    .scan_mode              (scan_mode),
    .ndr_push               (ndr_push),
    .ndr_word               (ndr_word),
    .ndr_write_pointer      (ndr_write_pointer),
    .ndr_space              (ndr_space),
    .bisnp_push             (bisnp_push),
    .bisnp_header           (bisnp_header),
    .snoop_space            (snoop_space),
    .entry_drain_busy       (entry_drain_busy),
    .ndr_ready_count        (ndr_ready_count),
    .ndr_head_word0         (ndr_head_word0),
    .ndr_head_word1         (ndr_head_word1),
    .ndr_take               (ndr_take),
    .bisnp_due              (bisnp_due),
    .bisnp_head_opcode      (bisnp_head_opcode),
    .bisnp_head_bitag       (bisnp_head_bitag),
    .bisnp_take             (bisnp_take),
    .completion_queue_empty (completion_queue_empty),
    .snoop_queue_empty      (snoop_queue_empty)
  );

  wcb_packer u_packer (
    .clk                 (clk),
    .reset               (unit_reset),
    .scan_en             (scan_en),
    .ndr_ready_count     (ndr_ready_count),
    .ndr_head_word0      (ndr_head_word0),
    .ndr_head_word1      (ndr_head_word1),
    .ndr_take            (ndr_take),
    .bisnp_due           (bisnp_due),
    .bisnp_head_opcode   (bisnp_head_opcode),
    .bisnp_head_bitag    (bisnp_head_bitag),
    .bisnp_take          (bisnp_take),
    .payload_read_enable (payload_read_enable),
    .payload_read_index  (payload_read_index),
    .payload_read_data   (payload_read_data),
    .bisnp_sent          (bisnp_sent),
    .bisnp_sent_index    (bisnp_sent_index),
    .flit_valid          (flit_valid),
    .flit_ready          (flit_ready),
    .flit_data           (flit_data),
    .flit_last           (flit_last),
    .event_flit          (event_flit)
  );

  assign scan_out = 9'd0;

endmodule
