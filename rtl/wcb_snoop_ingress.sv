// ============================================================================
// wcb_snoop_ingress.sv    Two-entry skid buffer on snoop requests
// ============================================================================

module wcb_snoop_ingress #(
  parameter int ADDRESS_COPIES = 3
) (
  input  logic                            clk,
  input  logic                            reset,

  input  logic                            snp_valid,
  output logic                            snp_ready,
  input  logic [45:0]                     snp_addr,
  input  logic [3:0]                      snp_opcode,

  output logic                            head_valid,
  output logic [45:0]                     head_addr,
  output logic [ADDRESS_COPIES-1:0][45:0] head_addr_copy,
  output logic [3:0]                      head_opcode,
  input  logic                            head_pop,

  // Lookup compare
  input  logic                            lookup_compare,
  input  logic [3:0]                      lookup_slot,
  input  logic [45:0]                     lookup_addr,
  output logic [3:0]                      head_lookup,
  output logic [3:0]                      lookup_waiting,

  output logic                            event_snoop
);

  logic [49:0] in_word;
  logic [49:0] load_word;
  logic [49:0] head_word_q;
  logic [49:0] skid_word_q;
  logic        head_valid_q;
  logic        skid_valid_q;
  logic        ready_q;
  logic        accept;
  logic        head_open;
  logic        skid_fill;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        event_snoop_q;
  logic [3:0]  head_lookup_q;
  logic [3:0]  skid_lookup_q;
  logic        head_lookup_hit;
  logic        skid_lookup_hit;
  logic [3:0]  skid_lookup;

  // Inputs pass only the load multiplexer before their flops, because of
  // the port's long external delay
  assign in_word = {snp_addr, snp_opcode};

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  assign accept    = snp_valid & ready_q;
  assign head_open = ~head_valid_q | head_pop;
  assign skid_fill = accept & ~head_open;

  assign head_valid_next = head_open ? (skid_valid_q | accept) : 1'b1;
  assign skid_valid_next = skid_valid_q ? ~head_open : skid_fill;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q  <= 1'b0;
      skid_valid_q  <= 1'b0;
      ready_q       <= 1'b0;
      event_snoop_q <= 1'b0;
    end else begin
      head_valid_q  <= head_valid_next;
      skid_valid_q  <= skid_valid_next;
      ready_q       <= ~skid_valid_next;
      event_snoop_q <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Head and skid registers
  // --------------------------------------------------------------------------

  // The head loads whenever it may take a word, so that the port's valid
  // does not reach the load enables. The pop settles late in the decision
  // cycle, so it drives load enables rather than clock gates, which are
  // clocked ahead of their registers.
  assign load_word = skid_valid_q ? skid_word_q : in_word;

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_word_q <= load_word;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_word_q <= in_word;
    end
  end

  // Head address copies, one register instance per group of comparators
  for (genvar k = 0; k < ADDRESS_COPIES; k++) begin : g_copy
    wcb_load_register #(
      .WIDTH (46)
    ) u_copy (
      .clk  (clk),
      .load (head_open),
      .in   (load_word[49:4]),
      .out  (head_addr_copy[k])
    );
  end

  // --------------------------------------------------------------------------
  // Lookups
  // --------------------------------------------------------------------------

  // A lookup also waits for the snoops of its line that wait here. Their
  // bits move with the snoop and pass to its tracker entry when it is
  // decided, including the bit set in the decision cycle.
  assign head_lookup_hit = lookup_compare & head_valid_q & (head_word_q[49:4] == lookup_addr);
  assign skid_lookup_hit = lookup_compare & skid_valid_q & (skid_word_q[49:4] == lookup_addr);
  assign head_lookup     = head_lookup_q | ({4{head_lookup_hit}} & lookup_slot);
  assign skid_lookup     = skid_lookup_q | ({4{skid_lookup_hit}} & lookup_slot);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_lookup_q <= 4'd0;
      skid_lookup_q <= 4'd0;
    end else begin
      head_lookup_q <= head_open ? ({4{skid_valid_q}} & skid_lookup) : head_lookup;
      skid_lookup_q <= {4{skid_valid_q & ~head_open}} & skid_lookup;
    end
  end

  assign lookup_waiting = head_lookup_q | skid_lookup_q;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign snp_ready   = ready_q;
  assign head_valid  = head_valid_q;
  assign head_addr   = head_word_q[49:4];
  assign head_opcode = head_word_q[3:0];
  assign event_snoop = event_snoop_q;

endmodule
