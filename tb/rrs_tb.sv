`timescale 1ns/1ps

module rrs_tb;

  localparam int LINKS = 48;
  localparam int BANKS = 6;
  localparam int HISTORY = 8192;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_fclk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        acc_valid = 1'b0;
  logic [23:0] acc_data = '0;
  logic        acc_ready;
  logic        throttle;
  logic        rx_frame;
  logic [11:0] rx_data;
  logic        tx_fclk;
  logic        tx_frame;
  logic [11:0] tx_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  int cycle = 0;                                   // core edges since time zero

  rrs dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_fclk        (rx_fclk),
    .rx_rst_n       (rx_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .acc_valid      (acc_valid),
    .acc_data       (acc_data),
    .acc_ready      (acc_ready),
    .throttle       (throttle),
    .rx_frame       (rx_frame),
    .rx_data        (rx_data),
    .tx_fclk        (tx_fclk),
    .tx_frame       (tx_frame),
    .tx_data        (tx_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rrs_front_end front_end (
    .core_clk (core_clk),
    .cycle    (cycle),
    .tx_fclk  (tx_fclk),
    .tx_frame (tx_frame),
    .tx_data  (tx_data),
    .rx_fclk  (rx_fclk),
    .rx_frame (rx_frame),
    .rx_data  (rx_data)
  );

  // RUN SETTINGS
  string test = "workload";
  int    seed = 1;
  real   period_ns = 12.475;
  real   rx_period_ns = 12.475;
  real   rx_phase_ns = 0.0;
  real   ring_period_ns = 50.0;
  real   ring_phase_ns = 0.0;
  real   reset_ns = 200.0;                         // the specification's minimum reset length
  int    base_rtt = 3;                             // round trip in frames with no link delay
  realtime deadline_ns = 1.0e6;

  // MISSES
  int misses = 0;

  // every miss counts, and the first 200 are printed
  function automatic void miss(string message);
    misses++;
    if (misses <= 200) begin
      $display("BENCH FAIL %s, cycle %0d, %0t: %s", test, cycle, $realtime, message);
      $fflush();
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s, cycle %0d: %s", test, cycle, message);
    $fflush();
  endfunction

  task automatic finish_run();
    misses += front_end.misses;
    if (misses == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d misses", test, misses);
      $fatal(1, "test %s failed", test);
    end
  endtask

  // WATCHDOG
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("BENCH FAIL %s: watchdog at %0t", test, $realtime);
        $fatal(1, "watchdog");
      end
    end
  end

  // CLOCKS
  task automatic run_core_clock();
    int high_ps;
    high_ps = $rtoi(period_ns * 500.0);
    forever begin
      #((period_ns * 1000.0 - high_ps) / 1000.0);
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  bit clocks_resting = 0;                          // rx_fclk and ring_clk stop low

  task automatic run_rx_clock();
    int high_ps;
    #(rx_phase_ns);
    forever begin
      wait (!clocks_resting);
      high_ps = $rtoi(rx_period_ns * 500.0);
      rx_fclk = 1'b1;
      #(high_ps / 1000.0);
      rx_fclk = 1'b0;
      #((rx_period_ns * 1000.0 - high_ps) / 1000.0);
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase_ns);
    forever begin
      wait (!clocks_resting);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  always @(posedge core_clk)
    cycle = cycle + 1;

  realtime core_rise_ns = 0.0;
  realtime core_fall_ns = 0.0;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  always @(negedge core_clk)
    core_fall_ns = $realtime;

  // CONFIGURATION AS THE BENCH SET IT
  logic [LINKS-1:0] enabled = '0;
  logic [LINKS-1:0] unconfirmed = '0;              // enabled, and no dispatched frame has reported them idle yet
  logic [LINKS-1:0] counting = '0;                 // enabled since the mismatch counters were cleared
  bit               confirming = 0;                // frames run, so the edge of confirmation is not known
  int margin = 4;
  int rtt = 4;
  int persist = 2;
  int readout [LINKS];

  function automatic int threshold();
    return 64 - margin;
  endfunction

  function automatic void configuration_defaults();
    enabled = '0;
    unconfirmed = '0;
    counting = '0;
    margin = 4;
    rtt = 4;
    persist = 2;
    for (int link = 0; link < LINKS; link++) begin
      readout[link] = 6;
      front_end.readout[link] = 6;
    end
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    int          edge_number;                      // edge that took the accept
    logic [23:0] word;
  } accept_t;

  typedef enum int {DRIVE_IDLE, DRIVE_SOURCE, DRIVE_VECTOR, DRIVE_RANDOM} drive_t;

  drive_t      drive_mode = DRIVE_IDLE;
  bit          checking = 0;                       // outputs are judged
  bit          exact_check = 0;                    // admission follows the exact link model
  bit          relaxed_check = 0;                  // drains may come late, never early
  bit          mask_check = 1;
  bit          quiet_throttle = 0;                 // no hold expected, throttle must stay low
  accept_t     open_accepts [$];
  logic [23:0] issued_words [$];
  int          issue_count = 0;
  int          accepts_taken = 0;
  int          frames_seen = 0;
  int          last_frame = -1000;
  int          first_frame = -1;
  int          expected_holds = 0;
  int          held_accepts = 0;
  int          latency_max = 0;
  int          latency_free_max = 0;
  int          throttle_high_cycles = 0;
  int          ready_low_cycles = 0;

  // exact model of every link, updated from the request frames
  int          model_occ [LINKS];
  int          model_last_drain [LINKS];
  int          drain_ring [LINKS][128];          // drain edges of the held events, oldest first
  int          drain_first [LINKS];
  int          drain_count [LINKS];
  bit          model_push [LINKS];
  int          peak_history [HISTORY];           // largest occupancy of an enabled link after each edge
  int          lag_history [HISTORY];            // the same with one event more on links whose balance may lag
  int          limit_low [HISTORY];
  int          limit_high [HISTORY];
  bit          balance_lag [LINKS];              // a drain was reconciled by frames, so the balance may sit at -1
  int          threshold_other = -1;             // the other threshold while a margin write lands
  int          finalized = 0;
  int          model_peak [LINKS];

  // port rules, checked six cycles late when every decision before them is known
  int          taken_at [HISTORY];
  int          decided_at [HISTORY];
  bit          ready_seen [HISTORY];
  bit          throttle_seen [HISTORY];
  int          port_check_next = -1;
  int          taken_sum [3];                    // accepts up to cycle c, c - 1, c - 2
  int          issued_sum [2];                   // issues up to cycle c, c - 1
  int          holds_unsure = 0;                 // decisions that may or may not have held
  int          port_misses = 0;
  int          decision_misses = 0;
  int          limit_misses = 0;
  int          vector_total = 0;

  // request lane decoder
  int               lane_phase = 4;
  int               lane_start = 0;
  logic [LINKS-1:0] lane_mask = '0;

  // accept source
  int source_left = 0;
  int source_gap = 6;
  int source_jitter = 0;
  int source_next = 0;
  int word_count = 0;
  bit handshake = 0;

  function automatic void model_clear();
    for (int link = 0; link < LINKS; link++) begin
      model_occ[link] = 0;
      model_last_drain[link] = -1000000;
      drain_first[link] = 0;
      drain_count[link] = 0;
      model_push[link] = 0;
      model_peak[link] = 0;
      balance_lag[link] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      peak_history[index] = 0;
      lag_history[index] = 0;
      limit_low[index] = 64;
      limit_high[index] = 64;
    end
  endfunction

  function automatic void scoreboard_clear();
    for (int index = 0; index < HISTORY; index++) begin
      taken_at[index] = 0;
      decided_at[index] = 0;
    end
    port_check_next = -1;
    taken_sum = '{0, 0, 0};
    issued_sum = '{0, 0};
    open_accepts.delete();
    issued_words.delete();
    issue_count = 0;
    last_frame = -1000;
    lane_phase = 4;
    model_clear();
  endfunction

  // 1: a link is at the threshold, 0: none is, -1: not known
  function automatic int full_state(int edge_number);
    int index;
    if (edge_number > finalized || edge_number <= finalized - HISTORY || edge_number < 0)
      return -1;
    index = edge_number % HISTORY;
    if (peak_history[index] >= limit_high[index])
      return 1;
    if (peak_history[index] < limit_low[index] && lag_history[index] < limit_low[index])
      return 0;
    return -1;
  endfunction

  // acc_ready and throttle in the cycle after edge c, from the queue level Q + P and the hold H
  function automatic void check_port_cycle(int c);
    int index;
    int level;
    int queue_before;
    int flag;
    int hold;
    int expected_throttle;
    index = c % HISTORY;
    taken_sum[2] = taken_sum[1];
    taken_sum[1] = taken_sum[0];
    taken_sum[0] += taken_at[index];
    taken_at[index] = 0;
    issued_sum[1] = issued_sum[0];
    issued_sum[0] += decided_at[index];
    decided_at[index] = 0;
    level = taken_sum[0] - issued_sum[0];
    queue_before = taken_sum[2] - issued_sum[1];
    flag = (exact_check || relaxed_check) ? full_state(c - 2) : -1;
    if (relaxed_check && flag == 0)
      flag = -1;
    hold = (queue_before > 0) ? flag : 0;
    if (hold < 0)
      holds_unsure++;
    else
      expected_holds += hold;
    if (hold > 0)
      expected_throttle = 1;
    else if (level >= 6)
      expected_throttle = 1;
    else
      expected_throttle = hold;
    if (ready_seen[index] != (level < 8)) begin
      port_misses++;
      if (port_misses <= 10)
        miss($sformatf("acc_ready %0d in the cycle after edge %0d with %0d words in the queue and port register",
                       ready_seen[index], c, level));
    end
    if (expected_throttle >= 0 && throttle_seen[index] != expected_throttle) begin
      port_misses++;
      if (port_misses <= 10)
        miss($sformatf("throttle %0d in the cycle after edge %0d with %0d words, %0d at the head before, and a hold of %0d",
                       throttle_seen[index], c, level, queue_before, hold));
    end
  endfunction

  function automatic logic [23:0] next_word();
    logic [23:0] word;
    word[23:12] = 12'((word_count * 397 + 11) % 3564);
    word[11:4] = 8'(word_count);
    word[3:0] = 4'($urandom);
    word_count++;
    return word;
  endfunction

  // edge e is final once every frame that starts at or before it has been read
  // The flag counts occupancy + max(0, -balance). While frames run, a drain and its done can
  // reach the balance in different dispatches, so a link whose drains were reconciled may be
  // full with one event less for a frame or two. Unconfirmed links hold every accept.
  function automatic void finalize_edge(int edge_number);
    int peak;
    int lag_peak;
    int low;
    int high;
    int flag_low;
    int flag_high;
    peak = 0;
    lag_peak = 0;
    low = threshold();
    high = threshold();
    if (threshold_other >= 0) begin
      if (threshold_other < low)
        low = threshold_other;
      if (threshold_other > high)
        high = threshold_other;
    end
    for (int link = 0; link < LINKS; link++) begin
      int change;
      change = model_push[link] ? 1 : 0;
      model_push[link] = 0;
      if (drain_count[link] != 0 && drain_ring[link][drain_first[link]] == edge_number) begin
        drain_first[link] = (drain_first[link] + 1) % 128;
        drain_count[link]--;
        change = change - 1;
        if (front_end.transmit)
          balance_lag[link] = 1;
      end
      model_occ[link] = model_occ[link] + change;
      if (model_occ[link] > model_peak[link])
        model_peak[link] = model_occ[link];
      if (enabled[link] && model_occ[link] > peak)
        peak = model_occ[link];
      if (enabled[link] && balance_lag[link] && model_occ[link] + 1 > lag_peak)
        lag_peak = model_occ[link] + 1;
      if ((exact_check || relaxed_check) && enabled[link] && model_occ[link] > high)
        limit_misses++;
      if ((exact_check || relaxed_check) && enabled[link] && model_occ[link] > high && limit_misses <= 10)
        miss($sformatf("link %0d holds %0d events after edge %0d, above depth less margin (%0d)",
                       link, model_occ[link], edge_number, high));
    end
    flag_low = low;
    flag_high = high;
    if ((unconfirmed & enabled) != '0) begin
      flag_low = 0;
      if (!confirming)
        flag_high = 0;
    end
    peak_history[edge_number % HISTORY] = peak;
    lag_history[edge_number % HISTORY] = lag_peak;
    limit_low[edge_number % HISTORY] = flag_low;
    limit_high[edge_number % HISTORY] = flag_high;
    finalized = edge_number;
  endfunction

  // A frame that starts at edge F was decided at edge F - 2, which read the flags of the
  // state after edge F - 4. A word taken at edge A is at the head for decisions from A + 2,
  // or from the edge after the previous issue, and it may issue four edges after that issue.
  function automatic void process_frame(int start, logic [LINKS-1:0] mask);
    accept_t taken;
    int decision;
    int earliest;
    int head_edge;
    int latency;
    int first_bad;
    bit held;
    frames_seen++;
    if (first_frame < 0)
      first_frame = start;
    if (open_accepts.size() == 0) begin
      miss($sformatf("request frame at edge %0d with no accept waiting", start));
      last_frame = start;
      return;
    end
    taken = open_accepts.pop_front();
    latency = start - taken.edge_number;
    decision = start - 2;
    decided_at[decision % HISTORY]++;
    earliest = taken.edge_number + 2;
    if (last_frame + 2 > earliest)
      earliest = last_frame + 2;
    head_edge = taken.edge_number + 2;
    if (last_frame - 1 > head_edge)
      head_edge = last_frame - 1;
    if (latency > latency_max)
      latency_max = latency;
    if (mask_check && mask !== enabled)
      miss($sformatf("request frame at edge %0d carries links %h, expected %h", start, mask, enabled));
    if (decision < earliest)
      miss($sformatf("accept of edge %0d issued at edge %0d, earliest allowed %0d",
                     taken.edge_number, decision, earliest));
    held = !(exact_check || relaxed_check);
    for (int edge_number = head_edge; edge_number < decision; edge_number++)
      if (full_state(edge_number - 2) != 0)
        held = 1;
    if (exact_check || relaxed_check) begin
      first_bad = -1;
      for (int edge_number = earliest; edge_number < decision; edge_number++)
        if (full_state(edge_number - 2) == 0 && first_bad < 0)
          first_bad = edge_number;
      if (exact_check && first_bad >= 0)
        decision_misses++;
      if (exact_check && first_bad >= 0 && decision_misses <= 10)
        miss($sformatf("accept of edge %0d held at edge %0d although no enabled link was at %0d events",
                       taken.edge_number, first_bad, threshold()));
      if (full_state(decision - 2) == 1)
        decision_misses++;
      if (full_state(decision - 2) == 1 && decision_misses <= 10)
        miss($sformatf("accept of edge %0d issued at edge %0d while a link held %0d events or was unconfirmed",
                       taken.edge_number, decision, threshold()));
    end
    if (decision > earliest)
      held_accepts++;
    if (!held && latency > latency_free_max)
      latency_free_max = latency;
    issued_words.push_back(taken.word);
    issue_count++;
    last_frame = start;
    for (int link = 0; link < LINKS; link++)
      if (mask[link] === 1'b1) begin
        int begin_edge;
        int length;
        length = readout[link] < 1 ? 1 : readout[link];
        begin_edge = start;
        if (model_last_drain[link] > begin_edge)
          begin_edge = model_last_drain[link];
        model_last_drain[link] = begin_edge + length;
        drain_ring[link][(drain_first[link] + drain_count[link]) % 128] = model_last_drain[link];
        drain_count[link]++;
        model_push[link] = 1;
      end
  endfunction

  // VECTOR PLAYBACK
  typedef struct {
    logic        valid;
    logic [23:0] data;
    logic        ready;
    logic        throttle;
    logic        frame;
    logic [11:0] lanes;
  } record_t;

  record_t records [$];
  int      vector_base = 0;
  int      vector_misses = 0;

  // CORE CYCLE: DRIVE AFTER THE EDGE, SAMPLE BEFORE THE NEXT
  task automatic drive_core();
    if (handshake) begin
      handshake = 0;
      if (drive_mode == DRIVE_SOURCE)
        acc_valid = 1'b0;
    end
    case (drive_mode)
      DRIVE_SOURCE: begin
        if (source_left <= 0)
          acc_valid = 1'b0;
        if (acc_valid !== 1'b1 && source_left > 0 && cycle >= source_next) begin
          acc_valid = 1'b1;
          acc_data = next_word();
        end
      end
      DRIVE_VECTOR: begin
        int index;
        index = cycle - vector_base;
        if (index >= 0 && index < records.size()) begin
          acc_valid = records[index].valid;
          acc_data = records[index].data;
        end else begin
          acc_valid = 1'b0;
        end
      end
      DRIVE_RANDOM: begin
        acc_valid = 1'($urandom);
        acc_data = 24'($urandom);
      end
      default: begin
        acc_valid = 1'b0;
      end
    endcase
  endtask

  bit reset_seen_in_cycle = 0;
  bit reset_at_drive = 0;

  task automatic sample_core();
    bit in_reset;
    in_reset = reset_seen_in_cycle || core_rst_n !== 1'b1;
    reset_seen_in_cycle = core_rst_n !== 1'b1;
    if (!checking)
      return;

    // reset outputs
    if (in_reset) begin
      if (acc_ready !== 1'b0)
        miss($sformatf("acc_ready is %b during core reset", acc_ready));
      if (throttle !== 1'b1)
        miss($sformatf("throttle is %b during core reset", throttle));
      if (reset_at_drive && core_rst_n === 1'b0 && {tx_fclk, tx_frame, tx_data} !== '0)
        miss($sformatf("tx_fclk %b tx_frame %b tx_data %h during core reset", tx_fclk, tx_frame, tx_data));
      lane_phase = 4;
      return;
    end
    if ($isunknown({acc_ready, throttle, tx_frame, tx_data}))
      miss($sformatf("unknown output: acc_ready %b throttle %b tx_frame %b tx_data %b",
                     acc_ready, throttle, tx_frame, tx_data));
    if (throttle === 1'b1) begin
      throttle_high_cycles++;
      if (quiet_throttle)
        miss("throttle asserted with no hold and a short queue");
    end
    if (acc_ready !== 1'b1)
      ready_low_cycles++;
    ready_seen[cycle % HISTORY] = acc_ready === 1'b1;
    throttle_seen[cycle % HISTORY] = throttle === 1'b1;
    if (port_check_next < 0 && acc_ready === 1'b1)
      port_check_next = cycle;

    // accept handshake
    if (acc_valid === 1'b1 && acc_ready === 1'b1) begin
      accept_t taken;
      taken.edge_number = cycle + 1;
      taken.word = acc_data;
      taken_at[(cycle + 1) % HISTORY]++;
      open_accepts.push_back(taken);
      accepts_taken++;
      handshake = 1;
      if (drive_mode == DRIVE_SOURCE) begin
        source_left--;
        source_next = cycle + source_gap + ((source_jitter > 0) ? $urandom_range(0, source_jitter) : 0);
      end
    end

    // request lanes
    if (tx_frame === 1'b1) begin
      if (lane_phase < 4)
        miss($sformatf("request frame marker in cycle %0d of the frame that started at edge %0d",
                       lane_phase, lane_start));
      lane_phase = 0;
      lane_start = cycle;
      lane_mask = '0;
    end
    if (lane_phase < 4) begin
      for (int lane = 0; lane < 12; lane++)
        lane_mask[4*lane + lane_phase] = tx_data[lane];
      if (lane_phase == 3)
        process_frame(lane_start, lane_mask);
      lane_phase++;
    end else if (tx_data !== 12'h000) begin
      miss($sformatf("request lanes %h outside a frame", tx_data));
    end

    // exact model
    while (finalized < cycle - 3)
      finalize_edge(finalized + 1);
    while (port_check_next >= 0 && port_check_next <= cycle - 6)
      check_port_cycle(port_check_next++);

    // golden vectors
    if (drive_mode == DRIVE_VECTOR) begin
      int index;
      index = cycle - vector_base;
      if (index >= 0 && index < records.size()) begin
        record_t expected;
        expected = records[index];
        if (acc_ready !== expected.ready || throttle !== expected.throttle ||
            tx_frame !== expected.frame || tx_data !== expected.lanes) begin
          vector_misses++;
          if (vector_misses <= 20)
            miss($sformatf("vector cycle %0d: ready %b throttle %b frame %b lanes %h, expected %b %b %b %h",
                           index, acc_ready, throttle, tx_frame, tx_data,
                           expected.ready, expected.throttle, expected.frame, expected.lanes));
        end
      end
    end
  endtask

  task automatic run_core_cycles();
    forever begin
      @(posedge core_clk);
      #1;
      reset_at_drive = core_rst_n === 1'b0;
      drive_core();
      #(period_ns - 2.0);
      sample_core();
    end
  endtask

  // CORE RESET AS THE SCOREBOARD SEES IT
  always @(negedge core_rst_n) begin
    reset_seen_in_cycle = 1;
    accepts_taken = 0;
    scoreboard_clear();
    configuration_defaults();
    if (drive_mode == DRIVE_SOURCE)
      source_left = 0;
  end

  // READY AFTER A CORE RESET
  bit release_check = 1;

  always @(posedge core_rst_n) begin
    repeat (4) @(posedge core_clk);
    #1;
    if (release_check && core_rst_n === 1'b1 && (acc_ready !== 1'b1 || throttle !== 1'b0))
      miss($sformatf("acc_ready %b throttle %b after the fourth edge since the core reset ended", acc_ready, throttle));
  end

  // REQUEST PORT TIMING
  // The request lanes leave core_clk with a multicycle of 0 for setup and -1 for hold, which
  // holds only while every lane change comes at a rising edge of core_clk and the next rise of
  // tx_fclk follows half a period later, never at the instant of the change. The check runs in
  // every run, from the second falling edge after a core reset until the next one asserts.
  bit      tx_port_live = 0;
  bit      lane_change_open = 0;
  realtime lane_change_ns = 0.0;
  realtime tx_rise_ns = -1.0;

  function automatic bit same_instant(realtime first, realtime second);
    return first - second < 0.002 && second - first < 0.002;
  endfunction

  always @(negedge core_rst_n) begin
    tx_port_live = 0;
    lane_change_open = 0;
  end

  always @(posedge core_rst_n) begin
    @(negedge core_clk);
    @(negedge core_clk);
    if (core_rst_n === 1'b1)
      tx_port_live = 1;
  end

  always @(tx_frame or tx_data)
    if (tx_port_live) begin
      if (core_clk !== 1'b1 || !same_instant($realtime, core_rise_ns))
        miss($sformatf("request lanes changed at %0t, away from the rising edge of core_clk", $realtime));
      if (same_instant($realtime, tx_rise_ns))
        miss($sformatf("request lanes changed at %0t, with a rising edge of tx_fclk", $realtime));
      lane_change_open = 1;
      lane_change_ns = $realtime;
    end

  always @(posedge tx_fclk) begin
    tx_rise_ns = $realtime;
    if (tx_port_live) begin
      if (core_clk !== 1'b0 || !same_instant($realtime, core_fall_ns))
        miss($sformatf("tx_fclk rose at %0t, away from the falling edge of core_clk", $realtime));
      if (lane_change_open && same_instant($realtime, lane_change_ns))
        miss($sformatf("tx_fclk rose at %0t, with a change of the request lanes", $realtime));
      lane_change_open = 0;
    end
  end

  always @(negedge tx_fclk)
    if (tx_port_live && (core_clk !== 1'b1 || !same_instant($realtime, core_rise_ns)))
      miss($sformatf("tx_fclk fell at %0t, away from the rising edge of core_clk", $realtime));

  always @(posedge core_clk)
    if (tx_port_live && lane_change_open && $realtime - lane_change_ns > period_ns * 0.75)
      miss($sformatf("no rising edge of tx_fclk within a period of the lane change at %0t", lane_change_ns));

  // RING PORT
  byte unsigned reply_bytes [$];
  int           reply_run = 0;
  bit           ring_checking = 0;
  int           ring_gap = 0;                      // idle cycles between request bytes, at most

  always @(negedge ring_clk) begin
    if (ring_checking && ring_rst_n === 1'b1) begin
      if (ring_out_valid === 1'b1) begin
        reply_bytes.push_back(ring_out_data);
        reply_run = (reply_run + 1) % 5;
      end else if (ring_out_valid !== 1'b0) begin
        miss($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (reply_run != 0) begin
        miss("reply bytes not on consecutive ring_clk cycles");
        reply_run = 0;
      end
    end else begin
      reply_run = 0;
    end
  end

  // One engine process moves the bytes, so the timed tasks that tests call stay small.
  byte unsigned ring_request [$];
  bit           ring_wants_reply = 0;
  bit           ring_answered = 0;
  byte unsigned ring_status = 8'h00;
  logic [31:0]  ring_data = '0;
  int           ring_posted = 0;
  int           ring_served = 0;

  initial begin
    forever begin
      while (ring_posted == ring_served)
        @(negedge ring_clk);
      foreach (ring_request[index]) begin
        @(negedge ring_clk);
        if (ring_gap > 0 && index > 0) begin
          ring_in_valid = 1'b0;
          repeat ($urandom_range(0, ring_gap)) @(negedge ring_clk);
        end
        ring_in_valid = 1'b1;
        ring_in_data = ring_request[index];
      end
      if (ring_request.size() != 0) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
      ring_answered = 0;
      ring_status = 8'hFF;
      ring_data = '0;
      if (ring_wants_reply) begin
        for (int count = 0; count < 400 && reply_bytes.size() < 5; count++) begin
          if (count == 17 && reply_bytes.size() == 0)
            miss("no reply byte within 16 ring_clk cycles of the seventh request byte");
          @(negedge ring_clk);
          #1;
        end
        if (reply_bytes.size() >= 5) begin
          ring_answered = 1;
          ring_status = reply_bytes.pop_front();
          for (int index = 0; index < 4; index++)
            ring_data = {ring_data[23:0], reply_bytes.pop_front()};
        end
      end
      ring_served++;
    end
  end

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_MARGIN = 16'h0001;
  localparam logic [15:0] ADDRESS_RTT = 16'h0002;
  localparam logic [15:0] ADDRESS_PERSIST = 16'h0003;
  localparam logic [15:0] ADDRESS_ACCEPTS = 16'h0010;
  localparam logic [15:0] ADDRESS_HOLDS = 16'h0011;
  localparam logic [15:0] ADDRESS_THROTTLE = 16'h0012;
  localparam logic [15:0] ADDRESS_FRAMES = 16'h0020;
  localparam logic [15:0] ADDRESS_FRAME_ERRORS = 16'h0021;
  localparam logic [15:0] ADDRESS_ALIGN_ERRORS = 16'h0022;
  localparam logic [15:0] ADDRESS_UNMODELED = 16'h0024;
  localparam logic [15:0] ADDRESS_MISMATCH = 16'h0400;
  localparam logic [15:0] ADDRESS_HISTORY = 16'h1000;
  // The block identifies its size. The bench takes it from there, since it may not look inside.
  int links = LINKS;
  int banks = BANKS;

  bit scramble_ring = 0;

  always @(negedge ring_clk)
    if (scramble_ring) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end

  // RUNS AND THEIR HELPERS
  // Methods of a class are compiled once, where plain tasks would be copied into every call.
  class runs;

    static function automatic bit model_idle();
      for (int link = 0; link < LINKS; link++)
        if (model_occ[link] != 0 || drain_count[link] != 0)
          return 0;
      return 1;
    endfunction

    static function automatic bit front_end_idle();
      for (int link = 0; link < LINKS; link++)
        if (front_end.occupancy(link) != 0)
          return 0;
      return 1;
    endfunction

    static task automatic ring_post(byte unsigned request [$], bit reply);
      ring_request = request;
      ring_wants_reply = reply;
      ring_posted++;
      while (ring_served != ring_posted)
        @(posedge ring_clk);
    endtask

    static task automatic ring_send(byte unsigned request [$]);
      ring_post(request, 0);
    endtask

    // waits for the reply of a request that ring_send started
    static task automatic ring_reply(output bit answered, output byte unsigned status, output logic [31:0] data);
      byte unsigned nothing [$];
      ring_post(nothing, 1);
      answered = ring_answered;
      status = ring_status;
      data = ring_data;
    endtask

    static function automatic void check_stray_reply();
      if (reply_bytes.size() != 0) begin
        miss($sformatf("%0d ring reply bytes that no request asked for", reply_bytes.size()));
        reply_bytes.delete();
      end
    endfunction

    static task automatic ring_access(input byte unsigned command, input logic [15:0] address, input logic [31:0] value,
                               output bit answered, output byte unsigned status, output logic [31:0] data);
      check_stray_reply();
      ring_post('{command, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]}, 1);
      answered = ring_answered;
      status = ring_status;
      data = ring_data;
    endtask

    static function automatic void check_read(logic [15:0] address);
      if (!ring_answered)
        miss($sformatf("no reply to a read of %h", address));
      else if (ring_status != 8'h00)
        miss($sformatf("read of %h answered with status %h", address, ring_status));
    endfunction

    static function automatic void check_write(logic [15:0] address, logic [31:0] value, logic [31:0] echo);
      if (!ring_answered)
        miss($sformatf("no reply to a write of %h", address));
      else if (ring_status != 8'h00)
        miss($sformatf("write of %h to %h answered with status %h", value, address, ring_status));
      else if (ring_data !== echo)
        miss($sformatf("write of %h to %h answered with %h, expected %h", value, address, ring_data, echo));
    endfunction

    static function automatic void check_value(logic [15:0] address, logic [31:0] expected, string what);
      if (ring_answered && ring_data !== expected)
        miss($sformatf("%s (%h) reads %h, expected %h", what, address, ring_data, expected));
    endfunction

    static task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
      check_stray_reply();
      ring_post('{8'h01, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00}, 1);
      check_read(address);
      data = ring_data;
    endtask

    static task automatic ring_write(input logic [15:0] address, input logic [31:0] value, input logic [31:0] echo);
      check_stray_reply();
      ring_post('{8'h02, address[15:8], address[7:0], value[31:24], value[23:16], value[15:8], value[7:0]}, 1);
      check_write(address, value, echo);
    endtask

    static task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
      check_stray_reply();
      ring_post('{8'h01, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00}, 1);
      check_read(address);
      check_value(address, expected, what);
    endtask

    static function automatic logic [31:0] id_value();
      return 32'h5252_0000 | links;
    endfunction

    static function automatic logic [LINKS-1:0] all_links();
      return (48'd1 << links) - 1;
    endfunction

    static function automatic logic [15:0] bank_address(int bank, int offset);
      return 16'(16'h0100 + 16'h0040 * bank + offset);
    endfunction

    static function automatic logic [15:0] readout_address(int link);
      return bank_address(link / 8, 8 + link % 8);
    endfunction

    static function automatic logic [15:0] occupancy_address(int link);
      return bank_address(link / 8, 16'h10 + link % 8);
    endfunction

    static function automatic logic [15:0] balance_address(int link);
      return bank_address(link / 8, 16'h18 + link % 8);
    endfunction

    // CONFIGURATION TASKS
    // the edge at which the write lands is not known, so both thresholds stand until the reply
    static task automatic set_margin(int value);
      int stored;
      stored = value > 60 ? 60 : value;
      threshold_other = 64 - stored;
      if (threshold_other > threshold())
        front_end.occupancy_limit = threshold_other;
      ring_write(ADDRESS_MARGIN, 32'(value), 32'(value));
      margin = stored;
      wait_cycles(4);
      threshold_other = -1;
      front_end.occupancy_limit = threshold();
    endtask

    static task automatic set_rtt(int value);
      ring_write(ADDRESS_RTT, 32'(value), 32'(value));
      rtt = value;
    endtask

    static task automatic set_persist(int value);
      ring_write(ADDRESS_PERSIST, 32'(value), 32'(value));
      persist = value;
    endtask

    // an enabled link keeps its readout, and the reply still carries the written value
    static task automatic set_readout(int link, int value);
      ring_write(readout_address(link), 32'(value), 32'(value));
      if (!enabled[link]) begin
        readout[link] = value;
        front_end.readout[link] = value;
      end
    endtask

    static task automatic set_all_readouts(int value);
      for (int link = 0; link < links; link++)
        if (readout[link] != value)
          set_readout(link, value);
    endtask

    // A newly enabled link holds every accept until a dispatched frame reports it idle. With
    // frames running the bench waits for the round trip and a few frames, after which a hold
    // fails the admission check. Without frames the new links stay unconfirmed and every
    // decision must hold.
    static task automatic set_enables(logic [LINKS-1:0] mask);
      logic [LINKS-1:0] added;
      added = mask & ~enabled;
      confirming = 1;
      unconfirmed = (unconfirmed & mask) | added;
      counting |= mask;
      for (int bank = 0; bank < banks; bank++)
        if (mask[8*bank +: 8] != enabled[8*bank +: 8]) begin
          ring_write(bank_address(bank, 0), 32'(mask[8*bank +: 8]), 32'(mask[8*bank +: 8]));
          enabled[8*bank +: 8] = mask[8*bank +: 8];
        end
      if (unconfirmed != '0 && front_end.transmit) begin
        wait_cycles(4 * (front_end.link_delay + 6));
        unconfirmed = '0;
      end
      wait_cycles(4);
      confirming = 0;
    endtask

    // frames dispatched after this point carry snapshots taken after it
    static task automatic wait_confirmed();
      int frames_before;
      int frames_after;
      confirming = 1;
      read_register(ADDRESS_FRAMES, frames_before);
      frames_after = frames_before;
      for (int tries = 0; tries < 8 && frames_after - frames_before < front_end.link_delay + 2; tries++) begin
        wait_cycles(4 * (front_end.link_delay + 3));
        read_register(ADDRESS_FRAMES, frames_after);
      end
      if (frames_after - frames_before < front_end.link_delay + 2)
        miss($sformatf("only %0d frames dispatched while new links waited for confirmation", frames_after - frames_before));
      unconfirmed = '0;
      wait_cycles(4);
      confirming = 0;
    endtask

    // WAITS
    static task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic wait_ring_cycles(int count);
      repeat (count) @(posedge ring_clk);
    endtask

    static task automatic offer(int count, int gap, int jitter = 0);
      source_gap = gap;
      source_jitter = jitter;
      source_left = count;
      drive_mode = DRIVE_SOURCE;
    endtask

    static task automatic wait_accepted(int limit);
      for (int count = 0; count < limit && source_left > 0; count++)
        @(posedge core_clk);
      if (source_left > 0)
        miss($sformatf("%0d accepts still not taken after %0d cycles", source_left, limit));
    endtask

    static task automatic wait_issued(int limit);
      for (int count = 0; count < limit && (open_accepts.size() > 0 || lane_phase < 4); count++)
        @(posedge core_clk);
      if (open_accepts.size() > 0)
        miss($sformatf("%0d accepts still not issued after %0d cycles", open_accepts.size(), limit));
      wait_cycles(8);
    endtask

    static task automatic run_accepts(int count, int gap, int limit);
      offer(count, gap);
      wait_accepted(limit);
      wait_issued(limit);
    endtask

    static task automatic wait_drained(int limit);
      for (int count = 0; count < limit && !(model_idle() && front_end_idle()); count++)
        @(posedge core_clk);
      if (!model_idle() || !front_end_idle())
        miss($sformatf("links still hold events after %0d cycles", limit));
    endtask

    // frames in flight reach the banks within the round trip and a few frames more
    static task automatic settle_frames();
      wait_cycles(4 * (rtt + 6) + 32);
    endtask

    // RESETS
    static task automatic reset_all();
      checking = 0;
      ring_checking = 0;
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(reset_ns);
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      wait_ready(64);
      reply_bytes.delete();
      checking = 1;
      ring_checking = 1;
      wait_ring_cycles(4);
      read_size();
      front_end.clear = 1;
    endtask

    static task automatic read_size();
      logic [31:0] data;
      ring_read(ADDRESS_ID, data);
      if (data == 32'h5252_0030) begin
        links = 48;
      end else if (data == 32'h5252_0028) begin
        links = 40;
      end else begin
        miss($sformatf("ID reads %h, expected 52520030 or 52520028", data));
        links = 48;
      end
      banks = links / 8;
    endtask

    static task automatic wait_ready(int limit);
      for (int count = 0; count < limit && acc_ready !== 1'b1; count++)
        @(posedge core_clk);
      if (acc_ready !== 1'b1)
        miss($sformatf("acc_ready still low %0d cycles after the core reset", limit));
    endtask

    // LINK BRING-UP
    static task automatic link_up(int delay);
      front_end.link_delay = delay;
      front_end.transmit = 1;
      set_rtt(base_rtt + delay);
      wait_cycles(4 * (delay + 8));
      if ((unconfirmed & enabled) != '0)
        wait_confirmed();
    endtask

    static task automatic clear_counters();
      ring_write(ADDRESS_ACCEPTS, 0, 0);
      ring_write(ADDRESS_HOLDS, 0, 0);
      ring_write(ADDRESS_THROTTLE, 0, 0);
    endtask

    // Only links enabled since the counters were last cleared can count, so only theirs are
    // read. Runs with every link enabled read them all.
    static task automatic read_mismatches(output int counts [LINKS]);
      logic [31:0] data;
      for (int link = 0; link < LINKS; link++) begin
        counts[link] = 0;
        if (link < links && counting[link]) begin
          ring_read(16'(ADDRESS_MISMATCH + link), data);
          counts[link] = int'(data);
        end
      end
    endtask

    static task automatic expect_no_mismatch(string when);
      int counts [LINKS];
      read_mismatches(counts);
      for (int link = 0; link < links; link++)
        if (counts[link] != 0)
          miss($sformatf("%s: link %0d counted %0d mismatches", when, link, counts[link]));
    endtask

    // A gap in the frames can split a done from its drain at either end of the gap, which
    // leaves the balance one off and may cost a link one or two mismatches. After that the
    // link must agree again.
    static task automatic expect_recovery(string when);
      int counts [LINKS];
      read_mismatches(counts);
      for (int link = 0; link < links; link++)
        if (counts[link] > 2)
          miss($sformatf("%s: link %0d counted %0d mismatches", when, link, counts[link]));
      clear_mismatches();
      offer(150, 6, 6);
      wait_accepted(3000);
      wait_issued(200);
      wait_drained(300);
      settle_frames();
      expect_no_mismatch({when, ", after recovery"});
    endtask

    static task automatic clear_mismatches();
      for (int link = 0; link < links; link++)
        if (counting[link])
          ring_write(16'(ADDRESS_MISMATCH + link), 0, 0);
      counting = enabled;
    endtask

    static task automatic expect_occupancy(int link, int expected, string when);
      logic [31:0] data;
      ring_read(occupancy_address(link), data);
      if (data !== 32'(expected))
        miss($sformatf("%s: link %0d occupancy reads %0d, expected %0d", when, link, data, expected));
    endtask

    static task automatic expect_history(int first, int count);
      logic [31:0] data;
      for (int number = first; number < first + count; number++) begin
        logic [31:0] expected;
        if (number < 0 || number >= issued_words.size() || number < issued_words.size() - 1024)
          continue;
        expected = {issued_words[number], 8'(number)};
        ring_read(16'(ADDRESS_HISTORY + number % 1024), data);
        if (data !== expected)
          miss($sformatf("history entry %0d reads %h, expected %h", number % 1024, data, expected));
      end
    endtask

    static task automatic expect_counters(string when);
      expect_register(ADDRESS_ACCEPTS, 32'(accepts_taken), {when, ": accepts counter"});
      if (holds_unsure == 0) begin
        expect_register(ADDRESS_HOLDS, 32'(expected_holds), {when, ": holds counter"});
      end else begin
        int value;
        read_register(ADDRESS_HOLDS, value);
        if (value < expected_holds || value > expected_holds + holds_unsure)
          miss($sformatf("%s: holds counter reads %0d, expected %0d to %0d", when, value, expected_holds,
                         expected_holds + holds_unsure));
      end
    endtask

    static task automatic restart_counts();
      accepts_taken = 0;
      expected_holds = 0;
      holds_unsure = 0;
      held_accepts = 0;
      throttle_high_cycles = 0;
      ready_low_cycles = 0;
    endtask

    // GOLDEN VECTORS
    static function automatic string vector_path(string name);
      return {"tests/cases/", name, ".vec"};
    endfunction

    // Readouts are written before the enables, since an enabled link ignores them. Idle frames
    // then confirm every enabled link, and the records start once no frame is in flight.
    static task automatic run_vector_file(string name, output bit found);
      int    handle;
      string line;
      int    fields;
      int    first_value;
      int    second_value;
      int    third_value;
      bit    started;
      int    settings [$];
      int    readouts [$];
      logic [LINKS-1:0] mask_all;
      found = 0;
      handle = $fopen(vector_path(name), "r");
      if (handle == 0) begin
        miss($sformatf("cannot open %s", vector_path(name)));
        return;
      end
      found = 1;
      records.delete();
      started = 0;
      mask_all = '0;
      while ($fgets(line, handle)) begin
        if (line.len() == 0)
          continue;
        case (line.getc(0))
          "G": begin
            fields = $sscanf(line, "G %d %d %d", first_value, second_value, third_value);
            if (fields != 3 || started)
              miss($sformatf("%s: unreadable line: %s", name, line));
            settings = '{first_value, second_value, third_value};
          end
          "E": begin
            logic [7:0] mask;
            fields = $sscanf(line, "E %d %h", first_value, mask);
            if (fields != 2 || started || first_value < 0 || first_value >= banks)
              miss($sformatf("%s: unreadable line: %s", name, line));
            else
              mask_all[8*first_value +: 8] = mask;
          end
          "R": begin
            fields = $sscanf(line, "R %d %d", first_value, second_value);
            if (fields != 2 || started || first_value < 0 || first_value >= links)
              miss($sformatf("%s: unreadable line: %s", name, line));
            else begin
              readouts.push_back(first_value);
              readouts.push_back(second_value);
            end
          end
          "S": begin
            started = 1;
          end
          "T": begin
            record_t entry;
            logic [31:0] valid_bit;
            logic [31:0] ready_bit;
            logic [31:0] throttle_bit;
            logic [31:0] frame_bit;
            fields = $sscanf(line, "T %d %h %d %d %d %h", valid_bit, entry.data, ready_bit, throttle_bit,
                             frame_bit, entry.lanes);
            if (fields != 6 || !started)
              miss($sformatf("%s: unreadable record: %s", name, line));
            entry.valid = valid_bit[0];
            entry.ready = ready_bit[0];
            entry.throttle = throttle_bit[0];
            entry.frame = frame_bit[0];
            records.push_back(entry);
          end
          default: begin
          end
        endcase
      end
      $fclose(handle);
      if (records.size() == 0) begin
        miss($sformatf("%s holds no cycle records", vector_path(name)));
        return;
      end

      // settings, readouts, enables
      if (settings.size() == 3) begin
        set_margin(settings[0]);
        set_rtt(settings[1]);
        set_persist(settings[2]);
      end
      for (int index = 0; index + 1 < readouts.size(); index += 2)
        if (readout[readouts[index]] != readouts[index + 1])
          set_readout(readouts[index], readouts[index + 1]);
      front_end.link_delay = 0;
      front_end.transmit = 1;
      set_enables(mask_all);
      wait_confirmed();

      // no frame may be dispatched during the records
      stop_frames();

      vector_misses = 0;
      @(posedge core_clk);
      #0.5;
      vector_base = cycle;
      drive_mode = DRIVE_VECTOR;
      wait_cycles(records.size() + 1);
      drive_mode = DRIVE_IDLE;
      acc_valid = 1'b0;
      note($sformatf("%s: %0d cycles compared, %0d differ", vector_path(name), records.size(), vector_misses));
    endtask

    // frames stop at the end of the current one, and the last of them is dispatched once the
    // frames counter reads the same twice
    static task automatic stop_frames();
      int frames_before;
      int frames_after;
      front_end.transmit = 0;
      wait_cycles(24);
      read_register(ADDRESS_FRAMES, frames_after);
      frames_before = frames_after - 1;
      for (int tries = 0; tries < 4 && frames_after != frames_before; tries++) begin
        frames_before = frames_after;
        read_register(ADDRESS_FRAMES, frames_after);
      end
      if (frames_after != frames_before)
        miss("frames still dispatched frames_after the front end stopped sending");
    endtask

    // HELPERS FOR THE RUNS
    static task automatic traffic_checks(bit exact);
      exact_check = exact;
      relaxed_check = 0;
      mask_check = 1;
      front_end.check_limit = exact;
      front_end.occupancy_limit = threshold();
    endtask

    // a link taken out of service loses its events in the block, in the bench and at the front end
    static task automatic retire_links(logic [LINKS-1:0] mask);
      set_enables(enabled & ~mask);
      for (int link = 0; link < LINKS; link++)
        if (mask[link]) begin
          front_end.lose_events[link] = 1;
          balance_lag[link] = 0;
          drain_count[link] = 0;
          model_occ[link] = 0;
          model_last_drain[link] = -1000000;
        end
      wait_cycles(2);
    endtask

    static task automatic front_end_reset();
      front_end.clear = 1;
      wait_cycles(2);
    endtask

    static task automatic pulse_reset(int which, real length);
      if (which & 1)
        core_rst_n = 1'b0;
      if (which & 2)
        rx_rst_n = 1'b0;
      if (which & 4)
        ring_rst_n = 1'b0;
      if (which & 4) begin
        ring_checking = 0;
        reply_bytes.delete();
      end
      #(length);
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      if (which & 4) begin
        reply_bytes.delete();
        ring_checking = 1;
      end
    endtask

    static task automatic expect_defaults(string when);
      logic [31:0] data;
      expect_register(ADDRESS_MARGIN, 4, {when, ": margin"});
      expect_register(ADDRESS_RTT, 4, {when, ": round trip"});
      expect_register(ADDRESS_PERSIST, 2, {when, ": persistence"});
      expect_register(ADDRESS_ACCEPTS, 32'(accepts_taken), {when, ": accepts counter"});
      for (int bank = 0; bank < banks; bank++)
        expect_register(bank_address(bank, 0), 0, {when, ": enable mask"});
      expect_register(readout_address(13), 6, {when, ": readout of link 13"});
      expect_register(ADDRESS_MISMATCH + 16'd7, 0, {when, ": mismatch counter of link 7"});
    endtask

    static task automatic read_register(input logic [15:0] address, output int value);
      logic [31:0] data;
      ring_read(address, data);
      value = int'(data);
    endtask

    // WORKLOAD
    static task automatic test_workload();
      real cycles_per_accept;
      int  accepts;
      int  frames_before;
      int  value;
      accepts = 1500;
      deadline_ns = 1.2e6;
      run_vector_case("workload");
      reset_all();
      link_up(0);
      set_enables(all_links());
      traffic_checks(1);
      wait_cycles(16);
      restart_counts();
      frames_seen = 0;
      first_frame = -1;
      quiet_throttle = 1;
      read_register(ADDRESS_FRAMES, frames_before);
      $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
      offer(accepts, 6);
      wait_accepted(accepts * 6 + 200);
      wait_issued(200);
      $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
      quiet_throttle = 0;
      cycles_per_accept = frames_seen > 1 ? real'(last_frame - first_frame) / real'(frames_seen - 1) : 1000.0;
      $display("FIGURE cycles_per_accept %0.2f", cycles_per_accept);
      $display("FIGURE accept_latency_cycles %0d", latency_free_max);
      if (frames_seen != accepts)
        miss($sformatf("%0d request frames for %0d accepts", frames_seen, accepts));
      if (cycles_per_accept > 6.0)
        miss($sformatf("%0.2f cycles per accept, above 6", cycles_per_accept));
      if (latency_free_max > 6 || latency_free_max != 4)
        miss($sformatf("accept to request latency %0d cycles, the specification gives 4", latency_free_max));
      if (held_accepts != 0)
        miss($sformatf("%0d accepts held in the sustained workload", held_accepts));
      if (ready_low_cycles != 0)
        miss($sformatf("acc_ready low in %0d cycles of the workload", ready_low_cycles));
      wait_drained(200);
      settle_frames();
      note($sformatf("front end: %0d requests, %0d completions and %0d done bits sent on link 0, %0d frames sent",
                     front_end.requests[0], front_end.completions[0], front_end.dones_sent[0], front_end.frames_sent));
      expect_no_mismatch("after the workload");
      expect_counters("after the workload");
      expect_register(ADDRESS_THROTTLE, 32'(throttle_high_cycles), "throttle cycles");
      read_register(ADDRESS_FRAMES, value);
      if (value - frames_before < accepts * 6 / 4 - 8)
        miss($sformatf("frames counter advanced by %0d during %0d cycles of traffic", value - frames_before, accepts * 6));
      expect_register(ADDRESS_FRAME_ERRORS, 0, "frame errors");
      expect_register(ADDRESS_ALIGN_ERRORS, 0, "alignment errors");
      for (int bank = 0; bank < banks; bank++)
        expect_occupancy(8 * bank + bank, 0, "after the workload");
      expect_history(issue_count - 1024, 8);
      expect_history(issue_count - 24, 24);
      for (int number = issue_count - 1024; number < issue_count; number += 97)
        expect_history(number, 1);
    endtask

    // HOLDS AND THROTTLE
    static task automatic test_holds();
      int peak_open;
      deadline_ns = 1.5e6;
      run_vector_case("holds");

      reset_all();
      link_up(0);
      set_margin(54);
      for (int link = 16; link < 24; link++)
        set_readout(link, 100 + 17 * (link - 16));
      set_enables({16'h0000, 16'h00FF, 8'h00, 8'h0F});
      traffic_checks(1);
      restart_counts();
      peak_open = 0;
      offer(60, 6);
      for (int count = 0; count < 9000 && (source_left > 0 || open_accepts.size() > 0); count++) begin
        @(posedge core_clk);
        if (open_accepts.size() > peak_open)
          peak_open = open_accepts.size();
      end
      wait_issued(3000);
      note($sformatf("%0d held accepts, %0d hold decisions, %0d throttle cycles, %0d cycles with acc_ready low, queue peak %0d",
                     held_accepts, expected_holds, throttle_high_cycles, ready_low_cycles, peak_open));
      if (held_accepts == 0 || throttle_high_cycles == 0 || ready_low_cycles == 0)
        miss("the hold run never filled the accept queue");
      expect_counters("after the holds");
      expect_register(ADDRESS_THROTTLE, 32'(throttle_high_cycles), "throttle cycles");
      retire_links({16'h0000, 16'h00FF, 16'h0000});
      wait_drained(400);
      settle_frames();
      expect_no_mismatch("after the holds");
    endtask

    // SUSTAINED READOUT OF SEVEN
    static task automatic test_exact7();
      deadline_ns = 1.5e6;
      run_vector_case("exact7");

      reset_all();
      link_up(0);
      set_all_readouts(7);
      set_enables(all_links());
      traffic_checks(1);
      restart_counts();
      offer(560, 6);
      wait_accepted(7000);
      wait_issued(400);
      note($sformatf("%0d held accepts, %0d hold decisions, peak occupancy %0d", held_accepts, expected_holds, model_peak[0]));
      if (held_accepts == 0)
        miss("the sustained run at readout 7 never reached the threshold");
      expect_counters("after the sustained run at readout 7");
      wait_drained(600);
      settle_frames();
      expect_no_mismatch("after the sustained run at readout 7");
    endtask

    // BURSTS
    static task automatic test_bursts();
      deadline_ns = 1.5e6;
      run_vector_case("bursts");

      // bursts that drain to empty, readout 100 and a threshold of four
      reset_all();
      link_up(0);
      set_margin(60);
      set_readout(5, 100);
      set_readout(links - 4, 37);
      set_enables((48'd1 << 5) | (48'd1 << (links - 4)));
      traffic_checks(1);
      restart_counts();
      for (int burst = 0; burst < 4; burst++) begin
        run_accepts(6 + burst, 6, 2000);
        wait_drained(800);
        wait_cycles(17 * burst);
      end
      if (held_accepts == 0)
        miss("no burst reached the threshold");
      expect_counters("after the bursts");
      settle_frames();
      expect_no_mismatch("after the bursts");
      expect_occupancy(5, 0, "after the bursts");
    endtask

    // A disable cancels a refill in flight and its load. The last bank runs in lockstep at
    // readout 7, so every drain of its backlog starts a refill of each pair. The burst grows
    // by one accept in each trial, which moves the drains by four cycles against the last
    // issue, and the second seven trials wait one ring_clk cycle more before the disable.
    // Each burst starts just after a ring_clk edge, so that the landing edge of the write
    // keeps its place against the drains within a cycle. The next trial starts from the
    // re-enabled links, which must be empty.
    static task automatic test_disable_in_refill();
      logic [LINKS-1:0] bank_links;
      reset_all();
      link_up(0);
      bank_links = all_links() & ~(all_links() >> 8);
      for (int link = links - 8; link < links; link++)
        set_readout(link, 7);
      traffic_checks(1);
      for (int trial = 0; trial < 14; trial++) begin
        set_enables(bank_links);
        wait_ring_cycles(1);
        wait_cycles(1);
        offer(24 + trial % 7, 1);
        wait_accepted(400);
        wait_issued(200);
        wait_ring_cycles(trial / 7);
        retire_links(bank_links);
      end
      set_enables(bank_links);
      for (int link = links - 8; link < links; link++)
        expect_occupancy(link, 0, "re-enabled after a disable in a refill");
      run_accepts(4, 6, 100);
      wait_drained(200);
      retire_links(bank_links);
    endtask

    static task automatic run_vector_case(string name);
      bit found;
      reset_all();
      traffic_checks(1);
      run_vector_file(name, found);
      wait_cycles(8);
    endtask

    // BACKLOG RELEASED AS A BURST
    // A blocker link with readout 511 holds the queue at a threshold of four until the
    // margin is raised, so the queued accepts issue one per four cycles.
    static task automatic burst_after_hold(logic [LINKS-1:0] targets, logic [LINKS-1:0] blockers, int count, bit exact);
      set_margin(60);
      for (int link = 0; link < links; link++)
        if (blockers[link])
          set_readout(link, 511);
      set_enables(targets | blockers);
      exact_check = exact;
      relaxed_check = !exact;
      front_end.check_limit = exact;
      offer(count, 6);
      wait_cycles(460);
      set_margin(4);
      wait_accepted(count * 8 + 600);
      wait_issued(600);
      retire_links(blockers);
      wait_drained(3000);
      settle_frames();
    endtask

    // REVIEW FINDINGS
    static task automatic review_r1();
      // idle link at readout 100, front end answering at once
      reset_all();
      link_up(0);
      set_readout(0, 100);
      set_enables(48'h1);
      traffic_checks(1);
      run_accepts(1, 6, 100);
      wait_drained(200);
      settle_frames();
      run_accepts(3, 40, 400);
      wait_drained(500);
      settle_frames();
      expect_no_mismatch("R1 at the least round trip");
      link_up(15 - base_rtt);
      run_accepts(3, 6, 400);
      wait_drained(500);
      settle_frames();
      expect_no_mismatch("R1 at the largest round trip");
      link_up(0);
    endtask

    static task automatic review_r2();
      // an event stored behind a drained head still drains, also after the time base wraps
      reset_all();
      link_up(0);
      set_margin(60);
      set_readout(9, 100);
      set_enables(48'd1 << 9);
      traffic_checks(1);
      run_accepts(2, 6, 200);
      wait_drained(400);
      run_accepts(6, 6, 1000);
      wait_drained(800);
      settle_frames();

      // The link stays empty while the time base passes half its range. Only core_clk is
      // needed for that, so rx_fclk and ring_clk stop after the last frame, which halves the
      // time that the run takes. They restart at a new phase, which the specification allows.
      front_end.transmit = 0;
      wait_cycles(8);
      clocks_resting = 1;
      wait_cycles(33000);
      clocks_resting = 0;
      front_end.transmit = 1;
      wait_cycles(4 * (rtt + 4));
      run_accepts(6, 6, 1000);
      wait_drained(800);
      settle_frames();
      expect_occupancy(9, 0, "R2");
      expect_no_mismatch("R2");
    endtask

    static task automatic review_r3();
      int targets [4] = '{1, 10, 20, 31};
      reset_all();
      link_up(0);
      for (int value = 5; value <= 7; value++)
        for (int pair = 0; pair < 4; pair++) begin
          int link;
          link = targets[(pair + value) % 4];
          set_readout(link, value);
          burst_after_hold(48'd1 << link, 48'd1 << (links - 1), 24, 1);
          retire_links(48'd1 << link);
        end
      expect_no_mismatch("R3");
    endtask

    static task automatic review_r4();
      reset_all();
      link_up(0);
      for (int link = 0; link < 8; link++)
        set_readout(link, 30);
      burst_after_hold(48'hFF, 48'd1 << (links - 1), 20, 1);
      expect_no_mismatch("R4");
      run_vector_case("r4");
    endtask

    static task automatic review_r5();
      reset_all();
      link_up(0);
      for (int value = 7; value >= 5; value--) begin
        // the last two links block in lockstep, so every pair stays within the exact range
        for (int link = 0; link < links - 2; link++)
          set_readout(link, value);
        burst_after_hold(all_links() >> 2, all_links() & ~(all_links() >> 2), 20, 1);
        retire_links(all_links() >> 2);
      end
      // the counters keep what each readout added, so one read covers all three
      expect_no_mismatch("R5 at readouts 7 to 5");
    endtask

    static task automatic review_r7();
      // link 0 reaches 60 with margin 4, then accepts wait behind a hold
      reset_all();
      link_up(0);
      set_margin(4);
      set_readout(0, 400);
      set_enables(48'h1);
      traffic_checks(1);
      restart_counts();
      offer(63, 6);
      wait_accepted(2000);
      wait_issued(1300);
      if (front_end.peak[0] != 60)
        miss($sformatf("link 0 peaked at %0d events at the front end, expected 60", front_end.peak[0]));
      if (model_peak[0] != 60)
        miss($sformatf("link 0 peaked at %0d events in the bench model, expected 60", model_peak[0]));
      expect_counters("R7");
      retire_links(48'h1);
      run_vector_case("r7");
    endtask

    static task automatic review_r8();
      int frames_before;
      int frames_after;
      logic [31:0] data;
      // FIFO pointers at five, then a receive reset alone
      reset_all();
      front_end.transmit = 0;
      wait_cycles(16);
      pulse_reset(2, reset_ns);
      wait_cycles(8);
      read_register(ADDRESS_FRAMES, frames_before);
      front_end.frame_budget = 5;
      front_end.transmit = 1;
      wait_cycles(4 * 12);
      read_register(ADDRESS_FRAMES, frames_after);
      if (frames_after - frames_before != 5)
        miss($sformatf("five frames sent, the frames counter advanced by %0d", frames_after - frames_before));
      pulse_reset(2, reset_ns);
      wait_cycles(40);
      read_register(ADDRESS_FRAMES, frames_before);
      if (frames_before != frames_after)
        miss($sformatf("a receive reset alone moved the frames counter from %0d to %0d", frames_after, frames_before));
      front_end.frame_budget = 3;
      wait_cycles(4 * 10);
      read_register(ADDRESS_FRAMES, frames_after);
      if (frames_after - frames_before != 3)
        miss($sformatf("three frames sent after the receive reset, counter advanced by %0d", frames_after - frames_before));
      front_end.frame_budget = -1;

      // Ring reset alone, twice, with an odd number of transfers between the two resets, so
      // that one of them follows an odd count whatever came before. The last access before
      // each reset is a write that traffic has moved on since, so a repeated access would show.
      ring_write(ADDRESS_HOLDS, 32'h0000_0055, 32'h0000_0055);
      for (int round = 0; round < 2; round++) begin
        expect_register(ADDRESS_HOLDS, 32'h0000_0055, "holds counter");
        ring_write(ADDRESS_ACCEPTS, 32'h0000_1234, 32'h0000_1234);
        run_accepts(2, 6, 100);
        wait_ring_cycles(4);
        pulse_reset(4, reset_ns);
        wait_ring_cycles(20);
        if (reply_bytes.size() != 0)
          miss($sformatf("%0d reply bytes after a ring reset with no access pending", reply_bytes.size()));
        expect_register(ADDRESS_ACCEPTS, 32'h0000_1236, $sformatf("accepts counter after ring reset %0d", round + 1));
      end
      ring_write(ADDRESS_ACCEPTS, 32'h0000_0077, 32'h0000_0077);
      expect_register(ADDRESS_ACCEPTS, 32'h0000_0077, "accepts counter after a write that follows the ring reset");
      expect_register(ADDRESS_HOLDS, 32'h0000_0055, "holds counter after the ring reset");
      wait_ring_cycles(20);
      if (reply_bytes.size() != 0)
        miss("a ring access repeated itself after the ring reset");
    endtask

    // front end slower than the model: its events outlast the model's
    static task automatic review_slower();
      int balance;
      int counts [LINKS];
      reset_all();
      link_up(0);
      set_margin(60);
      set_readout(12, 20);
      set_enables(48'd1 << 12);
      front_end.readout[12] = 40;
      traffic_checks(0);
      restart_counts();
      offer(24, 30);
      wait_cycles(24 * 30 / 2);
      read_register(balance_address(12), balance);
      note($sformatf("slower front end: balance of link 12 reads %0d", balance));
      if (balance >= 0)
        miss($sformatf("slower front end: balance of link 12 reads %0d, expected negative", balance));
      wait_accepted(3000);
      wait_issued(3000);
      if (held_accepts == 0)
        miss("slower front end: no accept was held although the front end fell behind");
      note($sformatf("slower front end: peak %0d events at the front end, %0d held accepts", front_end.peak[12], held_accepts));
      if (front_end.peak[12] > threshold() + 2)
        miss($sformatf("slower front end reached %0d events against a threshold of %0d", front_end.peak[12], threshold()));
      wait_drained(3000);
      settle_frames();
      read_mismatches(counts);
      if (counts[12] == 0)
        miss("slower front end: no mismatch counted on link 12");
      front_end.readout[12] = 20;
      retire_links(48'd1 << 12);
    endtask

    // front end faster than the model: dones come before the model's drains
    static task automatic review_faster();
      int counts [LINKS];
      int occupancy;
      reset_all();
      link_up(0);
      set_margin(4);
      set_readout(30, 200);
      set_enables(48'd1 << 30);
      front_end.readout[30] = 60;
      traffic_checks(0);
      offer(40, 70);
      wait_accepted(4000);
      wait_issued(100);
      read_register(occupancy_address(30), occupancy);
      note($sformatf("faster front end: link 30 holds %0d events after 40 accepts", occupancy));
      if (occupancy > 8)
        miss($sformatf("faster front end: link 30 still holds %0d events, the balance never drained it", occupancy));
      wait_cycles(400);
      settle_frames();
      read_register(occupancy_address(30), occupancy);
      if (occupancy != 0)
        miss($sformatf("faster front end: link 30 holds %0d events with the front end idle", occupancy));
      read_mismatches(counts);
      if (counts[30] == 0)
        miss("faster front end: no mismatch counted on link 30");
      // agreement again, from the corrected tail
      ring_write(16'(ADDRESS_MISMATCH + 30), 0, 0);
      front_end.readout[30] = 200;
      front_end_reset();
      model_clear();
      traffic_checks(1);
      run_accepts(4, 30, 600);
      wait_drained(1200);
      settle_frames();
      expect_no_mismatch("after the faster front end");
      retire_links(48'd1 << 30);
    endtask

    // The front end loses its events and a new accept is issued while its idle frames are on
    // the way back. The stale kill must keep the new event. Its time was computed behind the
    // killed events, so it outlasts the front end's copy and a second stale kill follows.
    static task automatic review_stale_keeps_new();
      int counts [LINKS];
      int occupancy;
      reset_all();
      link_up(0);
      set_readout(27, 300);
      set_enables(48'd1 << 27);
      traffic_checks(0);
      run_accepts(3, 6, 100);
      wait_cycles(40);
      front_end.lose_events[27] = 1;
      wait_cycles(7);
      run_accepts(1, 6, 100);
      wait_cycles(150);
      read_register(occupancy_address(27), occupancy);
      if (occupancy != 1)
        miss($sformatf("stale kill with a new event in flight: link 27 holds %0d events, expected 1", occupancy));
      model_clear();
      wait_drained(600);
      settle_frames();
      read_mismatches(counts);
      if (counts[27] != 2)
        miss($sformatf("stale kill with a new event in flight: link 27 counted %0d mismatches, expected 2", counts[27]));
      retire_links(48'd1 << 27);
    endtask

    // A newly enabled link holds every accept, without frames and while its frames say busy,
    // and lets the waiting accepts go once a frame reports it idle (review of the changed plan, F5).
    static task automatic review_new_link();
      reset_all();
      front_end.transmit = 0;
      set_readout(5, 20);
      set_enables(48'd1 << 5);
      traffic_checks(1);
      restart_counts();
      offer(2, 6);
      wait_accepted(100);
      wait_cycles(200);
      front_end.force_busy[5] = 1;
      front_end.transmit = 1;
      wait_cycles(4 * 30);
      if (issue_count != 0)
        miss($sformatf("%0d accepts issued before a frame reported the new link idle", issue_count));
      front_end.force_busy[5] = 0;
      wait_confirmed();
      wait_issued(200);
      if (issue_count != 2)
        miss($sformatf("%0d of 2 waiting accepts issued after the new link was confirmed", issue_count));
      wait_drained(200);
      retire_links(48'd1 << 5);
    endtask

    // a push that meets a refill in flight stays behind the stored events
    static task automatic review_push_meets_refill();
      reset_all();
      link_up(0);
      set_margin(4);
      set_readout(22, 24);
      set_enables(48'd1 << 22);
      traffic_checks(1);
      for (int offset = 0; offset < 12; offset++) begin
        offer(3, 6);
        wait_accepted(200);
        wait_cycles(24 + offset);
        offer(4, 6);
        wait_accepted(200);
        wait_issued(200);
        wait_drained(400);
      end
      settle_frames();
      expect_no_mismatch("push against a refill");
      retire_links(48'd1 << 22);
    endtask

    // RECONCILIATION
    static task automatic test_reconcile();
      int counts [LINKS];
      int occupancy;
      int balance;
      deadline_ns = 2.0e6;

      // agreement at the least and the largest round trip
      for (int delay = 0; delay <= 15 - base_rtt; delay += 15 - base_rtt) begin
        reset_all();
        link_up(delay);
        for (int link = 0; link < links; link++)
          set_readout(link, 8 + (link % 4) * 7);
        set_enables(all_links());
        traffic_checks(1);
        set_margin(40);
        note($sformatf("agreement at a round trip of %0d frames from cycle %0d", rtt, cycle));
        offer(200, 6, 12);
        wait_accepted(5000);
        wait_issued(400);
        wait_drained(1000);
        settle_frames();
        expect_no_mismatch($sformatf("agreeing front end, round trip %0d frames", rtt));
      end
    endtask

    // Each fault is applied to links of several banks and lanes at once, since every link has
    // its own reconciliation state and every lane serves two links.
    static task automatic test_reconcile_faults();
      int counts [LINKS];
      int occupancy;
      int balance;
      int phantom_links [4] = '{3, 6, 9, 36};
      int faster_links [2] = '{26, 31};
      int slower_links [2] = '{38, 28};
      logic [LINKS-1:0] mask;
      logic [LINKS-1:0] phantoms;
      reset_all();
      link_up(0);
      mask = 48'd1 << 17;
      phantoms = '0;
      // long enough for the occupancy of every phantom link to be read while it lasts
      foreach (phantom_links[index]) begin
        set_readout(phantom_links[index], 300);
        phantoms[phantom_links[index]] = 1;
      end
      set_readout(17, 150);
      foreach (faster_links[index])
        set_readout(faster_links[index], 80);
      foreach (slower_links[index])
        set_readout(slower_links[index], 60);
      mask |= phantoms;
      foreach (faster_links[index])
        mask[faster_links[index]] = 1;
      foreach (slower_links[index])
        mask[slower_links[index]] = 1;
      set_enables(mask);
      traffic_checks(0);

      // phantom: an event that the block never requested
      foreach (phantom_links[index])
        front_end.add_event[phantom_links[index]] = 1;
      wait_cycles(4 * (rtt + persist + 3));
      foreach (phantom_links[index]) begin
        read_register(occupancy_address(phantom_links[index]), occupancy);
        if (occupancy != 1)
          miss($sformatf("phantom: link %0d occupancy reads %0d while its front end is busy, expected 1",
                         phantom_links[index], occupancy));
      end
      wait_cycles(400);
      settle_frames();
      foreach (phantom_links[index]) begin
        read_register(occupancy_address(phantom_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("phantom: link %0d occupancy reads %0d after its front end drained",
                         phantom_links[index], occupancy));
      end
      read_mismatches(counts);
      for (int link = 0; link < links; link++) begin
        if (phantoms[link] && counts[link] == 0)
          miss($sformatf("phantom: no mismatch counted on link %0d", link));
        if (!phantoms[link] && counts[link] != 0)
          miss($sformatf("phantoms elsewhere: link %0d counted %0d mismatches", link, counts[link]));
      end
      note($sformatf("phantom: %0d mismatches on link 3", counts[3]));

      // stale: the front end loses its events
      clear_mismatches();
      run_accepts(3, 6, 100);
      wait_cycles(20);
      front_end.lose_events[17] = 1;
      wait_cycles(4 * (rtt + persist + 4));
      read_register(occupancy_address(17), occupancy);
      if (occupancy != 0)
        miss($sformatf("stale: link 17 occupancy reads %0d after its front end lost every event", occupancy));
      read_register(balance_address(17), balance);
      if (balance != 0)
        miss($sformatf("stale: link 17 balance reads %0d after the clear", balance));
      model_clear();
      wait_drained(1200);
      settle_frames();
      read_mismatches(counts);
      if (counts[17] == 0)
        miss("stale: no mismatch counted on link 17");
      note($sformatf("stale: %0d mismatches on link 17, %0d on link 3", counts[17], counts[3]));

      // faster front end
      clear_mismatches();
      foreach (faster_links[index])
        front_end.readout[faster_links[index]] = 40;
      run_accepts(12, 30, 2000);
      read_register(balance_address(26), balance);
      note($sformatf("faster: balance of link 26 reads %0d", balance));
      wait_cycles(300);
      settle_frames();
      read_mismatches(counts);
      foreach (faster_links[index]) begin
        read_register(occupancy_address(faster_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("faster: link %0d occupancy reads %0d with its front end idle", faster_links[index], occupancy));
        if (counts[faster_links[index]] == 0)
          miss($sformatf("faster: no mismatch counted on link %0d", faster_links[index]));
        front_end.readout[faster_links[index]] = 80;
      end
      note($sformatf("faster: %0d mismatches on link 26, %0d on link 31", counts[26], counts[31]));

      // slower front end
      clear_mismatches();
      front_end_reset();
      model_clear();
      wait_cycles(200);
      foreach (slower_links[index])
        front_end.readout[slower_links[index]] = 100;
      offer(10, 40);
      wait_cycles(250);
      foreach (slower_links[index]) begin
        read_register(balance_address(slower_links[index]), balance);
        if (balance >= 0)
          miss($sformatf("slower: balance of link %0d reads %0d, expected negative", slower_links[index], balance));
      end
      note($sformatf("slower: balance of link 28 reads %0d", balance));
      wait_accepted(3000);
      wait_issued(2000);
      wait_cycles(1200);
      settle_frames();
      read_mismatches(counts);
      foreach (slower_links[index]) begin
        if (counts[slower_links[index]] == 0)
          miss($sformatf("slower: no mismatch counted on link %0d", slower_links[index]));
        front_end.readout[slower_links[index]] = 60;
      end
      note($sformatf("slower: %0d mismatches on link 38, %0d on link 28", counts[38], counts[28]));
    endtask

    // Every link gets three events. The front ends of links 0 to 3 of each bank finish them
    // long before the model, and the second and third dones each add a done kill, at an
    // occupancy of three and then two. The idle frame after the last done kills the rest.
    // Links 4 to 7 agree, so each lane serves one correcting and one agreeing link. Then
    // every link gets three more events and the front ends of links 0 to 3 lose theirs, and
    // a stale kill takes the head, the next register and one stored event. Links 0 to 3
    // count four mismatches and links 4 to 7 none.
    static task automatic test_reconcile_kills();
      int counts [LINKS];
      logic [LINKS-1:0] fast_links;
      reset_all();
      link_up(0);
      set_all_readouts(300);
      fast_links = '0;
      for (int link = 0; link < links; link++)
        fast_links[link] = link % 8 < 4;
      for (int link = 0; link < links; link++)
        if (fast_links[link])
          front_end.readout[link] = 20;
      set_enables(all_links());
      traffic_checks(0);

      // done kills
      run_accepts(3, 6, 100);
      wait_cycles(120);
      settle_frames();

      // stale kill past the registers
      for (int link = 0; link < links; link++)
        if (fast_links[link])
          front_end.readout[link] = 300;
      run_accepts(3, 6, 100);
      wait_cycles(20);
      for (int link = 0; link < links; link++)
        if (fast_links[link])
          front_end.lose_events[link] = 1;
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      read_mismatches(counts);
      for (int link = 0; link < links; link++)
        if (counts[link] != (fast_links[link] ? 4 : 0))
          miss($sformatf("done kills and a stale kill: link %0d counted %0d mismatches, expected %0d", link,
                         counts[link], fast_links[link] ? 4 : 0));
      retire_links(all_links());
    endtask

    // RESETS
    static task automatic traffic_during(int which, real length, int offset);
      offer(1000000, 6, 6);
      wait_cycles(offset);
      pulse_reset(which, length);
      source_left = 0;
    endtask

    static task automatic bring_up_all();
      link_up(0);
      set_enables(all_links());
      traffic_checks(1);
    endtask

    static task automatic test_resets();
      bit answered;
      byte unsigned status;
      logic [31:0] data;
      deadline_ns = 3.0e6;

      // core reset alone in traffic, with an accept waiting in the first cycle after it
      reset_all();
      bring_up_all();
      offer(1000000, 6);
      wait_cycles(301);
      core_rst_n = 1'b0;
      #1;
      offer(1, 1);
      #(reset_ns - 1.0);
      core_rst_n = 1'b1;
      wait_ready(16);
      wait_issued(40);
      if (issue_count != 1)
        miss($sformatf("%0d requests after the core reset, expected the one waiting accept", issue_count));
      expect_defaults("after a core reset");
      front_end_reset();
      expect_history(0, 1);

      // core reset answered on the ring
      core_rst_n = 1'b0;
      ring_access(8'h01, ADDRESS_ID, 0, answered, status, data);
      if (!answered || status != 8'h01)
        miss($sformatf("ring read during a core reset: answered %0d, status %h, expected 01", answered, status));
      core_rst_n = 1'b1;
      wait_ready(16);
      expect_register(ADDRESS_ID, id_value(), "ID after the core reset");

    endtask

    static task automatic test_resets_alone();
      int frames_before;
      int frames_after;
      int sent_before;
      bit answered;
      byte unsigned status;
      logic [31:0] data;
      // receive reset alone in traffic
      bring_up_all();
      read_register(ADDRESS_FRAMES, frames_before);
      sent_before = front_end.frames_sent;
      traffic_during(2, reset_ns, 157);
      wait_issued(100);
      wait_drained(200);
      settle_frames();
      read_register(ADDRESS_FRAMES, frames_after);
      if (frames_after - frames_before > front_end.frames_sent - sent_before ||
          frames_after - frames_before < front_end.frames_sent - sent_before - 8)
        miss($sformatf("receive reset: %0d frames sent, %0d counted", front_end.frames_sent - sent_before,
                       frames_after - frames_before));
      expect_recovery("after a receive reset in traffic");

      // ring reset alone in traffic and in the middle of a request
      offer(1000000, 6);
      ring_request = '{8'h02, 8'h00, 8'h01};
      ring_wants_reply = 0;
      ring_posted++;
      wait_ring_cycles(2);
      pulse_reset(4, reset_ns);
      while (ring_served != ring_posted)
        @(posedge ring_clk);
      wait_ring_cycles(4);
      ring_write(ADDRESS_MARGIN, 9, 9);
      margin = 9;
      source_left = 0;
      wait_issued(100);
      set_margin(4);
      expect_register(ADDRESS_ACCEPTS, 32'(accepts_taken), "accepts counter after a ring reset in traffic");

      // every reset together, at the minimum length
      offer(1000000, 6);
      wait_cycles(97);
      pulse_reset(7, reset_ns);
      source_left = 0;
      wait_ready(16);
      wait_cycles(4);
      expect_defaults("after every reset together");
      front_end_reset();

      // an access in the first ring cycle after the ring reset ends, which is released at the
      // second ring_clk edge after the pin
      pulse_reset(4, reset_ns);
      @(posedge ring_clk);
      @(posedge ring_clk);
      ring_access(8'h01, ADDRESS_ID, 0, answered, status, data);
      if (!answered || status != 8'h00 || data !== id_value())
        miss($sformatf("read right after the ring reset: answered %0d status %h data %h", answered, status, data));

      // a frame whose marker comes at the third rx_fclk edge after the receive reset ends;
      // the frame that is cut by the release is dropped
      front_end.transmit = 0;
      wait_cycles(40);
      read_register(ADDRESS_FRAMES, frames_before);
      front_end.transmit = 1;
      rx_rst_n = 1'b0;
      #(reset_ns);
      @(posedge rx_fclk);
      while (front_end.frame_phase != 1)
        @(posedge rx_fclk);
      #(rx_period_ns * 0.3);
      rx_rst_n = 1'b1;
      sent_before = front_end.frames_sent;
      wait_cycles(4 * 20);
      front_end.transmit = 0;
      wait_cycles(40);
      read_register(ADDRESS_FRAMES, frames_after);
      if (frames_after - frames_before != front_end.frames_sent - sent_before - 1)
        miss($sformatf("after a receive reset: %0d frames sent from the third rx_fclk edge, %0d counted",
                       front_end.frames_sent - sent_before - 1, frames_after - frames_before));
      front_end.transmit = 1;

    endtask

    static task automatic test_resets_crossings();
      int frames_before;
      int frames_after;
      int sent_before;
      bit answered;
      byte unsigned status;
      logic [31:0] data;
      // Receive reset and core reset in each cycle of a FIFO write and read. One frame is
      // sent, the reset falls a number of rx_fclk or core_clk cycles after its last edge, and
      // then three more frames follow. The first frame is counted or dropped whole, and the
      // three are counted exactly.
      front_end.transmit = 0;
      wait_cycles(40);
      for (int which = 2; which >= 1; which--)
        for (int offset = 0; offset < 12; offset++) begin
          int single;
          read_register(ADDRESS_FRAMES, frames_before);
          sent_before = front_end.frames_sent;
          @(posedge rx_fclk);
          while (front_end.frame_phase != 1)
            @(posedge rx_fclk);
          front_end.frame_budget = 1;
          front_end.transmit = 1;
          while (front_end.frames_sent == sent_before)
            @(posedge rx_fclk);
          front_end.transmit = 0;
          if (which == 2)
            repeat (offset) @(posedge rx_fclk);
          else
            repeat (offset) @(posedge core_clk);
          #(period_ns * 0.4);
          pulse_reset(which, reset_ns);
          if (which == 1) begin
            wait_ready(16);
            frames_before = 0;
          end
          wait_cycles(40);
          read_register(ADDRESS_FRAMES, frames_after);
          single = frames_after - frames_before;
          if (single < 0 || single > (which == 2 ? 1 : 0))
            miss($sformatf("%s reset %0d cycles after a frame: frames counter moved by %0d",
                           which == 2 ? "receive" : "core", offset, single));
          front_end.frame_budget = 3;
          front_end.transmit = 1;
          wait_cycles(4 * 8);
          front_end.transmit = 0;
          wait_cycles(24);
          read_register(ADDRESS_FRAMES, frames_before);
          if (frames_before - frames_after != 3)
            miss($sformatf("%s reset %0d cycles after a frame: three frames later counted as %0d",
                           which == 2 ? "receive" : "core", offset, frames_before - frames_after));
        end
      front_end.frame_budget = -1;
    endtask

    // ring reset and core reset in each cycle of a ring access
    static task automatic test_resets_ring();
      for (int offset = 0; offset < 14; offset++)
        ring_reset_trial(4, offset);
      for (int offset = 0; offset < 40; offset += 2)
        ring_reset_trial(1, offset);
    endtask

    // A write of the margin is cut by a reset a number of cycles after its last byte.
    // Afterwards the margin holds the old or the new value and the port answers.
    static task automatic ring_reset_trial(int which, int offset);
      byte unsigned request [$];
      logic [31:0] data;
      int previous;
      int value;
      read_register(ADDRESS_MARGIN, previous);
      value = (previous == 21) ? 34 : 21;
      request = '{8'h02, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'(value)};
      ring_send(request);
      if (which == 4)
        repeat (offset) @(negedge ring_clk);
      else
        repeat (offset) @(posedge core_clk);
      #3;
      pulse_reset(which, reset_ns);
      if (which & 1)
        wait_ready(16);
      wait_ring_cycles(16);
      reply_bytes.delete();
      reply_run = 0;
      ring_read(ADDRESS_MARGIN, data);
      if (which == 4 && data != 32'(previous) && data != 32'(value))
        miss($sformatf("ring reset %0d cycles into a write: margin reads %0d, expected %0d or %0d",
                       offset, data, previous, value));
      if (which == 1 && data != 32'd4)
        miss($sformatf("core reset %0d cycles into a write: margin reads %0d, expected the default", offset, data));
      margin = int'(data);
      wait_ring_cycles(8);
      if (reply_bytes.size() != 0)
        miss($sformatf("%0d stray reply bytes after a reset %0d cycles into an access", reply_bytes.size(), offset));
      reply_bytes.delete();
    endtask

    static task automatic scramble_inputs(bit active);
      front_end.scramble = active;
      scramble_ring = active;
      drive_mode = active ? DRIVE_RANDOM : DRIVE_IDLE;
      if (!active) begin
        ring_in_valid = 1'b0;
        acc_valid = 1'b0;
      end
    endtask

    // RESETS FROM A RANDOM STATE
    static task automatic test_reset_random();
      deadline_ns = 2.0e6;
      for (int trial = 0; trial < 3; trial++) begin
        real starts [3];
        checking = 0;
        ring_checking = 0;
          // random inputs, then each reset at its minimum length from a random start, in
        // time order; the inputs go quiet once the first reset is asserted
        scramble_inputs(1);
        wait_cycles($urandom_range(40, 400));
        for (int which = 0; which < 3; which++)
          starts[which] = $urandom_range(0, 400) * 1.0;
        begin
          real now_ns;
          real next_ns;
          bit asserted [3];
          bit released [3];
          asserted = '{0, 0, 0};
          released = '{0, 0, 0};
          now_ns = 0.0;
          for (int step = 0; step < 6; step++) begin
            int chosen;
            bit assertion;
            next_ns = 1.0e9;
            chosen = 0;
            assertion = 0;
            for (int which = 0; which < 3; which++) begin
              if (!asserted[which] && starts[which] < next_ns) begin
                next_ns = starts[which];
                chosen = which;
                assertion = 1;
              end
              if (asserted[which] && !released[which] && starts[which] + reset_ns < next_ns) begin
                next_ns = starts[which] + reset_ns;
                chosen = which;
                assertion = 0;
              end
            end
            #(next_ns - now_ns);
            now_ns = next_ns;
            if (assertion) begin
              asserted[chosen] = 1;
              scramble_inputs(0);
            end else begin
              released[chosen] = 1;
            end
            case (chosen)
              0: core_rst_n = !assertion;
              1: rx_rst_n = !assertion;
              default: ring_rst_n = !assertion;
            endcase
          end
        end
        scoreboard_clear();
        configuration_defaults();
        front_end_reset();
        wait_ready(16);
        wait_ring_cycles(4);
        reply_bytes.delete();
        checking = 1;
        ring_checking = 1;
          wait_cycles(8);
        read_size();
        expect_defaults("after resets from a random state");
        bring_up_all();
        restart_counts();
        expect_register(ADDRESS_FRAME_ERRORS, 32'h0, "frame errors after resets from a random state");
        run_accepts(60, 6, 800);
        wait_drained(200);
        settle_frames();
        expect_counters("after resets from a random state");
        expect_no_mismatch("after resets from a random state");
        expect_history(0, 8);
        front_end.transmit = 0;
      end
    endtask

    // FRAMES
    static task automatic expect_error_counts(string what, int frame_errors, int alignment_errors);
      expect_register(ADDRESS_FRAME_ERRORS, 32'(frame_errors), {what, ": frame errors"});
      expect_register(ADDRESS_ALIGN_ERRORS, 32'(alignment_errors), {what, ": alignment errors"});
    endtask

    // The error counts reach the registers with the next good frame, so they are read while
    // clean frames still flow. Stopping the frames costs one alignment error.
    static task automatic send_and_count(string what, int delay, int frame_errors, int missing, int short_frames,
                                  int expect_frame_errors, int expect_alignment_errors);
      int frames_before;
      int frames_after;
      int sent_before;
      int errors_before [2];
      int errors_after [2];
      front_end.transmit = 1;
      wait_cycles(48);
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      front_end.transmit = 0;
      wait_cycles(40);
      read_register(ADDRESS_FRAMES, frames_before);
      sent_before = front_end.frames_sent;
      front_end.transmit = 1;
      wait_cycles(40);
      front_end.frame_errors_to_send = frame_errors;
      front_end.short_frames_to_send = short_frames;
      for (int count = 0; count < missing; count++) begin
        front_end.missing_markers_to_send = 1;
        wait_cycles(40);
      end
      wait_cycles(delay);
      read_register(ADDRESS_FRAME_ERRORS, errors_after[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_after[1]);
      front_end.transmit = 0;
      wait_cycles(40);
      read_register(ADDRESS_FRAMES, frames_after);
      note($sformatf("%s: %0d frames sent, %0d counted, frame errors +%0d, alignment errors +%0d", what,
                     front_end.frames_sent - sent_before, frames_after - frames_before,
                     errors_after[0] - errors_before[0], errors_after[1] - errors_before[1]));
      if (frames_after - frames_before != front_end.frames_sent - sent_before)
        miss($sformatf("%s: %0d good frames sent, frames counter advanced by %0d", what,
                       front_end.frames_sent - sent_before, frames_after - frames_before));
      if (errors_after[0] - errors_before[0] != expect_frame_errors)
        miss($sformatf("%s: frame errors advanced by %0d, expected %0d", what,
                       errors_after[0] - errors_before[0], expect_frame_errors));
      if (errors_after[1] - errors_before[1] != expect_alignment_errors)
        miss($sformatf("%s: alignment errors advanced by %0d, expected %0d", what,
                       errors_after[1] - errors_before[1], expect_alignment_errors));
    endtask

    static task automatic test_frames();
      int value;
      deadline_ns = 2.0e6;
      reset_all();
      front_end.transmit = 0;
      wait_cycles(16);
      expect_register(ADDRESS_FRAME_ERRORS, 0, "frame errors after reset");
      expect_register(ADDRESS_ALIGN_ERRORS, 0, "alignment errors after reset");
      send_and_count("clean frames", 400, 0, 0, 0, 0, 1);
      send_and_count("frame errors", 400, 3, 0, 0, 3, 1);
      send_and_count("missing markers", 400, 0, 2, 0, 0, 3);
      send_and_count("early markers", 400, 0, 0, 2, 0, 3);
      send_and_count("clean frames again", 200, 0, 0, 0, 0, 1);

      // busy bits of links that the block does not model are reported until a write
      expect_register(ADDRESS_UNMODELED, 0, "unmodeled links after clean frames");
      if (links < 48) begin
        front_end.transmit = 1;
        front_end.force_busy[links + 1] = 1;
        wait_cycles(4 * 8);
        front_end.force_busy[links + 1] = 0;
        wait_cycles(4 * 8);
        expect_register(ADDRESS_UNMODELED, 32'h2, "unmodeled links after busy frames of the second link beyond LINKS");
        ring_write(ADDRESS_UNMODELED, 32'h0, 32'h0);
        expect_register(ADDRESS_UNMODELED, 0, "unmodeled links after a write");
        front_end.transmit = 0;
      end

      // damaged frames never reach the banks
      bring_up_all();
      front_end.transmit = 1;
      wait_cycles(64);
      for (int round = 0; round < 3; round++) begin
        @(posedge rx_fclk);
        while (front_end.frame_phase != 1)
          @(posedge rx_fclk);
        front_end.frame_errors_to_send = 4;
        front_end.force_busy[20] = 1;
        front_end.force_busy[links - 3] = 1;
        repeat (4 * 4 + 2) @(posedge rx_fclk);
        front_end.force_busy[20] = 0;
        front_end.force_busy[links - 3] = 0;
        wait_cycles(80);
      end
      settle_frames();
      expect_no_mismatch("after damaged frames with busy bits");

      // frame loss in traffic
      offer(200, 6, 6);
      wait_cycles(300);
      front_end.transmit = 0;
      wait_cycles(120);
      front_end.transmit = 1;
      wait_accepted(2000);
      wait_issued(200);
      wait_drained(200);
      settle_frames();
      expect_recovery("after frame loss in traffic");

      // the error counters saturate at 255
      front_end.transmit = 1;
      front_end.frame_errors_to_send = 260;
      wait_cycles(4 * 270);
      front_end.frame_errors_to_send = 0;
      wait_cycles(48);
      expect_register(ADDRESS_FRAME_ERRORS, 255, "frame errors after 260 more");
    endtask

    // RING
    static task automatic test_ring();
      bit answered;
      byte unsigned status;
      logic [31:0] data;
      int occupancy;
      deadline_ns = 2.0e6;
      reset_all();

      // identification and configuration
      expect_register(ADDRESS_ID, id_value(), "ID");
      expect_defaults("after reset");
      set_margin(0);
      expect_register(ADDRESS_MARGIN, 0, "margin");
      set_margin(37);
      expect_register(ADDRESS_MARGIN, 37, "margin");
      set_margin(61);
      expect_register(ADDRESS_MARGIN, 60, "margin written as 61");
      ring_write(ADDRESS_MARGIN, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      expect_register(ADDRESS_MARGIN, 60, "margin written as all ones");
      set_margin(4);
      set_rtt(15);
      expect_register(ADDRESS_RTT, 15, "round trip");
      ring_write(ADDRESS_RTT, 0, 0);
      expect_register(ADDRESS_RTT, 1, "round trip written as 0");
      ring_write(ADDRESS_RTT, 16, 16);
      expect_register(ADDRESS_RTT, 15, "round trip written as 16");
      set_rtt(4);
      set_persist(15);
      expect_register(ADDRESS_PERSIST, 15, "persistence");
      ring_write(ADDRESS_PERSIST, 0, 0);
      expect_register(ADDRESS_PERSIST, 1, "persistence written as 0");
      ring_write(ADDRESS_PERSIST, 32'h0000_0100, 32'h0000_0100);
      expect_register(ADDRESS_PERSIST, 15, "persistence written as 256");
      set_persist(2);
      ring_write(readout_address(21), 0, 0);
      expect_register(readout_address(21), 1, "readout written as 0");
      ring_write(readout_address(21), 32'h0000_03FF, 32'h0000_03FF);
      expect_register(readout_address(21), 32'h1FF, "readout written as 0x3FF");
      ring_write(readout_address(21), 32'h0000_0200, 32'h0000_0200);
      expect_register(readout_address(21), 1, "readout written as 0x200");
      set_readout(21, 6);

      // read-only registers ignore writes
      ring_write(ADDRESS_ID, 32'h0BAD_0BAD, 32'h0BAD_0BAD);
      expect_register(ADDRESS_ID, id_value(), "ID after a write");
      ring_write(ADDRESS_FRAMES, 32'h0000_0077, 32'h0000_0077);
      expect_register(ADDRESS_FRAMES, 0, "frames counter after a write");
      ring_write(ADDRESS_ALIGN_ERRORS, 32'h0000_0011, 32'h0000_0011);
      expect_register(ADDRESS_ALIGN_ERRORS, 0, "alignment errors after a write");
      ring_write(occupancy_address(33), 32'h0000_0005, 32'h0000_0005);
      expect_register(occupancy_address(33), 0, "occupancy after a write");

      // the unused offsets of a bank window
      for (int bank = 0; bank < banks; bank++) begin
        ring_write(bank_address(bank, 16'h03), 32'hFFFF_FFFF, 32'hFFFF_FFFF);
        expect_register(bank_address(bank, 16'h03), 0, "unused bank offset 0x03");
        expect_register(bank_address(bank, 16'h20 + bank), 0, "unused bank offset 0x2x");
      end
      expect_register(bank_address(banks - 1, 16'h3F), 0, "unused bank offset 0x3F");

      // counters
      ring_write(ADDRESS_ACCEPTS, 32'hDEAD_BEEF, 32'hDEAD_BEEF);
      expect_register(ADDRESS_ACCEPTS, 32'hDEAD_BEEF, "accepts counter");
      ring_write(ADDRESS_HOLDS, 32'h0102_0304, 32'h0102_0304);
      expect_register(ADDRESS_HOLDS, 32'h0102_0304, "holds counter");
      ring_write(ADDRESS_THROTTLE, 32'h8000_0001, 32'h8000_0001);
      expect_register(ADDRESS_THROTTLE, 32'h8000_0001, "throttle counter");
      clear_counters();

      // the accepts counter saturates
      ring_write(ADDRESS_ACCEPTS, 32'hFFFF_FFFE, 32'hFFFF_FFFE);
      run_accepts(3, 6, 100);
      expect_register(ADDRESS_ACCEPTS, 32'hFFFF_FFFF, "accepts counter after saturation");
      clear_counters();

      // bank enables and readouts, every address distinct, readouts written while disabled
      begin
        logic [LINKS-1:0] mask;
        mask = '0;
        for (int bank = 0; bank < banks; bank++)
          mask[8*bank +: 8] = 8'h11 * (bank + 1);
        for (int link = 0; link < links; link++)
          set_readout(link, 1 + (link * 53) % 511);
        set_enables(mask);
        for (int bank = 0; bank < banks; bank++)
          expect_register(bank_address(bank, 0), 32'(8'h11 * (bank + 1)), $sformatf("enable mask of bank %0d", bank));
        for (int link = 0; link < links; link++)
          expect_register(readout_address(link), 32'(1 + (link * 53) % 511), $sformatf("readout of link %0d", link));

        // an enabled link ignores a readout write and still echoes it, checked on the first
        // enabled and the first disabled link of each bank
        begin
          logic [LINKS-1:0] probe;
          probe = '0;
          for (int bank = 0; bank < banks; bank++) begin
            int first_on;
            int first_off;
            first_on = -1;
            first_off = -1;
            for (int index = 0; index < 8; index++) begin
              if (mask[8*bank + index] && first_on < 0)
                first_on = index;
              if (!mask[8*bank + index] && first_off < 0)
                first_off = index;
            end
            probe[8*bank + first_on] = 1;
            probe[8*bank + first_off] = 1;
          end
          for (int link = 0; link < links; link++)
            if (probe[link])
              set_readout(link, 300 + link);
          for (int link = 0; link < links; link++)
            if (probe[link])
              expect_register(readout_address(link), mask[link] ? 32'(1 + (link * 53) % 511) : 32'(300 + link),
                              $sformatf("readout of link %0d after a write while %s", link,
                                        mask[link] ? "enabled" : "disabled"));
        end
        set_enables('0);
      end

      // mismatch counters
      for (int link = 0; link < links; link++)
        ring_write(16'(ADDRESS_MISMATCH + link), 32'(16'h0100 + link * 3), 32'(16'h0100 + link * 3));
      for (int link = 0; link < links; link++)
        expect_register(16'(ADDRESS_MISMATCH + link), 32'(16'h0100 + link * 3), $sformatf("mismatch counter %0d", link));
      ring_write(16'(ADDRESS_MISMATCH + 5), 32'h0001_2345, 32'h0001_2345);
      expect_register(16'(ADDRESS_MISMATCH + 5), 32'h0000_2345, "mismatch counter written above 16 bits");
      counting = all_links();
      clear_mismatches();
      for (int link = 0; link < links; link += 9)
        expect_register(16'(ADDRESS_MISMATCH + link), 0, $sformatf("mismatch counter %0d after the clear", link));

    endtask

    static task automatic test_ring_traffic();
      bit answered;
      byte unsigned status;
      logic [31:0] data;
      int occupancy;
      logic [15:0] unowned [$];
      unowned = '{16'h0004, 16'h000F, 16'h0013, 16'h0023, 16'h1400, 16'hFFFF};
      unowned.push_back(bank_address(banks, 0));
      unowned.push_back(bank_address(banks, 16'h3F));
      unowned.push_back(16'(ADDRESS_MISMATCH + links));
      if (links < 48)
        unowned.push_back(16'(ADDRESS_MISMATCH + 16'h2F));
      // occupancy, balance and history after traffic
      link_up(0);
      set_readout(11, 400);
      set_readout(links - 3, 300);
      set_enables((48'd1 << 11) | (48'd1 << (links - 3)));
      traffic_checks(1);
      restart_counts();
      run_accepts(5, 6, 200);
      read_register(occupancy_address(11), occupancy);
      if (occupancy != 5)
        miss($sformatf("link 11 occupancy reads %0d after five accepts, expected 5", occupancy));
      expect_occupancy(links - 3, 5, "after five accepts");
      expect_occupancy(12, 0, "disabled link");
      expect_register(balance_address(11), 0, "balance of link 11");
      expect_history(0, 5);
      expect_counters("after five accepts");
      retire_links((48'd1 << 11) | (48'd1 << (links - 3)));
      expect_occupancy(11, 0, "after the link was disabled");

      // unowned addresses and malformed commands
      foreach (unowned[index]) begin
        ring_access(8'h01, unowned[index], 0, answered, status, data);
        if (!answered || status != 8'h02 || data !== 32'h0)
          miss($sformatf("read of unowned %h: answered %0d status %h data %h", unowned[index], answered, status, data));
      end
      foreach (unowned[index]) begin
        ring_access(8'h02, unowned[index], 32'h1234_5678, answered, status, data);
        if (!answered || status != 8'h02)
          miss($sformatf("write of unowned %h: answered %0d status %h", unowned[index], answered, status));
      end
      for (int index = 0; index < 4; index++) begin
        byte unsigned command;
        command = (index == 0) ? 8'h00 : (index == 1) ? 8'h03 : (index == 2) ? 8'h81 : 8'hFF;
        ring_access(command, ADDRESS_MARGIN, 32'h0000_0009, answered, status, data);
        if (!answered || status == 8'h00)
          miss($sformatf("command %h: answered %0d status %h, expected an error reply", command, answered, status));
      end
      expect_register(ADDRESS_MARGIN, 4, "margin after malformed commands");

      // bytes during a pending access are dropped
      begin
        byte unsigned request [$];
        request = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        ring_send(request);
        request = '{8'h02, 8'h00, 8'h01};
        ring_send(request);
        ring_reply(answered, status, data);
        if (!answered || status != 8'h00 || data !== id_value())
          miss($sformatf("read with bytes behind it: answered %0d status %h data %h", answered, status, data));
        wait_ring_cycles(20);
        if (reply_bytes.size() != 0)
          miss($sformatf("%0d reply bytes for bytes sent during a pending access", reply_bytes.size()));
        reply_bytes.delete();
        expect_register(ADDRESS_MARGIN, 4, "margin after bytes during a pending access");
      end

      // requests with idle cycles between their bytes
      ring_gap = 3;
      ring_write(ADDRESS_PERSIST, 7, 7);
      expect_register(ADDRESS_PERSIST, 7, "persistence written with gaps");
      ring_write(ADDRESS_PERSIST, 2, 2);
      ring_gap = 0;
    endtask

  endclass


  // MAIN
  bit clocks_ready = 0;

  initial begin
    while (!clocks_ready)
      #0.01;
    run_core_clock();
  end

  initial begin
    while (!clocks_ready)
      #0.01;
    run_rx_clock();
  end

  initial begin
    while (!clocks_ready)
      #0.01;
    run_ring_clock();
  end

  initial begin
    while (!clocks_ready)
      #0.01;
    run_core_cycles();
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("rtt_base=%d", base_rtt));
    void'($urandom(seed));
    configuration_defaults();
    model_clear();
    rx_period_ns = period_ns;
    rx_phase_ns = period_ns * $urandom_range(0, 999) / 1000.0;
    ring_phase_ns = ring_period_ns * $urandom_range(0, 999) / 1000.0;
    front_end.quarter_ns = rx_period_ns / 4.0;
    note($sformatf("core_clk %0.3f ns, rx_fclk phase %0.3f ns, ring_clk phase %0.3f ns",
                   period_ns, rx_phase_ns, ring_phase_ns));
    clocks_ready = 1;
    #100;

    case (test)
      "workload": runs::test_workload();
      "holds": runs::test_holds();
      "exact7": runs::test_exact7();
      "bursts": begin
        runs::test_bursts();
        runs::test_disable_in_refill();
      end
      "frames": runs::test_frames();
      "reset_random": runs::test_reset_random();
      "ring": begin
        runs::test_ring();
        runs::test_ring_traffic();
      end
      "reconcile": begin
        runs::test_reconcile();
        runs::test_reconcile_faults();
        runs::test_reconcile_kills();
      end
      "resets": begin
        runs::test_resets();
        runs::test_resets_alone();
        runs::test_resets_crossings();
        runs::test_resets_ring();
      end
      "review": begin
        deadline_ns = 3.0e6;
        runs::review_r1();
        runs::review_r2();
        runs::review_r3();
        runs::review_r4();
        runs::review_r5();
        runs::review_r7();
        runs::review_r8();
        runs::review_slower();
        runs::review_faster();
        runs::review_push_meets_refill();
        runs::review_stale_keeps_new();
        runs::review_new_link();
      end
      default: miss($sformatf("no test named %s", test));
    endcase
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
