`timescale 1ns / 1ps
// Unit testbench of the busy-return path: receiver, frame FIFO and reconciliation.
module rx_tb;

  localparam real CORE_PERIOD = 12.475;
  localparam int  LINKS       = 48;
  localparam int  BANKS       = 6;

  // CLOCKS AND RESETS
  real  rx_period;
  real  rx_phase;
  int   seed;
  logic core_clk       = 1'b0;
  logic rx_fclk        = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic rx_rst_n_pin   = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rx_phase  = real'($urandom_range(12474, 0)) / 1000.0;
    rx_period = CORE_PERIOD + (real'($urandom_range(40, 0)) - 20.0) / 1000.0;
    $display("seed %0d rx_fclk period %.3f ns phase %.3f ns", seed, rx_period, rx_phase);
    fork
      forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
      begin
        #(rx_phase);
        forever #(rx_period / 2.0) rx_fclk = !rx_fclk;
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

  rrs_reset_sync rx_reset_sync (
    .clk       (rx_fclk),
    .rst_n_in  (rx_rst_n_pin),
    .scan_en   (1'b0),
    .rst_n_out (rx_rst_n),
    .rst_n_sync()
  );

  // DESIGN UNDER TEST
  logic             rx_frame = 1'b0;
  logic [11:0]      rx_data  = '0;
  logic             write_valid;
  logic [112:0]     write_data;
  logic             write_ready;
  logic             read_valid;
  logic [112:0]     read_data;
  logic             read_pop;
  logic [BANKS-1:0] dispatch_valid;
  logic [BANKS-1:0] dispatch_lost;
  logic [LINKS-1:0] dispatch_busy;
  logic [LINKS-1:0] dispatch_done;
  logic [LINKS-1:0] mismatch = '0;
  logic [50:0]      ring_in  = '0;
  logic [50:0]      ring_out;

  rrs_busy_rx receiver (
    .rx_fclk          (rx_fclk),
    .rx_rst_n         (rx_rst_n),
    .rx_frame         (rx_frame),
    .rx_data          (rx_data),
    .frame_write_valid(write_valid),
    .frame_write_data (write_data),
    .frame_write_ready(write_ready)
  );

  rrs_frame_fifo fifo (
    .write_clk      (rx_fclk),
    .write_rst_n    (rx_rst_n),
    .read_rst_n_pin (core_rst_n_pin),
    .scan_en        (1'b0),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .read_clk       (core_clk),
    .read_rst_n     (core_rst_n),
    .write_rst_n_pin(rx_rst_n_pin),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_pop       (read_pop)
  );

  rrs_reconcile reconcile (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (1'b0),
    .fifo_valid    (read_valid),
    .fifo_data     (read_data),
    .fifo_pop      (read_pop),
    .dispatch_valid(dispatch_valid),
    .dispatch_lost (dispatch_lost),
    .dispatch_busy (dispatch_busy),
    .dispatch_done (dispatch_done),
    .mismatch      (mismatch),
    .ring_in       (ring_in),
    .ring_out      (ring_out)
  );

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%.1f ns: %s", $realtime, message);
  endtask

  // FRAME SOURCE
  // Frames run back to back. A test sets inject, and the next frame carries that fault.
  typedef enum int {
    CLEAN,
    SPLIT,           // rising and falling frame samples differ in one cycle
    MISSING_MARKER,  // no marker in cycle 0
    SHORT_FRAME,     // a marker after one to three cycles
    GAP,             // idle cycles after the frame
    SPLIT_RUN,       // split_run_length split cycles, no frame
    IDLE_RUN         // idle_run_length idle cycles
  } fault_t;

  typedef struct {
    logic        rise_frame;
    logic        fall_frame;
    logic [11:0] busy;
    logic [11:0] done;
    int          frame;      // frame number, or -1
    int          position;
  } lane_cycle_t;

  lane_cycle_t cycle_queue[$];
  fault_t      inject            = CLEAN;
  logic        previous_clean    = 1'b0;
  int          split_run_length  = 0;
  int          idle_run_length   = 0;
  int          frame_number      = 0;
  int          frame_errors      = 0;
  int          alignment_errors  = 0;
  logic [47:0] frame_busy[int];
  logic [47:0] frame_done[int];
  real         frame_start[int];
  real         frame_end[int];
  int          expected_frames[$];

  function automatic void push_cycle(input logic rise, input logic fall, input logic [47:0] busy,
                                     input logic [47:0] done, input int frame, input int position);
    lane_cycle_t item;
    item.rise_frame = rise;
    item.fall_frame = fall;
    item.frame      = frame;
    item.position   = position;
    for (int lane = 0; lane < 12; lane++) begin
      item.busy[lane] = busy[4*lane + position];
      item.done[lane] = done[4*lane + position];
    end
    cycle_queue.push_back(item);
  endfunction

  function automatic void add_frame();
    logic [47:0] busy;
    logic [47:0] done;
    int          id;
    int          split_position;
    int          length;
    fault_t      fault;

    busy  = {$urandom(), $urandom()};
    done  = {$urandom(), $urandom()};
    id = frame_number++;

    // A fault always starts from a locked deframer at cycle 0, so that its counts are known.
    if (previous_clean) begin
      fault  = inject;
      inject = CLEAN;
    end else begin
      fault = CLEAN;
    end
    previous_clean = fault == CLEAN;

    case (fault)
      CLEAN: begin
        for (int position = 0; position < 4; position++) begin
          push_cycle(position == 0, position == 0, busy, done, id, position);
        end
        frame_busy[id] = busy;
        frame_done[id] = done;
        expected_frames.push_back(id);
      end
      SPLIT: begin
        split_position = $urandom_range(3, 0);
        for (int position = 0; position < 4; position++) begin
          if (position == split_position) begin
            push_cycle($urandom_range(1, 0) == 1 ? 1'b1 : 1'b0, 1'b0, busy, done, -1, position);
            cycle_queue[$].fall_frame = !cycle_queue[$].rise_frame;
          end else begin
            push_cycle(position == 0, position == 0, busy, done, -1, position);
          end
        end
        frame_errors++;
      end
      MISSING_MARKER: begin
        for (int position = 0; position < 4; position++) begin
          push_cycle(1'b0, 1'b0, busy, done, -1, position);
        end
        alignment_errors++;
      end
      SHORT_FRAME: begin
        length = $urandom_range(3, 1);
        for (int position = 0; position < length; position++) begin
          push_cycle(position == 0, position == 0, busy, done, -1, position);
        end
        alignment_errors++;
      end
      GAP: begin
        length = $urandom_range(5, 1);
        for (int position = 0; position < length; position++) begin
          push_cycle(1'b0, 1'b0, busy, done, -1, 0);
        end
        alignment_errors++;
      end
      IDLE_RUN: begin
        for (int index = 0; index < idle_run_length; index++) begin
          push_cycle(1'b0, 1'b0, busy, done, -1, 0);
        end
        alignment_errors++;
      end
      default: begin
        for (int index = 0; index < split_run_length; index++) begin
          push_cycle(1'b1, 1'b0, busy, done, -1, index % 4);
        end
        frame_errors += split_run_length;
        if ((split_run_length % 4) != 0) begin
          alignment_errors++;
        end
      end
    endcase
  endfunction

  // LANE DRIVER
  // Each sample is driven a quarter period before the edge that takes it (centre-aligned).
  lane_cycle_t current;
  int          last_frame_ended = -1;

  initial begin
    current.rise_frame = 1'b0;
    current.fall_frame = 1'b0;
    current.busy       = '0;
    current.done       = '0;
    current.frame      = -1;
    current.position   = 0;
    forever begin
      @(posedge rx_fclk);
      #(rx_period / 4.0);
      rx_frame = current.fall_frame;
      rx_data  = current.done;
      @(negedge rx_fclk);
      #(rx_period / 4.0);
      if (cycle_queue.size() == 0) begin
        add_frame();
      end
      current = cycle_queue.pop_front();
      rx_frame = current.rise_frame;
      rx_data  = current.busy;
      if (current.frame >= 0 && current.position == 0) begin
        frame_start[current.frame] = $realtime;
      end
      if (current.frame >= 0 && current.position == 3) begin
        frame_end[current.frame] = $realtime + rx_period;
        last_frame_ended         = current.frame;
      end
    end
  end

  // RESET EVENTS
  // A frame may be lost only near a reset: for an rx reset if it started before the pin rose,
  // for a core reset if it ended before the rx side could see the release.
  real rx_reset_fall[$];
  real rx_reset_rise[$];
  real core_reset_fall[$];
  real core_reset_rise[$];

  function automatic bit may_drop(input int id);
    real start_time;
    real end_time;
    real rise_time;
    start_time = frame_start.exists(id) ? frame_start[id] : 0.0;
    end_time   = frame_end.exists(id) ? frame_end[id] : $realtime;
    for (int index = 0; index < rx_reset_fall.size(); index++) begin
      rise_time = (index < rx_reset_rise.size()) ? rx_reset_rise[index] : 1.0e12;
      if (end_time > rx_reset_fall[index] - 16.0 * CORE_PERIOD && start_time < rise_time) begin
        return 1'b1;
      end
    end
    for (int index = 0; index < core_reset_fall.size(); index++) begin
      rise_time = (index < core_reset_rise.size()) ? core_reset_rise[index] : 1.0e12;
      if (end_time > core_reset_fall[index] - 16.0 * CORE_PERIOD && end_time < rise_time + 6.0 * CORE_PERIOD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RX-SIDE CONTROL
  logic rx_monitor_on = 1'b0;

  initial begin
    repeat (4) @(posedge rx_fclk);
    rx_monitor_on = 1'b1;
  end

  always @(posedge rx_fclk) begin
    if (rx_monitor_on && $isunknown({write_valid, write_ready})) begin
      fail("rx-side control unknown");
    end
  end

  // DISPATCH MONITOR
  int   frames_since_core_reset = 0;
  int   frames_matched          = 0;
  logic monitor_on              = 1'b0;   // from the fourth core cycle, when reset has acted

  initial begin
    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;
  end

  always @(posedge core_clk) begin
    if (!monitor_on) begin
      // outputs are unknown until the reset synchronizer has seen a clock edge
    end else if (!core_rst_n_pin && dispatch_valid !== '0) begin
      fail("dispatch during core reset");
    end
    if (monitor_on && $isunknown({read_valid, read_pop, ring_out[50]})) begin
      fail("core-side control unknown");
    end
    if (monitor_on && dispatch_valid !== '0 && dispatch_valid !== '1) begin
      fail($sformatf("dispatch valid bits differ or are unknown: %b", dispatch_valid));
    end
    if (monitor_on && dispatch_valid[0] === 1'b1) begin
      frames_since_core_reset++;
      match_frame(dispatch_busy, dispatch_done);
    end
  end

  // FRAME LOSS MONITOR
  // A word without a frame, popped in the cycle before edge k, gives one pulse to every bank
  // in the cycle before edge k + 2. Frame words give none.
  logic [1:0] lost_pops = '0;
  int         loss_pulses = 0;
  int         cycles_since_dispatch = 1000;
  int         dispatch_to_loss_min = 1000;

  always @(posedge core_clk) begin
    logic expected;
    expected = lost_pops[1];
    if (!core_rst_n) begin
      lost_pops = '0;
      expected  = 1'b0;
    end else begin
      lost_pops = {lost_pops[0], read_valid && read_pop && !read_data[112]};
    end
    if (monitor_on && dispatch_lost !== {BANKS{expected}}) begin
      fail($sformatf("dispatch lost %b, expected %b", dispatch_lost, {BANKS{expected}}));
    end
    if (monitor_on && dispatch_lost[0] === 1'b1) begin
      loss_pulses++;
      if (cycles_since_dispatch + 1 < dispatch_to_loss_min) dispatch_to_loss_min = cycles_since_dispatch + 1;
    end
    cycles_since_dispatch = (monitor_on && dispatch_valid[0] === 1'b1) ? 0 : cycles_since_dispatch + 1;
  end

  // Every word that the FIFO refuses away from a core reset is followed by a word without a
  // frame, which must not merge into a frame word.
  logic loss_owed = 1'b0;
  int   refusals  = 0;
  real  core_release_seen = -1.0e9;

  always @(posedge rx_fclk) begin
    if (!core_rst_n_pin) begin
      core_release_seen = $realtime;
    end
    if (!rx_rst_n) begin
      loss_owed = 1'b0;
    end else if (rx_monitor_on && write_valid && write_ready) begin
      if (loss_owed && write_data[112]) begin
        fail("a refused word was followed by a frame word with no word without a frame before it");
      end
      loss_owed = 1'b0;
    end else if (rx_monitor_on && write_valid && !write_ready
                 && $realtime > core_release_seen + 8.0 * CORE_PERIOD) begin
      loss_owed = 1'b1;
      refusals++;
    end
  end

  task automatic match_frame(input logic [47:0] busy, input logic [47:0] done);
    int id;
    forever begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("dispatched frame busy %h done %h was never sent or came twice", busy, done));
        return;
      end
      id = expected_frames.pop_front();
      if (frame_busy[id] === busy && frame_done[id] === done) begin
        frames_matched++;
        return;
      end
      if (!may_drop(id)) begin
        fail($sformatf("frame %0d (ended %.1f ns) lost away from any reset", id, frame_end[id]));
      end
    end
  endtask

  // Every frame that ended more than 24 cycles ago has arrived or could be lost.
  task automatic check_nothing_lost();
    while (expected_frames.size() > 0 && frame_end.exists(expected_frames[0])
           && frame_end[expected_frames[0]] < $realtime - 24.0 * CORE_PERIOD) begin
      if (!may_drop(expected_frames[0])) begin
        fail($sformatf("frame %0d (ended %.1f ns) never dispatched", expected_frames[0], frame_end[expected_frames[0]]));
      end
      void'(expected_frames.pop_front());
    end
  endtask

  // RING ACCESS
  // The packet enters the reconciliation nodes directly and comes back three cycles later.
  task automatic ring_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic done, output logic [31:0] result);
    @(posedge core_clk);
    #1;
    ring_in = {1'b1, write, 1'b0, address, data};
    @(posedge core_clk);
    #1;
    ring_in = '0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    if (ring_out[50] !== 1'b1 || ring_out[49] !== write || ring_out[47:32] !== address) begin
      fail($sformatf("ring packet for %h did not come back intact: %h", address, ring_out));
    end
    done   = ring_out[48];
    result = ring_out[31:0];
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic        done;
    logic [31:0] result;
    ring_access(1'b0, address, 32'h0, done, result);
    if (done !== 1'b1 || result !== value) begin
      fail($sformatf("read %h gave done %b value %h, expected %h", address, done, result, value));
    end
  endtask

  task automatic expect_unowned(input logic [15:0] address);
    logic        done;
    logic [31:0] result;
    ring_access(1'b0, address, 32'hdead_beef, done, result);
    if (done !== 1'b0) begin
      fail($sformatf("address %h answered", address));
    end
  endtask

  // Reads the frame counter and compares it with the dispatches seen up to the read cycle.
  task automatic check_frame_count();
    logic        done;
    logic [31:0] result;
    int          seen;
    @(posedge core_clk);
    #1;
    ring_in = {1'b1, 1'b0, 1'b0, 16'h0020, 32'h0};
    @(posedge core_clk);
    #1;
    seen    = frames_since_core_reset;
    ring_in = '0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    done   = ring_out[48];
    result = ring_out[31:0];
    if (done !== 1'b1 || result !== 32'(seen)) begin
      fail($sformatf("frame counter %0d, %0d dispatches seen", result, seen));
    end
  endtask

  function automatic int saturate(input int count);
    return (count > 255) ? 255 : count;
  endfunction

  task automatic check_error_counts();
    expect_read(16'h0021, 32'(saturate(frame_errors)));
    expect_read(16'h0022, 32'(saturate(alignment_errors)));
  endtask

  // MISMATCH PULSES
  logic             pulses_on = 1'b0;
  logic [LINKS-1:0] forced_pulses = '0;   // set by a test at a clock edge, driven in that cycle
  int unsigned      mismatch_expected[LINKS];

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      mismatch_expected[link] = 0;
    end
    forever begin
      @(posedge core_clk);
      #1;
      mismatch      = forced_pulses;
      forced_pulses = '0;
      if (pulses_on && core_rst_n) begin
        for (int link = 0; link < LINKS; link++) begin
          if ($urandom_range(15, 0) == 0) begin
            mismatch[link] = 1'b1;
            if (mismatch_expected[link] != 32'hffff) begin
              mismatch_expected[link]++;
            end
          end
        end
      end
    end
  end

  task automatic check_mismatch_counts();
    pulses_on = 1'b0;
    repeat (4) @(posedge core_clk);
    for (int link = 0; link < LINKS; link++) begin
      expect_read(16'h0400 + 16'(link), mismatch_expected[link]);
    end
  endtask

  // RESETS
  task automatic rx_reset(input real length);
    rx_rst_n_pin = 1'b0;
    rx_reset_fall.push_back($realtime);
    #(length);
    rx_rst_n_pin = 1'b1;
    rx_reset_rise.push_back($realtime);
    frame_errors     = 0;
    alignment_errors = 0;
  endtask

  task automatic core_reset(input real length);
    core_rst_n_pin = 1'b0;
    core_reset_fall.push_back($realtime);
    #(length);
    core_rst_n_pin = 1'b1;
    core_reset_rise.push_back($realtime);
    frames_since_core_reset = 0;
    for (int link = 0; link < LINKS; link++) begin
      mismatch_expected[link] = 0;
    end
  endtask

  // Lets traffic settle and checks everything that is steady.
  task automatic settle_and_check();
    repeat (40) @(posedge core_clk);
    check_nothing_lost();
    check_error_counts();
    check_frame_count();
  endtask

  // Waits for the last cycle of the next clean frame, then an offset in quarter periods.
  task automatic wait_for_frame_end(input int quarters);
    int previous;
    previous = last_frame_ended;
    while (last_frame_ended == previous) begin
      @(posedge rx_fclk);
    end
    #(rx_period * real'(quarters) / 4.0);
  endtask

  // Each kind of fault, from clean traffic: the number of frame-loss pulses it gives
  task automatic loss_case(input string name, input fault_t fault, input int expected);
    int pulses_before;
    repeat (40) @(posedge core_clk);
    pulses_before = loss_pulses;
    inject = fault;
    repeat (60) @(posedge core_clk);
    if (loss_pulses - pulses_before != expected) begin
      fail($sformatf("%s gave %0d frame-loss pulses, expected %0d", name, loss_pulses - pulses_before, expected));
    end
  endtask

  // TEST SEQUENCE
  logic        done;
  logic [31:0] result;

  initial begin
    #(20.0 * CORE_PERIOD);

    // Power-up: both resets for 200 ns with clocks running.
    core_reset_fall.push_back(0.0);
    rx_reset_fall.push_back(0.0);
    #200;
    core_rst_n_pin = 1'b1;
    rx_rst_n_pin   = 1'b1;
    core_reset_rise.push_back($realtime);
    rx_reset_rise.push_back($realtime);
    if (dispatch_valid !== '0 || read_valid !== 1'b0) begin
      fail("outputs unknown or active after reset");
    end

    // Clean frames at this seed's rx phase.
    repeat (400) @(posedge core_clk);
    settle_and_check();
    if (frames_matched < 80) begin
      fail($sformatf("only %0d frames dispatched", frames_matched));
    end
    $display("clean traffic: %0d frames", frames_matched);

    // Frame-loss pulses of each error, a refused word and an rx reset.
    if (loss_pulses != 1) begin
      fail($sformatf("%0d frame-loss pulses after power-up, expected 1", loss_pulses));
    end
    loss_case("an alignment error (early marker)", SHORT_FRAME, 1);
    loss_case("an alignment error (missing marker)", MISSING_MARKER, 1);
    loss_case("a frame error", SPLIT, 1);
    begin
      int before_pulses;
      int before_refusals;
      before_pulses   = loss_pulses;
      before_refusals = refusals;
      split_run_length = 24;
      inject = SPLIT_RUN;
      repeat (80) @(posedge core_clk);
      if (refusals == before_refusals) fail("a run of frame errors made the FIFO refuse no word");
      if (loss_pulses - before_pulses < 2) fail("a run of frame errors with refused words gave too few frame-loss pulses");
      $display("refused words: %0d, frame-loss pulses %0d", refusals - before_refusals, loss_pulses - before_pulses);
    end
    begin
      int before_pulses;
      repeat (40) @(posedge core_clk);
      before_pulses = loss_pulses;
      rx_reset(200.0);
      repeat (40) @(posedge core_clk);
      if (loss_pulses - before_pulses != 1) begin
        fail($sformatf("an rx reset gave %0d frame-loss pulses, expected 1", loss_pulses - before_pulses));
      end
    end
    settle_and_check();

    // Each kind of frame fault, several times.
    for (int round = 0; round < 40; round++) begin
      fault_t fault;
      fault = fault_t'($urandom_range(4, 1));
      inject = fault;
      repeat ($urandom_range(40, 12)) @(posedge core_clk);
    end
    settle_and_check();
    $display("faults: frame errors %0d alignment errors %0d", frame_errors, alignment_errors);

    // Saturation of the frame error counter, with no alignment error. The count must reach
    // the core while the lane is still broken and no frame gets through.
    split_run_length = 600;
    inject = SPLIT_RUN;
    repeat (400) @(posedge core_clk);
    expect_read(16'h0021, 32'd255);
    repeat (300) @(posedge core_clk);
    settle_and_check();

    // With no frame on the lanes, the counts still reach the core after each reset alone.
    inject = SHORT_FRAME;
    repeat (20) @(posedge core_clk);
    idle_run_length = 1000;
    inject = IDLE_RUN;
    repeat (100) @(posedge core_clk);
    core_reset(200.0);
    repeat (40) @(posedge core_clk);
    check_error_counts();
    rx_reset(200.0);
    repeat (40) @(posedge core_clk);
    check_error_counts();
    repeat (1000) @(posedge core_clk);
    settle_and_check();

    // Register map of the unit.
    expect_unowned(16'h001f);
    expect_unowned(16'h0023);
    expect_unowned(16'h03ff);
    expect_unowned(16'h0430);
    ring_access(1'b1, 16'h0021, 32'h0000_0012, done, result);
    if (done !== 1'b1 || result !== 32'h0000_0012) begin
      fail("write to a read-only register did not answer with the written value");
    end
    check_error_counts();

    // Mismatch counters: random pulses, then each counter read.
    pulses_on = 1'b1;
    repeat (300) @(posedge core_clk);
    check_mismatch_counts();
    mismatch_test();

    // rx reset alone, at each quarter period across a FIFO write.
    for (int quarter = 0; quarter < 48; quarter++) begin
      wait_for_frame_end(quarter);
      rx_reset(200.0);
      repeat (30) @(posedge core_clk);
      check_nothing_lost();
    end
    settle_and_check();
    $display("rx reset sweep done: %0d frames", frames_matched);

    // core reset alone, at each quarter period across a FIFO write, with pulses running.
    pulses_on = 1'b1;
    for (int quarter = 0; quarter < 48; quarter++) begin
      wait_for_frame_end(quarter);
      core_reset(200.0);
      first_core_access();
      repeat (30) @(posedge core_clk);
      check_nothing_lost();
    end
    check_mismatch_counts();
    settle_and_check();
    $display("core reset sweep done: %0d frames", frames_matched);

    // Both resets together, and overlapping.
    for (int round = 0; round < 8; round++) begin
      wait_for_frame_end($urandom_range(47, 0));
      fork
        rx_reset(200.0);
        begin
          #($urandom_range(100, 0));
          core_reset(200.0);
        end
      join
      repeat (30) @(posedge core_clk);
      check_nothing_lost();
    end
    settle_and_check();

    // Faults once more after the resets.
    for (int round = 0; round < 10; round++) begin
      inject = fault_t'($urandom_range(4, 1));
      repeat ($urandom_range(40, 12)) @(posedge core_clk);
    end
    settle_and_check();

    // With +long, enough clean frames for the upper half of the frame counter to count.
    if ($test$plusargs("long")) begin
      core_reset(200.0);
      while (frames_since_core_reset < 65_530) begin
        @(posedge core_clk);
      end
      repeat (40) begin
        check_frame_count();
      end
      settle_and_check();
      $display("long run: frame counter checked at %0d", frames_since_core_reset);
    end

    $display("frames dispatched and matched: %0d", frames_matched);
    $display("frame-loss pulses: %0d, refused words: %0d, fewest cycles from a dispatch pulse to a frame-loss pulse: %0d",
             loss_pulses, refusals, dispatch_to_loss_min);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // A ring access in the first core cycle after the synchronized core reset is released.
  task automatic first_core_access();
    @(posedge core_rst_n);
    #1;
    ring_in = {1'b1, 1'b0, 1'b0, 16'h0020, 32'h0};
    @(posedge core_clk);
    #1;
    ring_in = '0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    if (ring_out[50:48] !== 3'b101 || ring_out[31:0] !== 32'd0) begin
      fail($sformatf("first access after core reset: %h", ring_out));
    end
  endtask

  // Ring writes against pulses in the same cycle, reads before the update, saturation.
  task automatic mismatch_test();
    int link;
    pulses_on = 1'b0;
    repeat (4) @(posedge core_clk);
    link = $urandom_range(LINKS - 1, 0);

    ring_access(1'b1, 16'h0400 + 16'(link), 32'h1234_0100, done, result);
    if (done !== 1'b1 || result !== 32'h1234_0100) begin
      fail("mismatch counter write did not answer with the written value");
    end
    expect_read(16'h0400 + 16'(link), 32'h0000_0100);

    // Write and pulse in the same cycle: the write wins.
    @(posedge core_clk);
    forced_pulses[link] = 1'b1;
    #1;
    ring_in = {1'b1, 1'b1, 1'b0, 16'h0400 + 16'(link), 32'h0000_0200};
    @(posedge core_clk);
    #2;
    ring_in = '0;
    repeat (3) @(posedge core_clk);
    expect_read(16'h0400 + 16'(link), 32'h0000_0200);

    // Read and pulse in the same cycle: the read sees the value before it.
    @(posedge core_clk);
    forced_pulses[link] = 1'b1;
    #1;
    ring_in = {1'b1, 1'b0, 1'b0, 16'h0400 + 16'(link), 32'h0};
    @(posedge core_clk);
    #2;
    ring_in = '0;
    @(posedge core_clk);
    @(posedge core_clk);
    #1;
    if (ring_out[48] !== 1'b1 || ring_out[31:0] !== 32'h0000_0200) begin
      fail($sformatf("read with a pulse in the same cycle gave %h", ring_out[31:0]));
    end
    repeat (3) @(posedge core_clk);
    expect_read(16'h0400 + 16'(link), 32'h0000_0201);

    // Saturation.
    ring_access(1'b1, 16'h0400 + 16'(link), 32'h0000_fffe, done, result);
    repeat (3) begin
      @(posedge core_clk);
      forced_pulses[link] = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    expect_read(16'h0400 + 16'(link), 32'h0000_ffff);
    mismatch_expected[link] = 32'hffff;
  endtask

  // WATCHDOG
  initial begin
    #($test$plusargs("long") ? 6.0e6 : 2.0e6);
    $error("watchdog: test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
