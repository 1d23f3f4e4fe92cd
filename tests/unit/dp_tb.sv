// Unit testbench of the accept queue, admission, request transmitter and event history.
`timescale 1ns / 1ps

module dp_tb;

  localparam real HALF_PERIOD = 6.2375;
  localparam int  LINKS       = 48;
  localparam int  BANKS       = 6;

  // CLOCK AND RESET
  logic clk        = 1'b0;
  logic core_rst_n = 1'b1;
  logic scan_en    = 1'b0;
  logic rst_n;
  logic rst_n_sync;

  always #(HALF_PERIOD) clk = ~clk;

  rrs_reset_sync reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (rst_n),
    .rst_n_sync(rst_n_sync)
  );

  // DESIGN UNDER TEST
  logic             acc_valid = 1'b0;
  logic [23:0]      acc_data  = '0;
  logic             acc_ready;
  logic             throttle;
  logic             head_valid;
  logic [23:0]      head_data;
  logic             issue;
  logic             hold;
  logic             push_valid;
  logic [5:0]       push_slot;
  logic [23:0]      push_word;
  logic [5:0]       margin;
  logic [3:0]       rtt;
  logic [3:0]       persist;
  logic [BANKS-1:0] flag_next   = '0;
  logic [BANKS-1:0] bank_flag   = '0;
  logic [LINKS-1:0] enable_mask = '1;
  logic [LINKS-1:0] push_mask   = '0;
  logic             tx_fclk;
  logic             tx_frame;
  logic [11:0]      tx_data;
  logic [50:0]      ring_head = '0;
  logic [50:0]      ring_queue_admit;
  logic [50:0]      ring_admit_history;
  logic [50:0]      ring_tail;

  rrs_accept_queue queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_data  (acc_data),
    .acc_ready (acc_ready),
    .throttle  (throttle),
    .head_valid(head_valid),
    .head_data (head_data),
    .issue     (issue),
    .hold      (hold),
    .ring_in   (ring_head),
    .ring_out  (ring_queue_admit)
  );

  rrs_admit #(
    .LINKS(LINKS)
  ) admit (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .head_valid(head_valid),
    .head_data (head_data),
    .bank_flag (bank_flag),
    .issue     (issue),
    .hold      (hold),
    .push_valid(push_valid),
    .push_slot (push_slot),
    .push_word (push_word),
    .margin    (margin),
    .rtt       (rtt),
    .persist   (persist),
    .ring_in   (ring_queue_admit),
    .ring_out  (ring_admit_history)
  );

  rrs_req_tx #(
    .LINKS(LINKS)
  ) req_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .fclk_rst_n(rst_n_sync),
    .push_valid(push_valid),
    .push_mask (push_mask),
    .tx_fclk   (tx_fclk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data)
  );

  rrs_history history (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_word (push_word),
    .ring_in   (ring_admit_history),
    .ring_out  (ring_tail)
  );

  // BANK STAND-IN
  // Flag and push mask registers as the banks keep them: the mask is loaded with the push at edge 3.
  always @(posedge clk) begin
    bank_flag <= flag_next;
    if (push_valid) begin
      push_mask <= enable_mask;
    end
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // PUSH SCOREBOARD
  // Every word taken at the port must come out as a push, in order, with the slot and the spacing.
  logic [23:0] sent [$];
  int          issued        = 0;
  int          pushes_total  = 0;
  int          last_push     = -100;
  int          cycle         = 0;
  logic [31:0] log_word [1024];
  bit          log_known [1024];

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      sent.delete();
      issued    = 0;
      last_push = -100;
    end else begin
      if (acc_valid && acc_ready) begin
        sent.push_back(acc_data);
      end
      if (push_valid) begin
        check(sent.size() > 0, "push without an accepted word");
        if (sent.size() > 0) begin
          check(push_word === sent[0], $sformatf("push word %h, expected %h", push_word, sent[0]));
          void'(sent.pop_front());
        end
        check(push_slot === 6'(issued), $sformatf("push slot %0d, expected %0d", push_slot, issued % 64));
        check(cycle - last_push >= 4, $sformatf("pushes %0d cycles apart", cycle - last_push));
        log_word[issued % 1024]  = {push_word, 8'(issued)};
        log_known[issued % 1024] = 1'b1;
        last_push = cycle;
        issued++;
        pushes_total++;
      end
    end
  end

  // REQUEST FRAME CHECKER
  // A push registered at edge 3 starts the frame at edge 4: lane k carries link 4k+c in cycle c.
  int          frame_phase   = -1;
  bit          frame_pending = 1'b0;
  logic [47:0] frame_mask    = '0;
  int          frames_seen   = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (frame_pending) begin
        frame_phase = 0;
        frame_mask  = push_mask;
        frames_seen++;
      end else if (frame_phase >= 0 && frame_phase < 3) begin
        frame_phase++;
      end else begin
        frame_phase = -1;
      end
      frame_pending = push_valid && rst_n;
      #0.5;
      if (rst_n !== 1'b1) begin
        frame_phase   = -1;
        frame_pending = 1'b0;
        check(tx_frame === 1'b0 && tx_data === 12'd0, "request lanes active in reset");
      end else begin
        logic [11:0] lanes;
        lanes = '0;
        if (frame_phase >= 0) begin
          for (int k = 0; k < 12; k++) begin
            lanes[k] = frame_mask[4*k+frame_phase];
          end
        end
        check(tx_frame === (frame_phase == 0), $sformatf("tx_frame %b in phase %0d", tx_frame, frame_phase));
        check(tx_data === lanes, $sformatf("tx_data %h, expected %h in phase %0d", tx_data, lanes, frame_phase));
      end
    end
  end

  // FORWARDED CLOCK CHECKER
  // tx_fclk rises only at falling core edges and falls only at rising ones, and lanes move only at rising edges.
  realtime last_rise    = 0;
  realtime last_fall    = 0;
  bit      phase_check  = 1'b1;
  int      fclk_rises   = 0;

  always @(posedge clk) last_rise = $realtime;
  always @(negedge clk) last_fall = $realtime;

  always @(posedge tx_fclk) begin
    if (phase_check) begin
      fclk_rises++;
      check($realtime == last_fall, "tx_fclk rises away from a falling core edge");
    end
  end

  always @(negedge tx_fclk) begin
    if (phase_check && rst_n === 1'b1) begin
      check($realtime == last_rise, "tx_fclk falls away from a rising core edge");
    end
  end

  always @(tx_data or tx_frame) begin
    if (rst_n === 1'b1) begin
      check($realtime == last_rise, "request lane moves away from a rising core edge");
    end
  end

  // QUEUE REFERENCE
  // Ready, throttle and the decision follow from the words held and the flags before each edge.
  // Ring reads of the counters return the value before the update of their cycle, and a write
  // wins over an increment.
  int          ref_count    = 0;
  bit          ref_port     = 1'b0;
  int          ref_gap      = 0;
  bit          ref_ready    = 1'b0;
  bit          ref_throttle = 1'b1;
  bit          ref_running  = 1'b0;
  bit          ref_push     = 1'b0;
  bit          ref_hold     = 1'b0;
  logic [31:0] model_counter [3];
  logic [31:0] counter_expect [$];

  initial begin
    forever begin
      bit          taken;
      bit          head;
      bit          flag;
      bit          count_throttle;
      logic        write;
      logic [15:0] address;
      logic [31:0] data;
      @(posedge clk);
      taken          = acc_valid === 1'b1 && ref_ready;
      head           = ref_count > 0;
      flag           = |bank_flag;
      count_throttle = ref_throttle && ref_running;
      write          = ring_head[50] && ring_head[49] && !ring_head[48];
      address        = ring_head[47:32];
      data           = ring_head[31:0];
      if (ring_head[50] && !ring_head[49] && !ring_head[48] && address >= 16'h0010 && address <= 16'h0012) begin
        counter_expect.push_back(model_counter[address - 16'h0010]);
      end
      if (rst_n !== 1'b1) begin
        ref_count        = 0;
        ref_port         = 1'b0;
        ref_gap          = 0;
        ref_ready        = 1'b0;
        ref_throttle     = 1'b1;
        ref_running      = 1'b0;
        ref_push         = 1'b0;
        ref_hold         = 1'b0;
        model_counter[0] = '0;
        model_counter[1] = '0;
        model_counter[2] = '0;
        counter_expect.delete();
      end else begin
        ref_push     = head && !flag && ref_gap == 0;
        ref_hold     = head && flag;
        ref_count    = ref_count + int'(ref_port) - int'(ref_push);
        ref_port     = taken;
        ref_ready    = ref_count + int'(ref_port) < 8;
        ref_throttle = ref_hold || ref_count + int'(ref_port) >= 6;
        ref_gap      = ref_push ? 3 : (ref_gap > 0 ? ref_gap - 1 : 0);
        ref_running  = 1'b1;
        if (write && address == 16'h0010) begin
          model_counter[0] = data;
        end else if (taken && model_counter[0] != '1) begin
          model_counter[0]++;
        end
        if (write && address == 16'h0011) begin
          model_counter[1] = data;
        end else if (ref_hold && model_counter[1] != '1) begin
          model_counter[1]++;
        end
        if (write && address == 16'h0012) begin
          model_counter[2] = data;
        end else if (count_throttle && model_counter[2] != '1) begin
          model_counter[2]++;
        end
      end
      #0.5;
      if (scan_en === 1'b0 && rst_n === 1'b1) begin
        check(acc_ready === ref_ready, $sformatf("acc_ready %b, expected %b", acc_ready, ref_ready));
        check(throttle === ref_throttle, $sformatf("throttle %b, expected %b", throttle, ref_throttle));
        check(push_valid === ref_push, $sformatf("push_valid %b, expected %b", push_valid, ref_push));
      end
    end
  end

  int counter_reads = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && ring_tail[50] && !ring_tail[49] && ring_tail[47:32] >= 16'h0010 && ring_tail[47:32] <= 16'h0012) begin
      check(counter_expect.size() > 0, "counter reply without a request");
      if (counter_expect.size() > 0) begin
        check(ring_tail[48] === 1'b1, "counter read not answered");
        check(ring_tail[31:0] === counter_expect[0],
              $sformatf("counter %h reads %h, expected %h", ring_tail[47:32], ring_tail[31:0], counter_expect[0]));
        void'(counter_expect.pop_front());
        counter_reads++;
      end
    end
  end

  // RING ACCESS
  // The packet passes the queue and admission nodes in one cycle each and the history in two.
  task automatic ring_send(input bit write, input logic [15:0] address, input logic [31:0] data);
    ring_head = {1'b1, write, 1'b0, address, data};
    step();
    ring_head = '0;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic done);
    int waited;
    ring_send(write, address, data);
    waited = 1;
    while (!ring_tail[50] && waited < 20) begin
      step();
      waited++;
    end
    check(ring_tail[50] === 1'b1, $sformatf("no reply from address %h", address));
    check(waited == 4, $sformatf("ring latency %0d cycles at address %h", waited, address));
    check(ring_tail[47:32] === address && ring_tail[49] === write, "reply header differs from the request");
    read_data = ring_tail[31:0];
    done      = ring_tail[48];
    step();
  endtask

  task automatic ring_expect(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input bit expected_done);
    logic [31:0] read_data;
    logic        done;
    ring_access(write, address, data, read_data, done);
    check(done === expected_done, $sformatf("address %h done %b", address, done));
    if (expected_done) begin
      check(read_data === expected, $sformatf("address %h reads %h, expected %h", address, read_data, expected));
    end
  endtask

  // STIMULUS HELPERS
  task automatic offer(input logic [23:0] word);
    acc_valid = 1'b1;
    acc_data  = word;
    check(acc_ready === 1'b1, "accept offered while not ready");
    step();
    acc_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((head_valid !== 1'b0 || admit.gap !== 2'd0) && limit < 200) begin
      step();
      limit++;
    end
    step(8);
  endtask

  task automatic set_flags(input logic [BANKS-1:0] value);
    flag_next = value;
    step(2);
  endtask

  task automatic core_reset(input realtime length);
    #(length * 0.37);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    @(posedge rst_n);
    #0.5;
  endtask

  // TESTS
  task automatic test_reset_release();
    check(acc_ready === 1'b0 && throttle === 1'b1, "ready low and throttle high in reset");
    check(tx_fclk === 1'b0 && tx_frame === 1'b0 && tx_data === '0, "request port quiet in reset");
    core_rst_n = 1'b1;
    @(posedge rst_n);
    #0.5;
    check(acc_ready === 1'b0 && throttle === 1'b1, "first cycle after release: not ready, throttled");
    step();
    check(acc_ready === 1'b1 && throttle === 1'b0, "ready and no throttle after release");
    check(push_slot === 6'd0 && head_valid === 1'b0, "slot and queue cleared");
  endtask

  task automatic test_config();
    ring_expect(1'b0, 16'h0000, 32'd0, 32'h5252_0030, 1'b1);
    ring_expect(1'b0, 16'h0001, 32'd0, 32'd4, 1'b1);
    ring_expect(1'b0, 16'h0002, 32'd0, 32'd4, 1'b1);
    ring_expect(1'b0, 16'h0003, 32'd0, 32'd2, 1'b1);
    check(margin === 6'd4 && rtt === 4'd4 && persist === 4'd2, "configuration defaults at the outputs");
    ring_expect(1'b1, 16'h0001, 32'd61, 32'd61, 1'b1);
    ring_expect(1'b0, 16'h0001, 32'd0, 32'd60, 1'b1);
    ring_expect(1'b1, 16'h0001, 32'h8000_0003, 32'h8000_0003, 1'b1);
    ring_expect(1'b0, 16'h0001, 32'd0, 32'd60, 1'b1);
    ring_expect(1'b1, 16'h0001, 32'd17, 32'd17, 1'b1);
    check(margin === 6'd17, "margin output follows the register");
    ring_expect(1'b1, 16'h0002, 32'd0, 32'd0, 1'b1);
    ring_expect(1'b0, 16'h0002, 32'd0, 32'd1, 1'b1);
    ring_expect(1'b1, 16'h0002, 32'h0000_0123, 32'h0000_0123, 1'b1);
    ring_expect(1'b0, 16'h0002, 32'd0, 32'd15, 1'b1);
    ring_expect(1'b1, 16'h0002, 32'd9, 32'd9, 1'b1);
    check(rtt === 4'd9, "rtt output follows the register");
    ring_expect(1'b1, 16'h0003, 32'd0, 32'd0, 1'b1);
    ring_expect(1'b0, 16'h0003, 32'd0, 32'd1, 1'b1);
    ring_expect(1'b1, 16'h0003, 32'd35, 32'd35, 1'b1);
    ring_expect(1'b0, 16'h0003, 32'd0, 32'd15, 1'b1);
    ring_expect(1'b1, 16'h0003, 32'd5, 32'd5, 1'b1);
    check(persist === 4'd5 && margin === 6'd17 && rtt === 4'd9, "configuration outputs after writes");
    ring_expect(1'b1, 16'h0000, 32'h1234_5678, 32'h1234_5678, 1'b1);
    ring_expect(1'b0, 16'h0000, 32'd0, 32'h5252_0030, 1'b1);
    ring_expect(1'b0, 16'h0004, 32'd0, 32'd0, 1'b0);
    ring_expect(1'b0, 16'h0013, 32'd0, 32'd0, 1'b0);
    ring_expect(1'b0, 16'h0020, 32'd0, 32'd0, 1'b0);
    ring_expect(1'b0, 16'h1400, 32'd0, 32'd0, 1'b0);
    ring_expect(1'b0, 16'h0FFF, 32'd0, 32'd0, 1'b0);
    ring_expect(1'b1, 16'h1005, 32'hDEAD_BEEF, 32'hDEAD_BEEF, 1'b1);
    ring_expect(1'b1, 16'h0001, 32'd4, 32'd4, 1'b1);
  endtask

  // One accept through the pipeline, edge by edge, with the request frame it makes.
  task automatic test_single();
    logic [23:0] word;
    logic [47:0] mask;
    word        = 24'hA5_C3_7E;
    mask        = 48'h9F3A_51C6_0E7B;
    enable_mask = mask;
    offer(word);
    check(head_valid === 1'b0, "edge 0: the word is in the port register only");
    step();
    check(head_valid === 1'b1 && head_data === word, "edge 1: the word is at the queue head");
    check(push_valid === 1'b0, "edge 1: no decision yet");
    step();
    check(push_valid === 1'b1 && push_word === word && head_valid === 1'b0, "edge 2: issued and popped");
    step();
    check(push_valid === 1'b0 && push_word === word, "edge 3: push word held");
    check(push_mask === mask && tx_frame === 1'b0, "edge 3: masks loaded, lanes idle");
    step();
    check(tx_frame === 1'b1, "edge 4: frame cycle 0");
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 12; k++) begin
        check(tx_data[k] === mask[4*k+c], $sformatf("lane %0d cycle %0d", k, c));
      end
      check(tx_frame === (c == 0), $sformatf("frame bit in cycle %0d", c));
      step();
    end
    check(tx_data === '0 && tx_frame === 1'b0, "lanes idle after the frame");
  endtask

  // Three words queued back to back issue exactly four cycles apart, with frames back to back.
  task automatic test_spacing();
    int issue_cycle [$];
    enable_mask = 48'hFFFF_0000_FFFF;
    acc_valid   = 1'b1;
    for (int i = 0; i < 3; i++) begin
      acc_data = 24'h100 + 24'(i);
      step();
    end
    acc_valid = 1'b0;
    for (int t = 0; t < 20; t++) begin
      if (push_valid === 1'b1) begin
        issue_cycle.push_back(t);
      end
      step();
    end
    check(issue_cycle.size() == 3, $sformatf("%0d issues of 3", issue_cycle.size()));
    if (issue_cycle.size() == 3) begin
      check(issue_cycle[1] - issue_cycle[0] == 4 && issue_cycle[2] - issue_cycle[1] == 4, "issues four cycles apart");
    end
    enable_mask = '1;
  endtask

  // Flags that change at a decision edge are seen one edge later. A flag raised at edge 5, as the
  // first push raises it, holds the second word at edge 6. A held head raises throttle.
  task automatic test_flag_edges();
    int          holds_before;
    logic [31:0] holds_read;
    logic        done;
    ring_access(1'b0, 16'h0011, 32'd0, holds_read, done);
    holds_before = int'(holds_read);
    acc_valid = 1'b1;
    acc_data  = 24'h0000AA;
    step();
    acc_data  = 24'h0000BB;
    step();
    acc_valid = 1'b0;
    flag_next = 6'b000100;
    check(head_valid === 1'b1 && head_data === 24'h0000AA, "A at the head at edge 1");
    step();
    check(bank_flag === 6'b000100, "flag rose at edge 2");
    check(push_valid === 1'b1 && push_word === 24'h0000AA, "A issued on the flag before the edge");
    check(throttle === 1'b0, "no hold at edge 2");
    step();
    check(throttle === 1'b1 && head_data === 24'h0000BB, "B held from edge 3, within the spacing");
    step(4);
    flag_next = 6'b000000;
    check(push_valid === 1'b0 && throttle === 1'b1, "B held at edge 7");
    step();
    check(push_valid === 1'b0 && throttle === 1'b1, "B still held at the edge where the flag falls");
    step();
    check(push_valid === 1'b1 && push_word === 24'h0000BB, "B issued one edge after the flag fell");
    check(throttle === 1'b0, "throttle low in the cycle of the issue");
    step(4);
    ring_expect(1'b0, 16'h0011, 32'd0, 32'(holds_before + 6), 1'b1);
    wait_idle();

    acc_valid = 1'b1;
    acc_data  = 24'h0000CC;
    step();
    acc_data  = 24'h0000DD;
    step();
    acc_valid = 1'b0;
    step();
    check(push_valid === 1'b1 && push_word === 24'h0000CC, "C issued at edge 2");
    step(2);
    flag_next = 6'b001000;
    check(bank_flag === 6'b000000 && throttle === 1'b0, "edge 4: no flag yet");
    step();
    check(bank_flag === 6'b001000 && throttle === 1'b0, "edge 5: flag set, no hold before it");
    step();
    check(push_valid === 1'b0 && throttle === 1'b1, "D held at edge 6 by the flag of edge 5");
    flag_next = 6'b000000;
    step(2);
    check(push_valid === 1'b1 && push_word === 24'h0000DD, "D issued once the flag fell");
  endtask

  // A held queue takes exactly eight words, then drains in order once the flags clear.
  task automatic test_full_empty();
    int taken;
    int ready_low_at;
    int first_pop;
    int t;
    set_flags(6'b100000);
    taken        = 0;
    ready_low_at = -1;
    acc_valid    = 1'b1;
    for (t = 0; t < 30; t++) begin
      acc_data = 24'h300 + 24'(taken);
      if (ready_low_at >= 0) begin
        check(acc_ready === 1'b0, "ready rose again while the queue is full and held");
      end else if (acc_ready === 1'b1) begin
        taken++;
      end else begin
        ready_low_at = taken;
      end
      step();
    end
    acc_valid = 1'b0;
    check(taken == 8, $sformatf("the queue took %0d words, expected 8", taken));
    check(ready_low_at == 8, "ready fell right after the eighth word");
    check(throttle === 1'b1 && hold === 1'b1, "throttle high with a full, held queue");
    check(head_valid === 1'b1 && head_data === 24'h300, "oldest word at the head");
    flag_next = '0;
    first_pop = -1;
    for (t = 0; t < 60; t++) begin
      step();
      if (push_valid === 1'b1 && first_pop < 0) begin
        first_pop = t;
        check(acc_ready === 1'b1, "ready rises at the first pop");
      end
    end
    check(first_pop >= 0, "the queue drained");
    check(head_valid === 1'b0 && acc_ready === 1'b1, "queue empty and ready after the drain");
    check(throttle === 1'b0, "no throttle once drained");
    check(sent.size() == 0, "every word was issued");
  endtask

  // Words arriving every cycle outrun the issues, so six words throttle without any hold.
  task automatic test_throttle_count();
    int high;
    high      = 0;
    acc_valid = 1'b1;
    for (int i = 0; i < 12; i++) begin
      acc_data = 24'h600 + 24'(i);
      step();
      high += int'(throttle === 1'b1);
      check(hold === 1'b0, "no hold without flags");
    end
    acc_valid = 1'b0;
    check(high > 0, "throttle rose from the word count alone");
    wait_idle();
    check(sent.size() == 0 && throttle === 1'b0, "words drained");
  endtask

  // Ring writes in the same cycle as an increment win, and reads see the value before it.
  task automatic test_counters();
    logic [31:0] value;
    logic        done;
    wait_idle();
    acc_valid = 1'b1;
    acc_data  = 24'h700;
    ring_send(1'b1, 16'h0010, 32'h0000_1000);
    acc_valid = 1'b0;
    wait_idle();
    ring_expect(1'b0, 16'h0010, 32'd0, 32'h0000_1000, 1'b1);
    acc_valid = 1'b1;
    acc_data  = 24'h701;
    ring_send(1'b0, 16'h0010, 32'd0);
    acc_valid = 1'b0;
    wait_idle();
    ring_expect(1'b0, 16'h0010, 32'd0, 32'h0000_1001, 1'b1);
    ring_expect(1'b1, 16'h0010, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 1'b1);
    offer(24'h702);
    wait_idle();
    ring_expect(1'b0, 16'h0010, 32'd0, 32'hFFFF_FFFF, 1'b1);
    ring_expect(1'b1, 16'h0010, 32'd0, 32'd0, 1'b1);

    set_flags(6'b010000);
    offer(24'h703);
    while (hold !== 1'b1) begin
      step();
    end
    ring_send(1'b1, 16'h0011, 32'h0000_0100);
    ring_send(1'b1, 16'h0012, 32'h0000_0200);
    step(3);
    ring_send(1'b0, 16'h0011, 32'd0);
    ring_send(1'b0, 16'h0012, 32'd0);
    step(2);
    ring_send(1'b1, 16'h0011, 32'hFFFF_FFFE);
    ring_send(1'b1, 16'h0012, 32'hFFFF_FFFE);
    step(5);
    ring_access(1'b0, 16'h0011, 32'd0, value, done);
    check(value === 32'hFFFF_FFFF, "holds saturates");
    ring_access(1'b0, 16'h0012, 32'd0, value, done);
    check(value === 32'hFFFF_FFFF, "throttle cycles saturates");
    set_flags(6'b000000);
    wait_idle();
    check(counter_expect.size() == 0, "every counter read answered");
  endtask

  // 1,030 issues fill both memories and wrap the log, then entries are read back.
  task automatic stream(input int count);
    int target;
    target    = issued + count;
    acc_valid = 1'b1;
    acc_data  = 24'($urandom);
    while (issued < target) begin
      logic ready_now;
      ready_now = acc_ready;
      step();
      if (ready_now) begin
        acc_data = 24'($urandom);
      end
    end
    acc_valid = 1'b0;
    wait_idle();
  endtask

  task automatic test_history();
    int entry;
    stream(1030);
    check(issued >= 1030, "stream issued");
    for (int i = 0; i < 40; i++) begin
      entry = (i < 8) ? (i * 73 + 500) % 1024 : int'($urandom_range(0, 1023));
      ring_expect(1'b0, 16'h1000 + 16'(entry), 32'd0, log_word[entry], 1'b1);
    end
    ring_expect(1'b0, 16'h1000 + 16'd511, 32'd0, log_word[511], 1'b1);
    ring_expect(1'b0, 16'h1000 + 16'd512, 32'd0, log_word[512], 1'b1);
    ring_expect(1'b0, 16'h1000 + 16'd1023, 32'd0, log_word[1023], 1'b1);
  endtask

  // A read that reaches the history in cycle 2, 3 or 4 of an issue: before the write, at the write, after it.
  task automatic read_around_write(input int read_cycle, input logic [23:0] word);
    int          entry;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] read_data;
    logic        done;
    wait_idle();
    entry    = issued % 1024;
    old_word = log_word[entry];
    new_word = {word, 8'(issued)};
    acc_valid = 1'b1;
    acc_data  = word;
    step();
    acc_valid = 1'b0;
    if (read_cycle > 2) begin
      step(read_cycle - 2);
    end
    ring_access(1'b0, 16'h1000 + 16'(entry), 32'd0, read_data, done);
    check(done === 1'b1, "history read answered");
    if (read_cycle < 3) begin
      check(read_data === old_word, $sformatf("read before the write: %h, expected the old %h", read_data, old_word));
    end else begin
      check(read_data === new_word, $sformatf("read in cycle %0d: %h, expected the new %h", read_cycle, read_data, new_word));
    end
    wait_idle();
    ring_expect(1'b0, 16'h1000 + 16'(entry), 32'd0, new_word, 1'b1);
  endtask

  task automatic test_read_during_write();
    read_around_write(2, 24'h11_22_33);
    read_around_write(3, 24'h44_55_66);
    read_around_write(4, 24'h77_88_99);
    read_around_write(3, 24'hAB_CD_EF);
    stream((511 - issued % 1024 + 1024) % 1024);
    read_around_write(3, 24'h51_15_11);
    read_around_write(3, 24'h51_25_12);
  endtask

  // Core reset in mid-traffic: the pipeline empties, slot and configuration return to their defaults.
  task automatic test_reset_traffic();
    set_flags(6'b000010);
    acc_valid = 1'b1;
    for (int i = 0; i < 5; i++) begin
      acc_data = 24'h900 + 24'(i);
      step();
    end
    acc_valid = 1'b0;
    core_reset(200.0);
    check(acc_ready === 1'b0 && throttle === 1'b1, "first cycle after reset: not ready");
    flag_next = '0;
    step();
    check(head_valid === 1'b0 && push_slot === 6'd0 && acc_ready === 1'b1, "queue and slot cleared");
    check(margin === 6'd4 && rtt === 4'd4 && persist === 4'd2, "configuration back to defaults");
    step();
    ring_expect(1'b0, 16'h0010, 32'd0, 32'd0, 1'b1);
    ring_expect(1'b0, 16'h0012, 32'd0, 32'd0, 1'b1);
    offer(24'hABCDEF);
    step(2);
    check(push_valid === 1'b1 && push_slot === 6'd0, "first issue after reset uses slot 0");
    wait_idle();
  endtask

  // The forwarded clock has the right polarity after every reset, whatever the release phase.
  task automatic test_fclk_reset();
    int rises;
    for (int i = 0; i < 6; i++) begin
      core_reset(200.0 + 1.7 * i);
      rises = fclk_rises;
      check(tx_fclk === 1'b0, "tx_fclk low in the first half cycle after release");
      step(10);
      check(fclk_rises - rises == 10, $sformatf("%0d tx_fclk rises in 10 cycles", fclk_rises - rises));
    end
    // Scan mode passes the reset pin straight through, so release it just before a rising edge.
    // The falling toggle then corrects the polarity within one cycle.
    @(negedge clk);
    scan_en     = 1'b1;
    phase_check = 1'b0;
    core_rst_n  = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    #3;
    core_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    phase_check = 1'b1;
    rises       = fclk_rises;
    step(8);
    check(fclk_rises - rises == 8, "tx_fclk polarity recovered after an asynchronous release");
    scan_en = 1'b0;
    core_reset(200.0);
    step();
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    core_rst_n = 1'b0;
    #200;
    test_reset_release();
    step(2);
    test_config();
    test_single();
    wait_idle();
    test_spacing();
    wait_idle();
    test_flag_edges();
    wait_idle();
    test_full_empty();
    wait_idle();
    test_throttle_count();
    test_counters();
    test_history();
    test_read_during_write();
    test_reset_traffic();
    test_fclk_reset();
    check(frames_seen == pushes_total, $sformatf("%0d frames for %0d issues", frames_seen, pushes_total));
    check(counter_reads > 5, "counter reads were checked against the model");
    $display("dp_tb: %0d issues, %0d frames, %0d counter reads checked", pushes_total, frames_seen, counter_reads);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "dp_tb failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $fatal(1, "dp_tb watchdog expired");
  end

endmodule
