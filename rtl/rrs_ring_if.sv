// Register ring port: ring_clk byte protocol, toggle handshake into core_clk and the core ring master.
module rrs_ring_if (
  // RING PORT (ring_clk)
  input  logic        ring_clk,
  input  logic        ring_rst_n,        // synchronized ring reset
  // verilator lint_off UNUSEDSIGNAL
  input  logic        core_rst_n_pin,    // unused, the ring side follows the core side's clear
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // CORE RING MASTER (core_clk)
  input  logic        core_clk,
  input  logic        core_rst_n,        // synchronized core reset
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ring_rst_n_pin,    // unused, the core side follows the ring side's clear
  // verilator lint_on UNUSEDSIGNAL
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
  logic        ring_clear;
  logic        core_clear_answer;
  logic        acknowledge_toggle;  // core_clk
  logic        reply_unowned;
  logic [31:0] reply_data;
  logic        core_clear;
  logic        ring_clear_answer;

  // RING CLOCK DOMAIN

  // RING SIDE SYNCHRONIZERS
  logic acknowledge_seen_ring;
  logic core_clear_seen_ring;
  logic ring_clear_answered;

  rrs_sync acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge_toggle),
    .q  (acknowledge_seen_ring)
  );

  rrs_sync core_clear_sync (
    .clk(ring_clk),
    .d  (core_clear),
    .q  (core_clear_seen_ring)
  );

  rrs_sync ring_clear_answer_sync (
    .clk(ring_clk),
    .d  (ring_clear_answer),
    .q  (ring_clear_answered)
  );

  // RING SIDE CLEAR
  // A four-phase handshake with the core side. The ring reset sets ring_clear_wanted at once,
  // and ring_clear is raised once the answer to the last one has fallen, so an answer is never
  // taken from an earlier clear. The request toggle is cleared only after the core side has
  // answered, when it has blocked, and the clear ends after the release, with the request
  // toggle and the acknowledge seen here both low. Nothing here depends on the reset length.
  logic ring_clear_wanted;
  logic ring_blocked;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_clear_wanted <= 1'b1;
    end else if (ring_clear && ring_clear_answered && !request_toggle && !acknowledge_seen_ring) begin
      ring_clear_wanted <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_clear <= ring_clear_wanted && (ring_clear || !ring_clear_answered);
  end

  // The answer to a core clear rises a cycle after the request toggle is low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_clear_answer <= 1'b0;
    end else begin
      core_clear_answer <= core_clear_seen_ring && !request_toggle;
    end
  end

  assign ring_blocked = ring_clear_wanted || ring_clear || core_clear_seen_ring;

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
  logic request_launch;
  logic request_refused;

  assign request_refused = request_complete && (ring_blocked || !(request_read || request_write));
  assign request_launch  = request_complete && !request_refused;

  always_ff @(posedge ring_clk) begin
    if ((ring_clear && ring_clear_answered) || core_clear_seen_ring) begin
      request_toggle <= 1'b0;
    end else if (request_launch) begin
      request_toggle <= !request_toggle;
    end
  end

  // PENDING ACCESS
  // A core clear seen while an access is pending abandons it with the refused status.
  logic request_answered;
  logic request_abandoned;

  assign request_answered  = pending && (acknowledge_seen_ring == request_toggle);
  assign request_abandoned = pending && core_clear_seen_ring;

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

  // CORE SIDE SYNCHRONIZERS
  logic request_seen_core;
  logic ring_clear_seen_core;
  logic core_clear_answered;

  rrs_sync request_sync (
    .clk(core_clk),
    .d  (request_toggle),
    .q  (request_seen_core)
  );

  rrs_sync ring_clear_sync (
    .clk(core_clk),
    .d  (ring_clear),
    .q  (ring_clear_seen_core)
  );

  rrs_sync core_clear_answer_sync (
    .clk(core_clk),
    .d  (core_clear_answer),
    .q  (core_clear_answered)
  );

  // CORE SIDE CLEAR
  // The same handshake from this side. The acknowledge toggle and reply are cleared only once
  // the ring side has answered, which it does after abandoning its pending access.
  logic core_clear_wanted;
  logic core_blocked;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_clear_wanted <= 1'b1;
    end else if (core_clear && core_clear_answered && !acknowledge_toggle && !request_seen_core) begin
      core_clear_wanted <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_clear <= core_clear_wanted && (core_clear || !core_clear_answered);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_clear_answer <= 1'b0;
    end else begin
      ring_clear_answer <= ring_clear_seen_core && !acknowledge_toggle;
    end
  end

  assign core_blocked = core_clear_wanted || core_clear || ring_clear_seen_core;

  // REQUEST DETECT AND LAUNCH
  logic request_taken;
  logic busy;
  logic start;

  assign start = (request_seen_core != request_taken) && !busy && !core_blocked;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_taken <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (ring_clear_seen_core) begin
        request_taken <= 1'b0;
      end else if (start) begin
        request_taken <= request_seen_core;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (ring_return[50]) begin
        busy <= 1'b0;
      end
    end
  end

  // The launch register holds a packet for one cycle and zeros otherwise, so it is clocked
  // only to load a packet and to clear it.
  logic launch_clk;

  rrs_clock_gate launch_gate (
    .clk      (core_clk),
    .enable   (start || ring_launch[50] || !core_rst_n),
    .scan_en  (scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_launch <= '0;
    end else if (start) begin
      ring_launch <= {1'b1, request_write, 1'b0, request_fields};
    end else begin
      ring_launch <= '0;
    end
  end

  // ACKNOWLEDGE AND REPLY
  // An access still on the ring after a ring reset finishes. Its acknowledge repeats the
  // cleared request_taken, so the ring side sees no reply.
  logic reply_clear;
  logic reply_clk;

  assign reply_clear = (core_clear && core_clear_answered) || ring_clear_seen_core;

  rrs_clock_gate reply_gate (
    .clk      (core_clk),
    .enable   (reply_clear || ring_return[50]),
    .scan_en  (scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (reply_clear) begin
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
