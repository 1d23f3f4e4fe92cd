// Register ring port: ring_clk byte protocol, toggle handshake into core_clk and the core ring master.
module rrs_ring_if (
  // RING PORT (ring_clk)
  input  logic        ring_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        ring_rst_n,        // synchronized ring reset, also delayed as data
  // verilator lint_on SYNCASYNCNET
  input  logic        core_rst_n_pin,    // core reset pin, resynchronized here
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE RING MASTER (core_clk)
  input  logic        core_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,        // synchronized core reset, also delayed as data
  // verilator lint_on SYNCASYNCNET
  input  logic        ring_rst_n_pin,    // ring reset pin, resynchronized here
  output logic [50:0] ring_launch,       // to the first node
  // verilator lint_off UNUSEDSIGNAL
  input  logic [50:0] ring_return        // from the last node
  // verilator lint_on UNUSEDSIGNAL
);

  localparam logic [7:0] COMMAND_READ   = 8'h01;
  localparam logic [7:0] COMMAND_WRITE  = 8'h02;
  localparam logic [7:0] STATUS_REFUSED = 8'h01;
  localparam logic [7:0] STATUS_UNOWNED = 8'h02;

  // CROSSING REGISTERS
  logic        request_toggle;      // ring_clk
  logic        request_read;
  logic        request_write;
  logic [47:0] request_fields;      // address and write data
  logic        acknowledge_toggle;  // core_clk
  logic        reply_unowned;
  logic [31:0] reply_data;

  // RING CLOCK DOMAIN

  // RING SIDE RESETS
  // The request toggle is cleared once the ring reset has lasted two ring cycles, when the
  // core side has blocked for certain (it sees the reset within three core cycles). The first
  // pipe flop takes the asynchronous assertion of the reset, so only the last one is used.
  logic       core_rst_seen_ring;
  logic [1:0] ring_clear_pipe;

  rrs_sync core_reset_sync_ring (
    .clk(ring_clk),
    .d  (!core_rst_n_pin),
    .q  (core_rst_seen_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_clear_pipe <= '0;
    end else begin
      ring_clear_pipe <= {ring_clear_pipe[0], 1'b1};
    end
  end

  // REQUEST BYTES
  logic        pending;
  logic [2:0]  reply_count;
  logic        byte_accept;
  logic [2:0]  byte_count;
  logic        request_complete;

  assign byte_accept      = ring_in_valid && !pending && (reply_count == 3'd0);
  assign request_complete = byte_accept && (byte_count == 3'd6);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      byte_count <= '0;
    end else if (request_complete) begin
      byte_count <= '0;
    end else if (byte_accept) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  // Crossing data: loaded only while no request is pending, and never reset.
  always_ff @(posedge ring_clk) begin
    if (byte_accept && (byte_count == 3'd0)) begin
      request_read  <= ring_in_data == COMMAND_READ;
      request_write <= ring_in_data == COMMAND_WRITE;
    end
    if (byte_accept && (byte_count != 3'd0)) begin
      request_fields <= {request_fields[39:0], ring_in_data};
    end
  end

  // REQUEST TOGGLE
  logic acknowledge_seen_ring;
  logic request_launch;
  logic request_refused;

  rrs_sync acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_seen_ring)
  );

  assign request_refused = request_complete && (core_rst_seen_ring || !(request_read || request_write));
  assign request_launch  = request_complete && !request_refused;

  always_ff @(posedge ring_clk) begin
    if (ring_clear_pipe[1] || core_rst_seen_ring) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // PENDING ACCESS
  // A core reset seen while an access is pending abandons it with the refused status.
  logic request_answered;
  logic request_abandoned;

  assign request_answered  = pending && (acknowledge_seen_ring == request_toggle);
  assign request_abandoned = pending && core_rst_seen_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
    end else if (request_launch) begin
      pending <= 1'b1;
    end else if (request_answered || request_abandoned) begin
      pending <= 1'b0;
    end
  end

  // REPLY BYTES
  logic [39:0] reply_shift;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reply_count    <= '0;
      reply_shift    <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (request_refused || request_abandoned) begin
      reply_count    <= 3'd5;
      reply_shift    <= {STATUS_REFUSED, 32'd0};
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (request_answered) begin
      reply_count    <= 3'd5;
      reply_shift    <= reply_unowned ? {STATUS_UNOWNED, 32'd0} : {8'h00, reply_data};
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (reply_count != 3'd0) begin
      reply_count    <= reply_count - 3'd1;
      reply_shift    <= {reply_shift[31:0], 8'h00};
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_shift[39:32];
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // CORE CLOCK DOMAIN

  // CORE SIDE RESETS
  // The acknowledge toggle and reply are cleared once the core reset has lasted eight core
  // cycles, more than one ring_clk period, so that the ring side has blocked before they move.
  logic       ring_rst_seen_core;
  logic [7:0] core_clear_pipe;

  rrs_sync ring_reset_sync_core (
    .clk(core_clk),
    .d  (!ring_rst_n_pin),
    .q  (ring_rst_seen_core)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_clear_pipe <= '0;
    end else begin
      core_clear_pipe <= {core_clear_pipe[6:0], 1'b1};
    end
  end

  // REQUEST DETECT AND LAUNCH
  logic request_seen_core;
  logic request_taken;
  logic busy;
  logic start;

  rrs_sync request_sync (
    .clk(core_clk),
    .d  (request_toggle),
    .q  (request_seen_core)
  );

  assign start = (request_seen_core != request_taken) && !busy && !ring_rst_seen_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b0;
      busy          <= 1'b0;
      ring_launch   <= '0;
    end else begin
      if (ring_rst_seen_core) begin
        request_taken <= 1'b0;
      end else if (start) begin
        request_taken <= request_seen_core;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (ring_return[50]) begin
        busy <= 1'b0;
      end

      if (start) begin
        ring_launch <= {1'b1, request_write, 1'b0, request_fields};
      end else begin
        ring_launch <= '0;
      end
    end
  end

  // ACKNOWLEDGE AND REPLY
  // An access still on the ring after a ring reset finishes. Its acknowledge repeats the
  // cleared request_taken, so the ring side sees no reply.
  always_ff @(posedge core_clk) begin
    if (core_clear_pipe[7] || ring_rst_seen_core) begin
      acknowledge_toggle <= 1'b0;
      reply_unowned      <= 1'b0;
      reply_data         <= '0;
    end else if (ring_return[50]) begin
      acknowledge_toggle <= request_taken;
      reply_unowned      <= !ring_return[48];
      reply_data         <= ring_return[31:0];
    end
  end

endmodule
