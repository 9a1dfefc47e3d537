// ============================================================================
// wcb_tb.sv    Self-checking top-level testbench of the write combiner
// ============================================================================

`timescale 1ns/1ps

module wcb_tb;
  import wcb_ref_model::*;

  localparam bit [5:0] NODE = 6'd9;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 0.909;
  real  clk_high_ns;
  real  clk_low_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rwd_valid = 1'b0;
  wire          rwd_ready;
  logic [45:0]  rwd_addr = '0;
  logic [15:0]  rwd_tag = '0;
  logic [3:0]   rwd_opcode = '0;
  logic [3:0]   rwd_ldid = '0;
  logic [511:0] rwd_data = '0;
  logic [63:0]  rwd_be = '0;
  logic         birsp_valid = 1'b0;
  wire          birsp_ready;
  logic [11:0]  birsp_bitag = '0;
  logic [3:0]   birsp_opcode = '0;
  wire          flit_valid;
  logic         flit_ready = 1'b0;
  wire  [511:0] flit_data;
  wire          flit_last;
  logic         snp_valid = 1'b0;
  wire          snp_ready;
  logic [45:0]  snp_addr = '0;
  logic [3:0]   snp_opcode = '0;
  wire          dram_valid;
  logic         dram_ready = 1'b0;
  wire  [45:0]  dram_addr;
  wire  [511:0] dram_data;
  wire  [63:0]  dram_mask;
  logic         dram_lkp_valid = 1'b0;
  wire          dram_lkp_ready;
  logic [45:0]  dram_lkp_addr = '0;
  logic [1:0]   dram_lkp_id = '0;
  wire          dram_lkp_done;
  wire  [1:0]   dram_lkp_done_id;
  logic         ring_in_valid = 1'b0;
  wire          ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  logic         ring_out_ready = 1'b0;
  wire  [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = NODE;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  wcb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rwd_valid      (rwd_valid),
    .rwd_ready      (rwd_ready),
    .rwd_addr       (rwd_addr),
    .rwd_tag        (rwd_tag),
    .rwd_opcode     (rwd_opcode),
    .rwd_ldid       (rwd_ldid),
    .rwd_data       (rwd_data),
    .rwd_be         (rwd_be),
    .birsp_valid    (birsp_valid),
    .birsp_ready    (birsp_ready),
    .birsp_bitag    (birsp_bitag),
    .birsp_opcode   (birsp_opcode),
    .flit_valid     (flit_valid),
    .flit_ready     (flit_ready),
    .flit_data      (flit_data),
    .flit_last      (flit_last),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_opcode     (snp_opcode),
    .dram_valid     (dram_valid),
    .dram_ready     (dram_ready),
    .dram_addr      (dram_addr),
    .dram_data      (dram_data),
    .dram_mask      (dram_mask),
    .dram_lkp_valid (dram_lkp_valid),
    .dram_lkp_ready (dram_lkp_ready),
    .dram_lkp_addr  (dram_lkp_addr),
    .dram_lkp_id    (dram_lkp_id),
    .dram_lkp_done  (dram_lkp_done),
    .dram_lkp_done_id (dram_lkp_done_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  wcb_model  model;
  wcb_random random;
  string     test_name = "mixed";
  int        seed = 1;

  // Delay of a forked reset pulse. The forked block reads it here rather
  // than from its task, because a fork that reads a task's variables kept
  // the bench from being inlined into the simulator's top, and the C++
  // compiler then took 25 minutes over it.
  realtime   pulse_delay;

  typedef struct {
    int          id;
    bit [45:0]   addr;
    bit [511:0]  data;
    bit [63:0]   enable;
    bit [15:0]   tag;
    bit [3:0]    ldid;
    bit [3:0]    opcode;
    longint      at;
  } rwd_item_t;

  typedef struct {
    int          id;
    bit [45:0]   addr;
    bit [3:0]    opcode;
    longint      at;
  } snoop_item_t;

  typedef struct {
    int          id;
    bit [11:0]   bitag;
    bit [3:0]    opcode;
    longint      at;
  } birsp_item_t;

  typedef struct {
    bit [45:0]   addr;
    int          settle;
    longint      at;
  } lookup_item_t;

  typedef struct {
    int          id;
    bit [47:0]   packet;
  } ring_item_t;

  rwd_item_t     rwd_queue[$];
  snoop_item_t   snoop_queue[$];
  birsp_item_t   birsp_queue[$];
  lookup_item_t  lookup_queue[$];
  ring_item_t    ring_queue[$];

  int            rwd_id;
  int            snp_id;
  int            birsp_id;
  int            lookup_settle;
  bit            lookup_id_busy[4];
  int            next_write_id = 1;
  int            next_snoop_id = 1;
  int            next_birsp_id = 1;
  int            next_ring_id = 1;
  bit [15:0]     next_tag = 16'h0100;
  int            lookups_done;
  longint        lookup_taken_cycle;
  longint        lookup_done_cycle;
  int            ring_queue_head_id;
  bit            core_pulse_busy;
  bit            ring_pulse_busy;
  bit [3:0]      bad_opcodes[5] = '{4'h3, 4'h4, 4'h7, 4'h8, 4'hF};
  bit [31:0]     timeouts[5] = '{32'h3FF, 32'h0, 32'h155, 32'h2AA, 32'h1};
  bit [31:0]     marks[4] = '{32'h3F, 32'h0, 32'h15, 32'h2A};

  write_record   write_by_id[int];
  snoop_record   snoop_by_id[int];
  int            birsp_result[int];
  bit            manual_snoop[int];
  bit [47:0]     ring_response_by_id[int];

  // Byte values already generated per line, so that every write changes its line
  bit [511:0]    shadow_data[bit [45:0]];
  bit [63:0]     shadow_mask[bit [45:0]];

  // Port policies
  int            flit_ready_percent = 100;
  int            dram_ready_percent = 100;
  int            ring_out_ready_percent = 100;
  bit            auto_birsp = 1;
  int            birsp_delay_min = 4;
  int            birsp_delay_max = 40;

  // Traffic generator
  typedef enum int {GEN_NONE, GEN_WORKLOAD, GEN_PARTIAL, GEN_STREAM, GEN_MIXED} gen_mode_t;
  gen_mode_t     gen_mode = GEN_NONE;
  int            write_percent = 50;
  int            full_percent = 30;
  int            snoop_percent = 10;
  int            lookup_percent = 2;
  int            bad_opcode_percent = 2;
  int            bogus_birsp_percent = 0;
  int            hot_percent = 70;
  int            hot_count = 16;
  bit [45:0]     hot_lines[$];
  snoop_record   recent_applied[$];
  int            merge_percent = 0;
  bit [45:0]     recent_lines[$];

  // Stream of new lines, one write per cycle. The last stream_other writes
  // of every period take the other kind, and with stream_lookups three lines
  // opened back to back are looked up in every period.
  bit            stream_whole;
  int            stream_period = 100;
  int            stream_other;
  bit            stream_lookups;
  int            stream_count;
  int            stream_other_ids[$];
  int            stream_group_ids[$];
  bit [45:0]     stream_group_lines[$];
  int            stream_lookups_taken;
  bit            ready_watch;
  int            ready_low_cycles;
  longint        ready_low_first;

  // Core reset tracking
  typedef enum int {CORE_POWER, CORE_RUN, CORE_ENTERING, CORE_IN_RESET} core_state_t;
  core_state_t   core_state = CORE_POWER;
  longint        cycle;
  longint        fall_cycle;
  longint        recovery_cycle;
  longint        reset_seen_cycle;
  bit            power_released;
  bit            power_seen_low;
  bit            core_fall_flag;
  bit            ring_overlap;
  int            core_event_count;
  realtime       last_core_event_time;
  bit            prev_run;
  bit            prev_flit_valid;
  bit            prev_flit_ready;
  bit [511:0]    prev_flit_data;
  bit            prev_flit_last;
  bit            prev_dram_valid;
  bit            prev_dram_ready;
  bit [45:0]     prev_dram_addr;
  bit [511:0]    prev_dram_data;
  bit [63:0]     prev_dram_mask;
  bit            mid_flit;
  bit [2:0]      first_ready;
  int            core_resets_seen;

  // Ring tracking
  longint        ring_cycle;
  bit            ring_in_reset;
  longint        ring_fall_cycle;
  ring_request   ring_expected[$];
  int            ring_lossy;
  bit            quiet;
  bit            ring_hang_reported;
  bit            prev_ring_out_valid;
  bit            prev_ring_out_ready;
  bit [47:0]     prev_ring_out_data;
  bit            ring_checking;

  // DRAM transfers in acceptance order, kept for the drain order test
  bit            drain_log_on;
  bit [45:0]     drain_log[$];
  longint        last_transfer_cycle;

  // Workload window
  bit            in_window;
  longint        window_writes;
  longint        window_flits;
  longint        window_outstanding;
  longint        window_cycles;

  // Records by bench id; a blank record stands in for one never accepted
  function automatic write_record write_of(int id);
    write_record blank;
    if (write_by_id.exists(id)) return write_by_id[id];
    blank = new();
    blank.index = -1;
    return blank;
  endfunction

  function automatic snoop_record snoop_of(int id);
    snoop_record blank;
    if (snoop_by_id.exists(id)) return snoop_by_id[id];
    blank = new();
    blank.index = -1;
    return blank;
  endfunction

  function automatic void bench_fail(string text);
    model.fail(text);
  endfunction

  // ==========================================================================
  // Core clock: monitors, checks and drivers
  // ==========================================================================

  // A power-on is any overlap of the two reset pins. A ring reset inside the
  // core's reset hold, with rst_n already high, is a ring reset alone.
  always @(rst_n or ring_rst_n) if (!rst_n && !ring_rst_n) ring_overlap = 1;

  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;

    // Reset state before this edge's transfers
    if (core_state == CORE_POWER) begin
      if (power_released && power_seen_low && birsp_ready) begin
        model.core_reset_clear();
        model.core_reset_end(1);
        core_state = CORE_RUN;
        recovery_cycle = cycle;
        core_event_count++;
        last_core_event_time = $realtime;
      end else if (!rst_n && !birsp_ready && cycle > 10) begin
        power_seen_low = 1;
      end
    end
    if (core_state == CORE_RUN && core_fall_flag) begin
      core_fall_flag = 0;
      core_state = CORE_ENTERING;
      fall_cycle = cycle;
    end
    if (core_state == CORE_IN_RESET && birsp_ready) begin
      if (!rst_n) bench_fail("core left reset while rst_n is low");
      if (cycle - reset_seen_cycle < 32)
        bench_fail($sformatf("core reset held the ports for only %0d cycles", cycle - reset_seen_cycle));
      model.core_reset_end(ring_overlap);
      first_ready = 3'b000;
      core_resets_seen++;
      core_state = CORE_RUN;
      recovery_cycle = cycle;
      core_event_count++;
      last_core_event_time = $realtime;
      prev_run = 0;
    end
    if (core_state == CORE_IN_RESET) begin
      if (rwd_ready || snp_ready || dram_lkp_ready || dram_lkp_done || flit_valid || dram_valid)
        bench_fail($sformatf("core port active during reset: rwd_ready %0d snp_ready %0d dram_lkp_ready %0d dram_lkp_done %0d flit_valid %0d dram_valid %0d",
                             rwd_ready, snp_ready, dram_lkp_ready, dram_lkp_done, flit_valid, dram_valid));
    end

    // Protocol of the outputs while running
    if (core_state == CORE_RUN && prev_run) begin
      if (prev_flit_valid && !prev_flit_ready) begin
        if (!flit_valid) bench_fail("flit_valid withdrawn before flit_ready");
        else if (flit_data != prev_flit_data || flit_last != prev_flit_last) bench_fail("flit beat changed while waiting for flit_ready");
      end
      if (mid_flit && !flit_valid) bench_fail($sformatf("no beat presented in mid-flit after beat %0d", model.beat - 1));
      if (prev_dram_valid && !prev_dram_ready) begin
        if (!dram_valid) bench_fail("dram_valid withdrawn before dram_ready");
        else if (dram_addr != prev_dram_addr || dram_data != prev_dram_data || dram_mask != prev_dram_mask)
          bench_fail("DRAM transfer changed while waiting for dram_ready");
      end
    end

    // Transfers
    if (core_state == CORE_RUN || core_state == CORE_ENTERING) begin
      if (rwd_valid && rwd_ready) begin
        write_by_id[rwd_id] = model.write_accepted(rwd_id, rwd_addr, rwd_data, rwd_be, rwd_tag, rwd_ldid, rwd_opcode);
        if (in_window) window_writes++;
      end
      if (snp_valid && snp_ready) snoop_by_id[snp_id] = model.snoop_accepted(snp_id, snp_addr, snp_opcode);
      if (flit_valid && flit_ready) begin
        model.beat_accepted(flit_data, flit_last);
        if (flit_last && in_window) window_flits++;
      end
      if (dram_valid && dram_ready) begin
        model.dram_accepted(dram_addr, dram_data, dram_mask);
        last_transfer_cycle = cycle;
        if (drain_log_on) drain_log.push_back(dram_addr);
      end
      if (birsp_valid && birsp_ready) begin
        birsp_result[birsp_id] = model.birsp_accepted(birsp_bitag, birsp_opcode);
        if (birsp_result[birsp_id] == 1) recent_applied.push_back(model.last_applied);
      end
      if (dram_lkp_done) begin
        model.lookup_done(dram_lkp_done_id);
        lookup_id_busy[dram_lkp_done_id] = 0;
        lookups_done++;
        lookup_done_cycle = cycle;
      end
      if (dram_lkp_valid && dram_lkp_ready) begin
        model.lookup_accepted(dram_lkp_id, dram_lkp_addr, lookup_settle);
        lookup_taken_cycle = cycle;
        if (gen_mode == GEN_STREAM) stream_lookups_taken++;
      end
      if (ready_watch && !rwd_ready) begin
        if (ready_low_cycles == 0) ready_low_first = cycle;
        ready_low_cycles++;
      end
    end
    if (core_state == CORE_ENTERING) begin
      if (!birsp_ready) begin
        if (model.beat != 0) $display("NOTE core reset at cycle %0d cut a flit after %0d beats", cycle, model.beat);
        model.core_reset_clear();
        core_state = CORE_IN_RESET;
        reset_seen_cycle = cycle;
        for (int i = 0; i < 4; i++) if (!(dram_lkp_valid && dram_lkp_id == 2'(i))) lookup_id_busy[i] = 0;
      end else if (cycle - fall_cycle > 8) begin
        bench_fail("core did not enter reset within 8 cycles of rst_n falling");
        fall_cycle = cycle;
      end
    end else if (core_state == CORE_RUN && !birsp_ready) begin
      bench_fail("birsp_ready low while the core is out of reset");
    end
    // Ports take transfers again at once after a core reset
    if (core_state == CORE_RUN && cycle <= recovery_cycle + 1 && recovery_cycle > 0) begin
      if (rwd_ready) first_ready[0] = 1;
      if (snp_ready) first_ready[1] = 1;
      if (dram_lkp_ready) first_ready[2] = 1;
      if (cycle == recovery_cycle + 1 && core_resets_seen > 0 && first_ready != 3'b111)
        bench_fail($sformatf("ports not ready in the first cycles after a core reset: rwd %0d snp %0d lookup %0d",
                             first_ready[0], first_ready[1], first_ready[2]));
    end
    if (in_window) begin
      window_cycles++;
      window_outstanding += model.outstanding_snoops();
    end

    prev_run = (core_state == CORE_RUN);
    prev_flit_valid = flit_valid;
    prev_flit_ready = flit_ready;
    prev_flit_data = flit_data;
    prev_flit_last = flit_last;
    prev_dram_valid = dram_valid;
    prev_dram_ready = dram_ready;
    prev_dram_addr = dram_addr;
    prev_dram_data = dram_data;
    prev_dram_mask = dram_mask;
    mid_flit = (core_state == CORE_RUN) && model.beat != 0;

    answer_new_bisnps();
    generate_traffic();

    // RwD driver
    if (!rwd_valid || rwd_ready) begin
      if (rwd_queue.size() != 0 && rwd_queue[0].at <= cycle + 1) begin
        rwd_item_t item;
        item = rwd_queue.pop_front();
        rwd_valid <= 1'b1;
        rwd_id = item.id;
        rwd_addr <= item.addr;
        rwd_data <= item.data;
        rwd_be <= item.enable;
        rwd_tag <= item.tag;
        rwd_ldid <= item.ldid;
        rwd_opcode <= item.opcode;
      end else begin
        rwd_valid <= 1'b0;
      end
    end

    // Snoop driver
    if (!snp_valid || snp_ready) begin
      if (snoop_queue.size() != 0 && snoop_queue[0].at <= cycle + 1) begin
        snoop_item_t item;
        item = snoop_queue.pop_front();
        snp_valid <= 1'b1;
        snp_id = item.id;
        snp_addr <= item.addr;
        snp_opcode <= item.opcode;
      end else begin
        snp_valid <= 1'b0;
      end
    end

    // BIRsp driver
    if (!birsp_valid || birsp_ready) begin
      if (birsp_queue.size() != 0 && birsp_queue[0].at <= cycle + 1) begin
        birsp_item_t item;
        item = birsp_queue.pop_front();
        birsp_valid <= 1'b1;
        birsp_id = item.id;
        birsp_bitag <= item.bitag;
        birsp_opcode <= item.opcode;
      end else begin
        birsp_valid <= 1'b0;
      end
    end

    // Lookup driver: each outstanding lookup holds its own id until done
    if (!dram_lkp_valid || dram_lkp_ready) begin
      int free_id;
      free_id = -1;
      for (int i = 3; i >= 0; i--) if (!lookup_id_busy[i]) free_id = i;
      if (lookup_queue.size() != 0 && lookup_queue[0].at <= cycle + 1 && free_id >= 0) begin
        lookup_item_t item;
        item = lookup_queue.pop_front();
        lookup_id_busy[free_id] = 1;
        dram_lkp_valid <= 1'b1;
        dram_lkp_addr <= item.addr;
        dram_lkp_id <= 2'(free_id);
        lookup_settle = item.settle;
      end else begin
        dram_lkp_valid <= 1'b0;
      end
    end

    flit_ready <= (flit_ready_percent >= 100) ? 1'b1 : random.chance(flit_ready_percent);
    dram_ready <= (dram_ready_percent >= 100) ? 1'b1 : random.chance(dram_ready_percent);
  end

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic bit [45:0] fresh_line();
    return random.next()[45:0];
  endfunction

  function automatic bit [45:0] pick_line();
    if (hot_lines.size() != 0 && random.chance(hot_percent)) return hot_lines[random.below(hot_lines.size())];
    return fresh_line();
  endfunction

  function automatic bit [63:0] sparse_enable(int bytes);
    bit [63:0] enable = '0;
    for (int i = 0; i < bytes; i++) enable[random.below(64)] = 1'b1;
    return enable;
  endfunction

  function automatic bit [63:0] random_enable();
    int kind = random.below(100);
    if (kind < full_percent) return '1;
    if (kind < full_percent + (100 - full_percent) / 2) return sparse_enable(random.range(1, 6));
    begin
      int first = random.below(64);
      int length = random.range(1, 64 - first);
      bit [63:0] enable = '0;
      for (int i = first; i < first + length; i++) enable[i] = 1'b1;
      return enable;
    end
  endfunction

  function automatic bit [63:0] partial_enable();
    bit [63:0] enable;
    do enable = random_enable(); while (enable == '0 || enable == '1);
    return enable;
  endfunction

  // Data for a write that changes at least one byte of its line, so that the
  // scoreboard can tell every merge apart
  function automatic bit [511:0] write_data(bit [45:0] addr, bit [63:0] enable, bit writes_line);
    bit [511:0] data = random.line_data();
    if (!writes_line) return data;
    if (!shadow_mask.exists(addr)) begin
      shadow_mask[addr] = '0;
      shadow_data[addr] = '0;
    end
    if (enable != 0) begin
      bit same = 1;
      for (int i = 0; i < 64; i++)
        if (enable[i] && (!shadow_mask[addr][i] || shadow_data[addr][8*i +: 8] != data[8*i +: 8])) same = 0;
      if (same) begin
        for (int i = 0; i < 64; i++) begin
          if (enable[i]) begin
            data[8*i +: 8] = ~data[8*i +: 8];
            break;
          end
        end
      end
    end
    for (int i = 0; i < 64; i++) if (enable[i]) shadow_data[addr][8*i +: 8] = data[8*i +: 8];
    shadow_mask[addr] |= enable;
    return data;
  endfunction

  function automatic int send_write(bit [45:0] addr, bit [63:0] enable, bit [3:0] opcode = 4'h2, longint at = 0);
    rwd_item_t item;
    item.id = next_write_id++;
    item.addr = addr;
    item.enable = enable;
    item.opcode = opcode;
    item.data = write_data(addr, enable, opcode == 4'h1 || opcode == 4'h2);
    item.tag = next_tag++;
    item.ldid = random.next()[3:0];
    item.at = at;
    rwd_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_snoop(bit [45:0] addr, bit manual = 0, longint at = 0);
    snoop_item_t item;
    item.id = next_snoop_id++;
    item.addr = addr;
    item.opcode = random.next()[3:0];
    item.at = at;
    if (manual) manual_snoop[item.id] = 1;
    snoop_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int send_birsp(bit [11:0] bitag, bit [3:0] opcode, longint at);
    birsp_item_t item;
    int position = birsp_queue.size();
    item.id = next_birsp_id++;
    item.bitag = bitag;
    item.opcode = opcode;
    item.at = at;
    for (int i = 0; i < birsp_queue.size(); i++) begin
      if (birsp_queue[i].at > at) begin
        position = i;
        break;
      end
    end
    birsp_queue.insert(position, item);
    return item.id;
  endfunction

  function automatic void send_lookup(bit [45:0] addr, int settle = 0, longint at = 0);
    lookup_item_t item;
    item.addr = addr;
    item.settle = settle;
    item.at = at;
    lookup_queue.push_back(item);
  endfunction

  function automatic void answer_new_bisnps();
    while (model.new_bisnps.size() != 0) begin
      snoop_record s = model.new_bisnps.pop_front();
      if (auto_birsp && !manual_snoop.exists(s.id))
        void'(send_birsp(s.bitag, 4'(random.below(3)), cycle + random.range(birsp_delay_min, birsp_delay_max)));
    end
  endfunction

  // Answers every snoop still waiting, manual ones too
  function automatic void answer_all_outstanding();
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      snoop_record s = model.holder[i];
      bit queued = 0;
      if (s == null) continue;
      foreach (birsp_queue[k]) if (birsp_queue[k].bitag == s.bitag && birsp_queue[k].opcode <= 2) queued = 1;
      if (!queued) void'(send_birsp(s.bitag, 4'h0, cycle + 4));
    end
  endfunction

  // Any opcode but MemWr and MemWrPtl
  function automatic bit [3:0] bad_write_opcode();
    int pick = random.below(14);
    return 4'(pick == 0 ? 0 : pick + 2);
  endfunction

  function automatic void generate_traffic();
    if (core_state != CORE_RUN && core_state != CORE_IN_RESET && core_state != CORE_ENTERING) return;
    case (gen_mode)
      GEN_WORKLOAD: begin
        if (rwd_queue.size() < 2) void'(send_write(fresh_line(), '1, 4'h1));
        if (snoop_queue.size() < 2) void'(send_snoop(fresh_line()));
      end
      GEN_PARTIAL: begin
        if (rwd_queue.size() < 2) begin
          if (recent_lines.size() != 0 && random.chance(merge_percent)) begin
            void'(send_write(recent_lines[random.below(recent_lines.size())], partial_enable()));
          end else begin
            recent_lines.push_back(fresh_line());
            if (recent_lines.size() > 8) void'(recent_lines.pop_front());
            void'(send_write(recent_lines[$], partial_enable()));
          end
        end
      end
      GEN_STREAM: begin
        if (stream_group_ids.size() == 3) begin
          if (write_by_id.exists(stream_group_ids[2])) begin
            foreach (stream_group_lines[k]) send_lookup(stream_group_lines[k], 8, cycle + 10 + k);
            stream_group_ids.delete();
            stream_group_lines.delete();
          end
        end
        if (rwd_queue.size() < 2) begin
          int        position = stream_count % stream_period;
          bit        other = position >= stream_period - stream_other;
          bit        whole = stream_whole ^ other;
          bit [45:0] line = fresh_line();
          int        id = send_write(line, whole ? '1 : partial_enable(), whole ? 4'h1 : 4'h2);
          if (other) stream_other_ids.push_back(id);
          if (stream_lookups && position >= 50 && position < 53) begin
            stream_group_ids.push_back(id);
            stream_group_lines.push_back(line);
          end
          stream_count++;
        end
      end
      GEN_MIXED: begin
        if (rwd_queue.size() < 2 && random.chance(write_percent)) begin
          bit [3:0] opcode = random.chance(bad_opcode_percent) ? bad_write_opcode() : (random.chance(50) ? 4'h1 : 4'h2);
          void'(send_write(pick_line(), random_enable(), opcode));
        end
        if (snoop_queue.size() < 1 && random.chance(snoop_percent)) void'(send_snoop(pick_line()));
        if (lookup_queue.size() == 0 && random.chance(lookup_percent)) send_lookup(pick_line());
        if (bogus_birsp_percent > 0 && random.chance(bogus_birsp_percent)) send_bogus_birsp();
      end
      default: ;
    endcase
  endfunction

  // A BIRsp that must be dropped: bad index, bad opcode, or a duplicate
  function automatic void send_bogus_birsp();
    int kind = random.below(3);
    bit [11:0] bitag = random.next()[11:0];
    while (recent_applied.size() > 8) void'(recent_applied.pop_front());
    case (kind)
      0: begin
        bitag[11:7] = 5'(random.range(24, 31));
        void'(send_birsp(bitag, 4'(random.below(3)), cycle + 2));
      end
      1: begin
        snoop_record s = model.holder[random.below(TRACKER_ENTRIES)];
        bitag[11:7] = 5'(random.range(24, 31));
        if (s != null) if (s.seen_cycle < cycle - 4) bitag = s.bitag;
        void'(send_birsp(bitag, 4'(random.range(3, 15)), cycle + 2));
      end
      default: begin
        bitag[11:7] = 5'(random.range(24, 31));
        if (recent_applied.size() != 0) begin
          snoop_record old = recent_applied[0];
          snoop_record now = model.holder[old.bitag[11:7] % TRACKER_ENTRIES];
          bit taken = 0;
          if (now != null) taken = now.bitag == old.bitag;
          if (old.applied && old.birsp_cycle < cycle - 4 && !taken) bitag = old.bitag;
        end
        void'(send_birsp(bitag, 4'(random.below(3)), cycle + 2));
      end
    endcase
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================

  // The ring side sees a core reset some ring cycles late, so requests near its
  // start or end may be answered either way
  function automatic ring_view_t ring_view_of(ring_request r);
    if (r.reset_events != core_event_count) return RING_AMBIGUOUS;
    if (core_state == CORE_ENTERING) return RING_AMBIGUOUS;
    if (core_state == CORE_IN_RESET || core_state == CORE_POWER) return RING_IN_RESET;
    return RING_NORMAL;
  endfunction

  function automatic bit ring_head_lost(bit [47:0] got);
    if (ring_lossy <= 0 || ring_expected.size() == 0) return 0;
    return !ring_matches(ring_expected[0], got);
  endfunction

  function automatic bit ring_matches(ring_request r, bit [47:0] got);
    if (!r.own) return got == r.packet;
    return got[47:42] == r.packet[47:42] && got[41:40] == r.packet[41:40] + 2 && got[38:32] == r.packet[38:32];
  endfunction

  always @(posedge ring_clk) begin
    bit [47:0]   got;
    ring_request r;
    ring_item_t  item;
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_checking && ring_cycle - ring_fall_cycle > 3 && (ring_in_ready || ring_out_valid))
        bench_fail($sformatf("ring port active during ring reset: ring_in_ready %0d ring_out_valid %0d", ring_in_ready, ring_out_valid));
    end

    // Output side. A packet that leaves after ring_rst_n falls, before the
    // node's own reset takes effect, reaches the next node and is checked too.
    if (ring_checking) begin
      if (prev_ring_out_valid && !prev_ring_out_ready && !ring_in_reset) begin
        if (!ring_out_valid) bench_fail("ring_out_valid withdrawn before ring_out_ready");
        else if (ring_out_data != prev_ring_out_data) bench_fail("ring_out_data changed while waiting for ring_out_ready");
      end
      if (ring_out_valid && ring_out_ready) begin
        got = ring_out_data;
        while (ring_head_lost(got)) begin
          void'(ring_expected.pop_front());
          ring_lossy--;
        end
        if (ring_expected.size() == 0) begin
          bench_fail($sformatf("ring packet %012h leaves with none expected", got));
        end else begin
          r = ring_expected.pop_front();
          if (ring_lossy > 0) ring_lossy--;
          if (!r.own) begin
            if (got != r.packet) bench_fail($sformatf("forwarded ring packet %012h, expected %012h", got, r.packet));
          end else begin
            r.view = ring_view_of(r);
            r.quiet = r.quiet && quiet;
            model.check_ring_response(r, got, NODE, model.lookups_outstanding() != 0 ? 1 : 0);
          end
          ring_response_by_id[r.id] = got;
        end
      end
    end

    if (ring_checking && ring_rst_n) begin
      // Input side
      if (ring_in_valid && ring_in_ready) begin
        r = new();
        r.id = ring_queue_head_id;
        r.packet = ring_in_data;
        r.own = ring_in_data[47:42] == NODE && ring_in_data[41:40] <= KIND_WRITE;
        r.accept_ring_cycle = ring_cycle;
        r.reset_events = core_event_count;
        r.quiet = quiet;
        for (int i = 0; i < 8; i++) r.low[i] = model.count[i];
        if ($realtime - last_core_event_time < 50.0 || core_state == CORE_ENTERING) r.reset_events = -1;
        ring_expected.push_back(r);
      end
      if (ring_expected.size() != 0) begin
        if (ring_cycle - ring_expected[0].accept_ring_cycle > 400 && !ring_hang_reported) begin
          bench_fail($sformatf("ring request %012h has had no response for 400 ring cycles", ring_expected[0].packet));
          ring_hang_reported = 1;
        end
      end
    end
    prev_ring_out_valid = ring_out_valid;
    prev_ring_out_ready = ring_out_ready;
    prev_ring_out_data = ring_out_data;

    // Input driver
    if (!ring_in_valid || ring_in_ready) begin
      if (ring_queue.size() != 0) begin
        item = ring_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= item.packet;
        ring_queue_head_id = item.id;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
    ring_out_ready <= (ring_out_ready_percent >= 100) ? 1'b1 : random.chance(ring_out_ready_percent);
  end

  task automatic ring_access(bit [5:0] node, bit [1:0] kind, bit [6:0] addr, bit [31:0] data, output bit [47:0] response);
    ring_item_t item;
    int         waited = 0;
    item.id = next_ring_id++;
    item.packet = ring_packet(node, kind, 1'b0, addr, data);
    ring_queue.push_back(item);
    while (!ring_response_by_id.exists(item.id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        bench_fail($sformatf("ring access to register %02h got no response", addr));
        response = '0;
        return;
      end
    end
    response = ring_response_by_id[item.id];
  endtask

  task automatic ring_read(bit [6:0] addr, output bit [31:0] data, output bit error);
    bit [47:0] response;
    ring_access(NODE, KIND_READ, addr, 32'h0, response);
    data = response[31:0];
    error = response[39];
  endtask

  task automatic ring_write(bit [6:0] addr, bit [31:0] data, output bit error);
    bit [47:0] response;
    ring_access(NODE, KIND_WRITE, addr, data, response);
    error = response[39];
  endtask

  task automatic set_register(bit [6:0] addr, bit [31:0] data);
    bit error;
    ring_write(addr, data, error);
    if (error) bench_fail($sformatf("write of register %02h answered with the error flag", addr));
  endtask

  task automatic get_register(bit [6:0] addr, output bit [31:0] data);
    bit error;
    ring_read(addr, data, error);
    if (error) bench_fail($sformatf("read of register %02h answered with the error flag", addr));
  endtask

  // Sends a packet addressed elsewhere; the node must pass it on unchanged
  function automatic void ring_forward(bit [47:0] packet);
    ring_item_t item;
    item.id = next_ring_id++;
    item.packet = packet;
    ring_queue.push_back(item);
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_write_accepted(int id, int limit = 2000);
    int waited = 0;
    while (!write_by_id.exists(id)) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("write %0d not accepted within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_snoop_seen(int id, int limit = 2000);
    int waited = 0;
    while (!(snoop_of(id).seen)) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("BISnp of snoop %0d not sent within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_ndr(int id, int limit = 2000);
    int waited = 0;
    wait_write_accepted(id, limit);
    while (write_of(id).ndr_cycle < 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("NDR of write %0d not sent within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_dram(int id, int limit = 2000);
    int waited = 0;
    wait_write_accepted(id, limit);
    while (write_of(id).dram_cycle < 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("write %0d not on the DRAM port within %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_birsp(int id, output int applied);
    int waited = 0;
    while (!birsp_result.exists(id)) begin
      @(negedge clk);
      if (++waited > 2000) begin
        bench_fail($sformatf("BIRsp %0d not accepted", id));
        applied = -1;
        return;
      end
    end
    applied = birsp_result[id];
  endtask

  // Answers one snoop after a delay and checks whether it was applied
  task automatic answer(int snoop_id, int delay, bit expect_applied = 1, bit [3:0] opcode = 4'h0);
    int birsp;
    int applied;
    if (!snoop_of(snoop_id).seen) begin
      bench_fail($sformatf("bench: snoop %0d answered before its BISnp", snoop_id));
      return;
    end
    birsp = send_birsp(snoop_of(snoop_id).bitag, opcode, cycle + delay);
    wait_birsp(birsp, applied);
    if (applied != expect_applied)
      bench_fail($sformatf("bench: BIRsp of snoop %0d expected %s by the model", snoop_id, expect_applied ? "applied" : "dropped"));
  endtask

  task automatic wait_lookups(int target, int limit = 3000);
    int waited = 0;
    while (lookups_done < target) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail("lookup did not complete");
        return;
      end
    end
  endtask

  task automatic wait_idle_ports(int limit = 4000);
    int waited = 0;
    while (rwd_queue.size() != 0 || snoop_queue.size() != 0 || lookup_queue.size() != 0 ||
           rwd_valid || snp_valid || dram_lkp_valid || model.lookups_outstanding() != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail("input ports did not drain");
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit = 4000);
    int waited = 0;
    while (model.pending_writes() != 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail($sformatf("%0d writes not on the DRAM port after %0d cycles", model.pending_writes(), limit));
        return;
      end
    end
  endtask

  task automatic wait_recovered(int limit = 5000);
    int waited = 0;
    while (core_state != CORE_RUN) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail("core did not leave reset");
        return;
      end
    end
    while ($realtime - last_core_event_time < 60.0) @(negedge clk);
  endtask

  task automatic core_reset_pulse(realtime width);
    core_pulse_busy = 1;
    ring_overlap = 0;
    rst_n = 1'b0;
    core_fall_flag = 1;
    core_event_count++;
    last_core_event_time = $realtime;
    #(width);
    rst_n = 1'b1;
    core_pulse_busy = 0;
  endtask

  task automatic ring_reset_pulse(realtime width);
    int lost;
    ring_pulse_busy = 1;
    ring_rst_n = 1'b0;
    ring_in_reset = 1;
    ring_fall_cycle = ring_cycle;
    ring_lossy = ring_expected.size();
    #(width);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_in_reset = 0;
    lost = ring_lossy;
    for (int i = 0; i < lost && ring_expected.size() != 0; i++) void'(ring_expected.pop_front());
    ring_lossy = 0;
    ring_pulse_busy = 0;
  endtask

  // Reads the BITag of a BISnp to addr from the beat presented, accepted or not
  function automatic bit peek_bisnp(bit [45:0] addr, output bit [11:0] bitag);
    if (!flit_valid) return 0;
    for (int slot = 0; slot < 4; slot++) begin
      bit [127:0] bits = flit_data[128*slot +: 128];
      if (slot == 0 && model.beat == 0) bits = {16'h0, flit_data[127:16]};
      if (bits[3:0] == 4'h2 && bits[65:20] == addr) begin
        bitag = bits[19:8];
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic read_counters_quiet();
    bit [31:0] data;
    quiet = 1;
    get_register(REG_STATUS, data);
    get_register(REG_EPOCH, data);
    for (bit [6:0] addr = REG_WRITES; addr <= REG_LOOKUPS; addr++) get_register(addr, data);
    quiet = 0;
  endtask

  // Stops traffic, answers every snoop, drains every line and compares the counters
  task automatic finish_test();
    int waited = 0;
    gen_mode = GEN_NONE;
    bogus_birsp_percent = 0;
    flit_ready_percent = 100;
    dram_ready_percent = 100;
    ring_out_ready_percent = 100;
    auto_birsp = 1;
    birsp_delay_min = 4;
    birsp_delay_max = 10;
    wait_recovered();
    wait_idle_ports();
    while (!(model.all_completed() && model.outstanding_snoops() == 0 && birsp_queue.size() == 0 && !birsp_valid)) begin
      @(negedge clk);
      if (waited % 50 == 0) answer_all_outstanding();
      if (++waited > 6000) begin
        bench_fail($sformatf("messages outstanding at the end: %0d NDRs, %0d BISnps, %0d snoops unanswered",
                             model.writes.size() - model.next_ndr, model.snoops.size() - model.next_bisnp,
                             model.outstanding_snoops()));
        break;
      end
    end
    set_register(REG_CONTROL, 32'h1);
    wait_drained(3000);
    set_register(REG_CONTROL, 32'h0);
    wait_cycles(30);
    read_counters_quiet();
    model.check_memory_image();
  endtask

  task automatic verdict();
    if (model.errors == 0) begin
      $display("NOTE %0d writes, %0d snoops, %0d cycles", model.count[COUNT_WRITES], model.count[COUNT_SNOOPS], cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Entry sweeps
  // ==========================================================================

  // Combine entries are taken lowest first, so lines written one after
  // another into an empty buffer reach every entry in turn

  task automatic flush_lines();
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
  endtask

  // Open lines in every combine entry, each written twice so that the second
  // write must merge. A lookup drains its own line and no other.
  task automatic open_entry_sweep(int entries);
    bit [45:0] lines[$];
    int        ids[$];
    int        done_before;
    set_register(REG_IDLE_TIMEOUT, 0);
    set_register(REG_HIGH_WATER, 63);
    flush_lines();
    for (int i = 0; i < entries; i++) begin
      lines.push_back(fresh_line());
      void'(send_write(lines[i], sparse_enable(2)));
      ids.push_back(send_write(lines[i], sparse_enable(2)));
    end
    foreach (ids[i]) wait_ndr(ids[i]);
    wait_cycles(30);
    foreach (lines[i]) if (model.transfers_of(lines[i]) != 0)
      bench_fail($sformatf("open line %0d of %0d drained with no reason to", i, entries));
    foreach (lines[i]) begin
      done_before = lookups_done;
      send_lookup(lines[i], 8);
      wait_lookups(done_before + 1, 60);
      if (write_of(ids[i]).dram_cycle < 0)
        bench_fail($sformatf("lookup of open line %0d completed before the line drained", i));
      if (model.transfers_of(lines[i]) != 1)
        bench_fail($sformatf("open line %0d: two merged writes left in %0d transfers", i, model.transfers_of(lines[i])));
      for (int j = i + 1; j < entries; j++) if (model.transfers_of(lines[j]) != 0)
        bench_fail($sformatf("open line %0d drained on the lookup of line %0d", j, i));
    end
    set_register(REG_HIGH_WATER, entries - 8);
  endtask

  // Idle timeout in every combine entry. Every line drains between timeout
  // and timeout + 16 cycles after its last write; odd lines are written again
  // before their first deadline and must wait for the second.
  task automatic idle_entry_sweep(int entries, int timeout);
    bit [45:0] lines[$];
    int        last[$];
    set_register(REG_HIGH_WATER, 63);
    set_register(REG_IDLE_TIMEOUT, 0);
    flush_lines();
    set_register(REG_IDLE_TIMEOUT, timeout);
    for (int i = 0; i < entries; i++) begin
      lines.push_back(fresh_line());
      last.push_back(send_write(lines[i], sparse_enable(2)));
    end
    foreach (last[i]) wait_write_accepted(last[i]);
    wait_cycles(timeout / 4);
    foreach (lines[i]) if (i % 2 == 1) last[i] = send_write(lines[i], sparse_enable(2));
    foreach (last[i]) wait_write_accepted(last[i]);
    wait_drained(4 * timeout + 200);
    foreach (lines[i]) begin
      if (model.transfers_of(lines[i]) != 1)
        bench_fail($sformatf("idle line %0d left in %0d transfers", i, model.transfers_of(lines[i])));
      check_idle_drain(last[i], timeout);
    end
    set_register(REG_HIGH_WATER, entries - 8);
  endtask

  // Idle drain of a line against the bound from its last write. A write that
  // waited in the port has only the bound from the beat carrying its NDR.
  // Lines that expire in the same cycle leave one drain per cycle, so the
  // line accepted after `behind` others may take that many cycles more.
  function automatic void check_idle_bound(string step, int id, int timeout, bit waited, int behind = 0);
    write_record w = write_of(id);
    longint      from_transfer = w.dram_cycle - w.accept_cycle;
    longint      from_beat = w.dram_cycle - w.ndr_cycle;
    if (w.dram_cycle < 0 || w.ndr_cycle < 0) begin
      bench_fail($sformatf("%s: line not on the DRAM port, idle timeout %0d, last write in cycle %0d, NDR beat in cycle %0d",
                           step, timeout, w.accept_cycle, w.ndr_cycle));
      return;
    end
    $display("NOTE idle %s: timeout %0d, transfer in cycle %0d, NDR beat in %0d, DRAM in %0d, %0d cycles after the transfer, %0d after the beat",
             step, timeout, w.accept_cycle, w.ndr_cycle, w.dram_cycle, from_transfer, from_beat);
    if (from_transfer < timeout)
      bench_fail($sformatf("%s: line on the DRAM port in cycle %0d, %0d cycles after its last write's transfer in cycle %0d, before the idle timeout of %0d",
                           step, w.dram_cycle, from_transfer, w.accept_cycle, timeout));
    if (!waited && from_transfer > timeout + 7 + behind)
      bench_fail($sformatf("%s: line on the DRAM port in cycle %0d, %0d cycles after its last write's transfer in cycle %0d, limit %0d",
                           step, w.dram_cycle, from_transfer, w.accept_cycle, timeout + 7 + behind));
    if (from_beat > timeout + behind)
      bench_fail($sformatf("%s: line on the DRAM port in cycle %0d, %0d cycles after the beat carrying its NDR in cycle %0d, limit %0d",
                           step, w.dram_cycle, from_beat, w.ndr_cycle, timeout + behind));
  endfunction

  function automatic void check_single_transfer(string step, bit [45:0] line);
    if (model.transfers_of(line) != 1)
      bench_fail($sformatf("%s: line left in %0d transfers, expected one", step, model.transfers_of(line)));
  endfunction

  // Idle drain bound, one case at a time with the buffer empty in between
  task automatic idle_bound_steps();
    int entries = model.combine_entries;
    set_register(REG_HIGH_WATER, 63);
    set_register(REG_IDLE_TIMEOUT, 0);
    flush_lines();
    idle_bound_alone();
    idle_bound_no_entry(150, 1);
    idle_bound_no_entry(150, 3);
    idle_bound_queue_full(300);
    idle_bound_zero(200);
    idle_bound_change(400, 100);
    idle_bound_change(250, 600);
    idle_bound_together();
    set_register(REG_HIGH_WATER, entries - 8);
  endtask

  // Lone lines, one of them merged into before it expires
  task automatic idle_bound_alone();
    int        values[3] = '{1, 45, 1023};
    bit [45:0] line;
    int        id;
    longint    at;
    string     step;
    foreach (values[k]) begin
      step = $sformatf("lone line, timeout %0d", values[k]);
      set_register(REG_IDLE_TIMEOUT, values[k]);
      line = fresh_line();
      at = cycle + 4;
      id = send_write(line, sparse_enable(2), 4'h2, at);
      if (values[k] == 45) begin
        step = {step, ", merged 30 cycles after the first write"};
        wait_write_accepted(id);
        wait_cycles(30);
        at = cycle + 4;
        id = send_write(line, sparse_enable(2), 4'h2, at);
      end
      wait_ndr(id);
      wait_dram(id, values[k] + 200);
      check_accept_cycles(id, at);
      check_idle_bound(step, id, values[k], 0);
      check_single_transfer(step, line);
    end
  endtask

  // Every entry holds an open line written with the timeout at 0, and DRAM
  // is stalled for 40 cycles. Writes to a new line wait in the port for an
  // entry, and with three of them the last is held with rwd_ready low.
  task automatic idle_bound_no_entry(int timeout, int writes);
    bit [45:0] line = fresh_line();
    int        ids[$];
    int        id;
    int        held = 0;
    longint    at;
    string     step;
    step = writes == 1 ? "write to a new line behind a full buffer"
                       : $sformatf("last of %0d writes to a new line behind a full buffer", writes);
    set_register(REG_IDLE_TIMEOUT, 0);
    for (int i = 0; i < model.combine_entries; i++) id = send_write(fresh_line(), sparse_enable(2));
    wait_ndr(id);
    set_register(REG_IDLE_TIMEOUT, timeout);
    dram_ready_percent = 0;
    wait_cycles(4);
    at = cycle + 4;
    for (int i = 0; i < writes; i++) ids.push_back(send_write(line, sparse_enable(2), 4'h2, at));
    repeat (40) begin
      @(negedge clk);
      if (rwd_valid && !rwd_ready) held++;
    end
    dram_ready_percent = 100;
    id = ids[writes - 1];
    wait_ndr(id);
    wait_dram(id, timeout + 200);
    check_accept_cycles(ids[0], at);
    if (write_of(ids[0]).ndr_cycle - write_of(ids[0]).accept_cycle <= 14)
      bench_fail($sformatf("bench: %s: first write's NDR beat %0d cycles after its transfer, so it did not wait for an entry",
                           step, write_of(ids[0]).ndr_cycle - write_of(ids[0]).accept_cycle));
    if (writes > 2 && held == 0) bench_fail($sformatf("bench: %s: rwd_ready never low under a waiting write", step));
    if (writes > 2) $display("NOTE idle %s: writes presented from cycle %0d, rwd_valid held with rwd_ready low for %0d cycles", step, at, held);
    check_idle_bound(step, id, timeout, 1);
    check_single_transfer(step, line);
    flush_lines();
  endtask

  // Merges into one line with flit_ready low fill the completion queue. The
  // last write is the one held at the port when rwd_ready falls, and
  // flit_ready stays low for 60 cycles more. The timeout exceeds the stall,
  // so that the line is not left idle between two of its writes.
  task automatic idle_bound_queue_full(int timeout);
    bit [45:0] line = fresh_line();
    int        id;
    int        writes = 0;
    int        held = 0;
    longint    presented;
    string     step;
    set_register(REG_IDLE_TIMEOUT, timeout);
    flit_ready_percent = 0;
    wait_cycles(4);
    while (!(rwd_valid && !rwd_ready && rwd_queue.size() == 0)) begin
      if (rwd_queue.size() == 0) begin
        id = send_write(line, sparse_enable(2));
        writes++;
        presented = cycle + 2;
      end
      @(negedge clk);
      if (writes > 400) begin
        bench_fail("bench: completion queue not full after 400 writes with flit_ready low");
        break;
      end
    end
    repeat (60) begin
      if (rwd_valid && !rwd_ready) held++;
      @(negedge clk);
    end
    flit_ready_percent = 100;
    wait_ndr(id);
    wait_dram(id, timeout + 200);
    step = $sformatf("last of %0d writes to a line, held at the port by a full completion queue", writes);
    $display("NOTE idle %s: presented in cycle %0d, held with rwd_ready low for %0d cycles after the queue filled",
             step, presented, held);
    if (write_of(id).accept_cycle - presented < 60)
      bench_fail($sformatf("bench: %s: transfer in cycle %0d, %0d cycles after the write was presented",
                           step, write_of(id).accept_cycle, write_of(id).accept_cycle - presented));
    check_idle_bound(step, id, timeout, 1);
    check_single_transfer(step, line);
  endtask

  // Lines written with the timeout at 0. The stale line passes 1,024 cycles
  // with the register still 0; the young line is short of them when the
  // register is set, and the late line is written after that.
  task automatic idle_bound_zero(int timeout);
    bit [45:0] stale = fresh_line();
    bit [45:0] young = fresh_line();
    bit [45:0] late = fresh_line();
    int        stale_id;
    int        young_id;
    int        late_id;
    longint    requested;
    longint    answered;
    longint    stale_write;
    set_register(REG_IDLE_TIMEOUT, 0);
    stale_id = send_write(stale, sparse_enable(2), 4'h2, cycle + 4);
    wait_ndr(stale_id);
    stale_write = write_of(stale_id).accept_cycle;
    wait_cycles(600);
    young_id = send_write(young, sparse_enable(2), 4'h2, cycle + 4);
    wait_ndr(young_id);
    while (cycle < stale_write + 1100) @(negedge clk);

    // Register still 0
    requested = cycle;
    if (model.transfers_of(stale) != 0)
      bench_fail($sformatf("line written in cycle %0d with IDLE_TIMEOUT at 0 drained in cycle %0d while the register stayed 0",
                           stale_write, model.last_dram_of(stale)));
    if (model.transfers_of(young) != 0)
      bench_fail($sformatf("line written in cycle %0d with IDLE_TIMEOUT at 0 drained in cycle %0d while the register stayed 0",
                           write_of(young_id).accept_cycle, model.last_dram_of(young)));

    // Register set
    set_register(REG_IDLE_TIMEOUT, timeout);
    answered = cycle;
    late_id = send_write(late, sparse_enable(2), 4'h2, cycle + 4);
    wait_dram(stale_id, 2000);
    if (write_of(stale_id).dram_cycle >= 0)
      $display("NOTE idle line written with the timeout at 0 and idle for %0d cycles: DRAM in cycle %0d, %0d cycles after IDLE_TIMEOUT was requested and %0d after the answer",
               requested - stale_write, write_of(stale_id).dram_cycle, write_of(stale_id).dram_cycle - requested,
               write_of(stale_id).dram_cycle - answered);
    check_single_transfer("line idle with the timeout at 0", stale);
    wait_ndr(late_id);
    wait_dram(late_id, timeout + 200);
    wait_dram(young_id, 1024 + 200);
    check_idle_bound("line written with the timeout at 0", young_id, 1024, 0);
    check_single_transfer("line written with the timeout at 0", young);
    check_idle_bound($sformatf("line written after the timeout went from 0 to %0d", timeout), late_id, timeout, 0);
    check_single_transfer("line written after the timeout was set", late);
  endtask

  // One line written before a change of the timeout and one after it
  task automatic idle_bound_change(int old_value, int new_value);
    bit [45:0] old_line = fresh_line();
    bit [45:0] new_line = fresh_line();
    int        old_id;
    int        new_id;
    string     step;
    step = $sformatf("timeout changed from %0d to %0d", old_value, new_value);
    set_register(REG_IDLE_TIMEOUT, old_value);
    old_id = send_write(old_line, sparse_enable(2), 4'h2, cycle + 4);
    wait_write_accepted(old_id);
    set_register(REG_IDLE_TIMEOUT, new_value);
    new_id = send_write(new_line, sparse_enable(2), 4'h2, cycle + 4);
    wait_write_accepted(new_id);
    if (write_of(new_id).accept_cycle >= write_of(old_id).accept_cycle + old_value)
      bench_fail($sformatf("bench: %s: second write in cycle %0d, after the first line's timeout", step, write_of(new_id).accept_cycle));
    wait_ndr(old_id);
    wait_ndr(new_id);
    wait_dram(old_id, old_value + 400);
    wait_dram(new_id, new_value + 400);
    check_idle_bound({step, ", line written before"}, old_id, old_value, 0);
    check_single_transfer({step, ", line written before"}, old_line);
    check_idle_bound({step, ", line written after"}, new_id, new_value, 0);
    check_single_transfer({step, ", line written after"}, new_line);
  endtask

  // Four lines that expire in the same cycle, each written with its own
  // timeout 250 cycles after the one before. The ring answers within 16
  // ring_clk cycles, well inside the spacing.
  task automatic idle_bound_together();
    int        values[4] = '{1000, 750, 500, 250};
    bit [45:0] lines[4];
    int        ids[4];
    longint    start;
    longint    at;
    int        behind;
    string     step;
    set_register(REG_IDLE_TIMEOUT, values[0]);
    start = cycle + 4;
    foreach (values[k]) begin
      if (k != 0) set_register(REG_IDLE_TIMEOUT, values[k]);
      at = start + 250 * k;
      if (cycle + 2 > at) bench_fail($sformatf("bench: IDLE_TIMEOUT of %0d set in cycle %0d, after its write was due in %0d", values[k], cycle, at));
      lines[k] = fresh_line();
      ids[k] = send_write(lines[k], sparse_enable(2), 4'h2, at);
      wait_write_accepted(ids[k]);
      check_accept_cycles(ids[k], at);
    end
    foreach (ids[k]) begin
      wait_ndr(ids[k]);
      wait_dram(ids[k], values[0] + 400);
    end
    foreach (ids[k]) begin
      behind = 0;
      foreach (ids[j]) if (j != k && write_of(ids[j]).dram_cycle >= 0 && write_of(ids[j]).dram_cycle < write_of(ids[k]).dram_cycle) behind++;
      step = $sformatf("line %0d of 4 expiring in cycle %0d, %0d accepted before it", k, start + values[0], behind);
      check_idle_bound(step, ids[k], values[k], 0, behind);
      check_single_transfer(step, lines[k]);
    end
  endtask

  // Every tracker entry and every combine entry under snoop. Snoops mark open
  // lines while DRAM is stalled, so each BISnp waits for its own line. Whole-line
  // writes to the snooped lines are then held, next to open lines, and BIRsps
  // in random order release one line at a time.
  task automatic held_entry_sweep(int entries, bit [45:0] lines[$], bit open_first);
    int        snoop_ids[$];
    int        held_ids[$];
    int        order[$];
    bit [45:0] fillers[$];
    int        extra;
    int        id;
    set_register(REG_IDLE_TIMEOUT, 0);
    set_register(REG_HIGH_WATER, 63);
    flush_lines();

    // Open lines marked by their snoops
    foreach (lines[k]) id = send_write(lines[k], sparse_enable(2));
    wait_ndr(id);
    dram_ready_percent = 0;
    wait_cycles(4);
    foreach (lines[k]) snoop_ids.push_back(send_snoop(lines[k], 1));
    extra = send_snoop(fresh_line(), 1);
    wait_cycles(120);
    foreach (snoop_ids[k]) begin
      if (!snoop_by_id.exists(snoop_ids[k])) bench_fail($sformatf("snoop %0d of %0d not accepted", k, TRACKER_ENTRIES));
      else if (snoop_of(snoop_ids[k]).seen) bench_fail($sformatf("BISnp %0d left while its marked line waited for DRAM", k));
    end
    dram_ready_percent = 100;
    foreach (snoop_ids[k]) wait_snoop_seen(snoop_ids[k], 300);
    wait_cycles(40);
    if (snoop_of(extra).seen) bench_fail("BISnp left with 24 snoops already waiting");

    // Held lines beside open ones
    for (int i = 0; i < entries - TRACKER_ENTRIES; i++) fillers.push_back(fresh_line());
    if (open_first) foreach (fillers[i]) id = send_write(fillers[i], sparse_enable(2));
    foreach (lines[k]) held_ids.push_back(send_write(lines[k], '1, 4'h1));
    if (!open_first) foreach (fillers[i]) id = send_write(fillers[i], sparse_enable(2));
    wait_ndr(id);
    foreach (held_ids[k]) wait_ndr(held_ids[k]);
    wait_cycles(60);
    foreach (held_ids[k]) if (write_of(held_ids[k]).dram_cycle >= 0)
      bench_fail($sformatf("held write %0d reached DRAM before its BIRsp", k));
    foreach (fillers[i]) if (model.transfers_of(fillers[i]) != 0)
      bench_fail($sformatf("open line %0d drained with no reason to", i));

    // BIRsps in random order
    foreach (lines[k]) order.push_back(k);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[n]) begin
      int k = order[n];
      answer(snoop_ids[k], 3);
      wait_dram(held_ids[k], 40);
      foreach (held_ids[m]) if (m != k && snoop_of(snoop_ids[m]).birsp_cycle < 0 && write_of(held_ids[m]).dram_cycle >= 0)
        bench_fail($sformatf("BIRsp of snoop %0d released the held write of snoop %0d", k, m));
      if (n == 0) wait_snoop_seen(extra, 40);
    end
    answer(extra, 3);
    foreach (fillers[i]) if (model.transfers_of(fillers[i]) != 0)
      bench_fail($sformatf("open line %0d drained on a BIRsp of another line", i));
    flush_lines();
    set_register(REG_HIGH_WATER, entries - 8);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_checking = 1;
    #30.0;
    rst_n = 1'b1;
    power_released = 1;
    wait_recovered();
    begin
      bit [31:0] data;
      get_register(REG_HIGH_WATER, data);
      get_register(REG_ID, data);
    end
  endtask

  // 1. Sustained full-line writes with the tracker full
  task automatic test_workload();
    realtime   start_ns;
    realtime   end_ns;
    bit [31:0] status;
    birsp_delay_min = 60;
    birsp_delay_max = 70;
    gen_mode = GEN_WORKLOAD;
    wait_cycles(800);
    window_writes = 0;
    window_flits = 0;
    window_cycles = 0;
    window_outstanding = 0;
    start_ns = $realtime;
    in_window = 1;
    wait_cycles(1000);
    get_register(REG_STATUS, status);
    $display("NOTE mid-window STATUS: %0d busy tracker entries, %0d live combine entries", status[12:8], status[5:0]);
    while (window_cycles < 2000) @(negedge clk);
    in_window = 0;
    end_ns = $realtime;
    $display("FIGURE writes_per_kcycle %0.1f", 1000.0 * window_writes / window_cycles);
    $display("FIGURE flits_per_kcycle %0.1f", 1000.0 * window_flits / window_cycles);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);
    $display("NOTE window of %0d cycles, %0.1f snoops waiting for BIRsp on average", window_cycles,
             1.0 * window_outstanding / window_cycles);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // 2. Completion latency without contention
  task automatic test_latency();
    for (int i = 0; i < 80; i++) begin
      bit [63:0] enable = random.chance(30) ? '1 : random_enable();
      int id = send_write(fresh_line(), enable, random.chance(50) ? 4'h1 : 4'h2, cycle + 2);
      wait_ndr(id);
      wait_cycles(random.range(5, 40));
    end
    $display("FIGURE idle_completion_latency %0d", model.max_latency);
    if (model.max_latency > 14)
      bench_fail($sformatf("completion latency %0d cycles exceeds 14", model.max_latency));
    finish_test();
  endtask

  // Partial writes at full rate for 1000 cycles after 300 of warm-up. Merges
  // go to the eight newest lines, well clear of the oldest-line drain.
  task automatic partial_rate_window(int merges, output longint writes);
    merge_percent = merges;
    gen_mode = GEN_PARTIAL;
    wait_cycles(300);
    window_writes = 0;
    window_flits = 0;
    window_cycles = 0;
    window_outstanding = 0;
    in_window = 1;
    while (window_cycles < 1000) @(negedge clk);
    in_window = 0;
    writes = window_writes;
  endtask

  // Three windows of 1000 cycles after 300 of warm-up, with the stream
  // generator set up by the caller. Every window must take a write in every
  // cycle.
  task automatic stream_windows(string name);
    longint counts[3];
    stream_count = 0;
    stream_lookups_taken = 0;
    stream_other_ids.delete();
    stream_group_ids.delete();
    stream_group_lines.delete();
    gen_mode = GEN_STREAM;
    wait_cycles(300);
    ready_low_cycles = 0;
    ready_watch = 1;
    for (int w = 0; w < 3; w++) begin
      window_writes = 0;
      window_cycles = 0;
      in_window = 1;
      while (window_cycles < 1000) @(negedge clk);
      in_window = 0;
      counts[w] = window_writes;
    end
    ready_watch = 0;
    gen_mode = GEN_NONE;
    $display("NOTE %s: %0d, %0d and %0d writes in three windows of 1000 cycles, rwd_ready low in %0d cycles",
             name, counts[0], counts[1], counts[2], ready_low_cycles);
    foreach (counts[w]) if (counts[w] != 1000)
      bench_fail($sformatf("%s: %0d writes accepted in window %0d of 1000 cycles, expected 1000", name, counts[w], w + 1));
    wait_idle_ports();
  endtask

  // Every partial line of a whole-line stream reaches DRAM, during the stream
  // within four idle timeouts of its write, and the write port never stalls
  task automatic check_stream_partials(string name);
    int     worst = 0;
    longint late = 0;
    if (ready_low_cycles != 0)
      bench_fail($sformatf("%s: rwd_ready low in %0d cycles after warm-up, first in cycle %0d", name, ready_low_cycles, ready_low_first));
    foreach (stream_other_ids[i]) begin
      write_record w = write_of(stream_other_ids[i]);
      if (w.dram_cycle < 0 && w.accept_cycle < cycle - 4 * 64) late++;
    end
    if (late != 0) bench_fail($sformatf("%s: %0d partial lines still buffered more than 256 cycles after their write", name, late));
    foreach (stream_other_ids[i]) begin
      write_record w;
      wait_dram(stream_other_ids[i], 400);
      w = write_of(stream_other_ids[i]);
      if (w.dram_cycle - w.accept_cycle > worst) worst = w.dram_cycle - w.accept_cycle;
    end
    $display("NOTE %s: %0d partial lines on the DRAM port, at most %0d cycles after their write", name, stream_other_ids.size(), worst);
  endtask

  // 3. Partial writes, merging, and rows reused after whole lines
  task automatic test_partial();
    int         entries;
    bit [31:0]  data;
    bit [45:0]  line;
    bit [45:0]  lines[$];
    int         ids[$];
    int         id;
    int         drained;
    longint     new_rate;
    longint     mixed_rate;
    entries = model.combine_entries;

    // Partial writes at full rate, default registers
    partial_rate_window(0, new_rate);
    partial_rate_window(50, mixed_rate);
    gen_mode = GEN_NONE;
    $display("NOTE partial writes in 1000 cycles: %0d to new lines, %0d with merges mixed in", new_rate, mixed_rate);
    $display("FIGURE partial_writes_per_kcycle %0d", new_rate < mixed_rate ? new_rate : mixed_rate);
    if (new_rate < 1000) bench_fail($sformatf("partial writes to new lines: %0d accepted in 1000 cycles, expected 1000", new_rate));
    if (mixed_rate < 1000)
      bench_fail($sformatf("partial writes mixed with merges: %0d accepted in 1000 cycles, expected 1000", mixed_rate));
    wait_idle_ports();
    flush_lines();

    // Partial stream with runs of whole lines, each run closing three
    // sequence numbers at once
    stream_whole = 0;
    stream_period = 100;
    stream_other = 3;
    stream_lookups = 0;
    stream_windows("partial stream, 3 whole lines in 100");
    flush_lines();

    // Partial stream with runs of lines closed by lookups
    stream_other = 0;
    stream_lookups = 1;
    stream_windows("partial stream, 3 lines looked up in 100");
    $display("NOTE partial stream: %0d lookups taken", stream_lookups_taken);
    if (stream_lookups_taken < 90) bench_fail($sformatf("bench: only %0d lookups taken in the partial stream", stream_lookups_taken));
    flush_lines();

    // Whole-line stream with a partial line in every 20
    stream_whole = 1;
    stream_period = 20;
    stream_other = 1;
    stream_lookups = 0;
    stream_windows("whole-line stream, 1 partial line in 20");
    check_stream_partials("whole-line stream, 1 partial line in 20");
    flush_lines();

    // Whole-line streams whose partial lines leave as aged lines
    aged_partial_streams();

    drain_order_steps();
    set_register(REG_IDLE_TIMEOUT, 0);

    for (int round = 0; round < 2; round++) begin
      // Every entry holds a whole line at once
      dram_ready_percent = 0;
      ids.delete();
      for (int i = 0; i < entries; i++) ids.push_back(send_write(fresh_line(), '1, 4'h1));
      foreach (ids[i]) wait_write_accepted(ids[i]);
      wait_cycles(20);
      dram_ready_percent = 100;
      wait_drained();

      // Sparse writes reuse those rows
      ids.delete();
      for (int i = 0; i < entries; i++) ids.push_back(send_write(fresh_line(), sparse_enable(random.range(1, 3))));
      foreach (ids[i]) wait_ndr(ids[i]);
      set_register(REG_CONTROL, 1);
      wait_drained();
      set_register(REG_CONTROL, 0);
    end

    // Partial writes to an open line merge into one transfer
    line = fresh_line();
    for (int i = 0; i < 6; i++) begin
      id = send_write(line, sparse_enable(3), 4'h2, cycle + random.range(1, 5));
      wait_write_accepted(id);
    end
    wait_cycles(60);
    if (model.transfers_of(line) != 0) bench_fail("open line drained with the idle timeout disabled and no flush");
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
    if (model.transfers_of(line) != 1) bench_fail($sformatf("six merged writes left in %0d transfers", model.transfers_of(line)));

    // Zero byte enables, alone and merged
    line = fresh_line();
    id = send_write(line, '0);
    wait_write_accepted(id);
    lines.delete();
    lines.push_back(line);
    line = fresh_line();
    id = send_write(line, sparse_enable(4));
    id = send_write(line, '0, 4'h1);
    wait_write_accepted(id);
    lines.push_back(line);
    wait_cycles(40);
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
    foreach (lines[i]) if (model.transfers_of(lines[i]) != 1)
      bench_fail($sformatf("line with a zero byte enable write left in %0d transfers", model.transfers_of(lines[i])));

    // Whole line, then a partial write to it
    line = fresh_line();
    id = send_write(line, '1, 4'h1);
    wait_dram(id, 100);
    id = send_write(line, sparse_enable(2));
    wait_ndr(id);
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);

    // A line filled by partial writes is not a whole-line write and stays open;
    // one whole-line write merged into an open line drains it
    line = fresh_line();
    for (int i = 0; i < 4; i++) id = send_write(line, 64'hFFFF << (16 * i));
    wait_write_accepted(id);
    wait_cycles(60);
    if (model.transfers_of(line) != 0) bench_fail("line filled by four partial writes drained with no reason to");
    id = send_write(line, '1, 4'h1);
    wait_dram(id, 40);
    if (model.transfers_of(line) != 1) bench_fail("five merged writes left in more than one transfer");

    // High-water mark drains the oldest open lines until at most four are live.
    // Entries waiting for DRAM still count as live, so a few more may drain.
    set_register(REG_HIGH_WATER, 4);
    lines.delete();
    for (int i = 0; i < 10; i++) begin
      lines.push_back(fresh_line());
      id = send_write(lines[i], sparse_enable(2), 4'h2, cycle + 2 * i + 2);
    end
    wait_write_accepted(id);
    wait_cycles(100);
    drained = 0;
    foreach (lines[i]) begin
      if (model.transfers_of(lines[i]) > 1) bench_fail("high water: a line drained twice");
      if (model.transfers_of(lines[i]) == 1) begin
        if (drained != i) bench_fail($sformatf("high water: line %0d drained while an older line stayed open", i));
        drained++;
      end
    end
    if (drained < 6) bench_fail($sformatf("high water 4: only %0d of 10 open lines drained", drained));
    $display("NOTE high water 4: %0d of 10 open lines drained", drained);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != 10 - drained) bench_fail($sformatf("STATUS counts %0d live entries, expected %0d", data[5:0], 10 - drained));
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
    wait_cycles(10);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != 0) bench_fail($sformatf("STATUS counts %0d live entries after flush, expected 0", data[5:0]));
    set_register(REG_HIGH_WATER, entries - 8);

    // Idle timeout, and its restart by a merge
    set_register(REG_IDLE_TIMEOUT, 40);
    line = fresh_line();
    id = send_write(line, sparse_enable(2));
    wait_dram(id, 200);
    check_idle_drain(id, 40);
    line = fresh_line();
    id = send_write(line, sparse_enable(2));
    wait_write_accepted(id);
    wait_cycles(20);
    id = send_write(line, sparse_enable(2));
    wait_dram(id, 200);
    if (model.transfers_of(line) != 1) bench_fail("write within the idle timeout did not merge");
    check_idle_drain(id, 40);
    idle_entry_sweep(entries, 100);
    idle_bound_steps();

    // Random partial traffic over a few lines
    hot_lines.delete();
    for (int i = 0; i < 12; i++) hot_lines.push_back(fresh_line());
    hot_percent = 90;
    full_percent = 10;
    write_percent = 60;
    snoop_percent = 0;
    lookup_percent = 0;
    bad_opcode_percent = 0;
    dram_ready_percent = 70;
    set_register(REG_IDLE_TIMEOUT, 20);
    gen_mode = GEN_MIXED;
    wait_cycles(2500);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // Lines of the entry sweep expire one or two cycles apart and wait for
  // each other's drains, so this bound is wider than that of a lone line
  task automatic check_idle_drain(int id, int timeout);
    write_record w = write_of(id);
    if (w.dram_cycle < w.accept_cycle + timeout || w.dram_cycle > w.accept_cycle + timeout + 16)
      bench_fail($sformatf("line drained %0d cycles after its last write, idle timeout %0d", w.dram_cycle - w.accept_cycle, timeout));
  endtask

  // 3b. Drain order of the oldest open line
  task automatic test_drain_order();
    drain_order_steps();
    finish_test();
  endtask

  // Partial lines written once each, in allocation order, and those gone to DRAM
  bit [45:0] ordered_lines[$];
  int        ordered_index[bit [45:0]];
  bit        ordered_gone[$];
  int        drain_checked;

  function automatic int open_ordered_line();
    bit [45:0] line = fresh_line();
    ordered_index[line] = ordered_lines.size();
    ordered_lines.push_back(line);
    ordered_gone.push_back(0);
    return send_write(line, sparse_enable(2));
  endfunction

  function automatic int ordered_open();
    int total = 0;
    foreach (ordered_gone[i]) if (!ordered_gone[i]) total++;
    return total;
  endfunction

  function automatic int ordered_oldest();
    foreach (ordered_gone[i]) if (!ordered_gone[i]) return i;
    return -1;
  endfunction

  // Every new transfer of an ordered line must be the oldest one still open
  function automatic void check_drain_order(string step);
    while (drain_checked < drain_log.size()) begin
      bit [45:0] addr = drain_log[drain_checked++];
      int        index;
      int        oldest;
      if (!ordered_index.exists(addr)) continue;
      index = ordered_index[addr];
      oldest = ordered_oldest();
      if (ordered_gone[index])
        bench_fail($sformatf("%s: line %0d of the allocation order drained twice", step, index));
      else if (index != oldest)
        bench_fail($sformatf("%s: line %0d of the allocation order drained while line %0d was the oldest open line",
                             step, index, oldest));
      ordered_gone[index] = 1;
    end
  endfunction

  task automatic wait_settled(int quiet = 30, int limit = 1000);
    int waited = 0;
    wait_cycles(quiet);
    while (cycle - last_transfer_cycle < quiet) begin
      @(negedge clk);
      if (++waited > limit) begin
        bench_fail("DRAM transfers did not stop");
        return;
      end
    end
  endtask

  // Every line chosen before the first of them is freed still sees the count
  // above the mark, so a few more than needed can drain. Eight is more than
  // the drain path holds.
  function automatic void check_mark(string step, int mark);
    if (ordered_open() > mark)
      bench_fail($sformatf("%s: %0d lines stay open above a high-water mark of %0d", step, ordered_open(), mark));
    if (ordered_open() < mark - 8)
      bench_fail($sformatf("%s: draining went on down to %0d open lines against a high-water mark of %0d",
                           step, ordered_open(), mark));
  endfunction

  // With the idle timeout off and only partial writes, a line leaves only as
  // the oldest open line. The first lines fill every combine entry, so each
  // entry holds one of the ordered lines before any of them drains.
  task automatic drain_order_steps();
    int        entries = model.combine_entries;
    int        mark = 24;
    int        id;
    int        open_before;
    int        open_after;
    int        aged;
    bit [31:0] data;
    drain_log.delete();
    drain_checked = 0;
    drain_log_on = 1;
    set_register(REG_IDLE_TIMEOUT, 0);
    set_register(REG_HIGH_WATER, 63);

    // Every entry open, none above the mark
    for (int i = 0; i < entries; i++) id = open_ordered_line();
    wait_ndr(id);
    wait_settled(40);
    check_drain_order("fill");
    if (ordered_open() != entries)
      bench_fail($sformatf("%0d of %0d open lines drained below the high-water mark", entries - ordered_open(), entries));

    // Writes that wait for a free entry
    for (int i = 0; i < 4; i++) id = open_ordered_line();
    wait_ndr(id);
    wait_settled();
    check_drain_order("no free entry");
    $display("NOTE drain order: %0d lines drained for 4 writes that found no free entry", entries + 4 - ordered_open());

    // Mark lowered below the occupancy
    set_register(REG_HIGH_WATER, mark);
    wait_settled();
    check_drain_order("mark lowered");
    check_mark("mark lowered", mark);
    $display("NOTE drain order: %0d lines open after the mark fell to %0d", ordered_open(), mark);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != ordered_open())
      bench_fail($sformatf("STATUS counts %0d live entries, expected %0d", data[5:0], ordered_open()));

    // One line at a time, so that each drain follows from the count it sees
    for (int i = 0; i < 24; i++) begin
      open_before = ordered_open();
      id = open_ordered_line();
      wait_write_accepted(id);
      wait_settled();
      check_drain_order("one at a time");
      open_after = ordered_open();
      if (open_before < mark && open_after != open_before + 1)
        bench_fail($sformatf("%0d lines drained when a new line made %0d open against a mark of %0d",
                             open_before + 1 - open_after, open_before + 1, mark));
      if (open_before >= mark) begin
        check_mark("one at a time", mark);
        $display("NOTE drain order: %0d open lines drained to %0d", open_before + 1, open_after);
      end
    end

    // Mark at zero empties the buffer in order
    set_register(REG_HIGH_WATER, 0);
    wait_settled();
    check_drain_order("mark at zero");
    if (ordered_open() != 0) bench_fail($sformatf("%0d lines stay open with a high-water mark of 0", ordered_open()));

    // An open line leaves below the mark once 95 later lines have been
    // allocated, and not before. Whole-line writes are the later lines,
    // since they drain themselves.
    set_register(REG_HIGH_WATER, 63);
    aged = ordered_lines.size();
    id = open_ordered_line();
    for (int i = 0; i < 94; i++) id = send_write(fresh_line(), '1, 4'h1);
    wait_ndr(id);
    wait_settled();
    check_drain_order("aging");
    if (ordered_gone[aged]) bench_fail("open line drained after 94 later allocations");
    id = send_write(fresh_line(), '1, 4'h1);
    id = open_ordered_line();
    wait_write_accepted(id);
    wait_settled();
    check_drain_order("aging");
    if (!ordered_gone[aged]) bench_fail("open line still open after 95 later allocations");
    if (ordered_gone[aged + 1]) bench_fail("newest open line drained with the buffer below the high-water mark");
    set_register(REG_HIGH_WATER, 0);
    wait_settled();
    check_drain_order("aging");

    // Closed numbers among open lines
    closed_number_before_younger();
    closed_numbers_in_runs(1);
    closed_numbers_in_runs(2);
    oldest_line_written_whole();

    drain_log_on = 0;
    set_register(REG_HIGH_WATER, entries - 8);
    flush_lines();
  endtask

  // Lines of one closed-number step in allocation order, whether each was
  // written as an open line, and whether it leaves by another rule during
  // the drain. A closed number is a line that left before the drain.
  bit [45:0] numbered_lines[$];
  int        numbered_index[bit [45:0]];
  bit        numbered_open[$];
  bit        numbered_other[$];

  function automatic void numbered_clear();
    numbered_lines.delete();
    numbered_index.delete();
    numbered_open.delete();
    numbered_other.delete();
  endfunction

  function automatic int numbered_write(bit open);
    bit [45:0] line = fresh_line();
    numbered_index[line] = numbered_lines.size();
    numbered_lines.push_back(line);
    numbered_open.push_back(open);
    numbered_other.push_back(0);
    if (open) return send_write(line, sparse_enable(2));
    return send_write(line, '1, 4'h1);
  endfunction

  // Oldest-line rule of the drain that started at cycle since, replayed from
  // the DRAM port. With dram_ready held high every line is accepted four
  // cycles after its choice, so transfer cycles stand for choice cycles.
  //
  // The pointer rests on the oldest open line before the drain. The line
  // selected in a cycle is the one at the pointer, or the next one when the
  // line at the pointer left in the cycle before. An open selected line must
  // be the one taken unless a line leaves by another rule, and a closed one
  // leaves the choice free. Taking the selected line moves the pointer on by
  // one, and the pointer never passes an open line.
  //
  // The rule does not settle whether the pointer leaves a closed number in a
  // cycle that takes another line, so both positions are kept from there on
  // and a transfer fails only when no kept position allows it. Each closed
  // number, and each line that leaves by another rule during the drain, can
  // let one line leave while an older open line waits. With steady set the
  // drain condition holds from the first transfer to the last, so a cycle
  // without a transfer while the selected line is open fails as well.
  function automatic void check_oldest_rule(string step, longint since, bit steady);
    int     total = numbered_lines.size();
    bit     waiting[$];
    longint taken[$];
    int     taken_at[longint];
    bit     pointers[$];
    int     rest = -1;
    int     youngest = -1;
    longint first = -1;
    longint last = -1;
    int     closed = 0;
    int     out_of_order = 0;
    int     free_cycles = 0;

    // Lines open at the start and the transfers since
    foreach (numbered_lines[n]) begin
      longint at = -1;
      if (model.transfers_of(numbered_lines[n]) != 0) at = model.last_dram_of(numbered_lines[n]);
      if (numbered_open[n] && model.transfers_of(numbered_lines[n]) > 1)
        bench_fail($sformatf("%s: line %0d of the allocation order drained twice", step, n));
      waiting.push_back(numbered_open[n] && !(at >= 0 && at < since));
      taken.push_back(at >= since ? at : -1);
      if (at >= since) taken_at[at] = n;
      if (waiting[n] && rest < 0) rest = n;
      if (waiting[n]) youngest = n;
    end
    for (int k = 0; k < drain_log.size(); k++) begin
      longint at = model.last_dram_of(drain_log[k]);
      if (at >= since && !numbered_index.exists(drain_log[k])) taken_at[at] = -1;
    end
    foreach (taken_at[at]) begin
      if (first < 0 || at < first) first = at;
      if (at > last) last = at;
    end
    for (int n = rest; rest >= 0 && n < youngest; n++) if (!waiting[n]) closed++;
    foreach (numbered_other[n]) if (numbered_other[n] && taken[n] >= 0) closed++;
    for (int p = 0; p <= total; p++) pointers.push_back(p == (rest < 0 ? total : rest));

    for (longint t = first; first >= 0 && t <= last; t++) begin
      int chosen = taken_at.exists(t) ? taken_at[t] : -2;
      bit other = chosen == -1 || (chosen >= 0 && numbered_other[chosen]);
      bit next[$];
      bit explained = 0;
      bit constrained = 0;
      int expected = -1;
      for (int p = 0; p <= total; p++) next.push_back(0);

      for (int p = 0; p <= total; p++) begin
        int selected = p;
        bit open_line;
        if (!pointers[p]) continue;
        if (p < total && taken[p] == t - 1) selected = p + 1;
        open_line = selected < total && waiting[selected] && !(taken[selected] >= 0 && taken[selected] < t);
        if (open_line) begin
          constrained = 1;
          if (expected < 0) expected = selected;
          if (chosen != selected && !other && !(chosen == -2 && !steady)) continue;
        end
        explained = 1;
        if (open_line && chosen == selected) begin
          next[p + 1] = 1;
        end else begin
          next[p] = 1;
          if (p < total && !(waiting[p] && !(taken[p] >= 0 && taken[p] <= t))) next[p + 1] = 1;
        end
      end
      if (!constrained) free_cycles++;

      if (!explained) begin
        if (chosen == -2)
          bench_fail($sformatf("%s: no line drained in cycle %0d while line %0d of the allocation order was selected by the oldest-line rule",
                               step, t, expected));
        else
          bench_fail($sformatf("%s: line %0d of the allocation order drained in cycle %0d where the oldest-line rule selects line %0d",
                               step, chosen, t, expected));
        break;
      end
      pointers = next;

      // Left while an older open line waited
      if (chosen >= 0 && !other) begin
        for (int n = 0; n < chosen; n++) begin
          if (waiting[n] && (taken[n] < 0 || taken[n] > t)) begin
            out_of_order++;
            break;
          end
        end
      end
    end

    if (out_of_order > closed)
      bench_fail($sformatf("%s: %0d lines drained out of allocation order against %0d closed numbers", step, out_of_order, closed));
    $display("NOTE drain order, %s: %0d out of allocation order against %0d closed numbers, choice free in %0d cycles",
             step, out_of_order, closed, free_cycles);
  endfunction

  // Lowers the mark, checks the oldest-line rule and the number drained, then
  // empties the buffer of open lines in the same way
  task automatic drain_numbered(string step, int mark, int held);
    longint since;
    int     open_lines = 0;
    int     drained = 0;
    foreach (numbered_lines[n]) begin
      if (numbered_open[n] && model.transfers_of(numbered_lines[n]) != 0)
        bench_fail($sformatf("%s: open line %0d drained below the high-water mark", step, n));
      if (!numbered_open[n] && model.transfers_of(numbered_lines[n]) != 1)
        bench_fail($sformatf("%s: line %0d, a closed number, had not left before the drain", step, n));
      open_lines += numbered_open[n];
    end

    since = cycle;
    set_register(REG_HIGH_WATER, mark);
    wait_settled();
    check_oldest_rule(step, since, 1);
    foreach (numbered_lines[n]) if (numbered_open[n]) drained += model.transfers_of(numbered_lines[n]);
    if (drained < open_lines + held - mark || drained > open_lines + held - mark + 5)
      bench_fail($sformatf("%s: %0d of %0d live lines drained against a high-water mark of %0d", step, drained, open_lines + held, mark));
    $display("NOTE drain order, %s: %0d of %0d open lines drained to a mark of %0d", step, drained, open_lines, mark);

    since = cycle;
    set_register(REG_HIGH_WATER, 0);
    wait_settled();
    check_oldest_rule({step, ", mark at zero"}, since, 1);
    foreach (numbered_lines[n]) if (numbered_open[n] && model.transfers_of(numbered_lines[n]) != 1)
      bench_fail($sformatf("%s: open line %0d stays with a high-water mark of 0", step, n));
    set_register(REG_HIGH_WATER, 63);
  endtask

  // A whole line between the oldest line and the next, and two younger lines
  // in lower entries than the lines after them. Held lines take no number,
  // so one snoop keeps the whole line's entry taken and two more free
  // entries ahead of the next lines for the youngest two.
  task automatic closed_number_before_younger();
    int plug;
    int spares[2];
    int spare_writes[2];
    int plug_write;
    int id;
    numbered_clear();
    set_register(REG_HIGH_WATER, 63);
    plug = send_snoop(fresh_line(), 1);
    foreach (spares[k]) spares[k] = send_snoop(fresh_line(), 1);
    wait_snoop_seen(plug);
    foreach (spares[k]) wait_snoop_seen(spares[k]);

    // Oldest line, whole line, two held lines, three open lines
    void'(numbered_write(1));
    void'(numbered_write(0));
    foreach (spares[k]) spare_writes[k] = send_write(snoop_of(spares[k]).addr, sparse_enable(2));
    for (int k = 0; k < 3; k++) id = numbered_write(1);
    wait_ndr(id);
    wait_settled();

    // Whole line's entry held, held entries freed for the youngest lines
    plug_write = send_write(snoop_of(plug).addr, sparse_enable(2));
    wait_ndr(plug_write);
    foreach (spares[k]) begin
      answer(spares[k], 3);
      wait_dram(spare_writes[k], 100);
    end
    for (int k = 0; k < 2; k++) id = numbered_write(1);
    wait_ndr(id);
    wait_settled();

    drain_numbered("closed number before younger lines", 2, 1);
    answer(plug, 3);
    wait_dram(plug_write, 100);
  endtask

  // Open lines with runs of closed numbers between them, each run a whole
  // line or a line drained by its lookup. Younger lines take the entries
  // that the whole lines free while the run is written.
  task automatic closed_numbers_in_runs(int run);
    string step = $sformatf("runs of %0d closed numbers", run);
    int    pattern[$] = '{0, 0, 1, 0, 0, 1, 0, 0, 0, 2, 0, 1, 0, 0, 1, 0, 2, 0, 0, 1, 0, 0, 0, 0};
    int    looked[$];
    int    id;
    numbered_clear();
    set_register(REG_HIGH_WATER, 63);

    // Run before each open line: none, whole lines, or a looked-up line first
    foreach (pattern[i]) begin
      if (pattern[i] == 2) begin
        looked.push_back(numbered_lines.size());
        id = numbered_write(1);
        numbered_open[$] = 0;
        for (int k = 1; k < run; k++) id = numbered_write(0);
      end else begin
        for (int k = 0; k < run * pattern[i]; k++) id = numbered_write(0);
      end
      id = numbered_write(1);
    end
    wait_ndr(id);
    wait_settled();

    // Looked-up lines leave before the drain
    foreach (looked[k]) begin
      int done_before = lookups_done;
      send_lookup(numbered_lines[looked[k]], 8);
      wait_lookups(done_before + 1, 60);
    end
    wait_settled();

    drain_numbered(step, 6, 0);
  endtask

  // Every entry open, then a whole-line write to the oldest line and four
  // writes to new lines that find no free entry. The oldest line leaves as a
  // whole line while the waiting writes drain the oldest lines, so the next
  // lines must follow it in order. The fourth line sits in a lower entry
  // than the second and third, in the entry of a held line released before
  // it.
  task automatic oldest_line_written_whole();
    int     entries = model.combine_entries;
    int     spare;
    int     spare_write;
    int     id;
    longint since;
    numbered_clear();
    set_register(REG_HIGH_WATER, 63);
    spare = send_snoop(fresh_line(), 1);
    wait_snoop_seen(spare);

    // Oldest line, a held line, the next two lines
    void'(numbered_write(1));
    spare_write = send_write(snoop_of(spare).addr, sparse_enable(2));
    void'(numbered_write(1));
    id = numbered_write(1);
    wait_ndr(id);
    answer(spare, 3);
    wait_dram(spare_write, 100);

    // Every other entry
    for (int k = 3; k < entries; k++) id = numbered_write(1);
    wait_ndr(id);
    wait_settled();
    foreach (numbered_lines[n]) if (model.transfers_of(numbered_lines[n]) != 0)
      bench_fail($sformatf("oldest line written whole: open line %0d drained below the high-water mark", n));

    since = cycle;
    numbered_other[0] = 1;
    void'(send_write(numbered_lines[0], '1, 4'h1));
    for (int k = 0; k < 4; k++) id = numbered_write(1);
    wait_ndr(id);
    wait_settled();
    check_oldest_rule("oldest line written whole", since, 0);
    if (model.transfers_of(numbered_lines[0]) != 1) bench_fail("oldest line written whole: it did not drain");

    since = cycle;
    set_register(REG_HIGH_WATER, 0);
    wait_settled();
    check_oldest_rule("oldest line written whole, mark at zero", since, 1);
    foreach (numbered_lines[n]) if (model.transfers_of(numbered_lines[n]) != 1)
      bench_fail($sformatf("oldest line written whole: open line %0d stays with a high-water mark of 0", n));
    set_register(REG_HIGH_WATER, 63);
  endtask

  // Tops the tracker up to 24 busy entries with snoops of fresh lines
  task automatic fill_tracker(ref int held[$]);
    int fresh[$];
    for (int i = model.outstanding_snoops(); i < TRACKER_ENTRIES; i++) fresh.push_back(send_snoop(fresh_line(), 1));
    foreach (fresh[i]) begin
      wait_snoop_seen(fresh[i]);
      held.push_back(fresh[i]);
    end
  endtask

  // With the tracker full, a snoop of a line with no entry is taken in cycle a
  // and waits at the port. A lookup of the line is taken in cycle t = a + gap.
  // It must wait for that snoop's BIRsp and the write-back released by it when
  // gap is 1 or more, and may or may not when the snoop comes in t or later.
  task automatic lookup_behind_full_tracker(int gap, ref int held[$]);
    bit [45:0] line = fresh_line();
    int        s, w, done_before;
    longint    a, t;
    bit        waited;
    fill_tracker(held);
    wait_cycles(4);
    a = cycle + 4;
    t = a + gap;
    done_before = lookups_done;
    s = send_snoop(line, 1, a);
    send_lookup(line, 1, t);
    wait_cycles(60);
    if (snoop_of(s).accept_cycle != a || lookup_taken_cycle != t)
      bench_fail($sformatf("bench: snoop taken in cycle %0d for %0d, lookup in cycle %0d for %0d",
                           snoop_of(s).accept_cycle, a, lookup_taken_cycle, t));
    waited = lookups_done == done_before;
    if (gap >= 1 && !waited)
      bench_fail($sformatf("lookup taken in cycle %0d done in cycle %0d while the snoop of its line, taken in cycle %0d, waited for a tracker entry",
                           t, lookup_done_cycle, a));

    // One tracker entry freed, the snoop decided, the host's write-back held for it
    answer(held.pop_front(), 3);
    wait_snoop_seen(s);
    w = send_write(line, sparse_enable(3));
    wait_ndr(w);
    wait_cycles(20);
    if (gap >= 1 && waited && lookups_done != done_before)
      bench_fail($sformatf("lookup taken in cycle %0d done in cycle %0d, before the BIRsp of the snoop of its line taken in cycle %0d",
                           t, lookup_done_cycle, a));
    answer(s, 3);
    wait_lookups(done_before + 1, 100);
    if (gap >= 1 && waited && !(write_of(w).dram_cycle >= 0 && write_of(w).dram_cycle < lookup_done_cycle))
      bench_fail($sformatf("lookup done in cycle %0d, the write-back released by its snoop's BIRsp on the DRAM port in cycle %0d",
                           lookup_done_cycle, write_of(w).dram_cycle));
    if (gap <= 0 && waited) $display("NOTE lookup in cycle t, snoop of its line in t+%0d: the lookup waited for the snoop", -gap);
    if (gap <= 0 && !waited) $display("NOTE lookup in cycle t, snoop of its line in t+%0d: the lookup was done first", -gap);
    wait_dram(w, 40);
  endtask

  // Line under snoop S1 with a held write. A second snoop S2 of the line,
  // taken in cycle a, waits for S1's BIRsp, and a lookup taken in a + 3 must
  // wait for S2's BIRsp and the write-back that S2 releases.
  task automatic lookup_behind_second_snoop();
    bit [45:0] line = fresh_line();
    int        s1, s2, w0, w1, w2, done_before;
    longint    a, t;
    bit        early;
    w0 = send_write(line, sparse_enable(3));
    wait_ndr(w0);
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    wait_cycles(4);
    a = cycle + 4;
    t = a + 3;
    done_before = lookups_done;
    s2 = send_snoop(line, 1, a);
    send_lookup(line, 1, t);
    wait_cycles(40);
    if (snoop_of(s2).accept_cycle != a || lookup_taken_cycle != t)
      bench_fail($sformatf("bench: second snoop taken in cycle %0d for %0d, lookup in cycle %0d for %0d",
                           snoop_of(s2).accept_cycle, a, lookup_taken_cycle, t));
    answer(s1, 3);
    wait_snoop_seen(s2);
    w2 = send_write(line, sparse_enable(3));
    wait_ndr(w2);
    wait_cycles(40);
    early = lookups_done != done_before;
    if (early)
      bench_fail($sformatf("lookup taken in cycle %0d done in cycle %0d, before the BIRsp of the second snoop of its line taken in cycle %0d",
                           t, lookup_done_cycle, a));
    answer(s2, 3);
    wait_lookups(done_before + 1, 100);
    if (!early && !(write_of(w2).dram_cycle >= 0 && write_of(w2).dram_cycle < lookup_done_cycle))
      bench_fail($sformatf("lookup done in cycle %0d, the write-back released by the second snoop's BIRsp on the DRAM port in cycle %0d",
                           lookup_done_cycle, write_of(w2).dram_cycle));
    wait_dram(w2, 40);
  endtask

  // Tracker full, snoop S0 of line X among its entries. A second snoop S1 of
  // X waits at the snoop port and a lookup of X is taken behind it. S0's
  // BIRsp frees its entry, S1 takes a tracker entry, and S1's BIRsp is held
  // for 200 cycles after a write-back to X. The lookup must wait for S1's
  // BIRsp and for the write-back that it releases.
  //
  // With held_write, a write to X is held under S0. With skid_offset of 0 or
  // more, S1 waits in the skid register behind a snoop of line Y, whose
  // earlier snoop's BIRsp is sent in cycle b and frees the entry that the
  // head snoop takes. The lookup is taken in cycle b + skid_offset, and the
  // cycle in which S1 moves to the head is read from snp_ready, which rises
  // in the cycle after.
  task automatic lookup_across_freed_entry(bit held_write, int skid_offset, output longint move_gap);
    bit [45:0] line = fresh_line();
    bit [45:0] other = fresh_line();
    int        fillers[$];
    int        s0, s1, y0, y1, w0, w1, done_before;
    longint    b, t, moved;
    bit        early;
    string     trial;
    trial = "lookup behind a waiting snoop";
    if (held_write) trial = {trial, ", held write under S0"};
    if (skid_offset >= 0) trial = {trial, $sformatf(", S1 in the skid, lookup %0d cycles after the BIRsp of Y", skid_offset)};
    move_gap = -99;

    // Tracker full
    s0 = send_snoop(line, 1);
    wait_snoop_seen(s0);
    if (held_write) begin
      w0 = send_write(line, sparse_enable(3));
      wait_ndr(w0);
    end
    if (skid_offset >= 0) begin
      y0 = send_snoop(other, 1);
      wait_snoop_seen(y0);
    end
    fill_tracker(fillers);
    wait_cycles(4);

    // S1 waits at the port, the lookup behind it
    if (skid_offset >= 0) begin
      y1 = send_snoop(other, 1, cycle + 4);
      s1 = send_snoop(line, 1, cycle + 5);
    end else begin
      s1 = send_snoop(line, 1, cycle + 4);
    end
    wait_cycles(12);
    if (!snoop_by_id.exists(s1)) bench_fail($sformatf("bench: %s: S1 not accepted", trial));
    if (skid_offset >= 0 && snp_ready) bench_fail($sformatf("bench: %s: snp_ready high with S1 in the skid", trial));
    done_before = lookups_done;
    moved = -1;
    if (skid_offset >= 0) begin
      b = cycle + 4;
      void'(send_birsp(snoop_of(y0).bitag, 4'h0, b));
      t = b + skid_offset;
    end else begin
      t = cycle + 4;
    end
    send_lookup(line, 1, t);
    while (cycle < t + 12) begin
      @(negedge clk);
      if (skid_offset >= 0 && moved < 0 && snp_ready) moved = cycle;
    end
    if (lookup_taken_cycle != t) bench_fail($sformatf("bench: %s: lookup taken in cycle %0d for %0d", trial, lookup_taken_cycle, t));
    if (skid_offset >= 0) begin
      move_gap = moved - t;
      $display("NOTE %s: lookup taken in cycle %0d, S1 moved to the head in cycle %0d (compare in %0d)", trial, t, moved, t + 1);
    end
    if (lookups_done != done_before)
      bench_fail($sformatf("%s: lookup taken in cycle %0d done in cycle %0d with S0 of its line still waiting for its BIRsp",
                           trial, t, lookup_done_cycle));

    // S0's BIRsp frees its entry and S1 is decided
    answer(s0, 3);
    if (held_write) wait_dram(w0, 100);
    wait_snoop_seen(s1);
    $display("NOTE %s: S0 on tracker entry %0d, S1 on entry %0d, BISnp of S1 in cycle %0d", trial,
             snoop_of(s0).bitag[11:7], snoop_of(s1).bitag[11:7], snoop_of(s1).seen_cycle);

    // Write-back held under S1, BIRsp held back
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    wait_cycles(200);
    early = lookups_done != done_before;
    if (early)
      bench_fail($sformatf("%s: lookup taken in cycle %0d done in cycle %0d; S0's BIRsp in cycle %0d, BISnp of S1 in cycle %0d, S1's BIRsp not sent",
                           trial, t, lookup_done_cycle, snoop_of(s0).birsp_cycle, snoop_of(s1).seen_cycle));
    answer(s1, 3);
    wait_lookups(done_before + 1, 100);
    if (!early && !(write_of(w1).dram_cycle >= 0 && write_of(w1).dram_cycle < lookup_done_cycle))
      bench_fail($sformatf("%s: lookup done in cycle %0d, S1's BIRsp in cycle %0d, its write-back on the DRAM port in cycle %0d",
                           trial, lookup_done_cycle, snoop_of(s1).birsp_cycle, write_of(w1).dram_cycle));
    wait_dram(w1, 40);

    // Every other snoop answered
    if (skid_offset >= 0) begin
      wait_snoop_seen(y1);
      fillers.push_back(y1);
    end
    foreach (fillers[i]) answer(fillers[i], 3);
  endtask

  // 4. Snoops against open, draining and held lines
  task automatic test_snoop();
    bit [45:0] line;
    int        w1, w2, w3, s1, s2, id;
    longint    t;
    int        snoop_ids[$];
    int        held[$];
    bit [45:0] sweep_lines[$];
    longint    gap;
    bit        hit;
    set_register(REG_IDLE_TIMEOUT, 0);
    auto_birsp = 0;

    // Lookups behind snoops of their lines that wait at the snoop port
    lookup_behind_full_tracker(3, held);
    for (int gap = 1; gap >= -1; gap--) lookup_behind_full_tracker(gap, held);
    foreach (held[i]) answer(held[i], 3);
    lookup_behind_second_snoop();

    // Lookup bits across a tracker entry freed while a snoop of its line waits
    lookup_across_freed_entry(0, -1, gap);
    lookup_across_freed_entry(1, -1, gap);
    hit = 0;
    for (int offset = 0; offset <= 4; offset++) begin
      lookup_across_freed_entry(0, offset, gap);
      if (gap == 1) hit = 1;
    end
    if (!hit) bench_fail("bench: no lookup compare met the move of S1 from the skid to the head");

    // Open line: its write drains ahead of the BISnp
    line = fresh_line();
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    wait_cycles(10);
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    if (!(write_of(w1).index < snoop_of(s1).position)) bench_fail("BISnp overtook the completion of an earlier write");
    answer(s1, 20);
    wait_cycles(10);

    // Draining line: the BISnp waits for DRAM, later writes wait for the BIRsp
    line = fresh_line();
    dram_ready_percent = 0;
    w1 = send_write(line, '1, 4'h1);
    wait_write_accepted(w1);
    wait_cycles(5);
    s1 = send_snoop(line, 1, cycle + 2);
    w2 = send_write(line, sparse_enable(2), 4'h2, cycle + 4);
    wait_write_accepted(w2);
    wait_cycles(40);
    if (snoop_of(s1).seen) bench_fail("BISnp left while its line was still waiting for DRAM");
    dram_ready_percent = 100;
    wait_snoop_seen(s1);
    wait_cycles(60);
    if (write_of(w2).dram_cycle >= 0) bench_fail("held write reached DRAM before its BIRsp");
    answer(s1, 3);
    wait_dram(w2, 40);

    // Held line: writes after the BISnp merge and wait for the BIRsp
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    w1 = send_write(line, sparse_enable(3));
    w2 = send_write(line, sparse_enable(3));
    wait_ndr(w2);
    wait_cycles(100);
    answer(s1, 3);
    wait_dram(w2, 40);
    if (model.transfers_of(line) != 1) bench_fail($sformatf("two held writes left in %0d transfers", model.transfers_of(line)));

    // Writes in the cycles after a snoop that waits for a drain
    line = fresh_line();
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    t = cycle + 4;
    s1 = send_snoop(line, 1, t);
    w2 = send_write(line, sparse_enable(3), 4'h2, t + 1);
    w3 = send_write(line, sparse_enable(3), 4'h2, t + 2);
    wait_snoop_seen(s1);
    wait_ndr(w3);
    if (!(write_of(w1).index < snoop_of(s1).position && snoop_of(s1).position <= write_of(w2).index))
      bench_fail("completion order around a snoop to an open line is not the acceptance order");
    check_accept_cycles(w2, t + 1);
    answer(s1, 30);
    wait_dram(w3, 40);

    // Write and snoop to one line, same cycle and either order
    for (int offset = -1; offset <= 1; offset++) begin
      line = fresh_line();
      wait_cycles(8);
      t = cycle + 4;
      s1 = send_snoop(line, 1, t);
      w1 = send_write(line, sparse_enable(3), 4'h2, t + offset);
      wait_snoop_seen(s1);
      wait_ndr(w1);
      check_accept_cycles(w1, t + offset);
      if (snoop_of(s1).accept_cycle != t) bench_fail("bench: snoop not accepted in its cycle");
      if (offset >= 0 && !(snoop_of(s1).position <= write_of(w1).index))
        bench_fail($sformatf("write %0d cycles after a snoop to its line completed ahead of the BISnp", offset));
      if (offset < 0 && !(write_of(w1).index < snoop_of(s1).position))
        bench_fail("write one cycle ahead of a snoop to its line completed after the BISnp");
      wait_cycles(10);
      answer(s1, 5);
      set_register(REG_CONTROL, 1);
      wait_drained();
      set_register(REG_CONTROL, 0);
    end

    // BIRsp and a write to its line within two cycles of each other
    for (int offset = -2; offset <= 2; offset++) r2_case(offset, 99);

    // BIRsp, snoop and write to one line, one cycle and either side
    r2_case(0, 0);
    for (int offset = -2; offset <= 2; offset++) begin
      if (offset == 0) continue;
      r2_case(0, offset);
      r2_case(offset, 0);
    end

    // A second snoop to a line under snoop waits for the first BIRsp
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    s2 = send_snoop(line, 1, cycle + 5);
    wait_cycles(80);
    if (snoop_of(s2).seen) bench_fail("second BISnp to a line left before the first BIRsp");
    answer(s1, 3);
    wait_snoop_seen(s2);
    answer(s2, 10);

    // Tracker full, every tracker entry and every combine entry under snoop.
    // The second round takes the complement of each line, so that every tag
    // bit of every entry holds both values.
    sweep_lines.delete();
    for (int i = 0; i < TRACKER_ENTRIES; i++) sweep_lines.push_back(fresh_line());
    held_entry_sweep(model.combine_entries, sweep_lines, 1);
    foreach (sweep_lines[i]) sweep_lines[i] = ~sweep_lines[i];
    held_entry_sweep(model.combine_entries, sweep_lines, 0);

    // Random snoop-heavy traffic over a few lines
    auto_birsp = 1;
    birsp_delay_min = 3;
    birsp_delay_max = 60;
    hot_lines.delete();
    for (int i = 0; i < 8; i++) hot_lines.push_back(fresh_line());
    hot_percent = 85;
    write_percent = 50;
    snoop_percent = 25;
    lookup_percent = 0;
    flit_ready_percent = 80;
    dram_ready_percent = 80;
    set_register(REG_IDLE_TIMEOUT, 16);
    gen_mode = GEN_MIXED;
    wait_cycles(2500);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  task automatic check_accept_cycles(int id, longint expected);
    if (write_of(id).accept_cycle != expected)
      bench_fail($sformatf("bench: write %0d accepted at cycle %0d, presented for %0d", id, write_of(id).accept_cycle, expected));
  endtask

  // Snoop S1 has left; its BIRsp is presented in cycle t, a write to the line in
  // t + write_offset, and when snoop_offset is not 99 a second snoop in t + snoop_offset
  task automatic r2_case(int snoop_offset, int write_offset);
    bit [45:0] line = fresh_line();
    int        s1, s2, w0, w1, w2, birsp, applied;
    longint    t;
    w0 = send_write(line, sparse_enable(2));
    wait_ndr(w0);
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    wait_cycles(10);
    t = cycle + 4;
    if (snoop_offset == 99) begin
      birsp = send_birsp(snoop_of(s1).bitag, 4'h0, t);
      w1 = send_write(line, sparse_enable(2), 4'h2, t + write_offset);
      s2 = 0;
    end else begin
      birsp = send_birsp(snoop_of(s1).bitag, 4'h1, t);
      s2 = send_snoop(line, 1, t + snoop_offset);
      w1 = send_write(line, sparse_enable(2), 4'h2, t + write_offset);
    end
    wait_birsp(birsp, applied);
    if (applied != 1) bench_fail("bench: BIRsp of the freed snoop not applied by the model");
    wait_ndr(w1);
    if (s2 == 0) begin
      // A later snoop finds the line and must not deadlock or leak the write
      wait_cycles(20);
      s2 = send_snoop(line, 1);
    end
    wait_snoop_seen(s2);
    wait_cycles(20);
    w2 = send_write(line, sparse_enable(2));
    wait_ndr(w2);
    answer(s2, 10);
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
  endtask

  // 5. BIRsp errors
  task automatic test_birsp();
    bit [45:0] line;
    bit [11:0] bitag;
    int        s1, s2, w1, birsp, applied, waited;
    bit [31:0] data;
    auto_birsp = 0;
    set_register(REG_CONTROL, 1);

    // Bad opcodes, indexes from 24, wrong generation and epoch
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    bitag = snoop_of(s1).bitag;
    foreach (bad_opcodes[i]) begin
      birsp = send_birsp(bitag, bad_opcodes[i], cycle + 2);
      wait_birsp(birsp, applied);
      if (applied != 0) bench_fail("bench: BIRsp with a bad opcode expected applied");
    end
    for (int index = 24; index < 32; index++) begin
      birsp = send_birsp({5'(index), bitag[6:0]}, 4'h0, cycle + 2);
      wait_birsp(birsp, applied);
    end
    birsp = send_birsp({bitag[11:7], bitag[6:2] + 5'd1, bitag[1:0]}, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    birsp = send_birsp({bitag[11:7], bitag[6:2] - 5'd1, bitag[1:0]}, 4'h2, cycle + 2);
    wait_birsp(birsp, applied);
    birsp = send_birsp({bitag[11:2], bitag[1:0] + 2'd1}, 4'h1, cycle + 2);
    wait_birsp(birsp, applied);
    birsp = send_birsp({bitag[11:7] ^ 5'd1, bitag[6:0]}, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    wait_cycles(60);
    if (write_of(w1).dram_cycle >= 0) bench_fail("held write reached DRAM after a dropped BIRsp");
    answer(s1, 3);
    wait_dram(w1, 40);

    // BIRsp before its BISnp has left
    line = fresh_line();
    flit_ready_percent = 0;
    wait_cycles(4);
    s1 = send_snoop(line, 1);
    waited = 0;
    while (!peek_bisnp(line, bitag)) begin
      @(negedge clk);
      if (++waited > 500) begin
        bench_fail("BISnp never presented");
        break;
      end
    end
    birsp = send_birsp(bitag, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    if (applied != 0) bench_fail("bench: early BIRsp expected applied");
    wait_cycles(8);
    flit_ready_percent = 100;
    wait_snoop_seen(s1);
    if (snoop_of(s1).bitag != bitag) bench_fail("BITag changed between presentation and acceptance of its beat");
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    wait_cycles(60);
    if (write_of(w1).dram_cycle >= 0) bench_fail("held write reached DRAM after a BIRsp that came before its BISnp left");
    answer(s1, 3);
    wait_dram(w1, 40);

    // Duplicates, before and after the entry is taken again
    bitag = snoop_of(s1).bitag;
    birsp = send_birsp(bitag, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    line = fresh_line();
    s2 = send_snoop(line, 1);
    wait_snoop_seen(s2);
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    for (int i = 0; i < 4; i++) begin
      birsp = send_birsp(bitag, 4'(i % 3), cycle + 2);
      wait_birsp(birsp, applied);
    end
    wait_cycles(60);
    if (write_of(w1).dram_cycle >= 0) bench_fail("held write reached DRAM after a duplicate BIRsp");
    answer(s2, 3);
    wait_dram(w1, 40);

    quiet = 1;
    get_register(REG_BIRSP_DROPPED, data);
    quiet = 0;
    $display("NOTE %0d BIRsps dropped before the core reset", data);

    // Late BIRsp after a core reset
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    bitag = snoop_of(s1).bitag;
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    wait_cycles(10);
    core_reset_pulse(100.0);
    wait_recovered();
    wait_cycles(5);
    birsp = send_birsp(bitag, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    if (applied != 0) bench_fail("bench: late BIRsp expected applied");
    set_register(REG_CONTROL, 1);
    line = fresh_line();
    s2 = send_snoop(line, 1);
    wait_snoop_seen(s2);
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    birsp = send_birsp(bitag, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    wait_cycles(60);
    if (write_of(w1).dram_cycle >= 0) bench_fail("held write reached DRAM after a BIRsp from before the core reset");
    quiet = 1;
    get_register(REG_BIRSP_DROPPED, data);
    get_register(REG_EPOCH, data);
    quiet = 0;
    answer(s2, 3);
    wait_dram(w1, 40);

    // Random traffic with dropped BIRsps mixed in
    auto_birsp = 1;
    hot_lines.delete();
    for (int i = 0; i < 10; i++) hot_lines.push_back(fresh_line());
    snoop_percent = 20;
    bogus_birsp_percent = 5;
    lookup_percent = 0;
    gen_mode = GEN_MIXED;
    wait_cycles(2000);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // 6. Core reset alone in mid-traffic and during ring accesses
  task automatic test_core_reset();
    bit [31:0] data;
    bit        error;
    bit [47:0] response;
    int        waited;
    int        id;
    hot_lines.delete();
    for (int i = 0; i < 12; i++) hot_lines.push_back(fresh_line());
    flit_ready_percent = 60;
    dram_ready_percent = 70;
    write_percent = 70;
    snoop_percent = 10;
    lookup_percent = 3;
    gen_mode = GEN_MIXED;
    wait_cycles(600);

    // Mid-flit with flit_ready low
    waited = 0;
    while (!(model.beat == 2 && core_state == CORE_RUN)) begin
      @(negedge clk);
      if (++waited > 3000) begin
        bench_fail("no flit reached its third beat");
        break;
      end
    end
    flit_ready_percent = 0;
    flit_ready = 1'b0;
    wait_cycles(5);
    write_percent = 100;
    snoop_percent = 100;
    core_reset_pulse(200.0);
    flit_ready_percent = 100;
    wait_recovered();
    write_percent = 70;
    snoop_percent = 10;
    flit_ready_percent = 60;
    wait_cycles(600);
    gen_mode = GEN_NONE;
    wait_idle_ports();

    // Ring write cut by a core reset: error flag, and never performed later
    set_register(REG_IDLE_TIMEOUT, 32'h155);
    ring_cut_by_reset(KIND_WRITE, 0, 32'h0AA);
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != 64) bench_fail($sformatf("IDLE_TIMEOUT reads %0d after a core reset during its write", data));
    ring_cut_by_reset(KIND_WRITE, 2, 32'h0AB);
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != 64) bench_fail($sformatf("IDLE_TIMEOUT reads %0d after a core reset late in its write", data));

    // Ring read cut by a core reset
    set_register(REG_IDLE_TIMEOUT, 32'h099);
    ring_cut_by_reset(KIND_READ, 0, 32'h0);
    ring_cut_by_reset(KIND_READ, 2, 32'h0);

    // Very short core reset during a ring write
    set_register(REG_IDLE_TIMEOUT, 32'h0AC);
    ring_short_pulse();
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != 64) bench_fail($sformatf("IDLE_TIMEOUT reads %0d after a short core reset", data));
    quiet = 1;
    get_register(REG_EPOCH, data);
    quiet = 0;

    // Back-to-back ring reads across a core reset
    ring_reads_across_reset();

    // Ring read of a written register swept across the fall of rst_n
    ring_read_core_reset_sweep();

    // Traffic again, then a last reset with every input held
    gen_mode = GEN_MIXED;
    flit_ready_percent = 100;
    wait_cycles(400);
    write_percent = 100;
    snoop_percent = 100;
    core_reset_pulse(50.0);
    send_lookup(pick_line());
    wait_recovered();
    write_percent = 70;
    snoop_percent = 10;
    wait_cycles(400);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // A ring access whose acceptance meets a core reset after delay ring cycles
  task automatic ring_cut_by_reset(bit [1:0] kind, int delay, bit [31:0] value);
    ring_item_t item;
    int         waited = 0;
    bit [47:0]  response;
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, kind, 1'b0, REG_IDLE_TIMEOUT, value);
    ring_queue.push_back(item);
    do begin
      @(posedge ring_clk);
      if (++waited > 500) begin
        bench_fail("ring request not accepted");
        return;
      end
    end while (!(ring_in_valid && ring_in_ready && ring_in_data == item.packet));
    repeat (delay) @(posedge ring_clk);
    fork
      core_reset_pulse(300.0);
    join_none
    waited = 0;
    while (!ring_response_by_id.exists(item.id)) begin
      @(posedge ring_clk);
      if (++waited > 500) begin
        bench_fail("ring access during a core reset got no response");
        return;
      end
    end
    response = ring_response_by_id[item.id];
    if (response[39] && kind == KIND_READ && response[31:0] != 0) bench_fail("ring read with error flag carries data");
    while (core_pulse_busy) @(negedge clk);
    wait_recovered();
    wait_cycles(40);
  endtask

  task automatic ring_short_pulse();
    ring_item_t item;
    int         waited = 0;
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, KIND_WRITE, 1'b0, REG_IDLE_TIMEOUT, 32'h0AD);
    ring_queue.push_back(item);
    do begin
      @(posedge ring_clk);
      if (++waited > 500) return;
    end while (!(ring_in_valid && ring_in_ready && ring_in_data == item.packet));
    repeat (1) @(posedge ring_clk);
    #1.2;
    core_reset_pulse(1.0);
    waited = 0;
    while (core_state == CORE_RUN) begin
      @(negedge clk);
      if (++waited > 20) begin
        bench_fail("a 1 ns rst_n pulse did not reset the core");
        break;
      end
    end
    waited = 0;
    while (!ring_response_by_id.exists(item.id)) begin
      @(posedge ring_clk);
      if (++waited > 500) begin
        bench_fail("ring access during a short core reset got no response");
        return;
      end
    end
    wait_recovered();
    wait_cycles(60);
  endtask

  // A read of IDLE_TIMEOUT, set to 100, and a 2 ns rst_n pulse that falls
  // offset after the node takes the read. The packet is queued just after a
  // ring_clk edge, so the driver presents it on the next edge and the node
  // takes it on the one after, 19 ns on.
  task automatic ring_read_meets_core_reset(realtime offset, output byte outcome);
    ring_item_t item;
    realtime    taken_at;
    realtime    fall_at;
    bit [47:0]  response;
    int         waited = 0;
    string      trial;
    outcome = "x";
    set_register(REG_IDLE_TIMEOUT, 100);
    @(posedge ring_clk);
    #1.0;
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, KIND_READ, 1'b0, REG_IDLE_TIMEOUT, 32'h0);
    ring_queue.push_back(item);
    fall_at = $realtime + 19.0 + offset;
    pulse_delay = 19.0 + offset;
    fork
      begin
        #(pulse_delay);
        core_reset_pulse(2.0);
      end
    join_none
    wait_ring_taken(item.packet);
    taken_at = $realtime;
    while (!ring_response_by_id.exists(item.id)) begin
      @(posedge ring_clk);
      if (++waited > 500) begin
        bench_fail("ring read that met a core reset got no response");
        return;
      end
    end
    response = ring_response_by_id[item.id];
    while ($realtime < fall_at + 3.0 || core_pulse_busy) @(negedge clk);
    wait_recovered();
    trial = $sformatf("ring read of IDLE_TIMEOUT taken at %0.1f ns, rst_n fell at %0.1f ns (%0.1f ns after the take)",
                      taken_at, fall_at, fall_at - taken_at);
    if (!response[39] && response[31:0] == 100) begin
      outcome = "n";
    end else if (response[39] && response[31:0] == 0) begin
      outcome = "e";
    end else if (!response[39] && response[31:0] == 32'(IDLE_TIMEOUT_RESET)) begin
      bench_fail($sformatf("%s: answered with the reset value %0d and the error flag clear", trial, response[31:0]));
    end else begin
      bench_fail($sformatf("%s: answered %012h, expected 100 or the error flag with zero data", trial, response));
    end
  endtask

  // Outcomes in order of the fall, from 10 ns before the take: n for 100,
  // e for the error flag, x for anything else
  task automatic ring_read_core_reset_sweep();
    string outcomes = "";
    byte   outcome;
    for (int step = 0; step <= 40; step++) begin
      ring_read_meets_core_reset(-10.0 + step, outcome);
      outcomes = $sformatf("%s%c", outcomes, outcome);
    end
    $display("NOTE ring reads of IDLE_TIMEOUT with rst_n falling -10 to 30 ns from the take: %s", outcomes);
    set_register(REG_IDLE_TIMEOUT, 100);
  endtask

  task automatic ring_reads_across_reset();
    int  ids[$];
    int  phase;
    for (int i = 0; i < 24; i++) begin
      ring_item_t item;
      item.id = next_ring_id++;
      item.packet = ring_packet(NODE, KIND_READ, 1'b0, REG_ID, 32'h0);
      ring_queue.push_back(item);
      ids.push_back(item.id);
    end
    wait_cycles(30);
    core_reset_pulse(150.0);
    foreach (ids[i]) begin
      int waited = 0;
      while (!ring_response_by_id.exists(ids[i])) begin
        @(posedge ring_clk);
        if (++waited > 600) begin
          bench_fail("ring read across a core reset got no response");
          return;
        end
      end
    end
    phase = 0;
    foreach (ids[i]) begin
      bit [47:0] response = ring_response_by_id[ids[i]];
      if (response[39]) begin
        if (response[31:0] != 0) bench_fail("ring read during core reset carries data");
        if (phase == 2) bench_fail("ring read answered with the error flag after the core had answered again");
        phase = 1;
      end else begin
        if (phase == 1) phase = 2;
        if (response[31:0] != ID_VALUE) bench_fail("ring read of ID across a core reset returned wrong data");
      end
    end
    if (ring_response_by_id[ids[ids.size() - 1]][39]) bench_fail("ring reads still failing long after the core reset");
    wait_recovered();
  endtask

  // 7. Ring reset alone in mid-traffic, and the BITag epoch
  task automatic test_ring_reset();
    bit [31:0] data;
    bit [11:0] bitag;
    bit [1:0]  epoch_before;
    bit [45:0] line;
    int        s1, s2, w1, birsp, applied, id;
    ring_item_t item;
    set_register(REG_IDLE_TIMEOUT, 77);
    hot_lines.delete();
    for (int i = 0; i < 12; i++) hot_lines.push_back(fresh_line());
    flit_ready_percent = 80;
    dram_ready_percent = 80;
    snoop_percent = 10;
    lookup_percent = 2;
    gen_mode = GEN_MIXED;
    wait_cycles(500);

    // Ring reset during a read, with a read held across its end
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, KIND_READ, 1'b0, REG_WRITES, 0);
    ring_queue.push_back(item);
    @(posedge ring_clk);
    @(posedge ring_clk);
    fork
      ring_reset_pulse(60.0);
    join_none
    #1.0;
    begin
      bit [47:0] response;
      ring_access(NODE, KIND_READ, REG_ID, 0, response);
      if (response[39] || response[31:0] != ID_VALUE)
        bench_fail($sformatf("first ring read after a ring reset returned %012h", response));
      ring_access(NODE, KIND_READ, REG_ID, 0, response);
      if (response[39] || response[31:0] != ID_VALUE) bench_fail($sformatf("second ring read after a ring reset returned %012h", response));
    end
    while (ring_pulse_busy) @(negedge clk);
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != 77) bench_fail("IDLE_TIMEOUT lost in a ring reset alone");
    get_register(REG_EPOCH, data);
    wait_cycles(500);

    // Ring reset alone, then core reset alone: the epoch must move on
    auto_birsp = 0;
    gen_mode = GEN_NONE;
    wait_idle_ports();
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    bitag = snoop_of(s1).bitag;
    epoch_before = model.epoch;
    ring_reset_pulse(80.0);
    repeat (20) @(posedge ring_clk);
    core_reset_pulse(120.0);
    wait_recovered();
    wait_cycles(5);
    if (model.epoch != epoch_before + 2'd1) bench_fail("bench: model epoch did not advance");
    quiet = 1;
    get_register(REG_EPOCH, data);
    quiet = 0;
    set_register(REG_CONTROL, 1);
    line = fresh_line();
    s2 = send_snoop(line, 1);
    wait_snoop_seen(s2);
    w1 = send_write(line, sparse_enable(4));
    wait_ndr(w1);
    birsp = send_birsp(bitag, 4'h0, cycle + 2);
    wait_birsp(birsp, applied);
    wait_cycles(60);
    if (write_of(w1).dram_cycle >= 0) bench_fail("held write released by a BIRsp from before a ring and a core reset");
    quiet = 1;
    get_register(REG_BIRSP_DROPPED, data);
    if (data != 1) bench_fail($sformatf("BIRSP_DROPPED reads %0d, expected 1", data));
    quiet = 0;
    answer(s2, 3);
    wait_dram(w1, 40);
    set_register(REG_CONTROL, 0);

    // Ring reset alone inside the hold of a core reset alone
    epoch_across_reset_hold(1.0, 3.0, 12.0);
    epoch_across_reset_hold(5.0, 18.0, 17.0);
    epoch_across_reset_hold(2.2, 9.5, 14.5);
    epoch_across_reset_hold(3.6, 14.3, 12.7);
    epoch_across_reset_hold(1.5, 6.8, 16.2);
    ring_reset_request_sweep();

    auto_birsp = 1;
    gen_mode = GEN_MIXED;
    wait_cycles(500);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // Power-on, 24 BISnps left unanswered, then a core reset alone and, while
  // the core still holds its ports in reset, a ring reset alone. The pins
  // never overlap, so the epoch counts the core reset, and every BIRsp from
  // before it must be dropped.
  task automatic epoch_across_reset_hold(realtime core_width, realtime delay, realtime ring_width);
    bit [11:0] old_tags[$];
    bit [45:0] lines[$];
    int        ids[$];
    int        birsps[$];
    int        w, done_before, reused, applied, result;
    bit [31:0] data;
    string     trial;
    trial = $sformatf("rst_n low %0.1f ns, ring_rst_n low %0.1f ns from %0.1f ns after rst_n rose", core_width, ring_width, delay);

    // Power-on
    fork
      core_reset_pulse(100.0);
      ring_reset_pulse(60.0);
    join
    wait_recovered();
    for (int i = 0; i < TRACKER_ENTRIES; i++) ids.push_back(send_snoop(fresh_line(), 1));
    foreach (ids[i]) begin
      wait_snoop_seen(ids[i]);
      old_tags.push_back(snoop_of(ids[i]).bitag);
    end
    wait_cycles(10);

    // Core reset alone, then a ring reset alone inside its hold
    core_reset_pulse(core_width);
    #(delay);
    if (rwd_ready || snp_ready || dram_lkp_ready) bench_fail("bench: core ready before the ring reset");
    ring_reset_pulse(ring_width);
    wait_recovered();
    if (model.epoch != 2'd1) bench_fail("bench: model epoch is not 1 after power-on and a core reset alone");

    // New BISnps, a write held under one of them and a lookup of its line
    ids.delete();
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      lines.push_back(fresh_line());
      ids.push_back(send_snoop(lines[i], 1));
    end
    reused = 0;
    foreach (ids[i]) begin
      wait_snoop_seen(ids[i]);
      foreach (old_tags[k]) if (snoop_of(ids[i]).bitag == old_tags[k]) reused++;
    end
    if (reused != 0)
      bench_fail($sformatf("%s: %0d of %0d new BISnps carry the BITag of a BISnp from before the core reset", trial, reused, TRACKER_ENTRIES));
    w = send_write(lines[0], sparse_enable(4));
    wait_ndr(w);
    done_before = lookups_done;
    send_lookup(lines[0], 8);
    wait_cycles(10);

    // BIRsps of the BISnps from before the core reset
    foreach (old_tags[i]) birsps.push_back(send_birsp(old_tags[i], 4'(i % 3), cycle + 2 + i));
    applied = 0;
    foreach (birsps[i]) begin
      wait_birsp(birsps[i], result);
      if (result == 1) applied++;
    end
    if (applied != 0) bench_fail($sformatf("%s: %0d of %0d BIRsps from before the core reset applied", trial, applied, TRACKER_ENTRIES));
    wait_cycles(60);
    if (write_of(w).dram_cycle >= 0)
      bench_fail($sformatf("%s: held write reached DRAM in cycle %0d with only BIRsps from before the core reset sent", trial, write_of(w).dram_cycle));
    if (lookups_done != done_before)
      bench_fail($sformatf("%s: lookup of a line under snoop done in cycle %0d with only BIRsps from before the core reset sent", trial, lookup_done_cycle));
    quiet = 1;
    get_register(REG_EPOCH, data);
    $display("NOTE %s: EPOCH %0d, %0d of %0d old BIRsps applied", trial, data, applied, TRACKER_ENTRIES);
    if (data != 1) bench_fail($sformatf("%s: EPOCH reads %0d, expected 1", trial, data));
    get_register(REG_BIRSP_DROPPED, data);
    if (data != TRACKER_ENTRIES) bench_fail($sformatf("%s: BIRSP_DROPPED reads %0d, expected %0d", trial, data, TRACKER_ENTRIES));
    quiet = 0;

    // Every new BISnp answered
    answer_all_outstanding();
    wait_lookups(done_before + 1, 300);
    wait_dram(w, 300);
  endtask

  // 8. Backpressure with lookups
  task automatic test_backpressure();
    bit [45:0] line;
    int        s1, w1, done_before;
    longint    t;
    set_register(REG_IDLE_TIMEOUT, 0);
    auto_birsp = 0;

    // No match: three cycles
    line = fresh_line();
    done_before = lookups_done;
    send_lookup(line, 8);
    wait_lookups(done_before + 1);

    // Open line: the lookup forces its drain
    line = fresh_line();
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    wait_cycles(10);
    done_before = lookups_done;
    t = cycle;
    send_lookup(line, 8);
    wait_lookups(done_before + 1, 60);
    if (write_of(w1).dram_cycle < 0) bench_fail("lookup completed before its open line drained");
    open_entry_sweep(model.combine_entries);

    // Line under snoop: the lookup waits for the BIRsp
    line = fresh_line();
    s1 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    w1 = send_write(line, sparse_enable(3));
    wait_ndr(w1);
    wait_cycles(10);
    done_before = lookups_done;
    send_lookup(line, 8);
    wait_cycles(150);
    if (lookups_done != done_before) bench_fail("lookup of a line under snoop completed before the BIRsp");

    // A lookup of another line is not held behind it
    send_lookup(fresh_line(), 8);
    wait_lookups(done_before + 1, 20);
    quiet = 1;
    begin
      bit [31:0] data;
      get_register(REG_STATUS, data);
      if (!data[18]) bench_fail("STATUS shows no lookup pending");
    end
    quiet = 0;
    answer(s1, 3);
    wait_lookups(done_before + 2, 60);

    // No free combine entry
    merges_into_full_buffer();
    freed_entry_reuse();

    // Random traffic with both readies random
    auto_birsp = 1;
    birsp_delay_min = 3;
    birsp_delay_max = 80;
    set_register(REG_IDLE_TIMEOUT, 24);
    hot_lines.delete();
    for (int i = 0; i < 16; i++) hot_lines.push_back(fresh_line());
    flit_ready_percent = 45;
    dram_ready_percent = 45;
    write_percent = 70;
    snoop_percent = 15;
    lookup_percent = 8;
    bad_opcode_percent = 2;
    gen_mode = GEN_MIXED;
    wait_cycles(4000);
    gen_mode = GEN_NONE;
    finish_test();
  endtask

  // 9. Register ring
  task automatic test_registers();
    bit [31:0] data;
    bit        error;
    bit [47:0] response;
    int        entries = model.combine_entries;
    bit [6:0]  unmapped[6] = '{7'h06, 7'h07, 7'h0F, 7'h10, 7'h40, 7'h7F};
    bit [6:0]  read_only[10] = '{REG_ID, REG_STATUS, REG_EPOCH, REG_WRITES, REG_SNOOPS, REG_BIRSP_DROPPED,
                                 REG_DRAINS, REG_BAD_OPCODE, REG_FLITS, REG_LOOKUPS};
    int        s1, s2, w1, done_before;
    bit [45:0] line;

    // Reset values
    quiet = 1;
    for (bit [6:0] addr = REG_ID; addr <= REG_EPOCH; addr++) get_register(addr, data);
    for (bit [6:0] addr = REG_WRITES; addr <= REG_LOOKUPS; addr++) get_register(addr, data);
    get_register(REG_STATUS, data);
    if (data != 32'h0003_0000) bench_fail($sformatf("STATUS after reset is %08h", data));
    quiet = 0;

    // Read and write
    set_register(REG_CONTROL, 32'hFFFF_FFFF);
    get_register(REG_CONTROL, data);
    set_register(REG_CONTROL, 32'h0);
    get_register(REG_CONTROL, data);
    foreach (timeouts[i]) begin
      set_register(REG_IDLE_TIMEOUT, timeouts[i]);
      get_register(REG_IDLE_TIMEOUT, data);
    end
    foreach (marks[i]) begin
      set_register(REG_HIGH_WATER, marks[i]);
      get_register(REG_HIGH_WATER, data);
    end
    set_register(REG_HIGH_WATER, entries - 8);
    set_register(REG_IDLE_TIMEOUT, 64);

    // Read-only and unmapped addresses
    foreach (read_only[i]) begin
      ring_write(read_only[i], 32'hA5A5_0000 + i, error);
      if (!error) bench_fail($sformatf("write to read-only register %02h answered without the error flag", read_only[i]));
    end
    quiet = 1;
    get_register(REG_ID, data);
    get_register(REG_EPOCH, data);
    for (bit [6:0] addr = REG_WRITES; addr <= REG_LOOKUPS; addr++) get_register(addr, data);
    quiet = 0;
    foreach (unmapped[i]) begin
      ring_read(unmapped[i], data, error);
      if (!error) bench_fail($sformatf("read of unmapped address %02h answered without the error flag", unmapped[i]));
      ring_write(unmapped[i], 32'h1234_0000 + i, error);
      if (!error) bench_fail($sformatf("write to unmapped address %02h answered without the error flag", unmapped[i]));
    end

    // Other nodes' packets and responses pass unchanged, in order
    ring_out_ready_percent = 60;
    for (int i = 0; i < 40; i++) begin
      bit [5:0] node = 6'(random.below(64));
      bit [1:0] kind = 2'(random.below(4));
      if (node == NODE && kind <= KIND_WRITE) kind = kind + 2;
      ring_forward(ring_packet(node, kind, random.chance(30), 7'(random.below(128)), random.next()[31:0]));
      if (random.chance(30)) begin
        ring_item_t item;
        item.id = next_ring_id++;
        item.packet = ring_packet(NODE, KIND_READ, 1'b0, 7'(random.below(16)), 32'h0);
        ring_queue.push_back(item);
      end
    end
    begin
      int waited = 0;
      while (ring_queue.size() != 0 || ring_expected.size() != 0 || ring_in_valid) begin
        @(posedge ring_clk);
        if (++waited > 3000) begin
          bench_fail("forwarded ring packets did not all leave");
          break;
        end
      end
    end
    ring_out_ready_percent = 100;

    // Counters after known traffic
    for (int i = 0; i < 20; i++) void'(send_write(fresh_line(), random_enable(), (i % 10 == 3) ? 4'h9 : 4'h1));
    for (int i = 0; i < 5; i++) void'(send_snoop(fresh_line()));
    done_before = lookups_done;
    for (int i = 0; i < 3; i++) send_lookup(fresh_line());
    wait_lookups(done_before + 3);
    for (int i = 0; i < 2; i++) void'(send_birsp({5'd30, 7'h11}, 4'h0, cycle + 2 + i));
    finish_quiet();
    read_counters_quiet();

    // STATUS with open lines, waiting snoops and a pending lookup
    set_register(REG_IDLE_TIMEOUT, 0);
    auto_birsp = 0;
    for (int i = 0; i < 3; i++) begin
      w1 = send_write(fresh_line(), sparse_enable(2));
      wait_ndr(w1);
    end
    s1 = send_snoop(fresh_line(), 1);
    line = fresh_line();
    s2 = send_snoop(line, 1);
    wait_snoop_seen(s1);
    wait_snoop_seen(s2);
    w1 = send_write(line, sparse_enable(2));
    wait_ndr(w1);
    done_before = lookups_done;
    send_lookup(line, 8);
    wait_cycles(40);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != 4) bench_fail($sformatf("STATUS counts %0d live entries, expected 4", data[5:0]));
    if (data[12:8] != 2) bench_fail($sformatf("STATUS counts %0d busy tracker entries, expected 2", data[12:8]));
    if (!data[18]) bench_fail("STATUS shows no lookup pending");
    answer(s1, 3);
    answer(s2, 3);
    wait_lookups(done_before + 1);
    set_register(REG_CONTROL, 1);
    wait_drained();
    wait_cycles(20);
    get_register(REG_STATUS, data);
    if (data[5:0] != 0) bench_fail($sformatf("STATUS counts %0d live entries with flush set and every line drained", data[5:0]));
    set_register(REG_CONTROL, 0);
    set_register(REG_IDLE_TIMEOUT, 64);
    auto_birsp = 1;

    // HIGH_WATER after resets, and the live count at every entry
    high_water_after_resets();
    live_count_to_entries();

    // Ring resets alone that meet accesses of this node
    ring_reset_response_sweep();
    ring_reset_read_sweep();
    finish_test();
  endtask

  // Waits for the node to take a request of its own, and returns on that edge
  task automatic wait_ring_taken(bit [47:0] packet);
    int waited = 0;
    do begin
      @(posedge ring_clk);
      if (++waited > 500) begin
        bench_fail("ring request not accepted");
        return;
      end
    end while (!(ring_in_valid && ring_in_ready && ring_in_data == packet));
  endtask

  // A ring reset alone that falls delay after the node takes a request of its
  // own. The monitor checks any response that still leaves, so a response
  // that is sent must carry the register's value and the right error flag.
  task automatic ring_reset_after_take(bit [1:0] kind, bit [6:0] addr, bit [31:0] value, realtime delay, realtime width,
                                       output bit answered, output bit [47:0] response);
    ring_item_t item;
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, kind, 1'b0, addr, value);
    ring_queue.push_back(item);
    wait_ring_taken(item.packet);
    #(delay);
    ring_reset_pulse(width);
    answered = ring_response_by_id.exists(item.id);
    response = answered ? ring_response_by_id[item.id] : '0;
  endtask

  // Reads of ID, IDLE_TIMEOUT and an unmapped address, and a write to the
  // read-only ID, each cut by a ring reset that falls 15 to 25 ns after the
  // node takes it and lasts 12 to 20 ns
  task automatic ring_reset_response_sweep();
    bit [1:0]  kinds[4] = '{KIND_READ, KIND_READ, KIND_READ, KIND_WRITE};
    bit [6:0]  addrs[4] = '{REG_ID, REG_IDLE_TIMEOUT, 7'h07, REG_ID};
    int        answered_count = 0;
    bit        answered;
    bit [47:0] response;
    realtime   delay;
    realtime   width;
    for (int trial = 0; trial < 160; trial++) begin
      delay = 15.0 + 0.0625 * ((trial * 37) % 160);
      width = 12.0 + 0.5 * (trial % 17);
      ring_reset_after_take(kinds[trial % 4], addrs[trial % 4], 32'h0000_5A5A, delay, width, answered, response);
      if (answered) answered_count++;
    end
    $display("NOTE ring resets after a request was taken: %0d of 160 requests answered", answered_count);
  endtask

  // Reads of IDLE_TIMEOUT, set to 100, each cut by a ring reset of 12 ns
  // that falls 0 to 40 ns after the node takes it, in 1 ns steps. A response
  // that leaves must carry 100 with the error flag clear.
  task automatic ring_reset_read_sweep();
    int        answered_count = 0;
    bit        answered;
    bit [47:0] response;
    bit [31:0] data;
    string     outcomes = "";
    set_register(REG_IDLE_TIMEOUT, 100);
    for (int step = 0; step <= 40; step++) begin
      ring_reset_after_take(KIND_READ, REG_IDLE_TIMEOUT, 32'h0, 1.0 * step, 12.0, answered, response);
      outcomes = $sformatf("%s%s", outcomes, answered ? "a" : "-");
      if (!answered) continue;
      answered_count++;
      if (response[39] || response[31:0] != 100)
        bench_fail($sformatf("ring read of IDLE_TIMEOUT cut by a ring reset %0d ns after its take answered %012h, expected 100 without the error flag",
                             step, response));
    end
    $display("NOTE ring resets 0 to 40 ns after a read of IDLE_TIMEOUT was taken: %0d of 41 reads answered (%s)", answered_count, outcomes);
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != 100) bench_fail($sformatf("IDLE_TIMEOUT reads %0d after ring resets alone, was 100", data));
    set_register(REG_IDLE_TIMEOUT, 64);
  endtask

  // A ring write of 0x15 to HIGH_WATER, and a ring reset that falls delay
  // after the node raises its request to the core, one ring_clk cycle after
  // taking the write. The write may or may not be performed, and no other
  // register may change.
  //
  // In silicon the core can sample the request while the node clears the
  // packet, and take a mix of old and cleared address and data bits. A
  // zero-delay simulation samples every bit on the same side of the edge,
  // so this sweep cannot show that hazard. It checks what the ports show.
  task automatic ring_reset_after_raise(realtime delay, realtime width, output bit answered, output bit performed);
    ring_item_t item;
    bit [31:0]  data;
    bit [31:0]  timeout;
    bit [31:0]  mark;
    get_register(REG_IDLE_TIMEOUT, timeout);
    get_register(REG_HIGH_WATER, mark);
    item.id = next_ring_id++;
    item.packet = ring_packet(NODE, KIND_WRITE, 1'b0, REG_HIGH_WATER, 32'h15);
    ring_queue.push_back(item);
    wait_ring_taken(item.packet);
    @(posedge ring_clk);
    #(delay);
    ring_reset_pulse(width);
    answered = ring_response_by_id.exists(item.id);
    if (!answered) model.mark_unknown(REG_HIGH_WATER);
    get_register(REG_CONTROL, data);
    if (data != 0)
      bench_fail($sformatf("CONTROL reads %08h after a ring reset %0.1f ns into a write of HIGH_WATER", data, delay));
    get_register(REG_IDLE_TIMEOUT, data);
    if (data != timeout)
      bench_fail($sformatf("IDLE_TIMEOUT reads %0d, was %0d, after a ring reset %0.1f ns into a write of HIGH_WATER", data, timeout, delay));
    get_register(REG_HIGH_WATER, data);
    if (data != mark && data != 32'h15)
      bench_fail($sformatf("HIGH_WATER reads %0d after a ring reset %0.1f ns into its write of 21, was %0d", data, delay, mark));
    performed = data == 32'h15;
    set_register(REG_HIGH_WATER, mark);
  endtask

  task automatic ring_reset_request_sweep();
    int  answered_count = 0;
    int  performed_count = 0;
    bit  answered;
    bit  performed;
    for (int trial = 0; trial < 40; trial++) begin
      ring_reset_after_raise(0.5 + 0.2 * ((trial * 13) % 41), 11.0 + 0.5 * trial, answered, performed);
      if (answered) answered_count++;
      if (performed) performed_count++;
    end
    $display("NOTE ring resets after a write request was raised: %0d of 40 writes answered, %0d performed",
             answered_count, performed_count);
  endtask

  task automatic finish_quiet();
    int waited = 0;
    wait_idle_ports();
    while (!(model.all_completed() && model.outstanding_snoops() == 0 && birsp_queue.size() == 0 && !birsp_valid)) begin
      @(negedge clk);
      if (++waited > 4000) begin
        bench_fail("messages still outstanding");
        break;
      end
    end
    set_register(REG_CONTROL, 1);
    wait_drained();
    set_register(REG_CONTROL, 0);
    wait_cycles(30);
  endtask

  // 10 to 12. Random mixed traffic with register changes and resets
  task automatic test_mixed();
    bit [31:0] data;
    int        phase_cycles = 600;
    int        entries = model.combine_entries;
    hot_lines.delete();
    for (int i = 0; i < random.range(4, 24); i++) hot_lines.push_back(fresh_line());
    hot_percent = random.range(50, 90);
    full_percent = random.range(10, 50);
    write_percent = random.range(40, 90);
    snoop_percent = random.range(5, 25);
    lookup_percent = random.range(1, 6);
    bad_opcode_percent = 2;
    bogus_birsp_percent = 2;
    birsp_delay_min = 3;
    birsp_delay_max = random.range(10, 120);
    gen_mode = GEN_MIXED;
    for (int phase = 0; phase < 8; phase++) begin
      flit_ready_percent = random.chance(40) ? 100 : random.range(30, 95);
      dram_ready_percent = random.chance(40) ? 100 : random.range(30, 95);
      case (random.below(4))
        0: set_register(REG_IDLE_TIMEOUT, random.range(0, 100));
        1: set_register(REG_HIGH_WATER, random.range(2, entries - 4));
        2: set_register(REG_CONTROL, random.below(2));
        default: get_register(REG_DRAINS, data);
      endcase
      if (phase == 3 && seed % 3 == 2) core_reset_pulse(random.range(20, 300));
      if (phase == 5 && seed % 3 != 1) fork ring_reset_pulse(40.0); join_none
      wait_cycles(phase_cycles);
    end
    gen_mode = GEN_NONE;
    set_register(REG_HIGH_WATER, entries - 8);
    finish_test();
  endtask

  // ==========================================================================
  // Combine entries at their count, and the aged line
  // ==========================================================================

  // A partial line in a stream of new lines at one per cycle is decided one
  // cycle after its transfer and aged by the 95th later allocation, 95 cycles
  // on. The allocation and the registered candidates take a cycle each, and
  // the DRAM transfer comes four cycles after the choice.
  localparam int AGED_LINE_BOUND = 1 + 95 + 1 + 1 + 4;

  // A freed entry is taken two cycles after its DRAM transfer, and the NDR
  // beat follows that decision by seven cycles
  localparam int REUSE_NDR_GAP = 2 + 7;

  // Partial lines of the last whole-line stream. A line with 95 stream writes
  // after it must leave as an aged line, the others leave at the flush.
  task automatic check_aged_partials(string name, int last_id);
    int     aged = 0;
    int     best = AGED_LINE_BOUND;
    int     worst = 0;
    int     late = 0;
    int     wrong = 0;
    longint first_late = -1;
    longint newest = 0;
    if (ready_low_cycles != 0)
      bench_fail($sformatf("%s: rwd_ready low in %0d cycles after warm-up, first in cycle %0d", name, ready_low_cycles, ready_low_first));
    foreach (stream_other_ids[i]) if (last_id - stream_other_ids[i] >= 95) newest = write_of(stream_other_ids[i]).accept_cycle;
    while (cycle <= newest + AGED_LINE_BOUND) @(negedge clk);
    foreach (stream_other_ids[i]) begin
      write_record w = write_of(stream_other_ids[i]);
      longint      stay = w.dram_cycle - w.accept_cycle;
      if (last_id - stream_other_ids[i] < 95) continue;
      aged++;
      if (w.dram_cycle < 0 || stay > AGED_LINE_BOUND) begin
        if (late == 0) first_late = w.accept_cycle;
        late++;
      end else begin
        if (stay > worst) worst = stay;
        if (stay < best) best = stay;
      end
    end
    if (late != 0)
      bench_fail($sformatf("%s: %0d of %0d aged partial lines not on the DRAM port within %0d cycles, the first written in cycle %0d",
                           name, late, aged, AGED_LINE_BOUND, first_late));

    // Every partial line in one transfer, with its own mask
    flush_lines();
    foreach (stream_other_ids[i]) begin
      write_record w = write_of(stream_other_ids[i]);
      if (model.transfers_of(w.addr) != 1 || !model.dram_mask.exists(w.addr)) wrong++;
      else if (model.dram_mask[w.addr] != w.enable) wrong++;
    end
    if (wrong != 0) bench_fail($sformatf("%s: %0d partial lines not in one DRAM transfer with their own mask", name, wrong));
    $display("NOTE %s: %0d aged partial lines on the DRAM port %0d to %0d cycles after their write (bound %0d)",
             name, aged, best, worst, AGED_LINE_BOUND);
  endtask

  // Whole-line streams with one partial line per period, at the default
  // registers, then with the idle timeout off
  task automatic aged_partial_streams();
    string name;
    set_register(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
    set_register(REG_HIGH_WATER, HIGH_WATER_RESET);
    stream_whole = 1;
    stream_other = 1;
    stream_lookups = 0;
    for (int period = 127; period <= 130; period++) begin
      name = $sformatf("whole-line stream, 1 partial line in %0d", period);
      stream_period = period;
      stream_windows(name);
      check_aged_partials(name, next_write_id - 1);
    end

    set_register(REG_IDLE_TIMEOUT, 0);
    name = "whole-line stream, 1 partial line in 64, idle timeout 0";
    stream_period = 64;
    stream_windows(name);
    check_aged_partials(name, next_write_id - 1);
    set_register(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
  endtask

  // HIGH_WATER after a long and a short core reset alone, a ring reset alone,
  // which keeps it, and both resets together
  task automatic high_water_after_resets();
    string     kinds[4] = '{"a core reset alone", "a 1.5 ns core reset alone", "a ring reset alone", "both resets together"};
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] expected;
    int        waited;
    foreach (kinds[k]) begin
      value = 32'h15 + k;
      set_register(REG_HIGH_WATER, value);
      case (k)
        0: core_reset_pulse(200.0);
        1: core_reset_pulse(1.5);
        2: ring_reset_pulse(40.0);
        default: fork
          core_reset_pulse(100.0);
          ring_reset_pulse(60.0);
        join
      endcase
      waited = 0;
      while (k != 2 && core_state == CORE_RUN && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      wait_recovered();
      get_register(REG_HIGH_WATER, data);
      expected = (k == 2) ? value : 32'(HIGH_WATER_RESET);
      if (data != expected) bench_fail($sformatf("HIGH_WATER reads %0d after %s, expected %0d", data, kinds[k], expected));
      $display("NOTE HIGH_WATER reads %0d after %s", data, kinds[k]);
    end
    set_register(REG_HIGH_WATER, HIGH_WATER_RESET);
  endtask

  // Partial writes to new lines until every entry is live, with the mark and
  // the idle timeout off, so that none drains
  task automatic fill_entries(ref bit [45:0] lines[$], ref int ids[$]);
    int drained = 0;
    set_register(REG_IDLE_TIMEOUT, 0);
    set_register(REG_HIGH_WATER, 63);
    flush_lines();
    lines.delete();
    ids.delete();
    for (int i = 0; i < COMBINE_ENTRIES; i++) begin
      lines.push_back(fresh_line());
      ids.push_back(send_write(lines[i], partial_enable()));
    end
    foreach (ids[i]) wait_ndr(ids[i]);
    wait_cycles(30);
    foreach (lines[i]) if (model.transfers_of(lines[i]) != 0) drained++;
    if (drained != 0) bench_fail($sformatf("%0d of %0d open lines drained with no reason to", drained, COMBINE_ENTRIES));
  endtask

  function automatic int live_lines(int ids[$]);
    int total = 0;
    foreach (ids[i]) if (write_of(ids[i]).dram_cycle < 0) total++;
    return total;
  endfunction

  task automatic flush_to_defaults();
    flush_lines();
    set_register(REG_HIGH_WATER, HIGH_WATER_RESET);
    set_register(REG_IDLE_TIMEOUT, IDLE_TIMEOUT_RESET);
  endtask

  // STATUS counts every entry live, and a write to one line more waits for
  // the oldest line to leave
  task automatic live_count_to_entries();
    bit [45:0]   lines[$];
    int          ids[$];
    int          extra;
    longint      first = -1;
    bit [31:0]   data;
    write_record w;
    fill_entries(lines, ids);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != COMBINE_ENTRIES)
      bench_fail($sformatf("STATUS counts %0d live entries with %0d lines open, expected %0d", data[5:0], COMBINE_ENTRIES, COMBINE_ENTRIES));

    // One line more
    extra = send_write(fresh_line(), partial_enable());
    wait_ndr(extra);
    wait_cycles(30);
    foreach (ids[i]) begin
      longint at = write_of(ids[i]).dram_cycle;
      if (at >= 0 && (first < 0 || at < first)) first = at;
    end
    w = write_of(extra);
    if (first < 0 || write_of(ids[0]).dram_cycle != first)
      bench_fail($sformatf("oldest line not the first to leave for a write to line %0d (oldest line in cycle %0d, first transfer in cycle %0d)",
                           COMBINE_ENTRIES + 1, write_of(ids[0]).dram_cycle, first));
    if (first < 0 || w.ndr_cycle <= first)
      bench_fail($sformatf("write to line %0d completed in cycle %0d, before any entry was freed (first DRAM transfer in cycle %0d)",
                           COMBINE_ENTRIES + 1, w.ndr_cycle, first));
    ids.push_back(extra);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != live_lines(ids))
      bench_fail($sformatf("STATUS counts %0d live entries, expected %0d", data[5:0], live_lines(ids)));
    $display("NOTE STATUS counted %0d live entries; a write to line %0d waited from cycle %0d, %0d lines left, first in cycle %0d, and its NDR followed in cycle %0d",
             COMBINE_ENTRIES, COMBINE_ENTRIES + 1, w.accept_cycle, COMBINE_ENTRIES + 1 - live_lines(ids), first, w.ndr_cycle);
    flush_to_defaults();
  endtask

  // Merges into the lines of a full buffer, one presented in every cycle.
  // Each takes two cycles of the write port and drains nothing.
  task automatic merges_into_full_buffer();
    bit [45:0] lines[$];
    int        ids[$];
    int        merges[$];
    int        count = 240;
    int        skip = 4;
    int        split = 0;
    int        gaps[int];
    longint    drains;
    longint    span;
    bit [31:0] data;
    string     spread = "";
    fill_entries(lines, ids);
    drains = model.count[COUNT_DRAINS];
    for (int i = 0; i < count; i++) merges.push_back(send_write(lines[i % COMBINE_ENTRIES], partial_enable()));
    wait_cycles(100);
    get_register(REG_STATUS, data);
    if (data[5:0] != COMBINE_ENTRIES)
      bench_fail($sformatf("STATUS counts %0d live entries during merges into a full buffer, expected %0d", data[5:0], COMBINE_ENTRIES));
    foreach (merges[i]) wait_ndr(merges[i]);
    wait_cycles(30);
    quiet = 1;
    get_register(REG_STATUS, data);
    quiet = 0;
    if (data[5:0] != COMBINE_ENTRIES)
      bench_fail($sformatf("STATUS counts %0d live entries after merges into a full buffer, expected %0d", data[5:0], COMBINE_ENTRIES));
    if (model.count[COUNT_DRAINS] != drains)
      bench_fail($sformatf("%0d lines drained during %0d merges into a full buffer", model.count[COUNT_DRAINS] - drains, count));

    // Acceptance rate once the skid buffer is full
    for (int i = skip + 1; i < count; i++) gaps[write_of(merges[i]).accept_cycle - write_of(merges[i - 1]).accept_cycle]++;
    foreach (gaps[g]) spread = {spread, $sformatf(" %0d of %0d cycles", gaps[g], g)};
    span = write_of(merges[count - 1]).accept_cycle - write_of(merges[skip]).accept_cycle;
    if (span != 2 * (count - 1 - skip))
      bench_fail($sformatf("%0d merges into a full buffer accepted over %0d cycles, expected %0d", count - 1 - skip, span, 2 * (count - 1 - skip)));
    $display("NOTE merges into a full buffer: %0d accepted in %0d cycles after the first %0d, gaps%s", count - 1 - skip, span, skip + 1, spread);
    flush_to_defaults();
    foreach (lines[i]) if (model.transfers_of(lines[i]) != 1) split++;
    if (split != 0) bench_fail($sformatf("%0d of %0d lines with merges not in exactly one transfer", split, COMBINE_ENTRIES));
  endtask

  // A write to a new line with every entry open waits for the oldest line,
  // three times, topping the buffer up in between
  task automatic freed_entry_reuse();
    bit [45:0] lines[$];
    int        ids[$];
    fill_entries(lines, ids);
    for (int trial = 0; trial < 3; trial++) begin
      int          oldest = -1;
      int          first_index = -1;
      int          waiting;
      int          id;
      longint      first = -1;
      write_record w;
      foreach (ids[i]) if (oldest < 0 && write_of(ids[i]).dram_cycle < 0) oldest = i;
      waiting = send_write(fresh_line(), partial_enable());
      wait_ndr(waiting);
      w = write_of(waiting);
      foreach (ids[i]) begin
        longint at = write_of(ids[i]).dram_cycle;
        if (at >= w.accept_cycle && (first < 0 || at < first)) begin
          first = at;
          first_index = i;
        end
      end
      if (first_index != oldest)
        bench_fail($sformatf("reuse %0d: line %0d of the allocation order left first, the oldest open line is %0d", trial, first_index, oldest));
      if (first < 0 || w.ndr_cycle - first != REUSE_NDR_GAP)
        bench_fail($sformatf("reuse %0d: NDR beat of the waiting write in cycle %0d, %0d cycles after the oldest line's DRAM transfer, expected %0d",
                             trial, w.ndr_cycle, w.ndr_cycle - first, REUSE_NDR_GAP));
      $display("NOTE reuse %0d: write transferred in cycle %0d, oldest line on the DRAM port %0d cycles later, NDR beat %0d cycles after that",
               trial, w.accept_cycle, first - w.accept_cycle, w.ndr_cycle - first);

      // Back to every entry open
      wait_cycles(30);
      lines.push_back(w.addr);
      ids.push_back(waiting);
      while (live_lines(ids) < COMBINE_ENTRIES) begin
        lines.push_back(fresh_line());
        id = send_write(lines[$], partial_enable());
        ids.push_back(id);
        wait_ndr(id);
      end
      wait_cycles(30);
    end
    flush_to_defaults();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Watchdog, apart from the test process so that a test may wait for its own forks
  bit watchdog_armed;
  initial begin
    realtime limit_ns = 60000.0;
    wait (watchdog_armed);
    #(limit_ns);
    $display("BENCH FAIL: watchdog expired after %0.0f ns in test %s", limit_ns, test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    $display("NOTE test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    watchdog_armed = 1;
    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "partial":      test_partial();
      "drain_order":  test_drain_order();
      "snoop":        test_snoop();
      "birsp":        test_birsp();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "mixed":        test_mixed();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    verdict();
  end

endmodule
