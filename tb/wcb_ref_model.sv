// ============================================================================
// wcb_ref_model.sv    Transaction-level reference model and scoreboard
// ============================================================================

package wcb_ref_model;

  // --------------------------------------------------------------------------
  // Register map and constants
  // --------------------------------------------------------------------------

  localparam bit [6:0]  REG_ID            = 7'h00;
  localparam bit [6:0]  REG_CONTROL       = 7'h01;
  localparam bit [6:0]  REG_IDLE_TIMEOUT  = 7'h02;
  localparam bit [6:0]  REG_HIGH_WATER    = 7'h03;
  localparam bit [6:0]  REG_STATUS        = 7'h04;
  localparam bit [6:0]  REG_EPOCH         = 7'h05;
  localparam bit [6:0]  REG_WRITES        = 7'h08;
  localparam bit [6:0]  REG_SNOOPS        = 7'h09;
  localparam bit [6:0]  REG_BIRSP_DROPPED = 7'h0A;
  localparam bit [6:0]  REG_DRAINS        = 7'h0B;
  localparam bit [6:0]  REG_BAD_OPCODE    = 7'h0C;
  localparam bit [6:0]  REG_FLITS         = 7'h0D;
  localparam bit [6:0]  REG_LOOKUPS       = 7'h0E;

  localparam bit [31:0] ID_VALUE          = 32'h5743_4201;
  localparam int        TRACKER_ENTRIES   = 24;
  localparam bit [9:0]  IDLE_TIMEOUT_RESET = 10'd64;

  // The design's COMBINE_ENTRIES; HIGH_WATER resets to eight below it
  localparam int        COMBINE_ENTRIES   = 36;
  localparam bit [5:0]  HIGH_WATER_RESET  = 6'(COMBINE_ENTRIES - 8);

  // Counter slots, in register order from WRITES
  localparam int COUNT_WRITES  = 0;
  localparam int COUNT_SNOOPS  = 1;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_DRAINS  = 3;
  localparam int COUNT_BAD     = 4;
  localparam int COUNT_FLITS   = 5;
  localparam int COUNT_LOOKUPS = 6;
  localparam int COUNT_GOOD    = 7;

  // Ring packet kinds
  localparam bit [1:0] KIND_READ           = 2'd0;
  localparam bit [1:0] KIND_WRITE          = 2'd1;
  localparam bit [1:0] KIND_READ_RESPONSE  = 2'd2;
  localparam bit [1:0] KIND_WRITE_RESPONSE = 2'd3;

  // Core reset as the ring side may see it during one request
  typedef enum int {RING_NORMAL, RING_IN_RESET, RING_AMBIGUOUS} ring_view_t;

  function automatic bit [511:0] byte_mask_bits(bit [63:0] mask);
    bit [511:0] bits;
    for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic bit [47:0] ring_packet(bit [5:0] node, bit [1:0] kind, bit error, bit [6:0] addr, bit [31:0] data);
    return {node, kind, error, addr, data};
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers (xorshift), independent of the simulator's generator
  // --------------------------------------------------------------------------

  class wcb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 0) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line_data();
      bit [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Transaction records
  // --------------------------------------------------------------------------

  class write_record;
    int          id;
    int          index;
    bit [45:0]   addr;
    bit [511:0]  data;
    bit [63:0]   enable;
    bit [15:0]   tag;
    bit [3:0]    ldid;
    bit [3:0]    opcode;
    bit          is_write;
    longint      accept_cycle;
    longint      ndr_cycle  = -1;
    longint      dram_cycle = -1;
  endclass

  class snoop_record;
    int          id;
    int          index;
    bit [45:0]   addr;
    bit [3:0]    opcode;
    longint      accept_cycle;
    bit          seen;
    longint      seen_cycle = -1;
    int          position   = -1;
    bit [11:0]   bitag;
    bit          applied;
    longint      birsp_cycle = -1;
  endclass

  class line_state;
    int           pending[$];
    snoop_record  seen_snoops[$];
    snoop_record  open_snoops[$];
    longint       last_write_cycle = -1000;
    longint       last_snoop_cycle = -1000;
    int           transfers;
    longint       last_dram_cycle = -1;
  endclass

  class lookup_record;
    int           id;
    bit [45:0]    addr;
    longint       start;
    int           waits[$];
    snoop_record  snoop_waits[$];
    bit           exact;
  endclass

  class ring_request;
    int           id;
    bit [47:0]    packet;
    bit           own;
    longint       accept_ring_cycle;
    longint       low[8];
    int           reset_events;
    ring_view_t   view;
    bit           quiet;
    bit [47:0]    response;
    bit           answered;
  endclass

  // --------------------------------------------------------------------------
  // Model of the block as seen at its ports
  // --------------------------------------------------------------------------

  class wcb_model;
    longint        cycle;
    int            errors;
    int            reported;

    // Transactions since the last core reset
    write_record   writes[$];
    snoop_record   snoops[$];
    int            next_ndr;
    int            next_bisnp;
    line_state     lines[bit [45:0]];
    snoop_record   holder[TRACKER_ENTRIES];
    int            last_generation[TRACKER_ENTRIES];
    int            generation_start = -1;
    bit [1:0]      epoch;
    snoop_record   new_bisnps[$];
    snoop_record   last_applied;
    int            pending_total;

    // Flit parser
    int            beat;
    bit [7:0]      flit_sequence;

    // Counters and registers
    longint        count[8];
    bit            flush;
    bit [9:0]      idle_timeout = IDLE_TIMEOUT_RESET;
    bit [5:0]      high_water = HIGH_WATER_RESET;
    int            combine_entries = COMBINE_ENTRIES;
    bit            register_known[4] = '{1, 1, 1, 1};

    // Lookups in progress, by id
    lookup_record  lookups[4];

    // Memory images: DRAM as written, and the merge of every accepted write
    bit [511:0]    dram_data[bit [45:0]];
    bit [63:0]     dram_mask[bit [45:0]];
    bit [511:0]    merged_data[bit [45:0]];
    bit [63:0]     merged_mask[bit [45:0]];
    bit            lost[bit [45:0]];

    // Latency
    longint        max_latency;
    int            latency_samples;
    int            core_resets;

    function void fail(string text);
      errors++;
      if (reported < 40) begin
        reported++;
        $display("MISMATCH cycle %0d: %s", cycle, text);
      end
    endfunction

    function line_state line_of(bit [45:0] addr);
      if (!lines.exists(addr)) lines[addr] = new();
      return lines[addr];
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Called once the core is seen in reset: everything not yet on DRAM is lost
    function void core_reset_clear();
      foreach (lines[addr]) begin
        if (lines[addr].pending.size() != 0) lost[addr] = 1;
      end
      writes.delete();
      snoops.delete();
      lines.delete();
      pending_total = 0;
      new_bisnps.delete();
      next_ndr = 0;
      next_bisnp = 0;
      for (int i = 0; i < TRACKER_ENTRIES; i++) begin
        holder[i] = null;
        last_generation[i] = -1;
      end
      beat = 0;
      flit_sequence = 0;
      for (int i = 0; i < 8; i++) count[i] = 0;
      flush = 0;
      idle_timeout = IDLE_TIMEOUT_RESET;
      high_water = HIGH_WATER_RESET;
      for (int i = 0; i < 4; i++) register_known[i] = 1;
      for (int i = 0; i < 4; i++) lookups[i] = null;
    endfunction

    // Called when the core leaves reset; a core reset alone advances the epoch
    function void core_reset_end(bit power_on);
      if (power_on) epoch = 0;
      else epoch = epoch + 1;
      if (!power_on) core_resets++;
    endfunction

    // ------------------------------------------------------------------------
    // Port events
    // ------------------------------------------------------------------------

    function write_record write_accepted(int id, bit [45:0] addr, bit [511:0] data, bit [63:0] enable,
                                         bit [15:0] tag, bit [3:0] ldid, bit [3:0] opcode);
      write_record w = new();
      line_state   l;
      bit [511:0]  bits;
      w.id = id;
      w.index = writes.size();
      w.addr = addr;
      w.data = data;
      w.enable = enable;
      w.tag = tag;
      w.ldid = ldid;
      w.opcode = opcode;
      w.is_write = (opcode == 4'h1) || (opcode == 4'h2);
      w.accept_cycle = cycle;
      writes.push_back(w);
      count[COUNT_WRITES]++;
      if (!w.is_write) begin
        count[COUNT_BAD]++;
        return w;
      end
      count[COUNT_GOOD]++;
      l = line_of(addr);
      l.pending.push_back(w.index);
      pending_total++;
      l.last_write_cycle = cycle;
      bits = byte_mask_bits(enable);
      if (!merged_data.exists(addr)) begin
        merged_data[addr] = '0;
        merged_mask[addr] = '0;
      end
      merged_data[addr] = (merged_data[addr] & ~bits) | (data & bits);
      merged_mask[addr] |= enable;
      for (int i = 0; i < 4; i++) begin
        if (lookups[i] != null) begin
          if (lookups[i].addr == addr && cycle <= lookups[i].start + 3) lookups[i].exact = 0;
        end
      end
      return w;
    endfunction

    function snoop_record snoop_accepted(int id, bit [45:0] addr, bit [3:0] opcode);
      snoop_record s = new();
      line_state   l;
      s.id = id;
      s.index = snoops.size();
      s.addr = addr;
      s.opcode = opcode;
      s.accept_cycle = cycle;
      snoops.push_back(s);
      count[COUNT_SNOOPS]++;
      l = line_of(addr);
      l.open_snoops.push_back(s);
      l.last_snoop_cycle = cycle;
      for (int i = 0; i < 4; i++) begin
        if (lookups[i] != null) begin
          if (lookups[i].addr == addr && cycle <= lookups[i].start + 3) lookups[i].exact = 0;
        end
      end
      return s;
    endfunction

    // The latest BISnp of a line that precedes the completion of write index
    function snoop_record snoop_before(line_state l, int index);
      snoop_record found = null;
      foreach (l.seen_snoops[i]) begin
        if (l.seen_snoops[i].position <= index) found = l.seen_snoops[i];
      end
      return found;
    endfunction

    function void take_ndr(bit [31:0] word);
      write_record w;
      bit [31:0]   expected;
      line_state   l;
      snoop_record s;
      if (next_ndr >= writes.size()) begin
        fail($sformatf("NDR %08h with no accepted write waiting for it", word));
        return;
      end
      w = writes[next_ndr];
      next_ndr++;
      expected = {8'h00, w.tag, w.ldid, w.is_write ? 4'h0 : 4'hF};
      if (word != expected)
        fail($sformatf("NDR %0d is %08h, expected %08h (line %h)", w.index, word, expected, w.addr));
      w.ndr_cycle = cycle;
      if (cycle - w.accept_cycle > max_latency) max_latency = cycle - w.accept_cycle;
      latency_samples++;
      if (!w.is_write) return;
      l = line_of(w.addr);
      s = (l.seen_snoops.size() != 0) ? l.seen_snoops[$] : null;
      if (s != null) begin
        if (w.dram_cycle >= 0 && !(s.applied && s.birsp_cycle < w.dram_cycle))
          fail($sformatf("write %0d to line %h completed after BISnp %0d but reached DRAM at cycle %0d before that snoop's BIRsp",
                         w.index, w.addr, s.index, w.dram_cycle));
      end
    endfunction

    function void take_bisnp(bit [3:0] opcode, bit [11:0] bitag, bit [45:0] addr);
      snoop_record s;
      line_state   l;
      int          entry;
      int          generation;
      if (next_bisnp >= snoops.size()) begin
        fail($sformatf("BISnp to line %h with no accepted snoop waiting for it", addr));
        return;
      end
      s = snoops[next_bisnp];
      next_bisnp++;
      if (addr != s.addr || opcode != s.opcode)
        fail($sformatf("BISnp %0d is line %h opcode %h, expected line %h opcode %h", s.index, addr, opcode, s.addr, s.opcode));
      s.seen = 1;
      s.seen_cycle = cycle;
      s.bitag = bitag;
      s.position = next_ndr;
      entry = bitag[11:7];
      generation = bitag[6:2];
      if (bitag[1:0] != epoch)
        fail($sformatf("BISnp %0d carries epoch %0d, expected %0d", s.index, bitag[1:0], epoch));
      if (entry >= TRACKER_ENTRIES) begin
        fail($sformatf("BISnp %0d carries tracker index %0d", s.index, entry));
      end else begin
        if (holder[entry] != null)
          fail($sformatf("BISnp %0d reuses tracker index %0d still held by BISnp %0d", s.index, entry, holder[entry].index));
        else
          holder[entry] = s;
        if (last_generation[entry] < 0) begin
          if (generation_start < 0 && (generation == 0 || generation == 1)) generation_start = generation;
          if (generation != generation_start)
            fail($sformatf("first BISnp of tracker index %0d after reset has generation %0d, expected %0d",
                           entry, generation, generation_start < 0 ? 0 : generation_start));
        end else if (generation != ((last_generation[entry] + 1) % 32)) begin
          fail($sformatf("BISnp %0d on tracker index %0d has generation %0d, expected %0d",
                         s.index, entry, generation, (last_generation[entry] + 1) % 32));
        end
        last_generation[entry] = generation;
      end
      l = line_of(addr);
      if (l.seen_snoops.size() != 0) begin
        if (!l.seen_snoops[$].applied)
          fail($sformatf("BISnp %0d to line %h while BISnp %0d to that line waits for its BIRsp", s.index, addr, l.seen_snoops[$].index));
      end
      if (l.pending.size() != 0) begin
        if (writes[l.pending[0]].index < s.position)
          fail($sformatf("BISnp %0d to line %h left while write %0d, completed ahead of it, was not yet on the DRAM port",
                         s.index, addr, writes[l.pending[0]].index));
      end
      l.seen_snoops.push_back(s);
      while (prunable(l)) void'(l.seen_snoops.pop_front());
      new_bisnps.push_back(s);
    endfunction

    // An older BISnp no longer decides the order of any write still to come
    function bit prunable(line_state l);
      if (l.seen_snoops.size() <= 2) return 0;
      if (!l.seen_snoops[1].applied) return 0;
      return l.seen_snoops[1].position <= lowest_open_index(l);
    endfunction

    function int lowest_open_index(line_state l);
      if (l.pending.size() != 0) return writes[l.pending[0]].index;
      return writes.size();
    endfunction

    // One accepted flit beat
    function void beat_accepted(bit [511:0] data, bit last);
      int first_slot;
      int last_slot;
      if (beat == 0) begin
        if (data[7:4] != 4'h1) fail($sformatf("flit header %04h has format field %h", data[15:0], data[7:4]));
        if (data[3:0] != 4'h0) fail($sformatf("flit header %04h has reserved bits 3:0 set", data[15:0]));
        if (data[15:8] != flit_sequence)
          fail($sformatf("flit sequence number %0d, expected %0d", data[15:8], flit_sequence));
        flit_sequence++;
      end
      if (last != (beat == 3)) fail($sformatf("flit_last is %0d on beat %0d", last, beat));
      first_slot = (beat == 0) ? 0 : 4 * beat;
      last_slot = (beat == 3) ? 14 : 4 * beat + 3;
      for (int slot = first_slot; slot <= last_slot; slot++) begin
        bit [127:0] bits;
        int         offset;
        offset = 128 * (slot % 4);
        bits = data[offset +: 128];
        if (slot == 0) bits = {16'h0, data[127:16]};
        take_slot(slot, bits);
      end
      if (beat == 3 && data[511:384] != '0) fail("flit bytes 240 to 255 are not zero");
      if (beat == 3 || last) begin
        beat = 0;
        count[COUNT_FLITS]++;
      end else begin
        beat++;
      end
    endfunction

    function void take_slot(int slot, bit [127:0] bits);
      bit [3:0] kind = bits[3:0];
      if (kind == 4'h0) begin
        if (bits != '0) fail($sformatf("empty slot %0d holds %032h", slot, bits));
      end else if (kind == 4'h1) begin
        int n = bits[5:4];
        if (n < 1 || n > 3) fail($sformatf("NDR slot %0d counts %0d completions", slot, n));
        if (bits[7:6] != 0) fail($sformatf("NDR slot %0d has bits 7:6 set", slot));
        for (int k = 0; k < 3; k++) begin
          if (k < n) take_ndr(bits[8 + 32*k +: 32]);
          else if (bits[8 + 32*k +: 32] != 0) fail($sformatf("NDR slot %0d has a non-zero unused word %0d", slot, k));
        end
        if (bits[127:104] != 0) fail($sformatf("NDR slot %0d has non-zero bits above its words", slot));
      end else if (kind == 4'h2) begin
        if (bits[127:66] != 0) fail($sformatf("BISnp slot %0d has non-zero unused bits", slot));
        take_bisnp(bits[7:4], bits[19:8], bits[65:20]);
      end else begin
        fail($sformatf("slot %0d has kind %0d", slot, kind));
      end
    endfunction

    // One line accepted on the DRAM port: it must be the merge of the next writes of that line
    function void dram_accepted(bit [45:0] addr, bit [511:0] data, bit [63:0] mask);
      line_state   l;
      bit [511:0]  merge_data;
      bit [63:0]   merge_mask;
      bit [511:0]  bits;
      int          match;
      bit          run;
      count[COUNT_DRAINS]++;
      if (!lines.exists(addr) || lines[addr].pending.size() == 0) begin
        fail($sformatf("DRAM transfer of line %h mask %016h with no write of that line outstanding", addr, mask));
        return;
      end
      l = lines[addr];
      merge_data = '0;
      merge_mask = '0;
      match = -1;
      run = 0;
      bits = byte_mask_bits(mask);
      foreach (l.pending[k]) begin
        write_record w = writes[l.pending[k]];
        bit [511:0]  write_bits = byte_mask_bits(w.enable);
        merge_data = (merge_data & ~write_bits) | (w.data & write_bits);
        merge_mask |= w.enable;
        if (merge_mask == mask && (merge_data & bits) == (data & bits)) begin
          if (match < 0 || run) match = k;
          run = 1;
        end else begin
          run = 0;
          if (match >= 0) break;
        end
      end
      if (match < 0) begin
        write_record w = writes[l.pending[0]];
        bit [63:0]   wrong = '0;
        for (int i = 0; i < 64; i++) if (mask[i] && data[8*i +: 8] != merged_byte(l, i)) wrong[i] = 1;
        fail($sformatf("DRAM line %h mask %016h matches no merge of its %0d outstanding writes (first %0d enable %016h); bytes differing from the latest write %016h",
                       addr, mask, l.pending.size(), w.index, w.enable, wrong));
        match = 0;
      end
      for (int k = 0; k <= match; k++) begin
        write_record w;
        snoop_record s;
        w = writes[l.pending.pop_front()];
        pending_total--;
        s = snoop_before(l, w.index);
        w.dram_cycle = cycle;
        if (s != null) if (!s.applied)
          fail($sformatf("write %0d to line %h, completed after BISnp %0d, reached DRAM before that snoop's BIRsp",
                         w.index, addr, s.index));
      end
      if (!dram_data.exists(addr)) begin
        dram_data[addr] = '0;
        dram_mask[addr] = '0;
      end
      dram_data[addr] = (dram_data[addr] & ~bits) | (data & bits);
      dram_mask[addr] |= mask;
      l.transfers++;
      l.last_dram_cycle = cycle;
    endfunction

    function bit [7:0] merged_byte(line_state l, int i);
      bit [7:0] value = 0;
      foreach (l.pending[k]) if (writes[l.pending[k]].enable[i]) value = writes[l.pending[k]].data[8*i +: 8];
      return value;
    endfunction

    // A BIRsp is applied only for a snoop whose BISnp has left, with every field matching
    function bit birsp_accepted(bit [11:0] bitag, bit [3:0] opcode);
      int          entry = bitag[11:7];
      snoop_record s = (entry < TRACKER_ENTRIES) ? holder[entry] : null;
      bit          match = 0;
      if (s != null) match = opcode <= 4'h2 && s.bitag == bitag && s.seen_cycle < cycle;
      if (match) begin
        if (cycle - s.seen_cycle < 3) fail("bench fault: BIRsp sent within two cycles of its BISnp");
        s.applied = 1;
        s.birsp_cycle = cycle;
        last_applied = s;
        begin
          line_state l = line_of(s.addr);
          foreach (l.open_snoops[k]) begin
            if (l.open_snoops[k] == s) begin
              l.open_snoops.delete(k);
              break;
            end
          end
        end
        holder[entry] = null;
        return 1;
      end
      count[COUNT_DROPPED]++;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    // A lookup accepted in cycle t completes only after every write of its line
    // decided before the compare in t+1 is on DRAM, and after the BIRsp of every
    // snoop of the line then in the tracker. A write counts as decided once its NDR
    // has left, and a snoop once its BISnp has; where the bench knows the pipeline
    // is quiet, also once accepted at least settle cycles earlier. A lookup with
    // nothing to wait for completes within a few cycles of t+3.
    function void lookup_accepted(int id, bit [45:0] addr, int settle);
      line_state    l;
      lookup_record k;
      if (lookups[id] != null) fail($sformatf("bench fault: lookup id %0d reused before its done", id));
      k = new();
      k.id = id;
      k.addr = addr;
      k.start = cycle;
      l = line_of(addr);
      foreach (l.pending[i]) begin
        write_record w = writes[l.pending[i]];
        if ((w.ndr_cycle >= 0 && w.ndr_cycle < cycle) || (settle > 0 && w.accept_cycle <= cycle - settle))
          k.waits.push_back(w.index);
      end
      foreach (l.open_snoops[i]) begin
        snoop_record s = l.open_snoops[i];
        if ((s.seen && s.seen_cycle < cycle) || (settle > 0 && s.accept_cycle <= cycle - settle))
          k.snoop_waits.push_back(s);
      end
      k.exact = (l.pending.size() == 0) && (l.open_snoops.size() == 0) &&
                (l.last_write_cycle < cycle - 8) && (l.last_snoop_cycle < cycle - 8);
      lookups[id] = k;
    endfunction

    function void lookup_done(int id);
      lookup_record k = lookups[id];
      if (k == null) begin
        fail($sformatf("dram_lkp_done for id %0d with no lookup outstanding", id));
        return;
      end
      if (cycle < k.start + 3)
        fail($sformatf("lookup of line %h done %0d cycles after acceptance, earliest is 3", k.addr, cycle - k.start));
      foreach (k.waits[i]) begin
        write_record w = writes[k.waits[i]];
        if (!(w.dram_cycle >= 0 && w.dram_cycle < cycle))
          fail($sformatf("lookup of line %h done before write %0d of that line was accepted on the DRAM port",
                         k.addr, w.index));
      end
      foreach (k.snoop_waits[i]) begin
        snoop_record s = k.snoop_waits[i];
        if (!(s.applied && s.birsp_cycle < cycle))
          fail($sformatf("lookup of line %h done before the BIRsp of snoop %0d to that line", k.addr, s.index));
      end
      if (k.exact && cycle > k.start + 7)
        fail($sformatf("lookup of line %h with nothing to wait for took %0d cycles", k.addr, cycle - k.start));
      count[COUNT_LOOKUPS]++;
      lookups[id] = null;
    endfunction

    function int lookups_outstanding();
      int total = 0;
      for (int i = 0; i < 4; i++) if (lookups[i] != null) total++;
      return total;
    endfunction

    // ------------------------------------------------------------------------
    // State queries for the bench
    // ------------------------------------------------------------------------

    function int pending_writes();
      return pending_total;
    endfunction

    function int outstanding_snoops();
      int total = 0;
      for (int i = 0; i < TRACKER_ENTRIES; i++) if (holder[i] != null) total++;
      return total;
    endfunction

    function bit all_completed();
      return next_ndr == writes.size() && next_bisnp == snoops.size();
    endfunction

    function int transfers_of(bit [45:0] addr);
      if (!lines.exists(addr)) return 0;
      return lines[addr].transfers;
    endfunction

    function longint last_dram_of(bit [45:0] addr);
      if (!lines.exists(addr)) return -1;
      return lines[addr].last_dram_cycle;
    endfunction

    // DRAM must hold the merge of every accepted write, except lines lost in a core reset
    function void check_memory_image();
      int compared = 0;
      foreach (merged_mask[addr]) begin
        bit [511:0] bits = byte_mask_bits(merged_mask[addr]);
        if (lost.exists(addr)) continue;
        compared++;
        if (!dram_mask.exists(addr)) begin
          if (merged_mask[addr] != 0) fail($sformatf("line %h never reached DRAM", addr));
          continue;
        end
        if (dram_mask[addr] != merged_mask[addr])
          fail($sformatf("DRAM image of line %h has mask %016h, expected %016h", addr, dram_mask[addr], merged_mask[addr]));
        else if ((dram_data[addr] & bits) != (merged_data[addr] & bits))
          fail($sformatf("DRAM image of line %h differs from the merge of its writes", addr));
      end
      $display("NOTE memory image compared for %0d lines", compared);
    endfunction

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    function longint counter_of(bit [6:0] addr, bit good_only);
      case (addr)
        REG_WRITES:        return good_only ? count[COUNT_GOOD] : count[COUNT_WRITES];
        REG_SNOOPS:        return count[COUNT_SNOOPS];
        REG_BIRSP_DROPPED: return count[COUNT_DROPPED];
        REG_DRAINS:        return count[COUNT_DRAINS];
        REG_BAD_OPCODE:    return count[COUNT_BAD];
        REG_FLITS:         return count[COUNT_FLITS];
        REG_LOOKUPS:       return count[COUNT_LOOKUPS];
        default:           return 0;
      endcase
    endfunction

    function bit is_counter(bit [6:0] addr);
      return addr >= REG_WRITES && addr <= REG_LOOKUPS;
    endfunction

    function bit is_mapped(bit [6:0] addr);
      return addr <= REG_EPOCH || is_counter(addr);
    endfunction

    function bit is_writable(bit [6:0] addr);
      return addr == REG_CONTROL || addr == REG_IDLE_TIMEOUT || addr == REG_HIGH_WATER;
    endfunction

    // Checks the response to one of this node's requests against the model
    function void check_ring_response(ring_request r, bit [47:0] got, bit [5:0] node, int pending_lookup);
      bit [1:0]  kind = r.packet[41:40];
      bit [6:0]  addr = r.packet[38:32];
      bit [31:0] wdata = r.packet[31:0];
      bit        write = (kind == KIND_WRITE);
      bit        error = got[39];
      bit [31:0] data = got[31:0];
      bit        expect_error;
      bit [31:0] expect_data;
      string     what = $sformatf("ring %s of register %02h", write ? "write" : "read", addr);
      if (got[47:42] != node || got[41:40] != kind + 2 || got[38:32] != addr) begin
        fail($sformatf("%s answered by packet %012h", what, got));
        return;
      end
      if (r.view == RING_IN_RESET && !error) fail($sformatf("%s during core reset answered without the error flag", what));
      if (error && (r.view != RING_NORMAL || !is_mapped(addr) || (write && !is_writable(addr)))) begin
        if (write ? data != wdata : data != 0) fail($sformatf("%s with error flag carries data %08h", what, data));
        return;
      end
      if (r.view == RING_IN_RESET) return;
      expect_error = !is_mapped(addr) || (write && !is_writable(addr));
      if (error != expect_error) begin
        fail($sformatf("%s answered with error flag %0d, expected %0d", what, error, expect_error));
        return;
      end
      if (write) begin
        if (data != wdata) fail($sformatf("%s response echoes %08h, expected %08h", what, data, wdata));
        if (r.view == RING_AMBIGUOUS) begin
          mark_unknown(addr);
          return;
        end
        case (addr)
          REG_CONTROL:      flush = wdata[0];
          REG_IDLE_TIMEOUT: idle_timeout = wdata[9:0];
          REG_HIGH_WATER:   high_water = wdata[5:0];
          default: ;
        endcase
        if (addr <= REG_HIGH_WATER) register_known[addr] = 1;
        return;
      end
      if (r.view == RING_AMBIGUOUS) begin
        if (addr == REG_ID && data != ID_VALUE) fail($sformatf("%s returned %08h", what, data));
        return;
      end
      case (addr)
        REG_ID:           expect_data = ID_VALUE;
        REG_CONTROL:      expect_data = {31'h0, flush};
        REG_IDLE_TIMEOUT: expect_data = {22'h0, idle_timeout};
        REG_HIGH_WATER:   expect_data = {26'h0, high_water};
        REG_EPOCH:        expect_data = {30'h0, epoch};
        REG_STATUS: begin
          check_status(data, r.quiet, pending_lookup);
          return;
        end
        default: begin
          longint high = counter_of(addr, 0);
          longint low = counter_of(addr, 0);
          case (addr)
            REG_WRITES:        low = r.low[COUNT_WRITES];
            REG_SNOOPS:        low = r.low[COUNT_SNOOPS];
            REG_BIRSP_DROPPED: low = r.low[COUNT_DROPPED];
            REG_DRAINS:        low = r.low[COUNT_DRAINS];
            REG_BAD_OPCODE:    low = r.low[COUNT_BAD];
            REG_FLITS:         low = r.low[COUNT_FLITS];
            REG_LOOKUPS:       low = r.low[COUNT_LOOKUPS];
            default: ;
          endcase
          if (addr == REG_WRITES) begin
            // Whether an RwD with a bad opcode counts as a write is left open; either count is taken
            bit all_ok  = data >= r.low[COUNT_WRITES] && data <= count[COUNT_WRITES];
            bit good_ok = data >= r.low[COUNT_GOOD] && data <= count[COUNT_GOOD];
            if (!all_ok && !good_ok)
              fail($sformatf("%s returned %0d, expected %0d to %0d", what, data, r.low[COUNT_WRITES], count[COUNT_WRITES]));
          end else if (data < low || data > high) begin
            fail($sformatf("%s returned %0d, expected %0d to %0d", what, data, low, high));
          end
          return;
        end
      endcase
      if (addr <= REG_HIGH_WATER && !register_known[addr]) return;
      if (data != expect_data) fail($sformatf("%s returned %08h, expected %08h", what, data, expect_data));
    endfunction

    function void mark_unknown(bit [6:0] addr);
      if (addr <= REG_HIGH_WATER) register_known[addr] = 0;
    endfunction

    function void check_status(bit [31:0] data, bit quiet, int pending_lookup);
      int live = data[5:0];
      int busy = data[12:8];
      if (data[7:6] != 0 || data[15:13] != 0 || data[31:19] != 0)
        fail($sformatf("STATUS %08h has reserved bits set", data));
      if (live > combine_entries) fail($sformatf("STATUS counts %0d live combine entries", live));
      if (busy > TRACKER_ENTRIES) fail($sformatf("STATUS counts %0d busy tracker entries", busy));
      if (!quiet) return;
      if (busy != outstanding_snoops())
        fail($sformatf("STATUS counts %0d busy tracker entries, expected %0d", busy, outstanding_snoops()));
      if (data[16] != 1 || data[17] != 1)
        fail($sformatf("STATUS %08h: queues not empty while every message has left", data));
      if (data[18] != pending_lookup)
        fail($sformatf("STATUS lookup pending bit is %0d, expected %0d", data[18], pending_lookup));
      if (pending_writes() == 0 && live != 0)
        fail($sformatf("STATUS counts %0d live entries with every line on DRAM", live));
    endfunction
  endclass

endpackage
