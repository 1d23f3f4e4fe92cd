`timescale 1ns / 1ps
// Unit testbench of the register ring: byte port, handshake into core_clk and a chain of nodes.
module ring_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam real RING_PERIOD = 50.0;
  localparam int  NODES       = 20;   // a packet is longer on the ring than the shortest ring reset

  // CLOCKS AND RESETS
  real  ring_phase;
  int   seed;
  logic core_clk       = 1'b0;
  logic ring_clk       = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic ring_rst_n_pin = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_phase = real'($urandom_range(49999, 0)) / 1000.0;
    $display("seed %0d ring_clk phase %.3f ns", seed, ring_phase);
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
      end
    join_none
  end

  rrs_reset_sync core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n_pin),
    .scan_en  (1'b0),
    .rst_n_out(core_rst_n)
  );

  rrs_reset_sync ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n_pin),
    .scan_en  (1'b0),
    .rst_n_out(ring_rst_n)
  );

  // DESIGN UNDER TEST
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [50:0] chain [NODES + 1];

  rrs_ring_if ring_port (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_rst_n_pin(core_rst_n_pin),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n_pin(ring_rst_n_pin),
    .ring_launch   (chain[0]),
    .ring_return   (chain[NODES])
  );

  // Node n owns the 16 words from 0x100 * n, each a plain register with a known reset value.
  function automatic logic [31:0] reset_value(input logic [15:0] address);
    return 32'hc0de_0000 | 32'(address);
  endfunction

  logic [NODES-1:0] strobe;

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic        reg_read;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] registers [16];

    rrs_ring_node #(
      .BASE(16'(node * 256)),
      .SPAN(16)
    ) unit_node (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .ring_in  (chain[node]),
      .ring_out (chain[node + 1]),
      .reg_read (reg_read),
      .reg_write(reg_write),
      .reg_addr (reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(registers[reg_addr[3:0]])
    );

    always @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        for (int index = 0; index < 16; index++) begin
          registers[index] <= reset_value(16'(node * 256 + index));
        end
      end else if (reg_write) begin
        registers[reg_addr[3:0]] <= reg_wdata;
      end
    end

    assign strobe[node] = reg_read || reg_write;
  end

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.1f ns: %s", $realtime, message);
  endtask

  // REGISTER MODEL
  logic [31:0] model [logic [15:0]];

  function automatic logic owned(input logic [15:0] address);
    return (address[15:8] < 8'(NODES)) && (address[7:4] == 4'h0);
  endfunction

  function automatic logic [31:0] model_value(input logic [15:0] address);
    return model.exists(address) ? model[address] : reset_value(address);
  endfunction

  // ACCESS COUNT
  int accesses = 0;
  logic monitor_on = 1'b0;

  initial begin
    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;
  end

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if ($isunknown(strobe)) begin
        fail("unknown node strobe");
      end
      accesses += $countones(strobe);
    end
  end

  // REPLY MONITOR
  // A reply is five bytes on consecutive cycles. A ring reset may cut one short.
  logic [39:0] replies[$];
  logic [39:0] partial;
  int          partial_count = 0;
  logic        reply_monitor_on = 1'b0;   // from the third ring_clk edge, when reset has acted

  initial begin
    repeat (3) @(posedge ring_clk);
    reply_monitor_on = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!reply_monitor_on) begin
      partial_count = 0;
    end else if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0) begin
        fail("reply byte during ring reset");
      end
      partial_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      partial = {partial[31:0], ring_out_data};
      partial_count++;
      if (partial_count == 5) begin
        replies.push_back(partial);
        partial_count = 0;
      end
    end else if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid unknown");
    end else if (partial_count != 0) begin
      fail($sformatf("reply cut after %0d bytes", partial_count));
      partial_count = 0;
    end
  end

  // BYTE DRIVER
  task automatic send_bytes(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                            input int gap_limit);
    logic [7:0] request [7];
    request = '{command, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int index = 0; index < 7; index++) begin
      repeat ($urandom_range(gap_limit, 0)) begin
        @(posedge ring_clk);
        #5;
        ring_in_valid = 1'b0;
        ring_in_data  = 8'($urandom());
      end
      @(posedge ring_clk);
      #5;
      ring_in_valid = 1'b1;
      ring_in_data  = request[index];
    end
    @(posedge ring_clk);
    #5;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic wait_reply(output logic [39:0] reply, output logic received, input int ring_cycles);
    received = 1'b0;
    repeat (ring_cycles) begin
      if (replies.size() > 0) begin
        break;
      end
      @(posedge ring_clk);
      #1;
    end
    if (replies.size() > 0) begin
      reply    = replies.pop_front();
      received = 1'b1;
    end
  endtask

  // One complete access checked against the model.
  logic expect_refused = 1'b0;   // the core is in reset
  task automatic access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                        input int gap_limit = 2);
    logic [39:0] reply;
    logic [39:0] expected;
    logic        received;
    int          accesses_before;
    int          wanted;

    accesses_before = accesses;
    send_bytes(command, address, data, gap_limit);
    wait_reply(reply, received, 40);
    if (expect_refused || (command != 8'h01 && command != 8'h02)) begin
      expected = {8'h01, 32'h0};
      wanted   = 0;
    end else if (!owned(address)) begin
      expected = {8'h02, 32'h0};
      wanted   = 0;
    end else if (command == 8'h02) begin
      expected = {8'h00, data};
      wanted   = 1;
      model[address] = data;
    end else begin
      expected = {8'h00, model_value(address)};
      wanted   = 1;
    end
    if (!received) begin
      fail($sformatf("no reply to command %h address %h", command, address));
    end else if (reply !== expected) begin
      fail($sformatf("command %h address %h: reply %h, expected %h", command, address, reply, expected));
    end
    if (accesses - accesses_before != wanted) begin
      fail($sformatf("command %h address %h made %0d register accesses", command, address, accesses - accesses_before));
    end
  endtask

  function automatic logic [15:0] random_address();
    if ($urandom_range(4, 0) == 0) begin
      return 16'($urandom());
    end
    return {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
  endfunction

  // RESETS
  task automatic core_reset(input real length);
    core_rst_n_pin = 1'b0;
    #(length);
    core_rst_n_pin = 1'b1;
    model.delete();
  endtask

  task automatic ring_reset(input real length);
    ring_rst_n_pin = 1'b0;
    #(length);
    ring_rst_n_pin = 1'b1;
  endtask

  // Waits for the second ring_clk edge after the ring reset pin rose: the byte driven next is
  // taken at the third edge, the first at which the ring port is out of reset.
  task automatic wait_ring_ready();
    @(posedge ring_clk);
  endtask

  task automatic expect_quiet(input int ring_cycles);
    int accesses_before;
    accesses_before = accesses;
    repeat (ring_cycles) @(posedge ring_clk);
    #1;
    if (replies.size() != 0) begin
      fail($sformatf("%0d replies with no request", replies.size()));
      replies.delete();
    end
    if (accesses != accesses_before) begin
      fail("register access with no request");
    end
  endtask

  // TEST SEQUENCE
  initial begin
    logic [39:0] reply;
    logic        received;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    int          accesses_before;

    #(2.0 * RING_PERIOD);
    #200;
    core_rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    repeat (3) @(posedge ring_clk);
    if (ring_out_valid !== 1'b0 || ring_out_data !== 8'h00 || chain[0] !== '0) begin
      fail("outputs unknown or active after reset");
    end

    // Reads, writes, unowned addresses and refused commands.
    for (int index = 0; index < 150; index++) begin
      case ($urandom_range(9, 0))
        0:       access(8'($urandom()) | 8'h04, random_address(), $urandom());
        1, 2, 3: access(8'h01, random_address(), $urandom());
        default: access(8'h02, random_address(), $urandom());
      endcase
    end
    access(8'h00, 16'h0001, 32'h1111_1111);
    access(8'h03, 16'h0001, 32'h1111_1111);
    access(8'h01, 16'hffff, 32'h0);
    access(8'h02, 16'h0c00, 32'h5555_aaaa);
    $display("basic accesses done");

    // Bytes that arrive while an access is pending are dropped.
    for (int index = 0; index < 10; index++) begin
      address = random_address();
      value   = $urandom();
      accesses_before  = accesses;
      send_bytes(8'h02, address, value, 0);
      repeat (8) begin
        @(posedge ring_clk);
        #5;
        ring_in_valid = 1'b1;
        ring_in_data  = 8'h02;
      end
      @(posedge ring_clk);
      #5;
      ring_in_valid = 1'b0;
      wait_reply(reply, received, 40);
      if (!received || reply[39:32] != (owned(address) ? 8'h00 : 8'h02)) begin
        fail($sformatf("access with bytes during pending: reply %h", reply));
      end
      if (owned(address)) begin
        model[address] = value;
      end
      expect_quiet(4);
      access(8'h01, address, 32'h0);
    end
    $display("bytes while pending done");

    // An access while the core is in reset is refused and reaches no register.
    core_rst_n_pin = 1'b0;
    expect_refused = 1'b1;
    repeat (3) @(posedge ring_clk);
    access(8'h02, 16'h0003, 32'h1234_5678);
    access(8'h01, 16'h0003, 32'h0);
    expect_refused = 1'b0;
    core_rst_n_pin = 1'b1;
    model.delete();
    repeat (4) @(posedge ring_clk);
    access(8'h01, 16'h0003, 32'h0);

    // Core reset alone at each core cycle of a write access.
    for (int offset = 0; offset < 60; offset++) begin
      address = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
      value   = $urandom();
      accesses_before  = accesses;
      send_bytes(8'h02, address, value, 0);
      repeat (offset) @(posedge core_clk);
      core_reset(200.0);
      if (accesses - accesses_before > 1) begin
        fail($sformatf("core reset at offset %0d: %0d register accesses", offset, accesses - accesses_before));
      end
      wait_reply(reply, received, 20);
      if (!received) begin
        fail($sformatf("core reset at offset %0d: no reply", offset));
      end else if (reply !== {8'h00, value} && reply !== {8'h01, 32'h0}) begin
        fail($sformatf("core reset at offset %0d: reply %h", offset, reply));
      end
      expect_quiet(2);

      // An access right after the pin rises is either refused or done in full.
      accesses_before = accesses;
      send_bytes(8'h02, address, ~value, 0);
      wait_reply(reply, received, 40);
      if (!received) begin
        fail("no reply to the first access after a core reset");
      end else if (reply === {8'h00, ~value}) begin
        model[address] = ~value;
        if (accesses - accesses_before != 1) begin
          fail("first access after a core reset answered but not done once");
        end
      end else if (reply === {8'h01, 32'h0}) begin
        if (accesses != accesses_before) begin
          fail("first access after a core reset refused but done");
        end
      end else begin
        fail($sformatf("first access after a core reset: reply %h", reply));
      end
      access(8'h01, address, 32'h0);
    end
    $display("core reset sweep done");

    // Core reset release at each half ring cycle around the last byte of a write.
    for (int half = 0; half < 20; half++) begin
      address = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
      value   = $urandom();
      core_rst_n_pin = 1'b0;
      #200;
      accesses_before = accesses;
      fork
        send_bytes(8'h02, address, value, 0);
        begin
          #(RING_PERIOD * (3.0 + real'(half) / 2.0));
          core_rst_n_pin = 1'b1;
        end
      join
      model.delete();
      wait_reply(reply, received, 40);
      if (!received) begin
        fail("no reply to an access at the end of a core reset");
      end else if (reply === {8'h00, value}) begin
        model[address] = value;
        if (accesses - accesses_before != 1) begin
          fail("access at the end of a core reset answered but not done once");
        end
      end else if (reply === {8'h01, 32'h0}) begin
        if (accesses != accesses_before) begin
          fail("access at the end of a core reset refused but done");
        end
      end else begin
        fail($sformatf("access at the end of a core reset, step %0d: reply %h", half, reply));
      end
      expect_quiet(4);
      access(8'h01, address, 32'h0);
    end
    $display("core reset release sweep done");

    // Ring reset alone at each core cycle of a write access. The abandoned access either
    // completes in full or has no effect, and its reply is never sent after the reset.
    for (int offset = 0; offset < 60; offset++) begin
      address  = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
      value    = $urandom();
      previous = model_value(address);
      accesses_before = accesses;
      send_bytes(8'h02, address, value, 0);
      repeat (offset) @(posedge core_clk);
      ring_reset(200.0);
      wait_ring_ready();
      #1;
      if (replies.size() > 1) begin
        fail($sformatf("ring reset at offset %0d: %0d replies", offset, replies.size()));
      end
      if (replies.size() == 1 && replies[0] !== {8'h00, value}) begin
        fail($sformatf("ring reset at offset %0d: reply %h", offset, replies[0]));
      end
      if (replies.size() == 1 && accesses - accesses_before != 1) begin
        fail($sformatf("ring reset at offset %0d: answered, %0d accesses", offset, accesses - accesses_before));
      end
      replies.delete();

      // The first byte is driven for the third ring_clk edge after the pin rose. The abandoned
      // write may still be on the ring, and the read then waits for it.
      send_bytes(8'h01, address, 32'h0, 0);
      wait_reply(reply, received, 40);
      if (accesses - accesses_before > 2 || accesses - accesses_before < 1) begin
        fail($sformatf("ring reset at offset %0d: %0d register accesses", offset, accesses - accesses_before));
      end
      model[address] = (accesses - accesses_before == 2) ? value : previous;
      if (!received || reply !== {8'h00, model[address]}) begin
        fail($sformatf("ring reset at offset %0d: read after it gave %h, expected %h", offset, reply, model[address]));
      end

      // Sometimes one more access, so that the next reset finds either value of the toggles.
      if ($urandom_range(1, 0) == 1) begin
        access(8'h01, address, 32'h0);
      end
      expect_quiet(12);
    end
    $display("ring reset sweep done");

    // Both resets together, at random points of an access.
    for (int round = 0; round < 20; round++) begin
      address = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
      send_bytes(8'h02, address, $urandom(), 0);
      repeat ($urandom_range(60, 0)) @(posedge core_clk);
      fork
        core_reset(200.0);
        begin
          #($urandom_range(60, 0));
          ring_reset(200.0);
        end
      join
      repeat (6) @(posedge ring_clk);
      replies.delete();
      expect_quiet(12);
      access(8'h01, address, 32'h0);
      access(8'h02, address, $urandom());
      access(8'h01, address, 32'h0);
    end
    $display("combined resets done");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e6);
    $error("watchdog: test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
