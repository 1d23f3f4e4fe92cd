`timescale 1ns / 1ps
// Unit testbench of the register ring: byte port, handshake into core_clk and a chain of nodes.
module ring_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam int  NODES       = 20;   // a packet is longer on the ring than the shortest ring reset

  // CLOCKS AND RESETS
  real  ring_phase;
  real  ring_period;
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
    if (!$value$plusargs("ring_period=%f", ring_period)) begin
      ring_period = 50.0;
    end
    void'($urandom(seed));
    ring_phase = real'($urandom_range(49999, 0)) / 1000.0;
    $display("seed %0d ring_clk period %.3f ns phase %.3f ns", seed, ring_period, ring_phase);
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = !ring_clk;
      end
    join_none
  end

  rrs_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_pin),
    .scan_en   (1'b0),
    .rst_n_out (core_rst_n),
    .rst_n_sync()
  );

  rrs_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n_pin),
    .scan_en   (1'b0),
    .rst_n_out (ring_rst_n),
    .rst_n_sync()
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
    .scan_en       (1'b0),
    .ring_rst_n_pin(ring_rst_n_pin),
    .ring_launch   (chain[0]),
    .ring_return   (chain[NODES])
  );

  // Node n owns the 16 words from 0x100 * n, each a plain register with a known reset value.
  function automatic logic [31:0] reset_value(input logic [15:0] address);
    return 32'hc0de_0000 | 32'(address);
  endfunction

  logic [NODES-1:0] strobe;
  logic             stress_on = 1'b0;
  int               written [logic [31:0]];   // register writes by value, during the random resets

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
      .scan_en  (1'b0),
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

    always @(posedge core_clk) begin
      if (stress_on && reg_write) begin
        written[reg_wdata] = written.exists(reg_wdata) ? written[reg_wdata] + 1 : 1;
      end
    end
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

  // RING EDGE COUNT
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // BYTE DRIVER
  int   last_byte_edge = 0;          // ring_edges at the edge that took the seventh byte
  logic last_byte_in_core_reset;     // the core reset pin was low at that edge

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
    last_byte_in_core_reset = !core_rst_n_pin;
    #5;
    last_byte_edge = ring_edges;
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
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
  // Edge counts at the pin changes: the first ring_clk edge after a change is that count plus one.
  int core_fall_edge = 0;
  int core_rise_edge = 0;
  int ring_rise_edge = 0;

  always @(negedge core_rst_n_pin) begin
    core_fall_edge = ring_edges;
  end

  always @(posedge core_rst_n_pin) begin
    core_rise_edge = ring_edges;
  end

  always @(posedge ring_rst_n_pin) begin
    ring_rise_edge = ring_edges;
  end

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

  localparam real MINIMUM_RESET = 200.0;
  localparam int  KIND_CORE     = 0;
  localparam int  KIND_RING     = 1;
  localparam int  KIND_BOTH     = 2;

  function automatic string kind_name(input int kind);
    return (kind == KIND_CORE) ? "core" : (kind == KIND_RING) ? "ring" : "both";
  endfunction

  task automatic pulse(input int kind, input real length);
    if (kind == KIND_CORE) begin
      core_reset(length);
    end else if (kind == KIND_RING) begin
      ring_reset(length);
    end else begin
      fork
        core_reset(length);
        ring_reset(length);
      join
    end
  endtask

  // Ring edges after the core reset pin rose, and the reply expected of a request whose
  // last byte was taken at that edge: refused while the pin is low from the fourth edge after
  // it fell, served from the seventh edge after it rose once the reset lasted the minimum.
  int latest_refusal [int];   // by reset length in ns

  task automatic check_core_refusal(input logic [39:0] reply, input real length, input string where);
    int after_fall;
    int after_rise;
    after_fall = last_byte_edge - core_fall_edge;
    after_rise = last_byte_in_core_reset ? -1 : last_byte_edge - core_rise_edge;
    if (reply === {8'h01, 32'h0} && after_rise >= 0) begin
      if (!latest_refusal.exists(int'(length)) || after_rise > latest_refusal[int'(length)]) begin
        latest_refusal[int'(length)] = after_rise;
      end
    end
    if (after_rise < 0 && after_fall >= 4 && reply !== {8'h01, 32'h0}) begin
      fail($sformatf("%s: last byte at ring edge %0d of a core reset, reply %h, expected refused", where,
                     after_fall, reply));
    end
    if (after_rise >= 7 && length >= MINIMUM_RESET && reply[39:32] == 8'h01) begin
      fail($sformatf("%s: last byte at ring edge %0d after a core reset of %.0f ns, refused", where, after_rise,
                     length));
    end
  endtask

  // The reset falls a number of core cycles after the ring edge that takes the sixth byte of
  // a write, so that the offsets run through the launch, the toggle crossing, the ring, the
  // acknowledge crossing and the reply. An access follows in the first cycle that the port
  // takes bytes after the reset, and nothing may happen after it without a request.
  task automatic reset_round(input int kind, input real length, input int offset);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    logic [39:0] reply;
    logic        received;
    int          accesses_before;
    int          accesses_interrupted;
    int          replies_before_reset;
    string       where;

    where    = $sformatf("%s reset of %.0f ns at offset %0d", kind_name(kind), length, offset);
    address  = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
    value    = $urandom();
    previous = model_value(address);
    accesses_before = accesses;
    replies.delete();
    replies_before_reset = 0;

    fork
      send_bytes(8'h02, address, value, 0);
      begin
        repeat (7) @(posedge ring_clk);
        repeat (offset) @(posedge core_clk);
        #1;
        replies_before_reset = replies.size();
        pulse(kind, length);
      end
    join

    if (kind == KIND_CORE) begin
      // The write is answered, done or refused, and the registers are reset anyway.
      wait_reply(reply, received, 40);
      if (!received) begin
        fail($sformatf("%s: no reply", where));
      end else if (reply !== {8'h00, value} && reply !== {8'h01, 32'h0}) begin
        fail($sformatf("%s: reply %h", where, reply));
      end else begin
        check_core_refusal(reply, length, where);
      end
      accesses_interrupted = accesses - accesses_before;
      if (accesses_interrupted > 1) begin
        fail($sformatf("%s: %0d register accesses", where, accesses_interrupted));
      end
      if (reply === {8'h00, value} && accesses_interrupted != 1) begin
        fail($sformatf("%s: answered but not done", where));
      end

      // Next write from the first cycle, refused or done once.
      accesses_before = accesses;
      send_bytes(8'h02, address, ~value, 0);
      wait_reply(reply, received, 40);
      if (!received) begin
        fail($sformatf("%s: no reply to the first access after it", where));
      end else if (reply === {8'h00, ~value}) begin
        model[address] = ~value;
        if (accesses - accesses_before != 1) begin
          fail($sformatf("%s: first access after it answered, %0d register accesses", where,
                         accesses - accesses_before));
        end
      end else if (reply === {8'h01, 32'h0}) begin
        if (accesses != accesses_before) begin
          fail($sformatf("%s: first access after it refused, %0d register accesses", where,
                         accesses - accesses_before));
        end
      end else begin
        fail($sformatf("%s: first access after it, reply %h", where, reply));
      end
      check_core_refusal(reply, length, {where, ", first access after it"});
    end else begin
      // No reply after the ring reset. The write took effect at most once, before the reply
      // that may have been sent ahead of the reset.
      if (replies.size() > replies_before_reset) begin
        fail($sformatf("%s: reply during the reset", where));
      end
      if (replies.size() == 1 && replies[0] !== {8'h00, value}) begin
        fail($sformatf("%s: reply %h before the reset", where, replies[0]));
      end
      replies_before_reset = replies.size();
      replies.delete();

      // A read from the third ring_clk edge after the pin rose: always served, and it waits for
      // a write still on the ring.
      wait_ring_ready();
      send_bytes(8'h01, address, 32'h0, 0);
      wait_reply(reply, received, 40);
      accesses_interrupted = accesses - accesses_before - 1;
      if (accesses_interrupted < 0 || accesses_interrupted > 1) begin
        fail($sformatf("%s: %0d register accesses with the read after it", where, accesses - accesses_before));
      end
      if (replies_before_reset == 1 && accesses_interrupted != 1) begin
        fail($sformatf("%s: answered before the reset but not done", where));
      end
      if (kind == KIND_RING && accesses_interrupted == 1) begin
        model[address] = value;
      end else if (kind == KIND_RING) begin
        model[address] = previous;
      end
      if (!received) begin
        fail($sformatf("%s: no reply to the read after it", where));
      end else if (reply !== {8'h00, model_value(address)}) begin
        fail($sformatf("%s: read after it gave %h, expected %h", where, reply, {8'h00, model_value(address)}));
      end
    end

    expect_quiet(12);
    access(8'h01, address, 32'h0);
    if ($urandom_range(1, 0) == 1) begin
      access(8'h02, address, $urandom());
    end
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

  // RANDOM RESETS
  // Writes of distinct values follow one another while resets of random kind, length and
  // spacing fall anywhere. The writer stops sending when the ring reset pin falls and starts
  // again from the third ring_clk edge after it rises. No value may reach a register twice,
  // and a value answered as done must have reached one exactly once.
  int ring_reset_count = 0;

  always @(negedge ring_rst_n_pin) begin
    ring_reset_count++;
  end

  task automatic send_until_ring_reset(input logic [15:0] address, input logic [31:0] data,
                                       output logic cut);
    logic [7:0] request [7];
    int         count_before;
    request = '{8'h02, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    count_before = ring_reset_count;
    cut = 1'b0;
    for (int index = 0; index < 7 && !cut; index++) begin
      @(posedge ring_clk);
      #5;
      if (ring_reset_count != count_before || ring_rst_n_pin !== 1'b1) begin
        cut = 1'b1;
      end else begin
        ring_in_valid = 1'b1;
        ring_in_data  = request[index];
      end
    end
    if (!cut) begin
      @(posedge ring_clk);
      #5;
      cut = ring_reset_count != count_before;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic random_resets(input int writes);
    logic [31:0] value;
    logic [15:0] address;
    logic        cut;
    logic        done;
    int          count_before;
    int          waited;
    int          answered [logic [31:0]];
    int          refused = 0;
    int          lost = 0;
    int          resets = 0;
    logic        writing = 1'b1;

    written.delete();
    stress_on = 1'b1;
    fork
      while (writing) begin
        #($urandom_range(1500, 0));
        pulse($urandom_range(KIND_BOTH, KIND_CORE), real'($urandom_range(400, 10)));
        resets++;
      end
      begin
        for (int index = 0; index < writes; index++) begin
          while (ring_rst_n_pin !== 1'b1 || ring_edges < ring_rise_edge + 2) begin
            @(posedge ring_clk);
          end
          value   = {16'h5a5a, 16'(index)};
          address = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
          replies.delete();
          send_until_ring_reset(address, value, cut);
          count_before = ring_reset_count;
          done = cut;
          waited = 0;
          while (!done) begin
            @(posedge ring_clk);
            #1;
            waited++;
            if (replies.size() > 0) begin
              done = 1'b1;
              if (replies[0] === {8'h00, value}) begin
                answered[value] = 1;
              end else if (replies[0] === {8'h01, 32'h0}) begin
                refused++;
              end else begin
                fail($sformatf("random resets: write %h answered %h", value, replies[0]));
              end
            end else if (ring_reset_count != count_before) begin
              done = 1'b1;
              lost++;
            end else if (waited > 60) begin
              done = 1'b1;
              fail($sformatf("random resets: no reply to write %h", value));
            end
          end
          if (cut) begin
            lost++;
          end
        end
        writing = 1'b0;
      end
    join
    repeat (40) @(posedge ring_clk);
    stress_on = 1'b0;

    foreach (written[value]) begin
      if (written[value] > 1) begin
        fail($sformatf("random resets: write %h reached a register %0d times", value, written[value]));
      end
    end
    foreach (answered[value]) begin
      if (!written.exists(value)) begin
        fail($sformatf("random resets: write %h answered as done but never reached a register", value));
      end
    end
    $display("random resets: %0d writes, %0d resets, %0d done, %0d refused, %0d cut or unanswered", writes, resets,
             answered.size(), refused, lost);
  endtask

  // TEST SEQUENCE
  initial begin
    logic [39:0] reply;
    logic        received;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] previous;
    int          accesses_before;
    static int   f6_kinds [2] = '{KIND_RING, KIND_CORE};
    static real  lengths [3]  = '{MINIMUM_RESET, 120.0, 60.0};
    string       where;

    #(2.0 * ring_period);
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

    // Core reset at the minimum length and below it, with the last byte of a write at each
    // half ring cycle from the fall of the pin to 17 ring cycles after its rise.
    foreach (lengths[length_index]) begin
      for (int step = 0; step < 40; step++) begin
        address = {8'($urandom_range(NODES - 1, 0)), 4'h0, 4'($urandom())};
        value   = $urandom();
        accesses_before = accesses;
        fork
          begin
            #(ring_period * real'(step) / 2.0);
            send_bytes(8'h02, address, value, 0);
          end
          begin
            #(6.0 * ring_period);
            core_reset(lengths[length_index]);
          end
        join
        where = $sformatf("core reset of %.0f ns, last byte at step %0d", lengths[length_index], step);
        wait_reply(reply, received, 40);
        if (!received) begin
          fail($sformatf("%s: no reply", where));
        end else if (reply === {8'h00, value}) begin
          model[address] = value;
          if (accesses - accesses_before != 1) begin
            fail($sformatf("%s: answered but not done once", where));
          end
        end else if (reply === {8'h01, 32'h0}) begin
          if (accesses != accesses_before) begin
            fail($sformatf("%s: refused but done", where));
          end
        end else begin
          fail($sformatf("%s: reply %h", where, reply));
        end
        check_core_refusal(reply, lengths[length_index], where);
        expect_quiet(4);
        access(8'h01, address, 32'h0);
      end
    end
    $display("core reset release sweep done");

    // Design review F6: an odd number of accesses leaves the request toggle high, and a reset
    // of 120 ns falls just after a ring_clk edge. The ring side clears the toggle at the third
    // edge, after a core side that watched the other reset pin had unblocked.
    foreach (f6_kinds[index]) begin
      pulse(KIND_BOTH, MINIMUM_RESET);
      repeat (6) @(posedge ring_clk);
      access(8'h02, 16'h0105, 32'h0f6f_0f6f);
      @(posedge ring_clk);
      #1;
      pulse(f6_kinds[index], 120.0);
      expect_quiet(16);
      access(8'h01, 16'h0105, 32'h0);
    end
    $display("F6 case done");

    // Each reset alone and both together, at the minimum and below it, in each core cycle of
    // a write from its sixth byte to its reply.
    foreach (lengths[length_index]) begin
      for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) begin
        for (int offset = 0; offset < 72; offset++) begin
          reset_round(kind, lengths[length_index], offset);
        end
      end
    end
    foreach (latest_refusal[length]) begin
      $display("core reset of %0d ns: latest refusal at ring edge %0d after the pin rose", length,
               latest_refusal[length]);
    end
    $display("reset matrix done");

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

    random_resets(600);
    pulse(KIND_BOTH, MINIMUM_RESET);
    repeat (4) @(posedge ring_clk);
    replies.delete();
    expect_quiet(12);
    access(8'h02, 16'h0203, 32'h1357_9bdf);
    access(8'h01, 16'h0203, 32'h0);
    access(8'h01, 16'hffff, 32'h0);
    $display("random resets done");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5.0e6 * ring_period / 50.0);
    $error("watchdog: test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
