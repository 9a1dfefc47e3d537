// ============================================================================
// wcb_regs.sv    Core registers, core reset and BITag epoch
// ============================================================================

module wcb_regs #(
  parameter int COMBINE_ENTRIES = 36
) (
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        ring_reset_sync,
  input  logic        ring_node_reset,
  input  logic        ring_sees_core_reset,
  input  logic        scan_mode,

  output logic        core_reset,
  output logic [1:0]  epoch,

  input  logic        ring_request,
  input  logic [6:0]  ring_addr,
  input  logic        ring_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ring_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        ring_error,

  input  logic        event_write,
  input  logic        event_snoop,
  input  logic        event_birsp_drop,
  input  logic        event_drain,
  input  logic        event_bad_opcode,
  input  logic        event_flit,
  input  logic        event_lookup,

  input  logic [5:0]  live_entries,
  input  logic [4:0]  busy_tracker_entries,
  input  logic        completion_queue_empty,
  input  logic        snoop_queue_empty,
  input  logic        lookup_pending,

  output logic        control_flush,
  output logic [9:0]  idle_timeout,
  output logic [5:0]  high_water
);

  localparam logic [31:0] IDENTITY          = 32'h5743_4201;
  localparam logic [9:0]  IDLE_TIMEOUT_INIT = 10'd64;
  localparam logic [5:0]  HIGH_WATER_INIT   = 6'(COMBINE_ENTRIES - 8);
  localparam int          EVENTS            = 7;

  // ==========================================================================
  // Core reset and epoch
  // ==========================================================================

  logic       ring_view;
  logic       core_reset_q;
  logic       core_reset_next;
  logic [4:0] hold_count_q;
  logic       hold_done;
  logic       reset_ending;
  logic [1:0] epoch_q;
  logic       ring_reset_seen_q;

  // The ring's view of the core reset comes back as the acknowledge. Its
  // synchronizer runs through a core reset, so a view left high from an
  // earlier reset is never mistaken for the acknowledge of this one.
  wcb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ring_view_sync (
    .clk   (clk),
    .reset (ring_reset_sync),
    .in    (ring_sees_core_reset),
    .out   (ring_view)
  );

  // Hold count. The core reset lasts at least 32 cycles after the pin
  // reset falls, more than two ring_clk periods, so the ring samples it.
  assign hold_done = (hold_count_q == 5'd31);

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      hold_count_q <= '0;
    end else if (!hold_done) begin
      hold_count_q <= hold_count_q + 5'd1;
    end
  end

  // Core reset, released once held and acknowledged by the ring
  always_comb begin
    if (scan_mode) begin
      core_reset_next = reset_sync;
    end else if (reset_sync) begin
      core_reset_next = 1'b1;
    end else if (hold_done && ring_view) begin
      core_reset_next = 1'b0;
    end else begin
      core_reset_next = core_reset_q;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_next;
  end

  // Epoch. An overlap of the two reset pins is taken as a power-on, so it
  // clears the epoch, and a core reset without one counts at its end. The
  // overlap is taken only while the synchronized rst_n is asserted, because
  // a ring reset alone during the hold that follows is no overlap.
  assign reset_ending = core_reset_q && !core_reset_next;

  always_ff @(posedge clk) begin
    if (reset_sync && ring_reset_sync) begin
      ring_reset_seen_q <= 1'b1;
      epoch_q           <= '0;
    end else if (reset_ending) begin
      ring_reset_seen_q <= 1'b0;
      if (!ring_reset_seen_q) begin
        epoch_q <= epoch_q + 2'd1;
      end
    end
  end

  assign core_reset = core_reset_q;
  assign epoch      = epoch_q;

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic        node_reset_seen;
  logic        handshake_reset;
  logic        request_seen;
  logic        request_armed_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        service;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        address_hit;
  logic        address_writable;
  logic        access_error;

  logic        control_flush_q;
  logic [9:0]  idle_timeout_q;
  logic [5:0]  high_water_q;
  logic [31:0] counter_q [EVENTS];
  logic [EVENTS-1:0] event_q;

  // The handshake flops are reset by the ring reset only, and they take it
  // from the ring node's own reset, so that this side enters reset after
  // the node has dropped its request and leaves it after the node. A request
  // is then never served while the node clears its packet, and a response
  // is never loaded from cleared data. A request still high from before a
  // core reset is seen and ignored, and an acknowledge raised before it
  // stays with its data until the request falls.
  wcb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_node_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .in    (ring_node_reset),
    .out   (node_reset_seen)
  );

  assign handshake_reset = scan_mode ? ring_reset_sync : node_reset_seen;

  wcb_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .reset (handshake_reset),
    .in    (ring_request),
    .out   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      request_armed_q <= 1'b0;
    end else if (!request_seen) begin
      request_armed_q <= 1'b1;
    end
  end

  assign service = request_seen && request_armed_q && !ack_q && !core_reset_q;

  assign status = {13'd0, lookup_pending, snoop_queue_empty, completion_queue_empty, 3'd0, busy_tracker_entries, 2'd0, live_entries};

  // Register map
  always_comb begin
    read_value       = '0;
    address_hit      = 1'b1;
    address_writable = 1'b0;
    case (ring_addr)
      7'h00: read_value = IDENTITY;
      7'h01: begin
        read_value       = {31'd0, control_flush_q};
        address_writable = 1'b1;
      end
      7'h02: begin
        read_value       = {22'd0, idle_timeout_q};
        address_writable = 1'b1;
      end
      7'h03: begin
        read_value       = {26'd0, high_water_q};
        address_writable = 1'b1;
      end
      7'h04: read_value = status;
      7'h05: read_value = {30'd0, epoch_q};
      7'h08: read_value = counter_q[0];
      7'h09: read_value = counter_q[1];
      7'h0A: read_value = counter_q[2];
      7'h0B: read_value = counter_q[3];
      7'h0C: read_value = counter_q[4];
      7'h0D: read_value = counter_q[5];
      7'h0E: read_value = counter_q[6];
      default: address_hit = 1'b0;
    endcase
  end

  assign access_error = !address_hit || (ring_write && !address_writable);

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_q <= 1'b0;
    end else if (service) begin
      ack_q <= 1'b1;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      rdata_q <= '0;
      error_q <= 1'b0;
    end else if (service) begin
      rdata_q <= (ring_write || access_error) ? 32'h0 : read_value;
      error_q <= access_error;
    end
  end

  assign ring_ack   = ack_q;
  assign ring_rdata = rdata_q;
  assign ring_error = error_q;

  // Control registers
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      control_flush_q <= 1'b0;
      idle_timeout_q  <= IDLE_TIMEOUT_INIT;
      high_water_q    <= HIGH_WATER_INIT;
    end else if (service && ring_write && !access_error) begin
      case (ring_addr)
        7'h01: control_flush_q <= ring_wdata[0];
        7'h02: idle_timeout_q <= ring_wdata[9:0];
        7'h03: high_water_q <= ring_wdata[5:0];
        default: control_flush_q <= control_flush_q;
      endcase
    end
  end

  assign control_flush = control_flush_q;
  assign idle_timeout  = idle_timeout_q;
  assign high_water    = high_water_q;

  // Event counters
  always_ff @(posedge clk) begin
    if (core_reset_q) begin
      event_q <= '0;
    end else begin
      event_q <= {event_lookup, event_flit, event_bad_opcode, event_drain, event_birsp_drop, event_snoop, event_write};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (core_reset_q) begin
        counter_q[i] <= '0;
      end else if (event_q[i]) begin
        counter_q[i] <= counter_q[i] + 32'd1;
      end
    end
  end

endmodule
