`timescale 1ns/1ps

module rrs_tb;

  localparam int LINKS = 48;
  localparam int BANKS = 6;
  localparam int HISTORY = 8192;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;                 // low from time zero, as at power-up
  logic        rx_fclk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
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
  int    fixed_phantom_readout = 0;                // a set phantom readout, to show the check failing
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

  int rx_pause_periods = 0;                        // whole periods that rx_fclk stays low after its next fall
  bit rx_pause_running = 0;
  bit rx_paused = 0;                               // from a pause until the next frame's bits are taken
  real rx_stretch_ns = 0.0;                        // once, added to a low phase of rx_fclk, which moves its phase

  task automatic run_rx_clock();
    int high_ps;
    #(rx_phase_ns);
    forever begin
      if (clocks_resting) begin
        rx_clock_held(-1.0);
        wait (!clocks_resting);
        rx_clock_resumed();
      end
      high_ps = $rtoi(rx_period_ns * 500.0);
      rx_fclk = 1'b1;
      #(high_ps / 1000.0);
      rx_fclk = 1'b0;
      #((rx_period_ns * 1000.0 - high_ps) / 1000.0);
      if (rx_pause_periods > 0) begin
        rx_clock_held(rx_pause_periods * rx_period_ns);
        rx_paused = 1;
        rx_pause_running = 1;
        #(rx_pause_periods * $rtoi(rx_period_ns * 1000.0) / 1000.0);
        rx_pause_running = 0;
        rx_pause_periods = 0;
      end
      if (rx_stretch_ns > 0.0) begin
        rx_clock_held(rx_stretch_ns);
        #(rx_stretch_ns);
        rx_stretch_ns = 0.0;
      end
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

  // Frame markers as sampled by rx_fclk's rising edge, for the spacing of frames at the pins
  bit      marker_watch = 0;
  realtime marker_ns = 0.0;
  realtime marker_spacings [$];
  realtime marker_offsets [$];                    // rx_fclk rise after core_clk rise

  always @(posedge rx_fclk)
    if (rx_frame === 1'b1) begin
      if (marker_watch) begin
        marker_spacings.push_back($realtime - marker_ns);
        marker_offsets.push_back($realtime - core_rise_ns);
      end
      marker_ns = $realtime;
    end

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
  int          peak_history [HISTORY];           // largest full term of an enabled link after each edge, at the least
  int          lag_history [HISTORY];            // the same at the most
  int          limit_low [HISTORY];
  int          limit_high [HISTORY];
  bit          balance_lag [LINKS];              // a drain was reconciled by frames, so the balance may sit at -1
  int          threshold_other = -1;             // the other threshold while a margin write lands
  int          finalized = 0;
  int          model_peak [LINKS];
  int          term_peak [LINKS];                // largest full term at the least

  // pending drained periods and the overflow hold of every link, as a set of possible states
  typedef struct {
    int               first_edge;                // edge at which links 0 to 3 of every bank act, at the earliest
    int               last_edge;
    logic [LINKS-1:0] busy;
    logic [LINKS-1:0] done;
    bit               doubtful;                  // a reset may have dropped the frame
    realtime          end_ns;                    // last rx_fclk rise of the frame at the pins
  } dispatch_t;

  dispatch_t        dispatches_low [$];
  dispatch_t        dispatches_high [$];
  dispatch_t        dispatch_now [2];            // the frame that links 0 to 3 and 4 to 7 may be taking
  bit               dispatch_open [2];
  int               time_base = -1;              // edge at which every bank's now became 1, -1 while unknown
  int               edge_reference = 0;
  realtime          edge_reference_ns = 0.0;
  realtime          rx_rise_ns = 0.0;
  realtime          core_reset_ns = -1.0e9;      // last edge of core_rst_n
  realtime          rx_release_ns = -1.0e9;      // last rise of rx_rst_n
  int               restart_frames = 0;          // frames until a new round trip has settled, -1 during the write
  logic [LINKS-1:0] clear_doubt = '0;            // a disable write under way may clear the link
  logic [9:0]       count_states [LINKS];        // bit 2 * pending + unconfirmed, pending 4 for an overflow
  logic [9:0]       taken_states [LINKS];        // states after the open frame was taken at an earlier edge
  int               drained_line [LINKS];        // bit k: a time drain in the period closed k closes ago
  int               unsure_line [LINKS];         // bit k: drains of that period not known exactly
  bit               period_drained [LINKS];
  bit               period_unsure [LINKS];
  bit               front_end_off [LINKS];       // the front end departed from the model and has not idled since
  int               agree_wait [LINKS];          // edges until a model corrected meanwhile has surely drained
  logic [LINKS-1:0] overflow_held = '0;          // unconfirmed after an overflow, for every state
  logic [LINKS-1:0] overflow_maybe = '0;         // unconfirmed after an overflow, for some state
  logic [LINKS-1:0] overflow_held_seen = '0;
  logic [LINKS-1:0] overflow_maybe_before = '0; // overflow_maybe of enabled links at the edge before
  logic [LINKS-1:0] overflow_maybe_seen = '0;

  // lag that the full term counts across frame gaps
  // Every done of a lost frame is missing from the balance and the gap count, and the rearm
  // moves it into the count of cleared lag. A frame that reports the link not busy clears both
  // counts once it is taken. While a gap is open, the kept balance and the gap count can each
  // sit one step off the front end, so the lag may read two more or one less.
  localparam int LOST_SLOTS = 16;
  realtime          lost_ns [LINKS][LOST_SLOTS]; // lost frames that carried a done, by their end at the pins
  bit               lost_sure [LINKS][LOST_SLOTS]; // surely lost, not only possibly
  int               lost_next [LINKS];
  int               lost_older [LINKS];          // dropped from the slots while still counted
  realtime          lost_dropped_ns [LINKS];
  realtime          lost_older_ns [LINKS];       // the first of them
  realtime          clear_sure_ns [LINKS];       // frames that ended up to here are surely cleared
  realtime          clear_maybe_ns [LINKS];      // and up to here may be cleared
  realtime          taken_ns [LINKS];            // end of the last frame surely taken
  realtime          reached_ns [LINKS];          // end of the last frame that may have been taken
  bit               gap_open [LINKS];
  realtime          gap_ns [LINKS];              // end of the last frame before the gap
  bit               rearm_free [LINKS];          // no drained period pending at any edge of the open window
  bit               window_new [2];
  realtime          last_end_ns = -1.0e9;

  // restarts after lag cleared across frame gaps, which the bench cannot predict
  bit               restart_check = 0;           // enabled links may restart at a busy dispatch
  logic [LINKS-1:0] restart_maybe = '0;          // may be unconfirmed after such a restart
  logic [LINKS-1:0] restart_at [HISTORY];        // links that may have restarted at the edge
  bit               restart_allow [HISTORY];     // a hold may come from a restart
  int               idle_takes [LINKS][16];      // recent edges that may have taken a frame reporting the link idle
  int               idle_take_next [LINKS];
  bit               episode_open = 0;            // holds since the last free decision that only a restart explains
  int               episode_first = 0;
  logic [LINKS-1:0] episode_links = '0;          // links that may have restarted since the last free decision
  int               episode_restart [LINKS];     // their earliest such edge
  int               last_free_edge = -1;
  int               restart_episodes = 0;
  int               restart_holds = 0;
  int               restart_longest = 0;

  // A restart needs eight events cleared since the link's last restart, and an agreeing link
  // clears at most the dones of its lost frames. A gap count that would pass -8 also restarts
  // the link, and with the kept balance and the front end each a step off, seven lost dones in
  // one gap can take it there. Each row holds the dones lost since every link's last restart
  // for one choice of which candidate restarted in each earlier episode.
  localparam int RESTART_ROWS = 32;
  localparam int RESTART_LOST = 7;
  int               lost_dones [RESTART_ROWS][LINKS];
  int               lost_rows = 1;
  int               lost_total [LINKS];
  int               lost_recent [LINKS][8];      // edges of the last lost dones
  int               lost_recent_next [LINKS];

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
  bit source_obeys_throttle = 0;                   // the source withdraws and waits while throttle is high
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
      term_peak[link] = 0;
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
    overflow_clear();
  endfunction

  function automatic void overflow_clear();
    dispatches_low.delete();
    dispatches_high.delete();
    dispatch_open = '{0, 0};
    restart_frames = 0;
    clear_doubt = '0;
    overflow_held = '0;
    overflow_maybe = '0;
    overflow_maybe_before = '0;
    restart_maybe = '0;
    episode_open = 0;
    episode_links = '0;
    last_free_edge = -1;
    lost_rows = 1;
    for (int link = 0; link < LINKS; link++) begin
      lost_dones[0][link] = 0;
      lost_total[link] = 0;
      lost_recent_next[link] = 0;
      for (int index = 0; index < 8; index++)
        lost_recent[link][index] = -1000;
    end
    for (int index = 0; index < HISTORY; index++) begin
      restart_at[index] = '0;
      restart_allow[index] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      idle_take_next[link] = 0;
      for (int index = 0; index < 16; index++)
        idle_takes[link][index] = -1;
      count_states[link] = 10'h001;
      taken_states[link] = '0;
      drained_line[link] = 0;
      unsure_line[link] = 0;
      period_drained[link] = 0;
      period_unsure[link] = 0;
      front_end_off[link] = 0;
      agree_wait[link] = 0;
    end
    for (int link = 0; link < LINKS; link++)
      lag_clear(link);
    last_end_ns = -1.0e9;
  endfunction

  // LAG ACROSS FRAME GAPS
  function automatic void lag_clear(int link);
    lost_next[link] = 0;
    lost_older[link] = 0;
    lost_dropped_ns[link] = -1.0e9;
    lost_older_ns[link] = -1.0e9;
    for (int slot = 0; slot < LOST_SLOTS; slot++) begin
      lost_ns[link][slot] = -1.0e9;
      lost_sure[link][slot] = 0;
    end
    clear_sure_ns[link] = $realtime;
    clear_maybe_ns[link] = $realtime;
    taken_ns[link] = -1.0e9;
    reached_ns[link] = -1.0e9;
    gap_open[link] = 0;
    gap_ns[link] = -1.0e9;
    rearm_free[link] = 0;
  endfunction

  function automatic void lost_done(int link, realtime at_ns, bit sure = 1);
    if (lost_ns[link][lost_next[link]] > clear_sure_ns[link]) begin
      if (lost_older[link] == 0)
        lost_older_ns[link] = lost_ns[link][lost_next[link]];
      lost_older[link]++;
      lost_dropped_ns[link] = lost_ns[link][lost_next[link]];
    end
    lost_ns[link][lost_next[link]] = at_ns;
    lost_sure[link][lost_next[link]] = sure;
    lost_next[link] = (lost_next[link] + 1) % LOST_SLOTS;
  endfunction

  function automatic int lost_between(int link, realtime after_ns, realtime before_ns, bit sure_only = 0);
    int count;
    count = 0;
    for (int slot = 0; slot < LOST_SLOTS; slot++)
      if (lost_ns[link][slot] > after_ns && lost_ns[link][slot] < before_ns && (lost_sure[link][slot] || !sure_only))
        count++;
    return count;
  endfunction

  // a frame that reports the link not busy clears the lost dones before it
  function automatic void lag_cleared_by(int link, realtime end_ns, bit sure);
    if (end_ns > clear_maybe_ns[link])
      clear_maybe_ns[link] = end_ns;
    if (sure && end_ns > clear_sure_ns[link]) begin
      clear_sure_ns[link] = end_ns;
      if (end_ns >= lost_dropped_ns[link])
        lost_older[link] = 0;
    end
  endfunction

  // the lag that the full term counts, at the most and at the least
  // A lost done reaches the gap count or the count of cleared lag only at the dispatch of a
  // later frame, so while no frame comes, as when none is sent, the lag stays where it was.
  function automatic int lag_high(int link);
    int lag;
    lag = lost_between(link, clear_sure_ns[link], reached_ns[link]);
    if (lost_older_ns[link] < reached_ns[link])
      lag += lost_older[link];
    return lag + (gap_open[link] ? 2 : int'(balance_lag[link]));
  endfunction

  // A link that may have restarted, or whose front end departed from the model, may have
  // cleared its lag.
  function automatic int lag_low(int link);
    int lag;
    if (front_end_off[link] || agree_wait[link] > 0 || overflow_maybe[link]
        || lost_between(link, clear_sure_ns[link], 1.0e18) + lost_older[link] >= RESTART_LOST)
      return 0;
    lag = lost_between(link, clear_maybe_ns[link], taken_ns[link], 1) - int'(gap_open[link]);
    return lag < 0 ? 0 : lag;
  endfunction

  function automatic int full_term(int link, int lag);
    return model_occ[link] + lag + int'(lag >= 2);
  endfunction

  // A drained period reaching the compared age adds one to the count, which overflows at four.
  function automatic logic [9:0] count_step(logic [9:0] states, int arrival);
    logic [9:0] counted;
    counted = {states[7:0], 2'b00} | {states[9:8], 8'd0};
    if (arrival == 0)
      return states;
    if (arrival == 1)
      return counted;
    return states | counted;
  endfunction

  // A dispatch takes the count, a period arriving at the same edge stays pending, and a busy
  // frame leaves an overflowed enabled link unconfirmed until a frame reports it not busy.
  function automatic logic [9:0] take_step(logic [9:0] states, int arrival, bit busy, bit link_enabled);
    logic [9:0] overflowed;
    bit         held;
    bit         free;
    logic [9:0] result;
    overflowed = link_enabled ? 10'h100 : 10'h000;
    held = busy && (states & (10'h2AA | overflowed)) != '0;
    free = busy ? (states & (10'h055 | (10'h100 & ~overflowed))) != '0 : states != '0;
    result = '0;
    if (arrival != 1)
      result |= {8'd0, held, free};
    if (arrival != 0)
      result |= {6'd0, held, free, 2'b00};
    return result;
  endfunction

  // the write has landed, so a cleared link is no longer unconfirmed
  function automatic void overflow_cleared(logic [LINKS-1:0] cleared);
    for (int link = 0; link < LINKS; link++)
      if (cleared[link]) begin
        count_states[link] &= 10'h155;
        taken_states[link] &= 10'h155;
      end
  endfunction

  function automatic logic [9:0] with_count_cleared(logic [9:0] states);
    return states | {8'd0, (states & 10'h2AA) != '0, (states & 10'h155) != '0};
  endfunction

  // One edge of every link's count. Dispatch edges are known to an edge (the synchronizers of
  // the frame FIFO may add one) and a frame near a reset may never be dispatched, so a link
  // keeps every state that the block can be in. The drained bits are exact only while the
  // admission check is exact and the front end agrees with the model, and a new round trip
  // holds the counts at zero for 17 dispatches. A link is held for certain only when every
  // state is unconfirmed, and a hold is allowed when any state is.
  function automatic void overflow_edge(int edge_number, bit drained [LINKS]);
    bit close;
    int compared;
    bit may_take [2];
    bit must_take [2];
    close = time_base >= 0 && (edge_number - time_base) % 4 == 3;
    compared = rtt < 1 ? 1 : (rtt > 15 ? 15 : rtt);
    for (int half = 0; half < 2; half++) begin
      bit opened;
      opened = 0;
      if (!dispatch_open[0] && half == 0 && dispatches_low.size() != 0
          && dispatches_low[0].first_edge <= edge_number) begin
        dispatch_now[0] = dispatches_low.pop_front();
        opened = 1;
      end
      if (!dispatch_open[1] && half == 1 && dispatches_high.size() != 0
          && dispatches_high[0].first_edge <= edge_number) begin
        dispatch_now[1] = dispatches_high.pop_front();
        opened = 1;
      end
      if (opened && dispatch_now[half].first_edge < edge_number && !dispatch_now[half].doubtful)
        miss($sformatf("frame ending at %0t reached the pending model at edge %0d, after its dispatch at edge %0d",
                       dispatch_now[half].end_ns, edge_number, dispatch_now[half].first_edge));
      dispatch_open[half] |= opened;
      window_new[half] = opened;
      may_take[half] = dispatch_open[half] && edge_number >= dispatch_now[half].first_edge;
      must_take[half] = may_take[half] && edge_number == dispatch_now[half].last_edge && !dispatch_now[half].doubtful;
    end
    overflow_held = '0;
    overflow_maybe = '0;
    restart_at[edge_number % HISTORY] = '0;
    for (int link = 0; link < LINKS; link++) begin
      int         half;
      int         arrival;
      logic [9:0] waiting;
      logic [9:0] taken;
      logic [9:0] all_states;
      half = (link % 8) / 4;

      // A front end that departs from the model makes the block correct its model, whose time
      // drains then differ from the bench's until both are empty and the last phantom that a
      // delayed frame can add has drained.
      if (front_end.disturbed[link] || front_end.readout[link] != readout[link]) begin
        front_end.disturbed[link] = 0;
        front_end_off[link] = 1;
      end
      if (front_end_off[link] && model_occ[link] == 0 && front_end.occupancy(link) == 0) begin
        front_end_off[link] = 0;
        agree_wait[link] = 4 * (rtt + persist + 4) + readout[link] + 8;
      end else if (agree_wait[link] > 0) begin
        agree_wait[link]--;
      end
      period_drained[link] |= drained[link];
      period_unsure[link] |= !exact_check || front_end_off[link] || agree_wait[link] > 0;
      if (drained[link] && time_base < 0)
        miss($sformatf("link %0d drained at edge %0d before the time base was known", link, edge_number));
      arrival = 0;
      if (close) begin
        drained_line[link] = (drained_line[link] << 1) | int'(period_drained[link]);
        unsure_line[link] = (unsure_line[link] << 1) | int'(period_unsure[link]);
        period_drained[link] = 0;
        period_unsure[link] = 0;
        arrival = unsure_line[link][compared] ? 2 : int'(drained_line[link][compared]);
      end
      // A restart needs a rearm, which is a dispatch with no done and no pending period, or a
      // fall of the gap count, which is a dispatch with more drained periods pending than
      // dones, on a confirmed link, and it holds only when the frame says busy.
      if (restart_check && enabled[link] && may_take[half]) begin
        if (!dispatch_now[half].busy[link]) begin
          idle_takes[link][idle_take_next[link]] = edge_number;
          idle_take_next[link] = (idle_take_next[link] + 1) % 16;
          if (must_take[half])
            restart_maybe[link] = 0;
        end else if ((!dispatch_now[half].done[link] && (count_states[link] & 10'h055) != '0)
                     || (dispatch_now[half].done[link] && (count_states[link] & 10'h050) != '0)) begin
          restart_at[edge_number % HISTORY][link] = 1;
          restart_maybe[link] = 1;
        end
      end

      // A not-busy frame clears the lag, and a rearm, which needs no done and no drained
      // period pending, closes the gap.
      if (may_take[half]) begin
        if (window_new[half])
          rearm_free[link] = 1;
        if (((count_states[link] | taken_states[link]) & 10'h3FC) != '0)
          rearm_free[link] = 0;
        if (dispatch_now[half].end_ns > reached_ns[link])
          reached_ns[link] = dispatch_now[half].end_ns;
        if (!dispatch_now[half].busy[link])
          lag_cleared_by(link, dispatch_now[half].end_ns, must_take[half]);
        if (must_take[half]) begin
          if (dispatch_now[half].end_ns > taken_ns[link])
            taken_ns[link] = dispatch_now[half].end_ns;
          if (gap_open[link] && dispatch_now[half].end_ns > gap_ns[link]
              && (!dispatch_now[half].busy[link] || (!dispatch_now[half].done[link] && rearm_free[link])))
            gap_open[link] = 0;
        end
      end

      waiting = count_step(count_states[link], arrival);
      taken = count_step(taken_states[link], arrival);
      if (may_take[half]) begin
        taken |= take_step(count_states[link], arrival, dispatch_now[half].busy[link], enabled[link]);
        if (must_take[half])
          waiting = '0;
      end
      if (restart_frames != 0) begin
        waiting = with_count_cleared(waiting);
        taken = with_count_cleared(taken);
      end
      if (clear_doubt[link]) begin
        waiting |= 10'h001;
        taken |= 10'h001;
      end
      count_states[link] = waiting;
      taken_states[link] = taken;
      all_states = waiting | taken;
      if (all_states == '0)
        miss($sformatf("link %0d has no possible pending state at edge %0d", link, edge_number));
      overflow_held[link] = enabled[link] && (all_states & 10'h155) == '0;
      overflow_maybe[link] = enabled[link] && (all_states & 10'h2AA) != '0;
    end
    overflow_held_seen |= overflow_held;
    overflow_maybe_seen |= overflow_maybe;

    // windows that end at this edge
    for (int half = 0; half < 2; half++)
      if (dispatch_open[half] && edge_number >= dispatch_now[half].last_edge) begin
        dispatch_open[half] = 0;
        for (int link = 0; link < LINKS; link++)
          if (half == (link % 8) / 4) begin
            count_states[link] |= taken_states[link];
            taken_states[link] = '0;
          end
        if (half == 0 && restart_frames > 0 && !dispatch_now[half].doubtful)
          restart_frames--;
      end
  endfunction

  // 1: a link is at the threshold, 0: none is, -1: not known
  function automatic int full_state(int edge_number);
    int state;
    state = full_state_known(edge_number);
    if (state == 0 && restart_allow[edge_number % HISTORY])
      return -1;
    return state;
  endfunction

  // the same without the restarts
  function automatic int full_state_known(int edge_number);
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

  // One of the episode's links restarted, so every row branches on each link that has lost
  // enough dones. That link starts again from the dones lost since 32 edges before its earliest
  // possible restart, or in the last 64 edges, since a lost done reaches the balance a frame
  // or more after the loss. Rows that another row covers are dropped, and rows beyond the
  // table's size merge into their maximum, which only allows more.
  function automatic void restart_counts_take(int flag_edge);
    int rows [RESTART_ROWS][LINKS];
    int count;
    int most;
    count = 0;
    for (int row = 0; row < lost_rows; row++)
      for (int link = 0; link < LINKS; link++)
        if (episode_links[link] && lost_dones[row][link] >= RESTART_LOST) begin
          int recent;
          int since;
          bit covered;
          since = flag_edge - 64;
          if (episode_restart[link] - 32 < since)
            since = episode_restart[link] - 32;
          recent = 0;
          for (int index = 0; index < 8; index++)
            if (lost_recent[link][index] > since)
              recent++;
          covered = 0;
          for (int other = 0; other < count && !covered; other++) begin
            covered = 1;
            for (int each = 0; each < LINKS; each++)
              if ((each == link ? recent : lost_dones[row][each]) > rows[other][each])
                covered = 0;
          end
          if (!covered && count < RESTART_ROWS) begin
            for (int each = 0; each < LINKS; each++)
              rows[count][each] = each == link ? recent : lost_dones[row][each];
            count++;
          end else if (!covered) begin
            for (int each = 0; each < LINKS; each++) begin
              most = each == link ? recent : lost_dones[row][each];
              if (most > rows[RESTART_ROWS-1][each])
                rows[RESTART_ROWS-1][each] = most;
            end
          end
        end
    if (count == 0) begin
      miss($sformatf("restart hold on the flags of edge %0d, but none of the links that may have restarted (%h) has lost %0d dones since its last restart",
                     flag_edge, episode_links, RESTART_LOST));
      return;
    end
    lost_rows = count;
    for (int row = 0; row < count; row++)
      for (int link = 0; link < LINKS; link++)
        lost_dones[row][link] = rows[row][link];
  endfunction

  // A hold that only a restart explains opens an episode, whose links may have restarted since
  // the last free decision. A restarted link holds every accept until a frame reporting it idle
  // is taken, so the next free decision needs such a frame on one of those links.
  function automatic void restart_episode(int flag_edge, bit held);
    int first;
    bit confirmed;
    if (!held) begin
      if (episode_open) begin
        confirmed = 0;
        for (int link = 0; link < LINKS; link++)
          if (episode_links[link])
            for (int index = 0; index < 16; index++)
              if (idle_takes[link][index] > episode_restart[link] && idle_takes[link][index] <= flag_edge)
                confirmed = 1;
        if (!confirmed)
          miss($sformatf("free decision on the flags of edge %0d, %0d edges into a restart hold, with no frame that reports idle a link that may have restarted (links %h)",
                         flag_edge, flag_edge - episode_first, episode_links));
        if (flag_edge - episode_first > restart_longest)
          restart_longest = flag_edge - episode_first;
        episode_open = 0;
      end
      last_free_edge = flag_edge;
      return;
    end
    if (episode_open) begin
      restart_holds++;
      return;
    end
    if (full_state_known(flag_edge) != 0)
      return;

    // a new episode
    first = last_free_edge;
    if (first < flag_edge - HISTORY + 16)
      first = flag_edge - HISTORY + 16;
    episode_links = '0;
    for (int edge_number = first; edge_number <= flag_edge + 1; edge_number++)
      for (int link = 0; link < LINKS; link++)
        if (edge_number >= 0 && restart_at[edge_number % HISTORY][link] && !episode_links[link]) begin
          episode_links[link] = 1;
          episode_restart[link] = edge_number;
        end
    if (episode_links == '0)
      miss($sformatf("hold on the flags of edge %0d with no link at the threshold and none that may have restarted since edge %0d",
                     flag_edge, last_free_edge));
    else
      restart_counts_take(flag_edge);
    episode_open = 1;
    episode_first = flag_edge;
    restart_episodes++;
    restart_holds++;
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
    if (restart_check && queue_before > 0 && level < 6)
      restart_episode(c - 2, throttle_seen[index]);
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
  // The flag counts occupancy + lag, and one more when the lag is two or more. While frames
  // run, a drain and its done can reach the balance in different dispatches, so a link whose
  // drains were reconciled may be full with one event less for a frame or two, and lost frames
  // add the lag above. Unconfirmed links hold every accept, new ones and those left unconfirmed
  // by an overflowed pending count alike.
  function automatic void finalize_edge(int edge_number);
    int peak;
    int lag_peak;
    int low;
    int high;
    int flag_low;
    int flag_high;
    bit drained [LINKS];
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
      drained[link] = 0;
      if (drain_count[link] != 0 && drain_ring[link][drain_first[link]] == edge_number) begin
        drained[link] = 1;
        drain_first[link] = (drain_first[link] + 1) % 128;
        drain_count[link]--;
        change = change - 1;
        if (front_end.transmit)
          balance_lag[link] = 1;
      end
      model_occ[link] = model_occ[link] + change;
      if (model_occ[link] > model_peak[link])
        model_peak[link] = model_occ[link];
    end
    overflow_edge(edge_number, drained);
    for (int link = 0; link < LINKS; link++) begin
      int term_low;
      int term_high;
      term_low = full_term(link, lag_low(link));
      term_high = full_term(link, lag_high(link));
      if (enabled[link] && term_low > term_peak[link])
        term_peak[link] = term_low;
      if (enabled[link] && term_low > peak)
        peak = term_low;
      if (enabled[link] && term_high > lag_peak)
        lag_peak = term_high;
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
    if ((overflow_maybe & enabled) != '0)
      flag_low = 0;
    if ((overflow_held & enabled) != '0)
      flag_high = 0;
    // The dispatch that leaves a link unconfirmed loads the flag at its own edge, one edge ahead
    // of the unconfirmed state, so a hold may also come from the edge before.
    if (edge_number > 0 && (overflow_maybe & enabled & ~overflow_maybe_before) != '0)
      limit_low[(edge_number - 1) % HISTORY] = 0;
    overflow_maybe_before = overflow_maybe & enabled;
    restart_allow[edge_number % HISTORY] = restart_check && (restart_maybe & enabled) != '0;
    if (edge_number > 0 && (restart_at[edge_number % HISTORY] & enabled) != '0)
      restart_allow[(edge_number - 1) % HISTORY] = 1;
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
        if (source_obeys_throttle && throttle === 1'b1)
          acc_valid = 1'b0;
        else if (acc_valid !== 1'b1 && source_left > 0 && cycle >= source_next) begin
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
    edge_reference = cycle;
    edge_reference_ns = core_rise_ns;

    // acc_ready rises at the first edge after the core reset, where every bank's now becomes 1
    if (core_rst_n === 1'b1 && time_base < 0 && acc_ready === 1'b1)
      time_base = cycle;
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
    time_base = -1;
    accepts_taken = 0;
    scoreboard_clear();
    configuration_defaults();
    if (drive_mode == DRIVE_SOURCE)
      source_left = 0;
  end

  // BUSY-RETURN FRAMES AS THE BANKS TAKE THEM
  // Links 0 to 3 of every bank act on a frame at the eighth core edge after the last one before
  // the frame's final rx_fclk rise at the pins, or one edge later, and links 4 to 7 an edge after
  // them. A frame that completes near an edge of either reset may be dropped.
  localparam int DISPATCH_EDGES = 8;

  always @(posedge rx_fclk)
    rx_rise_ns = $realtime;

  always @(posedge core_rst_n or negedge core_rst_n)
    core_reset_ns = $realtime;

  always @(posedge rx_rst_n)
    rx_release_ns = $realtime;

  // the last core edge at or before a time, and how far after it the time lies
  function automatic int edge_before(realtime at_ns, output longint offset_ps);
    longint period_ps;
    int     edges;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    offset_ps = longint'($rtoi((at_ns - edge_reference_ns) * 1000.0 + 0.5));
    edges = int'(offset_ps / period_ps);
    if (offset_ps < 0)
      edges--;
    offset_ps -= longint'(edges) * period_ps;
    return edge_reference + edges;
  endfunction

  int frames_recorded = 0;
  int damaged_recorded = 0;

  // DONES THAT NEVER REACH THE BANKS
  // A done is lost with a damaged frame, a frame not sent, a frame that the receiver drops
  // around a receive reset, and with every completion but the first that a pause of rx_fclk
  // merges into one done, up to the first frame that starts after the pause. The full term counts each one as lag until a frame reports the link
  // not busy, and a restart may follow from them.
  int  unsent_recorded = 0;
  int  merges_recorded = 0;
  int  merged_recorded [LINKS];

  always @(front_end.snapshots)
    if (!rx_pause_running)
      rx_paused = 0;

  function automatic void dones_lost(logic [LINKS-1:0] done, realtime at_ns, bit sure);
    for (int link = 0; link < LINKS; link++)
      if (enabled[link] && done[link] === 1'b1) begin
        lost_done(link, at_ns, sure);
        if (restart_check) begin
          for (int row = 0; row < lost_rows; row++)
            lost_dones[row][link]++;
          lost_total[link]++;
          lost_recent[link][lost_recent_next[link]] = cycle;
          lost_recent_next[link] = (lost_recent_next[link] + 1) % 8;
        end
      end
  endfunction

  always @(front_end.frames_damaged)
    if (front_end.frames_damaged != damaged_recorded) begin
      damaged_recorded = front_end.frames_damaged;
      dones_lost(front_end.current.done, $realtime, 1);
    end

  always @(front_end.frames_unsent)
    if (front_end.frames_unsent != unsent_recorded) begin
      unsent_recorded = front_end.frames_unsent;
      dones_lost(front_end.current.done, $realtime, 1);
    end

  always @(front_end.merges)
    if (front_end.merges != merges_recorded) begin
      logic [LINKS-1:0] merged;
      merges_recorded = front_end.merges;
      merged = '0;
      for (int link = 0; link < LINKS; link++) begin
        merged[link] = front_end.dones_merged[link] != merged_recorded[link];
        merged_recorded[link] = front_end.dones_merged[link];
      end
      if (rx_paused)
        dones_lost(merged, $realtime, 1);
    end

  always @(front_end.frames_sent)
    if (front_end.frames_sent != frames_recorded) begin
      frames_recorded = front_end.frames_sent;
      record_dispatch();
    end

  // The receiver drops the frames whose marker came before it saw the end of an rx reset, so
  // a frame ending within two rx_fclk periods of the release is lost, and one ending seven
  // periods after it is surely taken. Frames near a core reset may be lost in the FIFO.
  function automatic void record_dispatch();
    dispatch_t frame;
    longint    offset_ps;
    if (rx_rst_n !== 1'b1 || rx_rise_ns < rx_release_ns + 2 * period_ns) begin
      dones_lost(front_end.current.done, rx_rise_ns, 1);
      return;
    end
    frame.first_edge = edge_before(rx_rise_ns, offset_ps) + DISPATCH_EDGES;
    frame.last_edge = frame.first_edge + 1;

    // an rx_fclk rise at the instant of a core edge may be seen at that edge
    if (offset_ps <= 2)
      frame.first_edge--;
    frame.busy = front_end.current.busy;
    frame.done = front_end.current.done;
    frame.end_ns = rx_rise_ns;
    frame.doubtful = core_rst_n !== 1'b1 || rx_rise_ns - core_reset_ns < 12 * period_ns
                     || rx_rise_ns < rx_release_ns + 7 * period_ns;
    if (rx_rise_ns < rx_release_ns + 7 * period_ns)
      dones_lost(frame.done, rx_rise_ns, 0);

    // frames further apart than a frame and a cycle may leave a gap before this one
    if (rx_rise_ns - last_end_ns > 4.5 * rx_period_ns)
      for (int link = 0; link < LINKS; link++)
        if (enabled[link]) begin
          gap_open[link] = 1;
          gap_ns[link] = last_end_ns;
        end
    last_end_ns = rx_rise_ns;
    queue_dispatch(0, frame);
    frame.first_edge++;
    frame.last_edge++;
    queue_dispatch(1, frame);
  endfunction

  // Dispatch pulses come in frame order and at least three edges apart, which bounds the
  // window of a frame delayed by a pause of rx_fclk.
  function automatic void queue_dispatch(int half, dispatch_t frame);
    int latest;
    latest = frame.last_edge - 3;
    if (half == 0 && dispatches_low.size() != 0 && dispatches_low[$].last_edge > latest)
      dispatches_low[$].last_edge = latest > dispatches_low[$].first_edge ? latest : dispatches_low[$].first_edge;
    if (half == 1 && dispatches_high.size() != 0 && dispatches_high[$].last_edge > latest)
      dispatches_high[$].last_edge = latest > dispatches_high[$].first_edge ? latest : dispatches_high[$].first_edge;
    if (dispatch_open[half] && dispatch_now[half].last_edge > latest)
      dispatch_now[half].last_edge = latest > dispatch_now[half].first_edge ? latest : dispatch_now[half].first_edge;
    if (half == 0)
      dispatches_low.push_back(frame);
    else
      dispatches_high.push_back(frame);
  endfunction

  // A frame enters the FIFO at the second rx_fclk rise after its last one at the pins, so a
  // pause of rx_fclk before that delays its dispatch by as much, and a rest of unknown length
  // until the clock runs again.
  function automatic void rx_clock_held(realtime extra_ns);
    int extra_edges;
    extra_edges = extra_ns < 0.0 ? 1000000 : $rtoi(extra_ns / period_ns) + 2;
    foreach (dispatches_low[index])
      if (dispatches_low[index].end_ns > $realtime - 3 * period_ns)
        dispatches_low[index].last_edge += extra_edges;
    foreach (dispatches_high[index])
      if (dispatches_high[index].end_ns > $realtime - 3 * period_ns)
        dispatches_high[index].last_edge += extra_edges;
    for (int half = 0; half < 2; half++)
      if (dispatch_open[half] && dispatch_now[half].end_ns > $realtime - 3 * period_ns)
        dispatch_now[half].last_edge += extra_edges;
  endfunction

  function automatic int resumed_edge(int first_edge, int last_edge);
    int resumed;
    resumed = cycle + 16;
    if (last_edge <= resumed)
      return last_edge;
    return resumed > first_edge ? resumed : first_edge + 1;
  endfunction

  function automatic void rx_clock_resumed();
    foreach (dispatches_low[index])
      dispatches_low[index].last_edge = resumed_edge(dispatches_low[index].first_edge, dispatches_low[index].last_edge);
    foreach (dispatches_high[index])
      dispatches_high[index].last_edge = resumed_edge(dispatches_high[index].first_edge, dispatches_high[index].last_edge);
    for (int half = 0; half < 2; half++)
      if (dispatch_open[half])
        dispatch_now[half].last_edge = resumed_edge(dispatch_now[half].first_edge, dispatch_now[half].last_edge);
  endfunction

  // When rx_rst_n falls, the FIFO still dispatches its frames for two or three core edges and
  // drops the rest.
  always @(negedge rx_rst_n) begin
    dispatch_t kept [$];
    longint    offset_ps;
    int        fall_edge;
    fall_edge = edge_before($realtime, offset_ps);
    kept.delete();
    foreach (dispatches_low[index])
      if (dispatches_low[index].first_edge <= fall_edge + 5) begin
        kept.push_back(dispatches_low[index]);
        kept[$].doubtful |= dispatches_low[index].first_edge > fall_edge + 1;
        if (dispatches_low[index].first_edge > fall_edge + 1)
          dones_lost(dispatches_low[index].done & half_links(0), dispatches_low[index].end_ns, 0);
      end else begin
        dones_lost(dispatches_low[index].done & half_links(0), dispatches_low[index].end_ns, 1);
      end
    dispatches_low = kept;
    kept.delete();
    foreach (dispatches_high[index])
      if (dispatches_high[index].first_edge <= fall_edge + 6) begin
        kept.push_back(dispatches_high[index]);
        kept[$].doubtful |= dispatches_high[index].first_edge > fall_edge + 2;
        if (dispatches_high[index].first_edge > fall_edge + 2)
          dones_lost(dispatches_high[index].done & half_links(1), dispatches_high[index].end_ns, 0);
      end else begin
        dones_lost(dispatches_high[index].done & half_links(1), dispatches_high[index].end_ns, 1);
      end
    dispatches_high = kept;
  end

  // links 0 to 3 (half 0) or 4 to 7 (half 1) of every bank
  function automatic logic [LINKS-1:0] half_links(int half);
    logic [LINKS-1:0] mask;
    for (int link = 0; link < LINKS; link++)
      mask[link] = (link % 8) / 4 == half;
    return mask;
  endfunction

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

  // The length of a ring access grows with the number of nodes on the ring, so every wait that
  // must fit ring reads is derived from the longest answered read seen in the run.
  int ring_read_cycles = 0;

  bit scramble_ring = 0;

  always @(negedge ring_clk)
    if (scramble_ring) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end

  // FRONT END LIMIT
  // the first edge at which a front end held more events than the limit, -1 while it has not
  int limit_watch = -1;
  int first_over [LINKS];

  always @(posedge core_clk)
    if (limit_watch >= 0)
      for (int link = 0; link < LINKS; link++)
        if (first_over[link] < 0 && front_end.occupancy(link) > limit_watch)
          first_over[link] = cycle;

  // FRONT ENDS THAT WENT IDLE
  // A balance read in traffic proves nothing for a link whose front end emptied before the
  // read, since an agreed idle frame clears the balance. The front end takes and drains its
  // events at falling edges, so its occupancy is sampled at the rising ones.
  bit               idle_watch = 0;
  logic [LINKS-1:0] went_idle = '0;

  always @(posedge core_clk)
    if (idle_watch)
      for (int link = 0; link < LINKS; link++)
        if (enabled[link] && front_end.occupancy(link) == 0)
          went_idle[link] = 1'b1;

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
      int start;
      start = cycle;
      ring_request = request;
      ring_wants_reply = reply;
      ring_posted++;
      while (ring_served != ring_posted)
        @(posedge ring_clk);
      if (reply && ring_answered && request.size() == 7 && ring_gap == 0 && cycle - start > ring_read_cycles)
        ring_read_cycles = cycle - start;
    endtask

    // core cycles for a number of ring reads, with one read more as margin
    static function automatic int ring_span(int reads);
      return (reads + 1) * ring_read_cycles;
    endfunction

    // A check that reads the block while a timed state lasts says so when its reads took longer
    // than the state, since the reads would then prove nothing.
    static function automatic void expect_in_time(string what, int deadline);
      if (cycle >= deadline)
        miss($sformatf("%s: the reads ended at cycle %0d, after the state they check ended at %0d", what, cycle, deadline));
    endfunction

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

    // A new round trip holds every pending count at zero for the next 17 dispatches.
    static task automatic set_rtt(int value);
      bit restart;
      restart = value != rtt;
      if (restart)
        restart_frames = -1;
      ring_write(ADDRESS_RTT, 32'(value), 32'(value));
      if (restart)
        restart_frames = 19;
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
          clear_doubt[8*bank +: 8] = ~mask[8*bank +: 8];
          ring_write(bank_address(bank, 0), 32'(mask[8*bank +: 8]), 32'(mask[8*bank +: 8]));
          enabled[8*bank +: 8] = mask[8*bank +: 8];
          overflow_cleared(clear_doubt);
          clear_doubt = '0;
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
    static task automatic reset_all(int release_after_frame = -1);
      checking = 0;
      ring_checking = 0;
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(reset_ns);
      if (release_after_frame >= 0) begin
        @(front_end.snapshots);
        repeat (release_after_frame + 1) @(negedge core_clk);
      end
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
      deadline_ns = $realtime + 1.5e6;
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
      deadline_ns = $realtime + 1.5e6;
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
    // re-enabled links, which must be empty. Then the other banks take the same fourteen
    // trials in turn, one bank at a time.
    static task automatic test_disable_in_refill();
      logic [LINKS-1:0] bank_links;
      reset_all();
      link_up(0);
      set_all_readouts(7);
      traffic_checks(1);
      for (int trial = 0; trial < 28; trial++) begin
        if (trial < 14)
          bank_links = all_links() & ~(all_links() >> 8);
        else
          bank_links = 48'hFF << (8 * ((trial - 14) % (banks - 1)));
        set_enables(bank_links);
        wait_ring_cycles(1);
        wait_cycles(1);
        offer(24 + trial % 7, 1);
        wait_accepted(400);
        wait_issued(200);
        wait_ring_cycles((trial % 14) / 7);
        retire_links(bank_links);
      end
      set_enables(all_links());
      for (int link = links - 8; link < links; link++)
        expect_occupancy(link, 0, "re-enabled after a disable in a refill");
      run_accepts(4, 6, 100);
      wait_drained(200);
      settle_frames();
      expect_no_mismatch("re-enabled after a disable in a refill");
      for (int link = 0; link < links - 8; link++)
        expect_occupancy(link, 0, "re-enabled after a disable in a refill, and four accepts");
      retire_links(all_links());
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
      // needed for that, so rx_fclk and ring_clk stop after the last frame to shorten the run.
      // They restart at a new phase, which the specification allows.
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
      int start;
      int counts [LINKS];
      reset_all();
      link_up(0);
      set_margin(60);
      set_readout(12, 20);
      set_enables(48'd1 << 12);
      front_end.readout[12] = 40;
      traffic_checks(0);
      restart_counts();
      start = cycle;
      offer(24, 30);
      wait_cycles(24 * 30 / 2);
      read_register(balance_address(12), balance);
      // the front end stays behind until its last event, 24 of its readouts after the first accept
      expect_in_time("slower front end", start + 24 * 40 - 4 * (rtt + persist + 2));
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
    // killed events, and it takes the head with one readout from the last forced drain, so it
    // drains a few cycles after the front end's copy. With a readout that is a multiple of four
    // and the loss at the second edge after a frame's snapshot, only the first idle frame after
    // that copy can find the model busy, whatever the dispatch phase, so no second stale kill
    // follows. Other timings leave two such frames at some phases.
    static task automatic review_stale_keeps_new();
      int counts [LINKS];
      int occupancy;
      int new_readout;
      int start;
      int snapshots;
      reset_all();
      link_up(0);
      // the front end's copy of the new event lasts past the first stale kill and the read
      new_readout = 150 + 16 + ring_span(1);
      if (new_readout < 300)
        new_readout = 300;
      new_readout = (new_readout + 3) / 4 * 4;
      set_readout(27, new_readout);
      set_enables(48'd1 << 27);
      traffic_checks(0);
      run_accepts(3, 6, 100);
      wait_cycles(40);

      // loss at the second edge after a snapshot
      snapshots = front_end.snapshots;
      while (front_end.snapshots == snapshots)
        @(posedge core_clk);
      wait_cycles(1);
      front_end.lose_events[27] = 1;
      wait_cycles(7);
      start = cycle;
      run_accepts(1, 6, 100);
      wait_cycles(150);
      read_register(occupancy_address(27), occupancy);
      if (occupancy != 1)
        miss($sformatf("stale kill with a new event in flight: link 27 holds %0d events, expected 1", occupancy));
      expect_in_time("stale kill with a new event in flight", start + new_readout);
      model_clear();
      wait_drained(600);
      settle_frames();
      read_mismatches(counts);
      if (counts[27] != 1)
        miss($sformatf("stale kill with a new event in flight: link 27 counted %0d mismatches, expected 1", counts[27]));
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

    // Each fault is applied to links in every bank at once, since every link has its own
    // reconciliation state and every lane serves two links. A fault kind takes the same place in
    // the last bank as its number, and the place moves by three links per bank below it. Lost
    // and extra done flags take two places each, so that every place of a bank has a fault.
    static function automatic int fault_link(int kind, int bank);
      return 8 * bank + (kind + 3 * (banks - 1 - bank)) % 8;
    endfunction

    static function automatic int longest_enabled_readout();
      int longest;
      longest = 1;
      for (int link = 0; link < links; link++)
        if (enabled[link] && readout[link] > longest)
          longest = readout[link];
      return longest;
    endfunction

    static task automatic wait_links_idle(int chosen [$], int limit, string what);
      bit busy;
      busy = 1;
      for (int count = 0; count < limit && busy; count++) begin
        @(posedge core_clk);
        busy = 0;
        foreach (chosen[index])
          if (front_end.occupancy(chosen[index]) != 0)
            busy = 1;
      end
      if (busy)
        miss($sformatf("%s: front ends still hold events after %0d cycles", what, limit));
    endtask

    // faulted links count, every other link counts nothing
    static task automatic expect_mismatches_on(int chosen [$], string what);
      int counts [LINKS];
      logic [LINKS-1:0] faulted;
      faulted = '0;
      foreach (chosen[index])
        faulted[chosen[index]] = 1;
      read_mismatches(counts);
      for (int link = 0; link < links; link++) begin
        if (faulted[link] && counts[link] == 0)
          miss($sformatf("%s: no mismatch counted on link %0d", what, link));
        if (!faulted[link] && counts[link] != 0)
          miss($sformatf("%s elsewhere: link %0d counted %0d mismatches", what, link, counts[link]));
      end
    endtask

    // a mismatch counted on each faulted link, read on those links alone
    static task automatic expect_counted(int chosen [$], string what);
      int value;
      foreach (chosen[index]) begin
        read_register(16'(ADDRESS_MISMATCH + chosen[index]), value);
        if (value == 0)
          miss($sformatf("%s: no mismatch counted on link %0d", what, chosen[index]));
      end
    endtask

    // an agreed idle frame clears the balance once the front end and the model are idle
    static task automatic expect_balance_cleared(int chosen [$], string what);
      int balance;
      foreach (chosen[index]) begin
        read_register(balance_address(chosen[index]), balance);
        if (balance != 0)
          miss($sformatf("%s: link %0d balance reads %0d with the link idle, expected 0", what, chosen[index], balance));
      end
    endtask

    static task automatic clear_counts_of(int chosen [$]);
      foreach (chosen[index])
        ring_write(16'(ADDRESS_MISMATCH + chosen[index]), 0, 0);
    endtask

    static task automatic test_reconcile_faults();
      int counts [LINKS];
      int occupancy;
      int balance;
      int lead;
      int group;
      int start;
      int phantom_readout;
      int stale_readout;
      int faster_readout;
      int slower_readout;
      int phantom_links [$];
      int stale_links [$];
      int faster_links [$];
      int slower_links [$];
      int lost_links [$];
      int extra_links [$];
      logic [LINKS-1:0] mask;
      reset_all();
      link_up(0);
      for (int bank = 0; bank < banks; bank++) begin
        phantom_links.push_back(fault_link(7, bank));
        stale_links.push_back(fault_link(1, bank));
        faster_links.push_back(fault_link(2, bank));
        slower_links.push_back(fault_link(4, bank));
        lost_links.push_back(fault_link(5, bank));
        lost_links.push_back(fault_link(0, bank));
        extra_links.push_back(fault_link(6, bank));
        extra_links.push_back(fault_link(3, bank));
      end

      // The block takes a phantom within the round trip, the persistence and three frames. Its
      // occupancy must then be read while the front end's event lasts, so the readout covers
      // the reads of a group of links and one read of margin. The readout field holds 511 at
      // most, which bounds the group.
      lead = 4 * (rtt + persist + 3);
      group = (511 - lead) / ring_read_cycles - 1;
      if (group > phantom_links.size())
        group = phantom_links.size();
      if (group < 1) begin
        miss($sformatf("a ring read takes %0d cycles, too long for any phantom readout", ring_read_cycles));
        group = 1;
      end
      phantom_readout = lead + ring_span(group);
      if (phantom_readout > 511)
        phantom_readout = 511;
      if (fixed_phantom_readout > 0)
        phantom_readout = fixed_phantom_readout;

      // The stale links hold three chained events. The occupancy reads must end before the
      // model alone would drain the last of them, so that any event left by the kill shows.
      stale_readout = (3 * 6 + 12 + 20 + 4 * (rtt + persist + 4) + ring_span(stale_links.size())) / 3 + 1;
      if (stale_readout < 150)
        stale_readout = 150;

      // The faster front ends take half the model's readout. Their links are read once the front
      // ends are idle and the block has seen it, and before the model alone would drain the
      // twelfth event, twelve model readouts after the first.
      faster_readout = 2 * ((4 * (rtt + persist + 4) + ring_span(faster_links.size())) / 12 + 1);
      if (faster_readout < 80)
        faster_readout = 80;

      // The slower front ends stay behind the model until the last of ten events is done, ten
      // of their readouts after the first accept. The balance reads start 250 cycles in.
      slower_readout = (250 + ring_span(slower_links.size()) + 4 * (rtt + persist + 2)) / 10 + 1;
      if (slower_readout < 100)
        slower_readout = 100;
      note($sformatf("a ring read takes %0d cycles; phantom readout %0d in groups of %0d, stale %0d, faster %0d, slower %0d",
                     ring_read_cycles, phantom_readout, group, stale_readout, faster_readout, slower_readout));

      mask = '0;
      foreach (phantom_links[index]) begin
        set_readout(phantom_links[index], phantom_readout);
        mask[phantom_links[index]] = 1;
      end
      foreach (stale_links[index]) begin
        set_readout(stale_links[index], stale_readout);
        mask[stale_links[index]] = 1;
      end
      foreach (faster_links[index]) begin
        set_readout(faster_links[index], faster_readout);
        mask[faster_links[index]] = 1;
      end
      foreach (slower_links[index]) begin
        set_readout(slower_links[index], 60);
        mask[slower_links[index]] = 1;
      end
      foreach (lost_links[index]) begin
        set_readout(lost_links[index], 40);
        mask[lost_links[index]] = 1;
      end

      // the phantom and stale places also lose done flags, so that every place has a fault of
      // the done balance
      for (int bank = 0; bank < banks; bank++) begin
        lost_links.push_back(fault_link(7, bank));
        lost_links.push_back(fault_link(1, bank));
      end
      foreach (extra_links[index]) begin
        set_readout(extra_links[index], 60);
        mask[extra_links[index]] = 1;
      end
      set_enables(mask);
      traffic_checks(0);

      // phantom: an event that the block never requested
      for (int first = 0; first < phantom_links.size(); first += group) begin
        int last;
        last = first + group < phantom_links.size() ? first + group : phantom_links.size();
        for (int index = first; index < last; index++)
          front_end.add_event[phantom_links[index]] = 1;
        start = cycle;
        wait_cycles(lead);
        for (int index = first; index < last; index++) begin
          read_register(occupancy_address(phantom_links[index]), occupancy);
          if (occupancy != 1)
            miss($sformatf("phantom: link %0d occupancy reads %0d while its front end is busy, expected 1",
                           phantom_links[index], occupancy));
        end
        expect_in_time("phantom", start + phantom_readout);
      end

      // the block's phantom started up to the lead after the front end's event
      wait_links_idle(phantom_links, phantom_readout + 100, "phantom");
      wait_cycles(lead);
      settle_frames();
      foreach (phantom_links[index]) begin
        read_register(occupancy_address(phantom_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("phantom: link %0d occupancy reads %0d after its front end drained",
                         phantom_links[index], occupancy));
      end
      expect_mismatches_on(phantom_links, "phantom");

      // stale: the front end loses its events
      clear_counts_of(stale_links);
      start = cycle;
      run_accepts(3, 6, 100);
      wait_cycles(20);
      foreach (stale_links[index])
        front_end.lose_events[stale_links[index]] = 1;
      wait_cycles(4 * (rtt + persist + 4));
      foreach (stale_links[index]) begin
        read_register(occupancy_address(stale_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("stale: link %0d occupancy reads %0d after its front end lost every event",
                         stale_links[index], occupancy));
      end
      expect_in_time("stale", start + 3 * stale_readout);
      foreach (stale_links[index]) begin
        read_register(balance_address(stale_links[index]), balance);
        if (balance != 0)
          miss($sformatf("stale: link %0d balance reads %0d after the clear", stale_links[index], balance));
      end
      model_clear();
      wait_drained(3 * longest_enabled_readout() + 400);
      settle_frames();
      expect_counted(stale_links, "stale");

      // faster front end
      clear_counts_of(faster_links);
      foreach (faster_links[index])
        front_end.readout[faster_links[index]] = faster_readout / 2;
      start = cycle;
      run_accepts(12, 30, 2000);
      read_register(balance_address(faster_links[0]), balance);
      note($sformatf("faster: balance of link %0d reads %0d", faster_links[0], balance));
      wait_links_idle(faster_links, 12 * faster_readout, "faster");
      wait_cycles(4 * (rtt + persist + 4));
      foreach (faster_links[index]) begin
        read_register(occupancy_address(faster_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("faster: link %0d occupancy reads %0d with its front end idle", faster_links[index], occupancy));
      end
      expect_in_time("faster", start + 12 * faster_readout);
      wait_cycles(300);
      settle_frames();
      expect_counted(faster_links, "faster");
      expect_balance_cleared(faster_links, "faster");
      foreach (faster_links[index])
        front_end.readout[faster_links[index]] = faster_readout;

      // slower front end
      clear_counts_of(slower_links);
      front_end_reset();
      model_clear();
      wait_cycles(200);
      foreach (slower_links[index])
        front_end.readout[slower_links[index]] = slower_readout;
      start = cycle;
      offer(10, 40);
      wait_cycles(250);
      foreach (slower_links[index]) begin
        read_register(balance_address(slower_links[index]), balance);
        if (balance >= 0)
          miss($sformatf("slower: balance of link %0d reads %0d, expected negative", slower_links[index], balance));
      end
      expect_in_time("slower", start + 10 * slower_readout - 4 * (rtt + persist + 2));
      note($sformatf("slower: balance of link %0d reads %0d", slower_links[slower_links.size() - 1], balance));
      wait_accepted(3000);
      wait_issued(2000);
      wait_links_idle(slower_links, 10 * slower_readout + 400, "slower");
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      expect_counted(slower_links, "slower");
      expect_balance_cleared(slower_links, "slower");
      foreach (slower_links[index])
        front_end.readout[slower_links[index]] = 60;

      // Lost and extra done flags start from a block that agrees with an empty front end, so
      // that the stale kills of the reset front end are counted before their counters clear.
      front_end_reset();
      model_clear();
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      clear_counts_of(lost_links);

      // lost done flags: the model drains twice and no done comes back
      foreach (lost_links[index])
        front_end.drop_done[lost_links[index]] = 1;
      run_accepts(2, 6, 200);
      wait_links_idle(lost_links, 2 * longest_enabled_readout() + 400, "lost done flags");
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      foreach (lost_links[index]) begin
        front_end.drop_done[lost_links[index]] = 0;
        read_register(occupancy_address(lost_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("lost done flags: link %0d occupancy reads %0d with its front end idle", lost_links[index], occupancy));
      end
      expect_counted(lost_links, "lost done flags");
      expect_balance_cleared(lost_links, "lost done flags");

      // extra done flags: two frames carry a done with nothing completed, while three events wait
      front_end_reset();
      model_clear();
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      clear_counts_of(extra_links);
      run_accepts(3, 6, 200);
      foreach (extra_links[index])
        front_end.extra_done[extra_links[index]] = 2;
      wait_links_idle(extra_links, 3 * 60 + 200, "extra done flags");
      wait_cycles(4 * (rtt + persist + 4) + 60);
      settle_frames();
      foreach (extra_links[index]) begin
        read_register(occupancy_address(extra_links[index]), occupancy);
        if (occupancy != 0)
          miss($sformatf("extra done flags: link %0d occupancy reads %0d with its front end idle", extra_links[index], occupancy));
      end
      expect_counted(extra_links, "extra done flags");
      expect_balance_cleared(extra_links, "extra done flags");
      front_end_reset();
      model_clear();
    endtask

    // LAST BANK
    // The last bank's eight links run at distinct readouts from accept through admission, the
    // request lanes and the busy and done bits of the last two lanes, back through
    // reconciliation, and are read over the ring. A bit that reaches the wrong link of the bank
    // shows as a mismatch on a link that has no fault, or as none on a faulted one.
    static task automatic test_last_bank();
      int base;
      int lead;
      int start;
      int phantom_readout;
      int occupancy;
      int requests_before [8];
      int bank_list [$];
      int lost_links [$];
      int phantom_links [$];
      int new_list [$];
      int issued_before;
      logic [LINKS-1:0] bank_links;
      deadline_ns = 1.0e6;
      reset_all();
      link_up(0);
      base = 8 * (banks - 1);
      bank_links = '0;
      for (int index = 0; index < 8; index++) begin
        set_readout(base + index, 12 + 5 * ((3 * index) % 8));
        bank_links[base + index] = 1;
        bank_list.push_back(base + index);
      end
      lost_links = '{base, base + 3, base + 6};
      phantom_links = '{base + 1, base + 2, base + 4, base + 7};
      new_list = '{base + 2, base + 5};

      // Admission by the bank's flags, threshold six, first with the frames stopped, so that every
      // hold decision follows the exact model of the drains
      set_margin(58);
      set_enables(bank_links);
      for (int index = 0; index < 8; index++)
        requests_before[index] = front_end.requests[base + index];
      stop_frames();
      traffic_checks(1);
      restart_counts();
      run_accepts(40, 6, 3000);
      note($sformatf("last bank, no frames: %0d held accepts, %0d hold decisions", held_accepts, expected_holds));
      if (held_accepts == 0 || holds_unsure != 0)
        miss($sformatf("last bank, no frames: %0d held accepts and %0d unsure hold decisions, expected holds and none unsure",
                       held_accepts, holds_unsure));
      wait_drained(800);
      expect_counters("last bank, no frames");

      // The gap in the frames may cost a link one or two mismatches, as in expect_recovery.
      front_end.transmit = 1;
      settle_frames();
      settle_frames();
      foreach (bank_list[index]) begin
        read_register(16'(ADDRESS_MISMATCH + bank_list[index]), occupancy);
        if (occupancy > 2)
          miss($sformatf("last bank, after the frames resumed: link %0d counted %0d mismatches", bank_list[index], occupancy));
      end
      clear_counts_of(bank_list);

      // and again with the frames running
      traffic_checks(1);
      clear_counters();
      restart_counts();
      run_accepts(40, 6, 3000);
      note($sformatf("last bank: %0d held accepts, %0d hold decisions", held_accepts, expected_holds));
      if (held_accepts == 0)
        miss("last bank: no accept was held, so no decision read the bank's flags at the threshold");
      for (int index = 0; index < 8; index++)
        if (front_end.requests[base + index] - requests_before[index] != issue_count)
          miss($sformatf("last bank: link %0d took %0d requests of %0d issued", base + index,
                         front_end.requests[base + index] - requests_before[index], issue_count));
      wait_drained(800);
      settle_frames();
      expect_counters("last bank");
      expect_no_mismatch("last bank, agreeing front ends");
      foreach (bank_list[index])
        expect_occupancy(bank_list[index], 0, "last bank after traffic");

      // lost done flags on three links
      traffic_checks(0);
      foreach (lost_links[index])
        front_end.drop_done[lost_links[index]] = 1;
      run_accepts(4, 6, 200);
      wait_drained(800);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      foreach (lost_links[index])
        front_end.drop_done[lost_links[index]] = 0;
      expect_mismatches_on(lost_links, "last bank, lost done flags");
      foreach (bank_list[index])
        expect_occupancy(bank_list[index], 0, "last bank after lost done flags");

      // A newly enabled link of the bank, one in each half in turn, holds every accept while no
      // frames come and while the frames say busy, and lets them go once a frame reports it idle.
      retire_links(bank_links);
      foreach (new_list[index]) begin
        front_end.transmit = 0;
        settle_frames();
        set_enables(48'd1 << new_list[index]);
        traffic_checks(1);
        issued_before = issue_count;
        offer(2, 6);
        wait_accepted(100);
        wait_cycles(200);
        front_end.force_busy[new_list[index]] = 1;
        front_end.transmit = 1;
        wait_cycles(4 * 30);
        if (issue_count != issued_before)
          miss($sformatf("last bank: %0d accepts issued before a frame reported new link %0d idle",
                         issue_count - issued_before, new_list[index]));
        front_end.force_busy[new_list[index]] = 0;
        wait_confirmed();
        wait_issued(200);
        if (issue_count - issued_before != 2)
          miss($sformatf("last bank: %0d of 2 waiting accepts issued after new link %0d was confirmed",
                         issue_count - issued_before, new_list[index]));
        wait_drained(200);
        retire_links(48'd1 << new_list[index]);
      end
      traffic_checks(0);

      // phantoms on four links, read while they last
      lead = 4 * (rtt + persist + 3);
      phantom_readout = lead + ring_span(phantom_links.size());
      if (phantom_readout > 511)
        miss($sformatf("last bank: a ring read takes %0d cycles, too long for four phantoms", ring_read_cycles));
      foreach (phantom_links[index])
        set_readout(phantom_links[index], phantom_readout);
      set_enables(bank_links);
      clear_counts_of(bank_list);
      foreach (phantom_links[index])
        front_end.add_event[phantom_links[index]] = 1;
      start = cycle;
      wait_cycles(lead);
      foreach (phantom_links[index]) begin
        read_register(occupancy_address(phantom_links[index]), occupancy);
        if (occupancy != 1)
          miss($sformatf("last bank, phantom: link %0d occupancy reads %0d while its front end is busy, expected 1",
                         phantom_links[index], occupancy));
      end
      expect_in_time("last bank, phantom", start + phantom_readout);
      wait_links_idle(phantom_links, phantom_readout + 100, "last bank, phantom");
      wait_cycles(lead);
      settle_frames();
      foreach (bank_list[index])
        expect_occupancy(bank_list[index], 0, "last bank after the phantoms");
      expect_mismatches_on(phantom_links, "last bank, phantom");
      retire_links(bank_links);
    endtask

    // Every link gets three events. The front ends of links 0, 2, 5 and 7 of each bank finish
    // them long before the model. The second done adds a done kill at an occupancy of three. The
    // third done comes in the frame in which the front end reports itself idle, so it kills
    // nothing, and the next idle frame makes a stale kill of the two events left. Then the fast
    // front ends take one event that was never requested behind three requested ones, so their
    // third done comes while the fourth event keeps them busy. The second and third dones add
    // done kills at an occupancy of three and then two, and the fourth, in an idle frame, leaves
    // the last event to a stale kill. Links 1, 3, 4 and 6 agree, so each lane serves one
    // correcting and one agreeing link, and each half of the bank holds two of each. Last, every
    // link gets three more events and the fast front ends lose theirs, and a stale kill takes the
    // head, the next register and one stored event. The fast links count two, three and one
    // mismatches and end each step empty, and the others count none.
    static task automatic test_reconcile_kills();
      int counts [LINKS];
      int phantom_counts [LINKS];
      int every_link [$];
      int fast_list [$];
      logic [LINKS-1:0] fast_links;
      reset_all();
      link_up(0);
      set_all_readouts(300);
      fast_links = '0;
      for (int link = 0; link < links; link++) begin
        fast_links[link] = (8'b1010_0101 >> (link % 8)) & 1'b1;
        every_link.push_back(link);
        if (fast_links[link])
          fast_list.push_back(link);
      end
      set_enables(all_links());
      traffic_checks(0);

      // A phantom on every link is corrected when it starts, and its end costs one stale kill,
      // since the block's copy starts a round trip after the front end's. A link that cannot
      // take the phantom corrects it again after every blanking while the front end is busy.
      foreach (every_link[index])
        front_end.add_event[every_link[index]] = 1;
      wait_links_idle(every_link, 400, "phantom on every link");
      wait_cycles(4 * (rtt + persist + 3));
      settle_frames();
      read_mismatches(phantom_counts);
      for (int link = 0; link < links; link++)
        if (phantom_counts[link] < 1 || phantom_counts[link] > 2)
          miss($sformatf("phantom on every link: link %0d counted %0d mismatches, expected 1 or 2", link, phantom_counts[link]));
      for (int link = 0; link < links; link++)
        if (fast_links[link])
          front_end.readout[link] = 20;
      counts = phantom_counts;

      // done kill, then a done in an idle frame
      run_accepts(3, 6, 100);
      wait_cycles(120);
      settle_frames();
      expect_kills(fast_list, fast_links, 2, "done kill and a stale kill of two events", counts);

      // done kills at occupancies three and two
      run_accepts(3, 6, 100);
      foreach (fast_list[index])
        front_end.add_event[fast_list[index]] = 1;
      wait_links_idle(fast_list, 200, "done kills at occupancies three and two");
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      expect_kills(fast_list, fast_links, 3, "done kills at occupancies three and two and a stale kill", counts);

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
      expect_kills(fast_list, fast_links, 1, "stale kill past the registers", counts);

      // done kill on the other links of every bank
      fast_links = ~fast_links & all_links();
      fast_list.delete();
      for (int link = 0; link < links; link++)
        if (fast_links[link]) begin
          fast_list.push_back(link);
          front_end.readout[link] = 20;
        end
      run_accepts(3, 6, 100);
      wait_cycles(120);
      settle_frames();
      expect_kills(fast_list, fast_links, 2, "done kill and a stale kill of two events on the other links", counts);
      retire_links(all_links());
    endtask

    // The fast links count the given number of mismatches since the last read and end empty, and
    // the other links count none. The balance is not read, since the agreed idle frames that
    // follow a stale kill clear it whatever the kill left.
    static task automatic expect_kills(int fast_list [$], logic [LINKS-1:0] fast_links, int expected, string what,
                                       inout int counts [LINKS]);
      int latest [LINKS];
      read_mismatches(latest);
      for (int link = 0; link < links; link++)
        if (latest[link] - counts[link] != (fast_links[link] ? expected : 0))
          miss($sformatf("%s: link %0d counted %0d mismatches, expected %0d", what, link, latest[link] - counts[link],
                         fast_links[link] ? expected : 0));
      counts = latest;
      foreach (fast_list[index])
        expect_occupancy(fast_list[index], 0, what);
    endtask

    // A frame whose done flags come with nothing completed, on every link while its front end
    // holds events at the model's readout. The flags go into the frames that follow the next
    // snapshot, the first of them widened by a pause of rx_fclk when pause is above 0.
    static task automatic send_extra_dones(int count, int pause);
      @(posedge rx_fclk);
      while (front_end.frame_phase != 1)
        @(posedge rx_fclk);
      for (int link = 0; link < links; link++)
        front_end.extra_done[link] = count;
      if (pause > 0) begin
        @(posedge rx_fclk);
        while (front_end.frame_phase != 1)
          @(posedge rx_fclk);
        rx_pause_periods = pause;
      end
    endtask

    static task automatic start_busy_links(int every_link [$], int accepts);
      front_end_reset();
      model_clear();
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      clear_mismatches();
      if (accepts > 0)
        run_accepts(accepts, 6, 200);
      wait_cycles(4 * (rtt + persist + 4));
    endtask

    // A link that took the done kill counts it, then the phantom that its still busy front end
    // brings, and the stale kill at the phantom's end. The phantom is timed from its correction,
    // a round trip and the persistence after the model emptied, so it outlasts the front end's
    // last event by at least as long, and the idle frames in between reach the persistence. A
    // link that took no kill counts nothing, since its front end and model agree.
    static task automatic end_busy_links(int every_link [$], bit killed, string what);
      int counts [LINKS];
      int expected;
      expected = killed ? 3 : 0;
      wait_links_idle(every_link, 3 * 300 + 400, what);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      read_mismatches(counts);
      foreach (every_link[index])
        if (counts[every_link[index]] != expected)
          miss($sformatf("%s: link %0d counted %0d mismatches, expected %0d", what, every_link[index],
                         counts[every_link[index]], expected));
      foreach (every_link[index])
        expect_occupancy(every_link[index], 0, what);
    endtask

    // Idle links report busy in two frames in a row, the second widened by a pause of rx_fclk.
    // A pause set while a frame is sent widens that frame, whose snapshot is already taken.
    static task automatic send_busy_frames(int every_link [$], int pause);
      @(posedge rx_fclk);
      while (front_end.frame_phase != 1)
        @(posedge rx_fclk);
      foreach (every_link[index])
        front_end.force_busy[every_link[index]] = 1;
      for (int frame = 0; frame < 2; frame++) begin
        @(posedge rx_fclk);
        while (front_end.frame_phase != 1)
          @(posedge rx_fclk);
      end
      rx_pause_periods = pause;
      foreach (every_link[index])
        front_end.force_busy[every_link[index]] = 0;
    endtask

    // DONE FLAGS AROUND A FRAME GAP
    // Every link holds events at the model's readout, and two frames in a row carry a done
    // flag with nothing completed. An armed balance reaches two at the second and takes a done
    // kill, which the front end answers later with a mismatch of its own. A balance disarmed
    // by a gap counts neither flag, since both frames carry a done, and arms again after them.
    // The kill leaves the balance at one. The killing cases therefore start two events, and the
    // model's last event drains with the front end's first completion. With a third event, the
    // done of that completion can come one dispatch ahead of its drained period and take a
    // second kill, at some phases of rx_fclk only.
    static task automatic test_gap_done_flags();
      int every_link [$];
      deadline_ns = $realtime + 1.0e6;
      reset_all();
      link_up(0);
      set_all_readouts(300);
      set_enables(all_links());
      traffic_checks(0);
      for (int link = 0; link < links; link++)
        every_link.push_back(link);

      // Five quiet cycles before the first flag are no gap, so every link kills.
      start_busy_links(every_link, 2);
      send_extra_dones(2, 2);
      end_busy_links(every_link, 1, "done flags after five quiet cycles");

      // Seven quiet cycles make a gap at the sixth, so no link kills.
      start_busy_links(every_link, 3);
      send_extra_dones(2, 4);
      end_busy_links(every_link, 0, "done flags after a frame gap");

      // Busy frames without a done after the gap arm the balances again, so every link kills.
      start_busy_links(every_link, 2);
      send_extra_dones(0, 4);
      wait_cycles(4 * 6);
      send_extra_dones(2, 0);
      end_busy_links(every_link, 1, "done flags after a gap and busy frames");

      // A link whose only event is the head takes the kill without a next register.
      start_busy_links(every_link, 1);
      send_extra_dones(2, 0);
      end_busy_links(every_link, 1, "done flags on the only event");

      // Two busy frames on idle links reach the persistence of 2 unless a gap between them
      // clears the count. The phantom that five quiet cycles leave drains before the end.
      if (persist != 2)
        miss($sformatf("frame gap and persistence: persistence is %0d, expected the default of 2", persist));
      start_busy_links(every_link, 0);
      send_busy_frames(every_link, 4);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      expect_mismatches_on('{}, "busy frames on both sides of a frame gap");
      start_busy_links(every_link, 0);
      send_busy_frames(every_link, 2);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      expect_mismatches_on(every_link, "busy frames on both sides of five quiet cycles");
      wait_cycles(2 * 300);
      front_end_reset();
      model_clear();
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

    // The first release of a run follows no falling edge of a reset pin, so every register
    // must have been cleared by the clocks alone while the pins were low.
    static task automatic test_powerup();
      logic [31:0] data;
      reset_all();
      expect_defaults("after power-up");

      // reset state of every link
      for (int link = 0; link < links; link++) begin
        ring_read(occupancy_address(link), data);
        if (data !== 0)
          miss($sformatf("after power-up: link %0d occupancy reads %0d, expected 0", link, data));
        ring_read(balance_address(link), data);
        if (data !== 0)
          miss($sformatf("after power-up: link %0d balance reads %h, expected 0", link, data));
      end
      expect_register(ADDRESS_HOLDS, 0, "after power-up: holds counter");
      expect_register(ADDRESS_MISMATCH + 16'(links - 1), 0, "after power-up: mismatch counter of the last link");

      // traffic on every link
      bring_up_all();
      run_accepts(100, 6, 1000);
      wait_drained(300);
      expect_counters("power-up traffic");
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

    // receive reset while every link is busy
    static task automatic test_resets_gap();
      link_up(0);
      gap_bring_up();
      restart_counts();
      gap_in_traffic(2, "receive reset in traffic");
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
      end else begin
        // every frame bit is modeled, so busy frames of the last link leave the register at 0
        front_end.transmit = 1;
        front_end.force_busy[links - 1] = 1;
        wait_cycles(4 * 8);
        front_end.force_busy[links - 1] = 0;
        wait_cycles(4 * 8);
        expect_register(ADDRESS_UNMODELED, 0, "unmodeled links after busy frames of the last link");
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
      test_frame_gaps();

      // the error counters saturate at 255
      front_end.transmit = 1;
      front_end.frame_errors_to_send = 260;
      wait_cycles(4 * 270);
      front_end.frame_errors_to_send = 0;
      wait_cycles(48);
      expect_register(ADDRESS_FRAME_ERRORS, 255, "frame errors after 260 more");
    endtask

    // FRAME GAPS IN TRAFFIC
    // Every link runs at readout 12 against a threshold of 16, so each front end stays busy and
    // holds accepts at its threshold from before the gap until its balance has been read.
    static task automatic gap_bring_up();
      if (enabled != '0)
        retire_links(enabled);
      set_all_readouts(12);
      set_margin(48);
      set_enables(all_links());
      traffic_checks(1);
    endtask

    // Frames are lost while every link is busy: 30 frames not sent (kind 0), two frames in a
    // row damaged (kind 1), a receive reset (kind 2), or six frames cut short by an early
    // marker, one every 13 frames (kind 3), or six frames whose marker is missing and whose
    // next marker follows in the next cycle (kind 5), or one or two frames not sent, three times 13
    // frames apart (kinds 6 and 7). Kind 4 stops rx_fclk for 30 periods instead, which
    // loses no frame and counts no error, but the front ends' completions of the pause reach
    // the block as one done per link while the drained periods pile up, so only the quiet
    // count of the banks can disarm the balances. The front ends agree with the model,
    // so every balance read while the links stay busy must be -1, 0 or +1, every decision is
    // judged against occupancy + 1 and the dones lost since the link last idled, and no
    // mismatch may be counted. A gap that leaves a link
    // more than three drained periods untaken overflows its pending count, and the block then
    // holds until that link's front end reports itself idle, which the 30 lost frames do to
    // every link. Such a link must go idle, so only the others must stay busy until the read.
    static task automatic gap_in_traffic(int kind, string what);
      int errors_before;
      int errors_after;
      int alignment_before;
      int alignment_after;
      int lowest;
      int highest;
      logic [31:0] data;
      offer(1000000, 6, (kind == 1 || kind == 3 || kind == 5 || kind >= 6) ? 0 : 2);
      wait_cycles(600);
      if (kind == 1)
        read_register(ADDRESS_FRAME_ERRORS, errors_before);
      if (kind == 3 || kind == 5 || kind >= 6)
        read_register(ADDRESS_ALIGN_ERRORS, errors_before);
      if (kind == 4) begin
        read_register(ADDRESS_FRAME_ERRORS, errors_before);
        read_register(ADDRESS_ALIGN_ERRORS, alignment_before);
      end
      went_idle = '0;
      idle_watch = 1;
      overflow_held_seen = '0;
      overflow_maybe_seen = '0;

      // the gap
      case (kind)
        0: begin
          front_end.transmit = 0;
          wait_cycles(4 * 30);
          front_end.transmit = 1;
        end
        1: begin
          // Links at readout 6 with an accept every six cycles drain in two frames out of
          // three. The pair of damaged frames moves one frame per round, so one round loses
          // a done in each of its frames.
          @(posedge rx_fclk);
          while (front_end.frame_phase != 1)
            @(posedge rx_fclk);
          for (int round = 0; round < 3; round++) begin
            front_end.frame_errors_to_send = 2;
            repeat (4 * 13) @(posedge rx_fclk);
          end
        end
        2: begin
          pulse_reset(2, reset_ns);
        end
        4: begin
          rx_pause_periods = 30;
          wait_cycles(30 + 8);
        end
        6, 7: begin
          // Each stop leaves at most three drained periods to the first dispatch after it, so
          // no count overflows, and a balance of -1 to +1 restarts at 0 where it is armed again.
          for (int round = 0; round < 3; round++) begin
            int snapshots;
            snapshots = front_end.snapshots;
            front_end.transmit = 0;
            while (front_end.snapshots != snapshots + (kind == 7 ? 2 : 1))
              @(posedge core_clk);
            front_end.transmit = 1;
            wait_cycles(4 * 13);
          end
        end
        5: begin
          // The missing marker unlocks the deframer, so the marker one cycle later counts no
          // error. The word without a frame then follows the last good frame by two cycles,
          // at the edge where that frame's links 4 to 7 act, and the next frame by five.
          @(posedge rx_fclk);
          while (front_end.frame_phase != 1)
            @(posedge rx_fclk);
          for (int round = 0; round < 6; round++) begin
            front_end.lost_markers_to_send = 1;
            repeat (4 * 13) @(posedge rx_fclk);
          end
        end
        default: begin
          // The frame after a cut one starts two rx_fclk cycles after it, so its dispatch
          // follows the last good one by about six cycles.
          @(posedge rx_fclk);
          while (front_end.frame_phase != 1)
            @(posedge rx_fclk);
          for (int round = 0; round < 6; round++) begin
            front_end.short_frames_to_send = 1;
            repeat (4 * 13) @(posedge rx_fclk);
          end
        end
      endcase
      settle_frames();
      if (kind == 1) begin
        read_register(ADDRESS_FRAME_ERRORS, errors_after);
        if (errors_after - errors_before != 6)
          miss($sformatf("%s: frame errors advanced by %0d, expected 6", what, errors_after - errors_before));
      end
      if (kind == 3 || kind == 5) begin
        read_register(ADDRESS_ALIGN_ERRORS, errors_after);
        if (errors_after - errors_before != 6)
          miss($sformatf("%s: alignment errors advanced by %0d, expected 6", what, errors_after - errors_before));
      end
      if (kind >= 6) begin
        read_register(ADDRESS_ALIGN_ERRORS, errors_after);
        if (errors_after - errors_before != 3)
          miss($sformatf("%s: alignment errors advanced by %0d, expected 3", what, errors_after - errors_before));
      end
      if (kind == 4) begin
        read_register(ADDRESS_FRAME_ERRORS, errors_after);
        read_register(ADDRESS_ALIGN_ERRORS, alignment_after);
        if (errors_after != errors_before || alignment_after != alignment_before)
          miss($sformatf("%s: frame errors advanced by %0d and alignment errors by %0d, expected none", what,
                         errors_after - errors_before, alignment_after - alignment_before));
      end

      // balances in traffic
      lowest = 127;
      highest = -128;
      for (int link = 0; link < links; link++) begin
        int balance;
        ring_read(balance_address(link), data);
        balance = int'(data);
        if (balance < lowest)
          lowest = balance;
        if (balance > highest)
          highest = balance;
        if (balance < -1 || balance > 1)
          miss($sformatf("%s: link %0d balance reads %0d in traffic, expected -1 to 1", what, link, balance));
        if (went_idle[link] && !overflow_maybe_seen[link])
          miss($sformatf("%s: link %0d went idle before its balance was read", what, link));
      end
      idle_watch = 0;
      note($sformatf("%s: balances %0d to %0d over %0d links in traffic, %0d held accepts", what, lowest, highest,
                     links, held_accepts));
      note($sformatf("%s: %0d links held as unconfirmed after an overflow, %0d more possibly", what,
                     $countones(overflow_held_seen), $countones(overflow_maybe_seen & ~overflow_held_seen)));
      if (kind != 1 && kind != 3 && kind != 5 && kind < 6 && held_accepts == 0)
        miss($sformatf("%s: no accept held, so no link reached its threshold", what));

      // mismatches once the links are idle
      source_left = 0;
      wait_issued(400);
      wait_drained(600);
      settle_frames();
      expect_no_mismatch(what);
    endtask

    // Two damaged frames and the stops of one and two frames come first, on the links at readout 6.
    // Each lost done adds one event of cleared lag to the full term until the link idles, so the
    // threshold of 12 lies above the term of an agreeing busy link with the six dones that a pass
    // can lose, the step that an open gap may add and two events held. The links then stay busy
    // until their balances are read.
    localparam int GAP_MARGIN = 52;

    static task automatic test_frame_gaps();
      set_margin(GAP_MARGIN);
      restart_counts();
      gap_in_traffic(1, "two damaged frames in traffic");
      restart_counts();
      gap_in_traffic(6, "one frame not sent in traffic");
      restart_counts();
      gap_in_traffic(7, "two frames not sent in traffic");
      gap_bring_up();
      restart_counts();
      gap_in_traffic(0, "30 frames lost in traffic");
      gap_bring_up();
      restart_counts();
      gap_in_traffic(4, "rx_fclk stopped for 30 periods in traffic");
    endtask

    // frames cut short, on the links at readout 6 and the threshold of the other short gaps
    static task automatic test_cut_frames();
      deadline_ns = $realtime + 1.0e6;
      reset_all();
      bring_up_all();
      set_margin(GAP_MARGIN);
      restart_counts();
      gap_in_traffic(3, "frames cut short by early markers in traffic");
      restart_counts();
      gap_in_traffic(5, "missing markers with the next marker a cycle later in traffic");
    endtask

    // RX_FCLK PAUSE
    // rx_fclk stops for exactly two periods while every link is busy, and the frames go on with
    // none lost. One dispatch then follows the one before by six cycles, and five quiet cycles
    // are no frame gap, so every balance stays armed and extra done flags on one link of each
    // bank must count mismatches. The frames on both sides of the pause cross the FIFO at the
    // same phase of rx_fclk against core_clk, so their dispatches are as far apart as their
    // markers at the pins.
    static task automatic test_rx_pause();
      string       what;
      int          extra_links [$];
      int          every_link [$];
      int          errors_before [2];
      int          errors_after [2];
      int          period_ps;
      int          widened;
      int          spacing_ps;
      int          offsets_ps [$];
      logic [LINKS-1:0] idle;
      what = "rx_fclk paused for two periods in traffic";
      deadline_ns = $realtime + 1.0e6;
      reset_all();
      link_up(0);
      set_all_readouts(300);
      set_enables(all_links());
      traffic_checks(0);
      clear_mismatches();
      for (int bank = 0; bank < banks; bank++)
        extra_links.push_back(fault_link(6, bank));
      for (int link = 0; link < links; link++)
        every_link.push_back(link);

      // every link busy in its frames and its window
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      run_accepts(3, 6, 200);
      wait_cycles(4 * (rtt + persist + 4));

      // the pause
      marker_spacings.delete();
      marker_offsets.delete();
      marker_watch = 1;
      wait_cycles(4 * 4);
      @(posedge rx_fclk);
      while (front_end.frame_phase != 1)
        @(posedge rx_fclk);
      rx_pause_periods = 2;
      wait_cycles(4 * 8);
      marker_watch = 0;

      // extra done flags while every front end still holds events
      foreach (extra_links[index])
        front_end.extra_done[extra_links[index]] = 2;
      wait_cycles(4 * 4);
      idle = '0;
      for (int link = 0; link < links; link++)
        idle[link] = front_end.occupancy(link) == 0;
      if (idle != '0)
        miss($sformatf("%s: links %h went idle before the extra done flags were sent", what, idle));

      // frame spacing at the pins
      period_ps = $rtoi(rx_period_ns * 1000.0);
      widened = 0;
      foreach (marker_spacings[index]) begin
        spacing_ps = $rtoi(marker_spacings[index] * 1000.0 + 0.5);
        offsets_ps.push_back($rtoi(marker_offsets[index] * 1000.0 + 0.5));
        if (spacing_ps == 6 * period_ps)
          widened++;
        else if (spacing_ps != 4 * period_ps)
          miss($sformatf("%s: frame markers %0d ps apart, expected %0d or %0d", what, spacing_ps, 4 * period_ps,
                         6 * period_ps));
      end
      if (widened != 1 || marker_spacings.size() < 8)
        miss($sformatf("%s: %0d of %0d marker spacings are six periods, expected one", what, widened,
                       marker_spacings.size()));
      foreach (offsets_ps[index])
        if (offsets_ps[index] != offsets_ps[0])
          miss($sformatf("%s: rx_fclk rises %0d ps after core_clk at one marker and %0d ps at another", what,
                         offsets_ps[index], offsets_ps[0]));
      note($sformatf("%s: %0d markers four periods apart and one six, rx_fclk rising %0d ps after core_clk", what,
                     marker_spacings.size() - widened, offsets_ps.size() > 0 ? offsets_ps[0] : -1));

      // no frame lost
      read_register(ADDRESS_FRAME_ERRORS, errors_after[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_after[1]);
      if (errors_after[0] != errors_before[0] || errors_after[1] != errors_before[1])
        miss($sformatf("%s: frame errors advanced by %0d and alignment errors by %0d, expected none", what,
                       errors_after[0] - errors_before[0], errors_after[1] - errors_before[1]));

      // mismatches on the faulted links alone
      wait_links_idle(every_link, 3 * 300 + 400, what);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      expect_mismatches_on(extra_links, what);
      front_end_reset();
      model_clear();
    endtask

    // LOSS WORD AT A DISPATCH
    // A missing marker whose next marker follows one cycle later loses one frame, and its word
    // without a frame comes two cycles after the last good frame. The pulse then meets links 4
    // to 7 of every bank at the edge at which they take that frame, and links 0 to 3 at an edge
    // without a dispatch. Every link holds events at readout 511 and its front end leaves out
    // chosen done flags, so that each balance is -1 or -2 at the pulse with no completion near
    // it. A balance of -1 takes the frame's step, is disarmed, and is armed again at 0 by the
    // next frame, which carries no done. A balance of -2 stays armed and counts the done flag
    // of the frame after the lost one.

    // the earliest edge at which a front end completes its next event, -1 when all are empty
    static function automatic int next_completion();
      int earliest;
      earliest = -1;
      for (int link = 0; link < links; link++)
        if (front_end.pending_count[link] != 0 &&
            (earliest < 0 || front_end.pending[link][front_end.pending_first[link]] < earliest))
          earliest = front_end.pending[link][front_end.pending_first[link]];
      return earliest;
    endfunction

    // every front end completes its next event and reports no done for it
    static task automatic drop_next_dones(string what);
      int completed [LINKS];
      int snapshots;
      bit waiting;
      for (int link = 0; link < links; link++) begin
        completed[link] = front_end.completions[link];
        front_end.drop_done[link] = 1;
      end
      waiting = 1;
      for (int count = 0; count < 1200 && waiting; count++) begin
        @(posedge core_clk);
        waiting = 0;
        for (int link = 0; link < links; link++)
          if (front_end.completions[link] == completed[link])
            waiting = 1;
      end
      if (waiting)
        miss($sformatf("%s: front ends completed no event within 1200 cycles", what));
      snapshots = front_end.snapshots;
      while (front_end.snapshots < snapshots + 2)
        @(posedge core_clk);
      for (int link = 0; link < links; link++) begin
        front_end.drop_done[link] = 0;
        if (front_end.completions[link] != completed[link] + 1)
          miss($sformatf("%s: link %0d front end completed %0d events with its done flag left out, expected 1", what, link,
                         front_end.completions[link] - completed[link]));
      end
    endtask

    // The cut frame's count rises half an rx_fclk period before the next frame takes its
    // snapshot, so a done flag set in between goes into the first frame after the loss.
    static task automatic lose_frame_at_dispatch(bit extra);
      int damaged;
      @(posedge rx_fclk);
      while (front_end.frame_phase != 1)
        @(posedge rx_fclk);
      damaged = front_end.frames_damaged;
      front_end.lost_markers_to_send = 1;
      do
        @(negedge rx_fclk);
      while (front_end.frames_damaged == damaged);
      if (extra)
        for (int link = 0; link < links; link++)
          front_end.extra_done[link] = 1;
      wait_cycles(16);
    endtask

    static task automatic loss_at_dispatch_pass(int behind, int every_link [$]);
      string what;
      int    deadline;
      int    counts [LINKS];
      int    errors_before;
      int    errors_after;
      int    balance;
      what = $sformatf("loss word at a dispatch, balances at -%0d", behind);
      start_busy_links(every_link, behind + 1);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before);

      // balances below 0
      repeat (behind)
        drop_next_dones(what);
      settle_frames();

      // the loss, and the balances of the last bank's links 4 to 7 before any completion
      deadline = next_completion();
      lose_frame_at_dispatch(behind == 2);
      for (int link = links - 4; link < links; link++) begin
        read_register(balance_address(link), balance);
        if (balance != (behind == 1 ? 0 : -1))
          miss($sformatf("%s: link %0d balance reads %0d after the loss, expected %0d", what, link, balance,
                         behind == 1 ? 0 : -1));
      end
      expect_in_time(what, deadline);
      note($sformatf("%s: balances read %0d cycles before the next completion", what, deadline - cycle));

      // A second done flag brings the balance of -2 back to 0.
      if (behind == 2) begin
        for (int link = 0; link < links; link++)
          front_end.extra_done[link] = 1;
        expect_in_time({what, ", extra done flag"}, deadline - 16);
        settle_frames();
      end

      // A balance back at 0 falls to -1 at the last lost done and counts nothing more.
      drop_next_dones(what);
      wait_links_idle(every_link, 1200, what);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      read_mismatches(counts);
      foreach (every_link[index])
        if (counts[every_link[index]] != behind - 1)
          miss($sformatf("%s: link %0d counted %0d mismatches, expected %0d", what, every_link[index],
                         counts[every_link[index]], behind - 1));
      read_register(ADDRESS_ALIGN_ERRORS, errors_after);
      if (errors_after - errors_before != 1)
        miss($sformatf("%s: alignment errors advanced by %0d, expected 1", what, errors_after - errors_before));
    endtask

    static task automatic test_loss_at_dispatch();
      int every_link [$];
      deadline_ns = $realtime + 1.0e6;
      reset_all();
      link_up(0);
      set_all_readouts(511);
      set_enables(all_links());
      traffic_checks(0);
      for (int link = 0; link < links; link++)
        every_link.push_back(link);
      loss_at_dispatch_pass(1, every_link);
      loss_at_dispatch_pass(2, every_link);
      front_end_reset();
      model_clear();
    endtask

    // FRONT END LIMIT
    static task automatic watch_front_ends(int limit);
      for (int link = 0; link < LINKS; link++)
        first_over[link] = -1;
      limit_watch = limit;
    endtask

    // A front end above the limit fails with its peak and the edge at which it first passed it.
    static task automatic expect_front_end_limit(string what, int link, int limit, int start, string since);
      note($sformatf("%s: link %0d front end peaked at %0d events, limit %0d", what, link, front_end.peak[link], limit));
      if (front_end.peak[link] > limit)
        miss($sformatf("%s: link %0d front end held %0d events, above the limit of %0d, first at cycle %0d (%0d after %s)",
                       what, link, front_end.peak[link], limit, first_over[link], first_over[link] - start, since));
    endtask

    static task automatic expect_throttled(string what, int link);
      int holds;
      read_register(ADDRESS_HOLDS, holds);
      note($sformatf("%s: %0d hold decisions, %0d throttle cycles", what, holds, throttle_high_cycles));
      if (holds == 0 || throttle_high_cycles == 0)
        miss($sformatf("%s: link %0d filled its front end with %0d hold decisions and %0d throttle cycles, expected both above 0",
                       what, link, holds, throttle_high_cycles));
    endtask

    // DONE KILLS ON A BACKLOG
    // The front end finishes every event one cycle sooner than the configured readout R, and the
    // trigger source, which stops while throttle is high, keeps the link full. A done kill takes
    // the model's head and gives the next event the killed head's time, so every later event
    // moves one readout earlier and the model keeps draining by time once every R cycles while
    // the front end finishes one event every R - 1. Of the C events that the front end
    // finishes, about C / R must therefore go by done kills. The bound adds three: the stale
    // kill when the front end empties first, and two for the start and the end of the backlog,
    // where the model's busy time and the front end's differ by up to a readout.
    static task automatic kills_on_backlog(int link, int configured);
      string what;
      int    start;
      int    completions;
      int    count;
      int    bound;
      what = $sformatf("done kills on a backlog at readout %0d with a front end of %0d", configured, configured - 1);
      reset_all();
      link_up(0);
      set_readout(link, configured);
      set_enables(48'd1 << link);
      front_end.readout[link] = configured - 1;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      watch_front_ends(threshold());
      completions = front_end.completions[link];
      source_obeys_throttle = 1;
      start = cycle;
      offer(1000000, 6);
      wait_cycles(3600);
      source_left = 0;
      wait_issued(600);
      source_obeys_throttle = 0;
      expect_throttled(what, link);
      // a front end that overran its limit can hold up to 128 events
      wait_links_idle('{link}, 128 * configured + 200, what);
      wait_cycles(4 * (rtt + persist + 4));
      settle_frames();
      limit_watch = -1;
      completions = front_end.completions[link] - completions;
      read_register(16'(ADDRESS_MISMATCH + link), count);
      bound = completions / configured + 3;
      note($sformatf("%s: link %0d counted %0d mismatches for %0d completions, bound %0d", what, link, count, completions, bound));
      expect_front_end_limit(what, link, threshold(), start, "the first accept");
      if (count > bound)
        miss($sformatf("%s: link %0d counted %0d mismatches for %0d completions, above the bound of %0d (completions / %0d + 3)",
                       what, link, count, completions, bound, configured));
      if (count == 0)
        miss($sformatf("%s: link %0d counted no mismatch, so no done kill took an event", what, link));
      front_end.readout[link] = configured;
      retire_links(48'd1 << link);
    endtask

    // link 0, a link of the middle bank and the last link
    static task automatic test_kills_on_backlog();
      kills_on_backlog(0, 14);
      kills_on_backlog(8 * (banks / 2) + 3, 12);
      kills_on_backlog(links - 1, 20);
    endtask

    // NOT-BUSY CORRECTION AT READOUT 500
    // One accept at readout 500, margin 0, a round trip of 8 frames and 8 core cycles each way
    // outside the block. The front end finishes that event after 100 cycles and is then idle, from
    // cycle 0 of the case, and takes 500 cycles for every later event. Accepts follow at cycles
    // 10, 16, 22, 28 and 34, issued around the stale kill. The first pass stops there and reads
    // the link while the front end holds all five. The second pass goes on with an accept every
    // six cycles while throttle is low, so the 65th event must be held.
    static task automatic not_busy_pass(int link, bit go_on, output int zero);
      reset_all();
      front_end.request_delay = 8;
      link_up(2);
      set_rtt(8);
      set_margin(0);
      set_readout(link, 500);
      set_enables(48'd1 << link);
      front_end.readout[link] = 100;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      watch_front_ends(threshold());
      run_accepts(1, 6, 100);
      for (int count = 0; count < 100 && front_end.occupancy(link) == 0; count++)
        @(posedge core_clk);
      front_end.readout[link] = 500;
      for (int count = 0; count < 400 && front_end.occupancy(link) != 0; count++)
        @(posedge core_clk);
      if (front_end.occupancy(link) != 0)
        miss($sformatf("not-busy correction at readout 500: link %0d front end still busy 400 cycles after its event", link));
      zero = cycle;
      source_obeys_throttle = 1;
      offer(go_on ? 1000000 : 5, 6);
      source_next = zero + 9;
    endtask

    static task automatic test_kills_not_busy();
      string what;
      int    link;
      int    zero;
      int    occupancy;
      int    held_before;
      int    held_after;
      int    done_before;
      int    count;
      link = 8 + 5;
      what = "not-busy correction at readout 500";
      not_busy_pass(link, 0, zero);
      wait_accepted(100);
      wait_cycles(zero + 4 * (rtt + persist + 3) - cycle);
      held_before = front_end.occupancy(link);
      done_before = front_end.completions[link];
      read_register(occupancy_address(link), occupancy);
      held_after = front_end.occupancy(link);
      read_register(16'(ADDRESS_MISMATCH + link), count);
      note($sformatf("%s: link %0d occupancy reads %0d with %0d events at the front end, %0d mismatches, cycle %0d after the idle front end",
                     what, link, occupancy, held_before, count, cycle - zero));
      if (held_before != 5 || held_after != 5 || front_end.completions[link] != done_before)
        miss($sformatf("%s: the front end held %0d and %0d events around the occupancy read, expected 5 throughout",
                       what, held_before, held_after));
      else if (occupancy != held_after)
        miss($sformatf("%s: link %0d occupancy reads %0d after the correction, expected the front end's %0d",
                       what, link, occupancy, held_after));
      if (count != 1)
        miss($sformatf("%s: link %0d counted %0d mismatches after the front end went idle, expected the one correction",
                       what, link, count));
      source_obeys_throttle = 0;

      not_busy_pass(link, 1, zero);
      wait_cycles(4000);
      source_left = 0;
      source_obeys_throttle = 0;
      limit_watch = -1;
      expect_front_end_limit(what, link, threshold(), zero, "the front end went idle");
      expect_throttled(what, link);

      // the words still queued wait for drains of 500 cycles, so they go once the link is retired
      front_end.request_delay = 0;
      front_end_reset();
      retire_links(48'd1 << link);
      wait_issued(200);
    endtask

    // STALE KILL AT A FAR REFILL
    // Link 8 (bank 1, link 0) takes 62 events at readout 510 and margin 0, so its tail runs about
    // 31,000 cycles ahead of now. Its front end loses them, and two events issued during the stale
    // kill survive it while the tail stays where it was, so their stored times and those of later
    // pushes lie about 32,000 cycles ahead. The survivors drain one readout apart from the end of
    // the kill. The front end loses the second one while a third event is issued, so that the
    // second stale kill comes 576 cycles after the first (62 forced drains, two push cycles, one
    // readout and four cycles) and takes the head at the edge where the refill of the third event
    // returns from the SRAM. That event must take the head one readout after the forced drain and
    // drain with its front end's copy. Each pass counts the two corrections and nothing else, and
    // ends with the model holding what its front end holds. The second pass starts 6,144 cycles
    // after the first, so that bit 11 of the far refill time takes both values.
    static task automatic far_refill_pass(input int start, output int offset);
      string what;
      int    snapshots;
      int    first;
      int    origin;
      int    count;
      int    occupancy;
      int    held_before;
      int    held_after;
      what = $sformatf("stale kill at a far refill from cycle %0d", start);
      set_enables(48'd1 << 8);
      clear_counts_of('{8});
      if (cycle >= start)
        miss($sformatf("%s: the set-up ran to cycle %0d", what, cycle));

      // backlog
      offer(62, 6);
      source_next = start;
      wait_accepted(start - cycle + 600);
      wait_issued(200);
      wait_cycles(30);

      // first stale kill
      snapshots = front_end.snapshots;
      while (front_end.snapshots == snapshots)
        @(posedge core_clk);
      first = front_end.snapshots;
      origin = cycle;
      offset = origin - start;
      wait_cycles(1);
      front_end.lose_events[8] = 1;
      offer(2, 6);
      source_next = origin + 21;
      wait_accepted(100);
      wait_issued(100);
      if (last_frame != origin + 32)
        miss($sformatf("%s: the second survivor was issued at edge %0d, planned %0d", what, last_frame, origin + 32));

      // second stale kill
      while (front_end.snapshots != first + 144)
        @(posedge core_clk);
      origin = cycle;
      wait_cycles(1);
      front_end.lose_events[8] = 1;
      offer(1, 6);
      source_next = origin + 4;
      wait_accepted(100);
      wait_issued(100);
      if (last_frame != origin + 9)
        miss($sformatf("%s: the third event was issued at edge %0d, planned %0d", what, last_frame, origin + 9));

      // agreement
      for (int number = 0; number < 3; number++) begin
        wait_cycles(300);
        run_accepts(1, 6, 100);
      end
      wait_cycles(700);
      held_before = front_end.occupancy(8);
      read_register(occupancy_address(8), occupancy);
      held_after = front_end.occupancy(8);
      if (held_before != held_after)
        miss($sformatf("%s: the front end held %0d and %0d events around the occupancy read", what, held_before, held_after));
      else if (occupancy != held_after)
        miss($sformatf("%s: link 8 occupancy reads %0d, expected the front end's %0d", what, occupancy, held_after));
      read_register(16'(ADDRESS_MISMATCH + 8), count);
      if (count != 2)
        miss($sformatf("%s: link 8 counted %0d mismatches, expected the two stale kills", what, count));
      retire_links(48'd1 << 8);
    endtask

    static task automatic test_kills_far_refill();
      int start;
      int first_offset;
      int second_offset;
      reset_all();
      link_up(0);
      set_margin(0);
      set_readout(8, 510);
      traffic_checks(0);
      start = cycle + 1000;
      far_refill_pass(start, first_offset);
      far_refill_pass(start + 6144, second_offset);
      if (second_offset != first_offset)
        miss($sformatf("stale kill at a far refill: the passes met the frames %0d and %0d cycles after their start",
                       first_offset, second_offset));
    endtask

    // SLOWER FRONT END AFTER A LOST FRAME
    // The front end takes 7 cycles for each event at a configured readout of 6, so its backlog
    // grows by one event every 42 cycles while accepts come every six. Only the done balance sees
    // the backlog. One frame is lost 300 cycles in, and the block must still hold accepts before
    // the front end passes 60 events. A first pass with no frame lost tells the two apart.
    static task automatic slower_pass(bit lose);
      string what;
      int    link;
      int    start;
      int    errors_before;
      int    errors_after;
      what = lose ? "slower front end after a lost frame" : "slower front end with no frame lost";
      reset_all();
      link_up(0);
      link = links - 6;
      set_readout(link, 6);
      set_enables(48'd1 << link);
      front_end.readout[link] = 7;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      read_register(ADDRESS_ALIGN_ERRORS, errors_before);
      watch_front_ends(threshold());
      source_obeys_throttle = 1;
      offer(1000000, 6);
      wait_cycles(300);
      if (lose)
        front_end.missing_markers_to_send = 1;
      start = cycle;
      wait_cycles(4500);
      source_left = 0;
      wait_issued(600);
      source_obeys_throttle = 0;
      limit_watch = -1;
      read_register(ADDRESS_ALIGN_ERRORS, errors_after);
      if (errors_after - errors_before != int'(lose))
        miss($sformatf("%s: alignment errors advanced by %0d, expected %0d", what, errors_after - errors_before, lose));
      expect_front_end_limit(what, link, threshold(), start, lose ? "the lost frame" : "cycle 300 of the traffic");
      expect_throttled(what, link);
      front_end.readout[link] = 6;
      front_end_reset();
      retire_links(48'd1 << link);
    endtask

    static task automatic test_loss_slower();
      slower_pass(0);
      slower_pass(1);
    endtask

    // SINGLE LOST FRAMES ON AGREEING LINKS
    // One link in every bank, at readouts 5 and 6 in turn, with front ends that agree and
    // accepts 6 to 8 cycles apart. A link then idles for a cycle or two between events, which a
    // frame can see a frame period away from the model, so single busy disagreements come often.
    // A frame is lost about every 60 cycles, by a missing marker or a split marker, 150 times.
    // A lost frame between two of them must not make a disagreement that lasts, so no link may
    // count a mismatch, and each must read empty with a balance of 0 once the frames run on idle.
    // How often the single disagreements come depends on the phase of rx_fclk and on where the
    // frames fall against the block's frame periods, so rx_fclk stays low for 1.25 periods more
    // after every 19 losses, which takes the case through every quarter of a period and every
    // cycle of a frame.
    static task automatic test_loss_agreeing();
      string what;
      int    chosen [$];
      int    errors_before [2];
      int    errors_after [2];
      int    lost;
      int    value;
      int    start;
      int    split_before [$];
      int    split;
      logic [LINKS-1:0] mask;
      what = "single lost frames on agreeing links";
      reset_all();
      link_up(0);
      mask = '0;
      for (int bank = 0; bank < banks; bank++) begin
        chosen.push_back(8 * bank + (2 + 3 * bank) % 8);
        set_readout(chosen[bank], 5 + bank % 2);
        mask[chosen[bank]] = 1;
      end
      set_enables(mask);
      traffic_checks(0);
      clear_counters();
      restart_counts();
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      watch_front_ends(threshold());
      foreach (chosen[index])
        split_before.push_back(front_end.split_idle[chosen[index]]);
      source_obeys_throttle = 1;
      start = cycle;
      offer(1000000, 6, 2);
      wait_cycles(100);
      lost = 0;
      for (int round = 0; round < 150; round++) begin
        wait_cycles($urandom_range(28, 32));
        if (round % 19 == 18)
          rx_stretch_ns = rx_period_ns * 1.25;
        wait_cycles($urandom_range(28, 32));
        if ($urandom_range(0, 1) == 0)
          front_end.missing_markers_to_send = 1;
        else
          front_end.split_markers_to_send = 1;
        lost++;
      end
      wait_cycles(100);
      source_left = 0;
      wait_issued(200);
      source_obeys_throttle = 0;
      wait_links_idle(chosen, 200, what);
      settle_frames();
      limit_watch = -1;

      // one frame lost for each marker
      read_register(ADDRESS_FRAME_ERRORS, errors_after[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_after[1]);
      note($sformatf("%s: %0d frames lost, frame errors +%0d, alignment errors +%0d, %0d accepts issued", what, lost,
                     errors_after[0] - errors_before[0], errors_after[1] - errors_before[1], issue_count));
      if (errors_after[0] - errors_before[0] + errors_after[1] - errors_before[1] != lost)
        miss($sformatf("%s: %0d frame and alignment errors for %0d damaged markers", what,
                       errors_after[0] - errors_before[0] + errors_after[1] - errors_before[1], lost));

      // mismatches, occupancy and balance of every link
      // An idle gap shorter than a frame period can hold no period close, so the model's history
      // shows the link busy all through it. When two frames in a row each find the front end in
      // such a gap, one on each side of an event, the busy check makes a stale kill that takes
      // nothing and counts a mismatch. With frames four cycles apart the readouts of 5 and 6
      // leave no such pair, but the frame stretched by the rx_fclk phase step can, so each pair
      // that the front end sent intact allows one mismatch.
      foreach (chosen[index]) begin
        split = front_end.split_idle[chosen[index]] - split_before[index];
        read_register(16'(ADDRESS_MISMATCH + chosen[index]), value);
        note($sformatf("%s: link %0d counted %0d mismatches, %0d pairs of idle frames with a done between",
                       what, chosen[index], value, split));
        if (value > split)
          miss($sformatf("%s: link %0d counted %0d mismatches, expected %s%0d", what, chosen[index], value,
                         split == 0 ? "" : "at most ", split));
        read_register(occupancy_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d occupancy reads %0d with its front end idle, expected 0", what, chosen[index], value));
        read_register(balance_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d balance reads %0d with its front end idle, expected 0", what, chosen[index], value));
        expect_front_end_limit(what, chosen[index], threshold(), start, "the first accept");
      end
      retire_links(mask);
    endtask

    // rx_fclk rise after the core_clk rise before it
    static task automatic rx_offset(output int offset_ps);
      @(posedge rx_fclk);
      offset_ps = $rtoi(($realtime - core_rise_ns) * 1000.0 + 0.5);
    endtask

    // LONG LOSS OF FRAMES WITH A SLOWER FRONT END
    // One link at readout 6 whose front end takes 7 cycles, an accept every six cycles while
    // throttle is low, and margin, round trip and persistence at their reset values. The front end
    // sits one frame away, so the round trip of 4 frames is the true one. Some cycles after the
    // first accept the front end stops sending, with rx_frame and every lane low from a frame's
    // cycle 0, and the frames resume after a whole number of frames. The dones of the lost frames
    // never come, so the block sees the lag gained during the loss only through the drained
    // periods that it takes meanwhile. During the loss the link model runs on time alone, as with
    // no frames, and the first busy frame after it must hold the accepts. The front end must never
    // hold more than 64 - margin events, and once the link idles accepts must issue with no hold. A front end this slow passes 60 events about 2,500 cycles after the
    // first accept when nothing holds it, so the traffic runs on for 4,000 cycles after the
    // frames resume. rx_fclk moves by 1.3 periods before each pass.
    static task automatic long_loss_pass(int after_first, int pause_frames);
      string what;
      int    link;
      int    offset_ps;
      int    first;
      int    snapshots;
      int    stopped;
      int    resumed;
      int    throttled;
      int    holds_before;
      int    holds_after;
      int    held;
      what = $sformatf("slower front end without frames for %0d rx_fclk cycles from cycle %0d of the traffic",
                       4 * pause_frames, after_first);
      deadline_ns = $realtime + 2.5e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      reset_all();
      link_up(1);
      link = 8 * (banks / 2) + 6;
      set_enables(48'd1 << link);
      front_end.readout[link] = 7;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      rx_offset(offset_ps);
      watch_front_ends(threshold());
      source_obeys_throttle = 1;
      offer(1000000, 6);
      while (accepts_taken == 0)
        @(posedge core_clk);
      first = cycle;
      wait_cycles(first + after_first - cycle);

      // the loss
      snapshots = front_end.snapshots;
      front_end.transmit = 0;
      while (front_end.snapshots == snapshots)
        @(posedge core_clk);
      stopped = cycle;
      while (front_end.snapshots != snapshots + pause_frames)
        @(posedge core_clk);
      front_end.transmit = 1;
      resumed = cycle;
      throttled = throttle_high_cycles;
      while (throttle_high_cycles == throttled && cycle < resumed + 64)
        @(posedge core_clk);
      note($sformatf("%s: frames stopped at cycle %0d and resumed at %0d of the traffic, link %0d front end holding %0d, rx_fclk rising %0d ps after core_clk",
                     what, stopped - first, resumed - first, link, front_end.occupancy(link), offset_ps));
      if (throttle_high_cycles == throttled)
        miss($sformatf("%s: no accept held within 64 cycles of the frames' return", what));

      // traffic after the loss
      wait_cycles(4000);
      source_left = 0;
      wait_issued(600);
      source_obeys_throttle = 0;
      limit_watch = -1;
      expect_front_end_limit(what, link, threshold(), first, "the first accept");

      // issues again once idle
      wait_links_idle('{link}, 128 * 7 + 200, what);
      settle_frames();
      read_register(ADDRESS_HOLDS, holds_before);
      throttled = throttle_high_cycles;
      held = held_accepts;
      run_accepts(4, 30, 400);
      read_register(ADDRESS_HOLDS, holds_after);
      if (holds_after != holds_before || throttle_high_cycles != throttled || held_accepts != held)
        miss($sformatf("%s: with link %0d idle, 4 accepts took %0d hold decisions and %0d throttle cycles, expected none",
                       what, link, holds_after - holds_before, throttle_high_cycles - throttled));
      front_end.readout[link] = 6;
      front_end_reset();
      retire_links(48'd1 << link);
    endtask

    // pauses of 400 to 1,200 and of 252 to 300 rx_fclk cycles, from 25 and from 400 cycles after the first accept
    static task automatic test_long_loss();
      int after_first [12] = '{25, 25, 25, 400, 400, 400, 25, 25, 25, 400, 400, 400};
      int pause_frames [12] = '{100, 200, 300, 100, 200, 300, 63, 69, 75, 63, 69, 75};
      foreach (pause_frames[index])
        long_loss_pass(after_first[index], pause_frames[index]);
    endtask

    // FRONT ENDS IDLE WHEN THE FRAMES RETURN
    // Every link takes 40 accepts six cycles apart, and the frames stop 60 cycles after the
    // first accept for 100 frames. Links at readout 6 drain a period in almost every frame of
    // the loss, so their pending counts overflow, and their front ends are idle long before the
    // frames return. The first frame after the loss then reports them not busy, which confirms
    // them at once: twelve accepts two cycles apart from the frames' return must issue with no
    // hold, no link may count a mismatch, and one link of every bank must read a balance of 0
    // once idle. With one link of every
    // bank at readout 60, that link is still busy at the return, so it is left unconfirmed and
    // holds every accept until its front end has drained. Its balance is raised to +3 before the
    // loss (three done flags with no event behind them, under a persistence of 15, so that no
    // done kill takes them), which a gap that does not overflow keeps, and it must read 0 while
    // the link is held. The links must then arm their balances again once confirmed, which a
    // run of done flags with no event behind them shows on one link of every bank.
    static task automatic idle_return_pass(bit with_busy);
      string what;
      int    busy_links [$];
      int    chosen [$];
      int    first;
      int    snapshots;
      int    resumed;
      int    issued;
      int    held;
      int    holds_before;
      int    holds_after;
      int    value;
      what = with_busy ? "long loss with one busy link a bank at the return" : "long loss with every link idle at the return";
      deadline_ns = $realtime + 2.5e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      reset_all();
      link_up(1);
      for (int bank = 0; bank < banks; bank++) begin
        chosen.push_back(8 * bank + (bank % 2 == 0 ? 1 : 6));
        if (with_busy) begin
          busy_links.push_back(8 * bank + (bank % 2 == 0 ? 6 : 1));
          set_readout(busy_links[bank], 60);
        end
      end
      if (with_busy)
        set_persist(15);
      set_enables(all_links());
      traffic_checks(1);
      clear_counters();
      restart_counts();

      // traffic, and the loss
      offer(40, 6);
      while (accepts_taken == 0)
        @(posedge core_clk);
      first = cycle;
      foreach (busy_links[index])
        front_end.extra_done[busy_links[index]] = 3;
      wait_cycles(first + 60 - cycle);
      snapshots = front_end.snapshots;
      front_end.transmit = 0;
      while (front_end.snapshots != snapshots + 100)
        @(posedge core_clk);
      if (!front_end_idle() && !with_busy)
        miss($sformatf("%s: front ends still busy when the frames return", what));
      foreach (busy_links[index])
        if (front_end.occupancy(busy_links[index]) == 0)
          miss($sformatf("%s: link %0d front end idle when the frames return", what, busy_links[index]));
      issued = issue_count;
      held = held_accepts;
      read_register(ADDRESS_HOLDS, holds_before);
      front_end.transmit = 1;
      resumed = cycle;

      // accepts from the return
      if (!with_busy) begin
        offer(12, 2);
        wait_accepted(400);
        wait_issued(400);
        read_register(ADDRESS_HOLDS, holds_after);
        note($sformatf("%s: frames resumed at cycle %0d of the traffic, %0d accepts issued after it, %0d held",
                       what, resumed - first, issue_count - issued, held_accepts - held));
        if (holds_after != holds_before || held_accepts != held)
          miss($sformatf("%s: 12 accepts from the return took %0d hold decisions and %0d held accepts, expected none",
                         what, holds_after - holds_before, held_accepts - held));
      end else begin
        wait_cycles(64);
        issued = issue_count;
        offer(8, 2);
        foreach (busy_links[index]) begin
          read_register(balance_address(busy_links[index]), value);
          if (value != 0)
            miss($sformatf("%s: link %0d balance reads %0d while held after the loss, expected 0", what,
                           busy_links[index], value));
        end
        wait_links_idle(busy_links, 3000, what);
        note($sformatf("%s: frames resumed at cycle %0d of the traffic, busy links idle at %0d, %0d accepts issued meanwhile",
                       what, resumed - first, cycle - first, issue_count - issued));
        if (issue_count != issued)
          miss($sformatf("%s: %0d accepts issued before the busy links had drained, expected none", what,
                         issue_count - issued));
        wait_accepted(400);
        wait_issued(600);
      end

      // balances once idle
      wait_drained(800);
      settle_frames();
      foreach (chosen[index]) begin
        read_register(balance_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d balance reads %0d once idle, expected 0", what, chosen[index], value));
      end

      // armed again
      foreach (chosen[index])
        front_end.extra_done[chosen[index]] = 250;
      wait_cycles(4 * (rtt + 6));
      foreach (chosen[index]) begin
        read_register(balance_address(chosen[index]), value);
        if (value < 2)
          miss($sformatf("%s: link %0d balance reads %0d in a run of done flags after the loss, expected 2 or more",
                         what, chosen[index], value));
      end
      while (front_end.extra_done[chosen[0]] != 0)
        @(posedge core_clk);
      settle_frames();
      foreach (chosen[index]) begin
        read_register(balance_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d balance reads %0d after the run of done flags, expected 0", what,
                         chosen[index], value));
      end
      expect_no_mismatch(what);
      front_end_reset();
      retire_links(all_links());
      foreach (busy_links[index])
        set_readout(busy_links[index], 6);
      if (with_busy)
        set_persist(2);
    endtask

    static task automatic test_idle_return();
      idle_return_pass(0);
      idle_return_pass(1);
    endtask

    // LOSSES EVERY FEW DOZEN CYCLES
    // One frame is lost at each spacing in turn until the edge given, by a missing marker, or by
    // a split marker where split is set. With alternate set the two kinds take turns.
    static task automatic lose_frames(int stop_edge, int spacings [$], bit split, bit alternate, output int lost);
      int next_loss;
      lost = 0;
      next_loss = cycle;
      while (cycle < stop_edge) begin
        if (cycle >= next_loss) begin
          if (split ^ (alternate && lost % 2 == 1))
            front_end.split_markers_to_send = 1;
          else
            front_end.missing_markers_to_send = 1;
          next_loss += spacings[lost % spacings.size()];
          lost++;
        end
        @(posedge core_clk);
      end
    endtask

    static task automatic expect_losses_counted(string what, int errors_before [2], int lost);
      int errors_after [2];
      read_register(ADDRESS_FRAME_ERRORS, errors_after[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_after[1]);
      if (errors_after[0] - errors_before[0] + errors_after[1] - errors_before[1] != lost)
        miss($sformatf("%s: %0d frame and alignment errors for %0d damaged markers", what,
                       errors_after[0] - errors_before[0] + errors_after[1] - errors_before[1], lost));
    endtask

    // accepts once every link is idle
    static task automatic expect_no_hold_when_idle(string what);
      int holds_before;
      int holds_after;
      int throttled;
      int held;
      read_register(ADDRESS_HOLDS, holds_before);
      throttled = throttle_high_cycles;
      held = held_accepts;
      run_accepts(4, 30, 400);
      read_register(ADDRESS_HOLDS, holds_after);
      if (holds_after != holds_before || throttle_high_cycles != throttled || held_accepts != held)
        miss($sformatf("%s: with the links idle, 4 accepts took %0d hold decisions and %0d throttle cycles, expected none",
                       what, holds_after - holds_before, throttle_high_cycles - throttled));
    endtask

    // SINGLE LOSSES EVERY FEW DOZEN CYCLES, SLOWER FRONT END
    // One link at readout 6 whose front end takes 7 cycles, an accept every six cycles while
    // throttle is low, and margin, round trip and persistence at their reset values, with the
    // front end one frame away so that the round trip of 4 frames is the true one. From 45
    // cycles after the first accept one busy-return frame is lost every 31, 42 or 50 cycles
    // until the traffic ends. Each loss is a frame gap, and the front end gains about one event
    // between two of them, so its lag never shows as a balance of -2 unless the block carries
    // it across the gaps. The block must hold accepts before the front end passes 64 - margin
    // events. With no hold at all this front end passes 60 events about 2,500 cycles after the
    // first accept, so the traffic runs for 6,000 cycles. Once the link idles, accepts must
    // issue with no hold. rx_fclk moves by 1.3 periods before each pass, and the link moves to
    // another bank and to another place in its bank.
    static task automatic repeated_loss_pass(int spacing, bit split, int pass);
      string what;
      int    link;
      int    offset_ps;
      int    first;
      int    lost;
      int    errors_before [2];
      what = $sformatf("slower front end losing a frame by a missing marker every %0d cycles", spacing);
      if (split)
        what = $sformatf("slower front end losing a frame by a split marker every %0d cycles", spacing);
      deadline_ns = $realtime + 1.5e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      reset_all();
      link_up(1);
      link = 8 * (pass % banks) + (3 + 3 * pass) % 8;
      set_enables(48'd1 << link);
      front_end.readout[link] = 7;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      rx_offset(offset_ps);
      watch_front_ends(threshold());
      source_obeys_throttle = 1;
      offer(1000000, 6);
      while (accepts_taken == 0)
        @(posedge core_clk);
      first = cycle;
      wait_cycles(first + 45 - cycle);

      // traffic with the losses
      lose_frames(first + 6000, '{spacing}, split, 0, lost);
      source_left = 0;
      wait_issued(600);
      source_obeys_throttle = 0;
      limit_watch = -1;
      note($sformatf("%s: link %0d, %0d frames lost, %0d accepts issued, rx_fclk rising %0d ps after core_clk",
                     what, link, lost, issue_count, offset_ps));
      expect_losses_counted(what, errors_before, lost);
      expect_front_end_limit(what, link, threshold(), first, "the first accept");
      expect_throttled(what, link);

      // issues again once idle
      wait_links_idle('{link}, 256 * 7 + 200, what);
      settle_frames();
      expect_no_hold_when_idle(what);
      front_end.readout[link] = 6;
      front_end_reset();
      retire_links(48'd1 << link);
    endtask

    // spacings of 31, 42 and 50 cycles, each with a missing and with a split marker
    static task automatic test_repeated_losses();
      int spacings [3] = '{42, 31, 50};
      foreach (spacings[index]) begin
        repeated_loss_pass(spacings[index], 0, 2 * index);
        repeated_loss_pass(spacings[index], 1, 2 * index + 1);
      end
    endtask

    // LOSSES WITHOUT A DONE, THEN CLEAN FRAMES, SLOWER FRONT END
    // One link at readout 6 whose front end takes 7 cycles, an accept every six cycles while
    // throttle is low, and margin, round trip and persistence at their reset values, with the
    // front end one frame away. From 20 to 50 cycles after the first accept, one busy-return
    // frame that carries no done for the link loses its marker every 38 to 52 cycles, until the
    // front end holds 6 to 9 events, and the frames then run without a fault. Each loss finds the
    // balance at 0 or -1, and the rearm after it moves up to one event of lag into the count of
    // cleared lag, which can stay at seven when no frame reports the link idle, short of the
    // restart at eight. The full term must count that lag, so the front end must never pass
    // 64 - margin events, nor the derandomizer its depth. With no hold this front end passes 60
    // events about 2,500 cycles after the first accept, so the traffic runs for 3,000 cycles.
    // Whether the count stays at seven or reaches eight depends on the phase of rx_fclk against
    // the losses, so the passes move the offset, the spacing, the last occupancy and the link,
    // and rx_fclk moves by 1.3 periods before each pass.
    static task automatic losses_then_clean_pass(int link, int offset, int spacing, int target);
      string what;
      int    offset_ps;
      int    first;
      int    lost;
      int    last_loss;
      int    errors_before [2];
      what = $sformatf("slower front end losing a frame without a done every %0d cycles from cycle %0d until it holds %0d, then clean frames",
                       spacing, offset, target);
      deadline_ns = $realtime + 1.5e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      reset_all();
      link_up(1);
      set_enables(48'd1 << link);
      front_end.readout[link] = 7;
      traffic_checks(0);
      clear_counters();
      restart_counts();
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      rx_offset(offset_ps);
      watch_front_ends(threshold());
      front_end.quiet_loss_link = link;
      source_obeys_throttle = 1;
      offer(1000000, 6);
      while (accepts_taken == 0)
        @(posedge core_clk);
      first = cycle;
      wait_cycles(first + offset - cycle);

      // losses until the front end holds the target
      // A restart after eight events of cleared lag empties the front end, and the losses then
      // go on until it has refilled, for 1,500 cycles at most.
      lost = 0;
      last_loss = cycle;
      while (front_end.occupancy(link) < target && cycle < first + 1500) begin
        front_end.missing_markers_to_send = 1;
        while (front_end.missing_markers_to_send != 0)
          @(posedge core_clk);
        lost++;
        last_loss = cycle;
        wait_cycles(spacing);
      end
      front_end.quiet_loss_link = -1;
      note($sformatf("%s: link %0d, %0d frames lost up to cycle %0d of the traffic, front end holding %0d, rx_fclk rising %0d ps after core_clk",
                     what, link, lost, last_loss - first, front_end.occupancy(link), offset_ps));

      // clean frames
      wait_cycles(first + 3000 - cycle);
      source_left = 0;
      wait_issued(600);
      source_obeys_throttle = 0;
      limit_watch = -1;
      expect_losses_counted(what, errors_before, lost);
      expect_front_end_limit(what, link, threshold(), first, "the first accept");
      if (front_end.peak[link] > 64)
        miss($sformatf("%s: link %0d front end held %0d events, so its derandomizer of 64 overflowed", what, link,
                       front_end.peak[link]));
      expect_throttled(what, link);

      // issues again once idle
      wait_links_idle('{link}, 256 * 7 + 200, what);
      settle_frames();
      expect_no_hold_when_idle(what);
      front_end.readout[link] = 6;
      front_end_reset();
      retire_links(48'd1 << link);
    endtask

    // link 24 in every other pass, a link of another bank and half in the rest
    static task automatic test_losses_then_clean();
      int offsets [6] = '{20, 50, 35, 27, 43, 31};
      int spacings [6] = '{38, 52, 45, 41, 49, 44};
      int targets [6] = '{6, 9, 7, 8, 6, 9};
      foreach (offsets[pass])
        losses_then_clean_pass(pass % 2 == 0 ? 24 : 8 * (pass % banks) + (4 + pass) % 8, offsets[pass], spacings[pass],
                               targets[pass]);
    endtask

    // SINGLE LOSSES EVERY FEW DOZEN CYCLES, AGREEING LINKS
    // One link in every bank with a front end that agrees with the model, an accept every six
    // cycles while throttle is low, and one frame lost every 31, 42 and 50 cycles in turn, by a
    // missing and a split marker in turn, from 45 cycles after the first accept until the traffic
    // ends. A gap finds an agreeing link's balance at -1 to +1, so no link may count a mismatch
    // and no front end may pass 64 - margin events. The lost frames take their dones with them,
    // so a link that stays busy clears about one event at the rearm after each loss that took a
    // done, and after eight of them it restarts and holds every accept until its front end
    // reports itself idle. A link that stays disarmed gathers them in its gap count instead and
    // restarts when that count would pass -8. The bench cannot tell which dispatch that is, so a
    // hold that no link at the threshold explains must begin where a busy frame with no done,
    // or with fewer dones than drained periods pending, may have restarted a link that has lost
    // seven dones or more since its last restart, and must last until a frame reporting one of
    // those links idle has been taken. Every other decision follows the exact
    // model. At readouts of 5 and 6 cycles a link holds two events at most, so every hold
    // decision must be such a restart hold. At a readout of 7 cycles the links gain an event
    // every 42 cycles until a restart empties them. At a readout of 12 cycles they gain one
    // every 12 cycles and their full terms, which count the lag cleared since the last restart,
    // must reach 64 - margin between the restarts, where the exact model decides. Once the
    // frames run on idle every link must read empty with a balance of 0, and accepts must issue
    // with no hold.
    static task automatic agreeing_loss_pass(int kind);
      string what;
      int    chosen [$];
      int    first;
      int    lost;
      int    value;
      int    peak;
      int    fewest;
      int    most;
      int    errors_before [2];
      int    split_before [$];
      logic [LINKS-1:0] mask;
      int    readouts [3] = '{5, 7, 12};
      what = $sformatf("agreeing links at readout %0d losing a frame every few dozen cycles", readouts[kind]);
      if (kind == 0)
        what = "agreeing links at readouts 5 and 6 losing a frame every few dozen cycles";
      deadline_ns = $realtime + 1.5e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      reset_all();
      link_up(1);
      mask = '0;
      for (int bank = 0; bank < banks; bank++) begin
        chosen.push_back(8 * bank + (1 + 5 * bank + 2 * kind) % 8);
        set_readout(chosen[bank], readouts[kind] + (kind == 0 ? bank % 2 : 0));
        mask[chosen[bank]] = 1;
      end
      set_enables(mask);
      traffic_checks(1);
      clear_counters();
      restart_counts();
      restart_check = 1;
      restart_episodes = 0;
      restart_holds = 0;
      restart_longest = 0;
      read_register(ADDRESS_FRAME_ERRORS, errors_before[0]);
      read_register(ADDRESS_ALIGN_ERRORS, errors_before[1]);
      watch_front_ends(threshold());
      foreach (chosen[index])
        split_before.push_back(front_end.split_idle[chosen[index]]);
      source_obeys_throttle = 1;
      offer(1000000, 6);
      while (accepts_taken == 0)
        @(posedge core_clk);
      first = cycle;
      wait_cycles(first + 45 - cycle);

      // traffic with the losses
      lose_frames(first + (kind == 0 ? 3000 : 4500), '{31, 42, 50}, 0, 1, lost);
      source_left = 0;
      // a restart as the traffic ends holds until a front end of 64 - margin events has drained
      wait_issued(kind == 2 ? 64 * 12 + 200 : 600);
      source_obeys_throttle = 0;
      limit_watch = -1;
      read_register(ADDRESS_HOLDS, value);
      fewest = lost;
      most = 0;
      foreach (chosen[index]) begin
        if (lost_total[chosen[index]] < fewest)
          fewest = lost_total[chosen[index]];
        if (lost_total[chosen[index]] > most)
          most = lost_total[chosen[index]];
      end
      note($sformatf("%s: %0d frames lost with %0d to %0d dones a link, %0d accepts issued, %0d held", what, lost, fewest, most,
                     issue_count, held_accepts));
      note($sformatf("%s: %0d hold decisions, %0d of them in %0d restart holds up to %0d edges long, %0d expected and %0d unsure",
                     what, value, restart_holds, restart_episodes, restart_longest, expected_holds, holds_unsure));
      expect_losses_counted(what, errors_before, lost);
      if (value < expected_holds || value > expected_holds + holds_unsure)
        miss($sformatf("%s: holds counter reads %0d, expected %0d to %0d", what, value, expected_holds,
                       expected_holds + holds_unsure));
      if (kind == 0 && value != restart_holds)
        miss($sformatf("%s: %0d hold decisions, of which the bench saw %0d in restart holds, expected all", what,
                       value, restart_holds));
      // Counted lag can lift a full term above the threshold, while the exact model holds the
      // occupancy to it.
      peak = 0;
      foreach (chosen[index]) begin
        expect_front_end_limit(what, chosen[index], threshold(), first, "the first accept");
        if (term_peak[chosen[index]] > peak)
          peak = term_peak[chosen[index]];
      end
      if (kind == 2 && (peak < threshold() || expected_holds == 0))
        miss($sformatf("%s: the links' full terms peaked at %0d with %0d holds at the threshold, expected %0d or more and some holds",
                       what, peak, expected_holds, threshold()));

      // idle
      wait_links_idle(chosen, 128 * (kind == 2 ? 12 : 7) + 200, what);
      settle_frames();
      foreach (chosen[index]) begin
        read_register(16'(ADDRESS_MISMATCH + chosen[index]), value);
        note($sformatf("%s: link %0d counted %0d mismatches, %0d pairs of idle frames with a done between", what,
                       chosen[index], value, front_end.split_idle[chosen[index]] - split_before[index]));
        if (value != 0)
          miss($sformatf("%s: link %0d counted %0d mismatches, expected 0", what, chosen[index], value));
        read_register(occupancy_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d occupancy reads %0d with its front end idle, expected 0", what, chosen[index], value));
        read_register(balance_address(chosen[index]), value);
        if (value != 0)
          miss($sformatf("%s: link %0d balance reads %0d with its front end idle, expected 0", what, chosen[index], value));
      end
      expect_no_hold_when_idle(what);
      if (episode_open)
        miss($sformatf("%s: a restart hold from the flags of edge %0d is still open with the links idle", what, episode_first));
      restart_check = 0;
      restart_maybe = '0;
      front_end_reset();
      retire_links(mask);
      foreach (chosen[index])
        set_readout(chosen[index], 6);
    endtask

    static task automatic test_repeated_losses_agreeing();
      for (int kind = 0; kind < 3; kind++)
        agreeing_loss_pass(kind);
    endtask

    // SHORT EVENTS ON AGREEING LINKS
    // Four to twelve links at one readout of 1, 2 or 3 cycles, with front ends that agree with the
    // model and accepts four or more cycles apart, for about 6,000 cycles a pattern. An event or
    // an idle time shorter than a frame can then fall between two of the block's frame closes
    // while a busy flag is sampled inside it. No frame is lost or damaged, so no link may count a
    // mismatch. rx_fclk moves by 1.3 periods before each pattern, which takes the patterns over
    // phases of rx_fclk and of the frames against the block's frame periods.
    static task automatic short_events_pattern(int count, int configured, int gap, int jitter, int first_link,
                                               int delay = 0, int persistence = 2, int length = 6000,
                                               int rx_target_ps = -1, int release_after_frame = -1);
      string what;
      int    offset_ps;
      int    accepts;
      int    period_ps;
      logic [LINKS-1:0] mask;
      what = $sformatf("%0d agreeing links at readout %0d, accepts %0d%s cycles apart, round trip %0d, persistence %0d",
                       count, configured, gap, jitter == 0 ? "" : $sformatf(" to %0d", gap + jitter), base_rtt + delay,
                       persistence);
      if (release_after_frame >= 0)
        what = $sformatf("%s, core reset released %0d cycles after a frame start", what, release_after_frame);
      deadline_ns = $realtime + 2.0e5;
      rx_stretch_ns = 1.3 * rx_period_ns;
      if (rx_target_ps >= 0) begin
        period_ps = $rtoi(rx_period_ns * 1000.0 + 0.5);
        rx_offset(offset_ps);
        rx_stretch_ns = rx_period_ns + ((rx_target_ps - offset_ps + period_ps) % period_ps) / 1000.0;
      end
      reset_all(release_after_frame);
      link_up(delay);
      if (persistence != persist)
        set_persist(persistence);
      mask = '0;
      for (int index = 0; index < count; index++)
        mask[(first_link + 7 * index) % links] = 1;
      for (int link = 0; link < links; link++)
        if (mask[link])
          set_readout(link, configured);
      set_enables(mask);
      traffic_checks(1);
      rx_offset(offset_ps);
      accepts = length / (gap + jitter / 2);
      note($sformatf("%s: links %h from cycle %0d, rx_fclk rising %0d ps after core_clk", what, mask, cycle, offset_ps));
      offer(accepts, gap, jitter);
      wait_accepted(accepts * (gap + jitter) + 200);
      wait_issued(200);
      wait_drained(200);
      settle_frames();
      expect_no_mismatch(what);
      retire_links(mask);
    endtask

    static task automatic test_short_events();
      int counts [14] = '{4, 8, 12, 6, 10, 5, 12, 4, 8, 7, 9, 11, 6, 4};
      int readouts [14] = '{1, 1, 2, 3, 2, 1, 3, 2, 3, 1, 2, 3, 1, 2};
      int gaps [14] = '{8, 4, 4, 4, 8, 4, 4, 4, 12, 4, 5, 4, 7, 6};
      int jitters [14] = '{0, 0, 4, 0, 0, 8, 8, 0, 0, 4, 0, 4, 0, 6};
      foreach (counts[index])
        short_events_pattern(counts[index], readouts[index], gaps[index], jitters[index], 5 * index);
      test_short_events_window();
    endtask

    // SHORT EVENTS ON A LONE LINK
    // The push bits are the bank's own, so with several busy links of a bank each entry of the
    // busy-any window is usually backed by a neighbour's push, and at the default persistence of
    // 2 a push missing from one entry is back in the window at the next frame. A lone link of
    // bank 0 with sparse accepts at a persistence of 1 therefore needs the push bit of the entry
    // that each busy sample falls in on its own. The round trips are the bench's true ones, 3 frames
    // with the front end next to the block and 8 to 11 with a link delay of 5 to 8 frames.
    static task automatic test_short_events_window();
      int readouts [14] = '{1, 2, 3, 1, 2, 3, 3, 1, 2, 3, 1, 2, 3, 2};
      int gaps [14] = '{9, 11, 13, 4, 6, 10, 5, 7, 15, 9, 13, 9, 11, 4};
      int jitters [14] = '{6, 0, 4, 12, 5, 0, 7, 0, 4, 6, 0, 8, 4, 9};
      int delays [14] = '{0, 0, 0, 0, 0, 0, 0, 5, 5, 6, 6, 7, 8, 8};
      foreach (readouts[index])
        short_events_pattern(1, readouts[index], gaps[index], jitters[index], (3 * index) % 8, delays[index], 1);
      test_short_events_outer();
    endtask

    // SHORT EVENTS IN THE NEWEST WINDOW ENTRY
    // A busy sample reaches its link's dispatch 13.75 to 14.75 cycles later for links 0 to 3, and
    // one cycle more for links 4 to 7, less the rising edge of rx_fclk after core_clk in periods,
    // plus four cycles a frame of link delay. Where that edge of the dispatch lies against the
    // bank's frame closes decides which entry the sample falls in. With the core reset released
    // a set number of cycles after a frame start and rx_fclk at a set phase, the sample of every
    // busy frame falls in entry r - 1, where the push of a short event is the only one in the
    // window. At 10.9 ns a release 0 or 1 cycles after the frame start does it for links 0 to 3 and
    // a release of 1 for links 4 to 7, and at 5.0 ns a release of 1 for links 0 to 3.
    static task automatic test_short_events_outer();
      int readouts [6] = '{1, 2, 3, 1, 2, 3};
      int gaps [6] = '{9, 11, 12, 10, 9, 13};
      int jitters [6] = '{8, 6, 6, 7, 8, 4};
      int chosen [6] = '{1, 6, 2, 3, 5, 0};
      int delays [6] = '{0, 0, 0, 5, 5, 5};
      int phases_ps [6] = '{10900, 10900, 5000, 10900, 10900, 5000};
      int releases [6] = '{0, 1, 1, 1, 1, 1};
      foreach (readouts[index])
        short_events_pattern(1, readouts[index], gaps[index], jitters[index], chosen[index], delays[index], 1, 3000,
                             phases_ps[index], releases[index]);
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
      int held_readout;
      int start;
      logic [15:0] unowned [$];
      unowned = '{16'h0004, 16'h000F, 16'h0013, 16'h0023, 16'h1400, 16'hFFFF};
      unowned.push_back(bank_address(banks, 0));
      unowned.push_back(bank_address(banks, 16'h3F));
      unowned.push_back(16'(ADDRESS_MISMATCH + links));
      if (links < 48)
        unowned.push_back(16'(ADDRESS_MISMATCH + 16'h2F));
      // occupancy, balance and history after traffic, both occupancies read before the first
      // event drains
      link_up(0);
      held_readout = 5 * 6 + 18 + ring_span(2);
      if (held_readout < 300)
        held_readout = 300;
      set_readout(11, held_readout + 100);
      set_readout(links - 3, held_readout);
      set_enables((48'd1 << 11) | (48'd1 << (links - 3)));
      traffic_checks(1);
      restart_counts();
      start = cycle;
      run_accepts(5, 6, 200);
      read_register(occupancy_address(11), occupancy);
      if (occupancy != 5)
        miss($sformatf("link 11 occupancy reads %0d after five accepts, expected 5", occupancy));
      expect_occupancy(links - 3, 5, "after five accepts");
      expect_in_time("occupancy after five accepts", start + held_readout);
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

    // A read of the entry that the next accept writes, with the write placed about offset edges
    // after the edge that takes the seventh request byte. The read lands after that edge and
    // before the first reply byte, so only a write inside that window may read either word.
    // Result: 1 for the new word, 0 for the word before the core reset, -1 for neither.
    static task automatic collision_read(input int offset, input logic [23:0] earlier [$],
                                         output int written, output int window, output int result);
      int          number;
      int          seventh_edge;
      int          reply_edge;
      logic [31:0] data;
      logic [31:0] newer;
      logic [31:0] older;
      number = issue_count;
      seventh_edge = 0;
      reply_edge = 0;
      written = -1000;
      window = 0;
      result = -1;

      // request edges and the accept
      // An accept offered in the cycle after edge source_next is taken at the next edge and
      // written four edges later. The seventh byte is taken six ring_clk cycles after the first.
      fork
        ring_read(16'(ADDRESS_HISTORY + number % 1024), data);
        begin
          int bytes;
          bytes = 0;
          while (bytes < 7) begin
            @(posedge ring_clk);
            if (ring_in_valid === 1'b1) begin
              bytes++;
              if (bytes == 1) begin
                source_next = cycle + 6 * $rtoi(ring_period_ns / period_ns) + offset - 5;
                offer(1, 6);
              end
            end
          end
          seventh_edge = cycle;
          @(posedge ring_out_valid);
          reply_edge = cycle;
        end
      join

      for (int count = 0; count < 100 && issue_count == number; count++)
        @(posedge core_clk);
      wait_cycles(2);
      if (issue_count != number + 1) begin
        miss($sformatf("history collision: accept for entry %0d not issued", number));
        return;
      end
      written = last_frame - seventh_edge;
      window = reply_edge - seventh_edge;
      if (!ring_answered)
        return;
      if (number >= earlier.size()) begin
        miss($sformatf("history collision: no earlier word for entry %0d", number));
        return;
      end

      // expected words
      newer = {issued_words[number], 8'(number)};
      older = {earlier[number], 8'(number)};
      if (data === newer)
        result = 1;
      else if (data === older)
        result = 0;
      if (data[7:0] !== 8'(number))
        miss($sformatf("history entry %0d reads %h, issue number byte %h", number, data, data[7:0]));
      else if (written <= 1 && result != 1)
        miss($sformatf("history entry %0d written %0d edges after the seventh request byte reads %h, expected the new word %h",
                       number, written, data, newer));
      else if (written > window && result != 0)
        miss($sformatf("history entry %0d written after the first reply byte reads %h, expected the earlier word %h",
                       number, data, older));
      else if (result < 0)
        miss($sformatf("history entry %0d written %0d edges after the seventh request byte reads %h, expected %h or %h",
                       number, written, data, newer, older));
    endtask

    // HISTORY READ COLLISION
    // The landing edge of a ring access is not seen at the ports. The write is placed at both
    // ends of the window and then halved in until two writes one edge apart read the new and the
    // earlier word. The landing edge is a fixed number of edges after the seventh byte, so the
    // first of the two lands on its own write. A core reset keeps the entries, which makes the
    // word before each write known.
    static task automatic test_ring_collision();
      logic [23:0] earlier [$];
      int          newest;                       // latest write that read the new word
      int          oldest;                       // earliest write that read the earlier word
      int          offset;
      int          written;
      int          window;
      int          result;
      int          reads;
      if (issue_count < 24)
        run_accepts(24 - issue_count, 6, 24 * 6 + 200);
      earlier = issued_words;
      reset_all();

      newest = -1000;
      oldest = 1000;
      reads = 0;
      offset = 0;
      while (oldest - newest > 1 && reads < 16) begin
        collision_read(offset, earlier, written, window, result);
        reads++;
        if (result == 1 && written > newest && written < oldest)
          newest = written;
        if (result == 0 && written < oldest && written > newest)
          oldest = written;
        if (reads == 1)
          offset = window + 1;
        else if (oldest - newest > 1)
          offset = (newest + oldest) / 2;
      end
      if (oldest - newest > 1)
        miss($sformatf("history collision: no adjacent writes found in %0d reads (new word at %0d, earlier at %0d)",
                       reads, newest, oldest));
      else
        note($sformatf("history collision: new word for a write %0d edges after the seventh request byte, earlier word for %0d, %0d reads",
                       newest, oldest, reads));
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
    void'($value$plusargs("phantom_readout=%d", fixed_phantom_readout));
    void'($urandom(seed));
    configuration_defaults();
    scoreboard_clear();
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
      "bursts_exact7": begin
        runs::test_bursts();
        runs::test_disable_in_refill();
        runs::test_exact7();
      end
      "frames": begin
        runs::test_frames();
        runs::test_cut_frames();
        runs::test_rx_pause();
        runs::test_loss_at_dispatch();
      end
      "cut_frames": runs::test_cut_frames();
      "rx_pause": runs::test_rx_pause();
      "loss_at_dispatch": runs::test_loss_at_dispatch();
      "reset_random": runs::test_reset_random();
      "ring": begin
        runs::test_ring();
        runs::test_ring_traffic();
        runs::test_ring_collision();
      end
      "last_bank": runs::test_last_bank();
      "kills": begin
        deadline_ns = 1.0e6;
        runs::test_kills_on_backlog();
        runs::test_kills_not_busy();
        runs::test_kills_far_refill();
      end
      "long_loss": runs::test_long_loss();
      "idle_return": runs::test_idle_return();
      "short_events": runs::test_short_events();
      "losses_then_clean": runs::test_losses_then_clean();
      "repeated_losses": begin
        runs::test_repeated_losses();
        runs::test_repeated_losses_agreeing();
        runs::test_losses_then_clean();
      end
      "frame_losses": begin
        deadline_ns = 1.0e6;
        runs::test_loss_slower();
        runs::test_loss_agreeing();
        runs::test_long_loss();
        runs::test_idle_return();
        runs::test_repeated_losses();
        runs::test_repeated_losses_agreeing();
        runs::test_losses_then_clean();
      end
      // the design descriptions run both halves as one, since the bench takes twelve runs at most
      "kills_frame_losses": begin
        deadline_ns = 2.0e6;
        runs::test_kills_on_backlog();
        runs::test_kills_not_busy();
        runs::test_kills_far_refill();
        runs::test_loss_slower();
        runs::test_loss_agreeing();
        runs::test_long_loss();
        runs::test_idle_return();
        runs::test_repeated_losses();
        runs::test_repeated_losses_agreeing();
        runs::test_losses_then_clean();
      end
      "reconcile": begin
        runs::test_reconcile();
        runs::test_reconcile_faults();
        runs::test_reconcile_kills();
        runs::test_gap_done_flags();
        runs::test_short_events();
      end
      "resets": begin
        runs::test_powerup();
        runs::test_resets();
        runs::test_resets_alone();
        runs::test_resets_crossings();
        runs::test_resets_ring();
        runs::test_resets_gap();
      end
      // frames and resets at a second seed, as one run for the same reason
      "frames_resets": begin
        runs::test_frames();
        runs::test_cut_frames();
        runs::test_rx_pause();
        runs::test_loss_at_dispatch();
        runs::test_powerup();
        runs::test_resets();
        runs::test_resets_alone();
        runs::test_resets_crossings();
        runs::test_resets_ring();
        runs::test_resets_gap();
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
