// Unit testbench of the occupancy bank against a queue model of the link rules.
module bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          BANK  = 2;
  localparam logic [15:0] BASE  = 16'h0100 + 16'h0040 * BANK;
  localparam int          LINKS = 8;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.2375 clk = !clk;

  // DEVICE UNDER TEST
  logic        push_valid;
  logic [5:0]  push_slot;
  logic [5:0]  margin;
  logic [3:0]  rtt;
  logic [3:0]  persist;
  logic        frame_valid;
  logic        frame_lost;
  logic [7:0]  frame_busy;
  logic [7:0]  frame_done;
  logic        flag;
  logic [7:0]  mismatch;
  logic [7:0]  push_mask;
  logic [50:0] ring_in;
  logic [50:0] ring_out;

  rrs_bank #(
    .BANK(BANK)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_slot  (push_slot),
    .margin     (margin),
    .rtt        (rtt),
    .persist    (persist),
    .frame_valid(frame_valid),
    .frame_lost (frame_lost),
    .frame_busy (frame_busy),
    .frame_done (frame_done),
    .flag       (flag),
    .mismatch   (mismatch),
    .push_mask  (push_mask),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Inputs change 1 ns after the rising edge, so a clock gate never sees them move at its edge.

  // INTERNAL TAPS
  logic [LINKS-1:0]       rtl_head_valid;
  logic [LINKS-1:0]       rtl_next_valid;
  logic [LINKS-1:0][15:0] rtl_head_time;
  logic [LINKS-1:0][15:0] rtl_next_time;
  logic [LINKS-1:0][15:0] rtl_push_time;
  logic [LINKS-1:0]       rtl_pop;
  logic [LINKS-1:0]       rtl_skip;
  logic [LINKS-1:0][6:0]  rtl_kill;
  logic [LINKS-1:0]       rtl_in_flight;
  logic [LINKS-1:0]       rtl_forward;
  logic [LINKS-1:0][15:0] rtl_tail;

  for (genvar g = 0; g < LINKS; g++) begin : tap
    assign rtl_head_valid[g] = dut.link[g].head_valid;
    assign rtl_next_valid[g] = dut.link[g].next_valid;
    assign rtl_head_time[g]  = dut.link[g].head_time;
    assign rtl_next_time[g]  = dut.link[g].next_time;
    assign rtl_push_time[g]  = dut.push_time[g];
    assign rtl_pop[g]        = dut.link[g].pop;
    assign rtl_skip[g]       = dut.link[g].skip;
    assign rtl_kill[g]       = dut.kill[g];
    assign rtl_in_flight[g]  = dut.link[g].in_flight;
    assign rtl_forward[g]    = dut.link[g].forward_hit;
    assign rtl_tail[g]       = dut.link[g].tail_time;
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25) begin
      $error("t=%0t %s", $time, text);
    end
  endfunction

  // ADMISSION
  // Issues at most once per four cycles and never while the flag is set, as the
  // decision register does.
  int         arrivals = 0;
  int         issued = 0;
  int         spacing = 0;
  int         holds = 0;
  logic [5:0] slot = '0;
  bit         ignore_flag = 1'b0;      // issue whatever the flag says

  always @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= #1 1'b0;
      push_slot  <= #1 '0;
      issued     <= 0;
      arrivals   <= 0;
      spacing    <= 8;
      slot       <= '0;
    end else begin
      push_valid <= #1 1'b0;
      spacing    <= spacing + 1;
      if (arrivals > issued && spacing >= 3) begin
        if (flag && !ignore_flag) begin
          holds <= holds + 1;
        end else begin
          push_valid <= #1 1'b1;
          push_slot  <= #1 slot;
          slot       <= slot + 6'd1;
          issued     <= issued + 1;
          spacing    <= 0;
        end
      end
    end
  end

  task automatic accepts(input int count, input int gap);
    repeat (count) begin
      arrivals <= arrivals + 1;
      repeat (gap) @(posedge clk);
    end
  endtask

  // A done kill added at the edge where the link's last unmarked event drains by time
  task automatic test_kill_edge();
    for (int offset = 12; offset < 36; offset++) begin
      start($sformatf("done kill near the drain edge, offset %0d", offset), 8'h01, 20, 4, 1);
      persist <= #1 4'd1;
      frame_phase <= #1 1;
      script_busy <= #1 8'h01;
      script_done <= #1 8'h00;
      frame_mode <= #1 FRAMES_SCRIPT;
      repeat (40) @(posedge clk);
      accepts(1, 4);
      wait_issued();
      repeat (offset) @(posedge clk);
      script_done <= #1 8'h01;
      repeat (12) @(posedge clk);
      script_done <= #1 8'h00;
      repeat (60) @(posedge clk);
      summary();
    end
  endtask
  task automatic wait_issued();
    while (arrivals != issued) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // REGISTER RING
  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge clk);
    ring_in <= #1 {1'b1, 1'b1, 1'b0, address, data};
    @(posedge clk);
    ring_in <= #1 '0;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge clk);
    ring_in <= #1 {1'b1, 1'b0, 1'b0, address, 32'd0};
    @(posedge clk);
    ring_in <= #1 '0;
    #1;
    if (!ring_out[50] || !ring_out[48] || ring_out[47:32] != address) begin
      fail($sformatf("ring read of %h not answered", address));
    end
    data = ring_out[31:0];
  endtask

  // REFERENCE MODEL
  // Each link is a queue of completion times that drains exactly when a time comes.
  // The model runs at the falling edge on the inputs of the current cycle and holds
  // the state after the coming rising edge.
  logic [15:0] m_now;
  logic [7:0]  m_enabled;
  logic [8:0]  m_readout [LINKS];
  logic [15:0] m_queue [LINKS][$];
  logic [15:0] m_tail [LINKS];
  bit          m_tail_known [LINKS];   // tail has been written since the start
  bit          m_head_in [LINKS];      // the first event is in the head register
  logic [15:0] m_empty_bound [LINKS];  // bound kept in the head register while it is empty
  int          m_kill [LINKS];
  int          m_balance [LINKS];
  int          m_persist [LINKS];
  int          m_blank [LINKS];
  int          m_pending [LINKS];      // drained periods of compared age not yet taken, or OVERFLOW
  bit          m_settle [LINKS];       // the blanking follows a new round trip
  bit          m_unconfirmed [LINKS];  // enabled, and no frame has reported it idle yet
  bit          m_armed [LINKS];        // the done balance runs
  int          m_gap_net [LINKS];      // steps of a disarmed balance, -8 to +7
  int          m_lag_cleared [LINKS];  // events cleared at rearms since the last not-busy frame
  logic [17:0] m_busy_history [LINKS];  // busy throughout each period, entry 0 the latest
  logic [15:0] m_drain_history [LINKS];
  logic        m_drained [LINKS];
  bit          m_empty_seen [LINKS];   // empty after an edge since the last close, that close included
  logic [5:0]  m_slot_count;
  logic [5:0]  m_slot_history [17];
  logic [16:0] m_push_history;         // a push of the bank in each period
  logic        m_period_push;
  logic        m_push_active;
  logic [5:0]  m_push_slot;
  logic [7:0]  m_push_mask;
  logic        m_low_waiting;          // a frame waits for links 0 to 3
  logic        m_serve_high;           // links 4 to 7 take the frame at the coming edge
  logic [7:0]  m_frame_busy;
  logic [7:0]  m_frame_done;
  logic [3:0]  m_high_busy;
  logic [3:0]  m_high_done;
  logic [5:0]  m_margin;
  logic [3:0]  m_rtt;
  logic [3:0]  m_rtt_seen;
  logic [3:0]  m_persist_limit;
  logic        m_flag;
  logic [7:0]  m_mismatch;
  int          m_quiet;                // cycles since the last dispatch pulse, up to six
  logic [15:0] m_sequence [LINKS][$];  // times still to drain, in push order
  logic [7:0]  m_busy_now;             // per cycle, for the front-end emulation
  logic [7:0]  m_drain_now;

  localparam int OVERFLOW = 4;         // pending count after a fourth drained period
  localparam int LAG_LIMIT = 8;        // cleared events that restart a link
  localparam int NET_LOW = -8;         // range of the gap count
  localparam int NET_HIGH = 7;

  bit strict = 1'b1;                   // cycle-exact comparison
  bit check_excess_limit = 1'b0;       // occupancy plus excess within the threshold
  int forward_loads = 0;
  int port0_reads = 0;
  int port1_reads = 0;
  int pair_reads = 0;
  int late_cycles = 0;
  int mismatch_pulses = 0;
  int flag_cycles = 0;
  int max_occupancy [LINKS];
  // Rule events seen by the model
  int kills_taken = 0;
  int kill_waits_head = 0;             // a done kill waits for the head register
  int kill_waits_next = 0;             // for the next register under a backlog
  int kill_waits_due = 0;              // for a head that drains by time at this edge
  int kill_waits_push = 0;             // for a push at this edge
  int kill_waits_stale = 0;            // for pending stale drains
  int kill_waits_idle = 0;             // for a frame that says busy
  int head_bounds = 0;                 // head entries that the bound moved earlier
  int guarded_pushes = 0;              // pushes that took a far tail as it is
  int gap_persist_clears = 0;          // persistence counts cleared by a frame gap
  int rearms = 0;                      // dispatches that armed a disarmed balance
  int rearm_summed = 0;                // of them, with a balance of two or more set to its sum with the gap count
  int net_steps = 0;                   // dispatches that moved a gap count
  int net_credits = 0;                 // phantoms that credited a gap count
  int net_limits = 0;                  // gap counts held at +7
  int net_falls = 0;                   // dispatches that lowered a gap count
  int net_restarts = 0;                // busy dispatches where the gap count would pass -8
  int lag_clears = 0;                  // rearms that added a negative balance and gap count to the cleared lag
  int lag_restarts = 0;                // rearms that brought the count to the limit
  int lag_holds = 0;                   // full terms that the balance alone would leave clear

  // Dispatches of link 0 while its balance is disarmed
  typedef struct {
    bit done;
    int pending;
    bit stale;
    bit armed;                         // after the dispatch
    int balance_before;
    int balance;                       // after the dispatch
    bit busy;
    int gap_net_before;
    int gap_net;                       // after the dispatch
    int lag_cleared_before;
    int lag_cleared;                   // after the dispatch
  } disarmed_dispatch_t;

  disarmed_dispatch_t disarmed_log [$];

  function automatic bit later(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return !difference[15] && difference != 16'd0;
  endfunction

  function automatic logic [15:0] earlier(input logic [15:0] a, input logic [15:0] b);
    return later(a, b) ? b : a;
  endfunction

  // An event that enters the head register takes the earlier of its time and the bound
  function automatic void head_entry(input int l, input logic [15:0] bound);
    m_head_in[l] = 1'b1;
    if (m_queue[l].size() == 0) return;
    if (later(m_queue[l][0], bound)) begin
      head_bounds++;
      m_queue[l][0] = bound;
    end
    if (m_sequence[l].size() > 0) m_sequence[l][0] = earlier(m_sequence[l][0], bound);
  endfunction

  function automatic void model_reset();
    m_now = '0;
    m_enabled = '0;
    m_slot_count = '0;
    m_push_active = 1'b0;
    m_push_slot = '0;
    m_push_mask = '0;
    m_low_waiting = 1'b0;
    m_serve_high = 1'b0;
    m_frame_busy = '0;
    m_frame_done = '0;
    m_high_busy = '0;
    m_high_done = '0;
    m_margin = 6'd4;
    m_rtt = 4'd4;
    m_rtt_seen = 4'd4;
    m_persist_limit = 4'd2;
    m_flag = 1'b0;
    m_mismatch = '0;
    m_quiet = 0;
    for (int i = 0; i < 17; i++) begin
      m_slot_history[i] = '0;
    end
    m_push_history = '0;
    m_period_push = 1'b0;
    for (int l = 0; l < LINKS; l++) begin
      m_readout[l] = 9'd6;
      m_queue[l].delete();
      m_sequence[l].delete();
      m_tail[l] = '0;
      m_tail_known[l] = 1'b0;
      m_head_in[l] = 1'b0;
      m_empty_bound[l] = '0;
      m_kill[l] = 0;
      m_balance[l] = 0;
      m_persist[l] = 0;
      m_blank[l] = 0;
      m_pending[l] = 0;
      m_settle[l] = 1'b0;
      m_unconfirmed[l] = 1'b0;
      m_armed[l] = 1'b0;
      m_gap_net[l] = 0;
      m_lag_cleared[l] = 0;
      m_busy_history[l] = '0;
      m_drain_history[l] = '0;
      m_drained[l] = 1'b0;
      m_empty_seen[l] = 1'b1;
      max_occupancy[l] = 0;
    end
  endfunction

  // Model step and comparison, once per cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      model_check();
      model_step();
    end
  end

  function automatic void model_check();
    if ($isunknown({flag, mismatch, push_mask, ring_out})) begin
      fail("an output is unknown after reset");
    end
    for (int l = 0; l < LINKS; l++) begin
      int size;
      int link_balance;
      int link_excess;
      // The model does not follow refills, so an event that the RTL has loaded into an
      // empty head at the last edge takes its bound here, the one kept from the edge that
      // emptied the head.
      if (rtl_head_valid[l] && !m_head_in[l] && m_queue[l].size() > 0) begin
        head_entry(l, m_empty_bound[l]);
      end
      if (!rtl_head_valid[l]) begin
        m_head_in[l] = 1'b0;
      end
      size = m_queue[l].size();
      if (dut.occupancy[l] > max_occupancy[l]) begin
        max_occupancy[l] = dut.occupancy[l];
      end
      if (dut.occupancy[l] < size) begin
        fail($sformatf("link %0d drained early: occupancy %0d, model %0d", l, dut.occupancy[l], size));
      end else if (dut.occupancy[l] > size) begin
        late_cycles++;
        if (strict) begin
          fail($sformatf("link %0d drained late: occupancy %0d, model %0d", l, dut.occupancy[l], size));
        end
      end
      if (strict) begin
        if (rtl_head_valid[l] && (size < 1 || rtl_head_time[l] != m_queue[l][0])) begin
          fail($sformatf("link %0d head %0d, model %0d", l, rtl_head_time[l], size > 0 ? m_queue[l][0] : 16'hxxxx));
        end
        if (rtl_next_valid[l] && (size < 2 || rtl_next_time[l] != m_queue[l][1])) begin
          fail($sformatf("link %0d next %0d, model %0d", l, rtl_next_time[l], size > 1 ? m_queue[l][1] : 16'hxxxx));
        end
        if (rtl_kill[l] != m_kill[l]) begin
          fail($sformatf("link %0d kill %0d, model %0d", l, rtl_kill[l], m_kill[l]));
        end
        if (m_tail_known[l] && rtl_tail[l] != m_tail[l]) begin
          fail($sformatf("link %0d tail %0d, model %0d", l, rtl_tail[l], m_tail[l]));
        end
        if (rtl_next_valid[l] && !rtl_head_valid[l]) begin
          fail($sformatf("link %0d next register loaded with an empty head", l));
        end
      end
      if (strict && dut.persist_count[l] != m_persist[l]) begin
        fail($sformatf("link %0d persistence %0d, model %0d", l, dut.persist_count[l], m_persist[l]));
      end
      if ($signed(dut.balance[l]) != m_balance[l]) begin
        fail($sformatf("link %0d balance %0d, model %0d", l, $signed(dut.balance[l]), m_balance[l]));
      end
      if (strict && dut.armed[l] != m_armed[l]) begin
        fail($sformatf("link %0d armed %0b, model %0b", l, dut.armed[l], m_armed[l]));
      end
      if (strict && dut.pending[l] != m_pending[l]) begin
        fail($sformatf("link %0d pending %0d, model %0d", l, dut.pending[l], m_pending[l]));
      end
      if (strict && $signed(dut.gap_net[l]) != m_gap_net[l]) begin
        fail($sformatf("link %0d gap count %0d, model %0d", l, $signed(dut.gap_net[l]), m_gap_net[l]));
      end
      if (strict && dut.lag_cleared[l] != m_lag_cleared[l]) begin
        fail($sformatf("link %0d cleared lag %0d, model %0d", l, dut.lag_cleared[l], m_lag_cleared[l]));
      end
      if (rtl_head_valid[l] && m_sequence[l].size() > 0 && rtl_head_time[l] != m_sequence[l][0]) begin
        fail($sformatf("link %0d head %0d out of order, expected %0d", l, rtl_head_time[l], m_sequence[l][0]));
      end
      // The events that the front end can hold stay within the threshold
      link_balance = $signed(dut.balance[l]);
      link_excess = (link_balance < -1) ? -link_balance - 1 : 0;
      if (check_excess_limit && int'(dut.occupancy[l]) + link_excess > 64 - int'(margin)) begin
        fail($sformatf("link %0d occupancy %0d and balance %0d pass the threshold", l, dut.occupancy[l],
                       $signed(dut.balance[l])));
      end
      if (dut.occupancy[l] > 64 || rtl_kill[l] > dut.occupancy[l]) begin
        fail($sformatf("link %0d occupancy %0d kill %0d", l, dut.occupancy[l], rtl_kill[l]));
      end
    end
    if (strict && flag != m_flag) begin
      fail($sformatf("flag %0b, model %0b", flag, m_flag));
    end
    if (strict && mismatch != m_mismatch) begin
      fail($sformatf("mismatch %b, model %b", mismatch, m_mismatch));
    end
    if (mismatch != 8'd0) begin
      mismatch_pulses += $countones(mismatch);
    end
    if (flag) begin
      flag_cycles++;
    end
    if (push_mask != m_push_mask) begin

      fail($sformatf("push mask %h, model %h", push_mask, m_push_mask));
    end
    // Refill paths in use
    for (int l = 0; l < LINKS; l++) begin
      if (dut.served0[l] || dut.served1[l]) begin
        if (l % 2 == 1 && (dut.served0[l-1] || dut.served1[l-1])) pair_reads++;
      end
    end
    forward_loads += $countones(rtl_forward);
    port0_reads += dut.port0_read;
    port1_reads += dut.port1_read;
    // Port 1 never reads the word that port 0 writes in the same cycle
    if (dut.read1_valid && dut.port0_writing && dut.read1_address == dut.port0_address) begin
      fail("port 1 reads the word that port 0 writes");
    end
  endfunction

  function automatic void model_step();
    logic        enable_write;
    logic [7:0]  enabled_next;
    logic [17:0] any_mask;
    logic [17:0] all_mask;
    logic [16:0] push_window;
    logic        window_push;
    int          rtt_frames;
    int          pushes_since;
    logic [7:0]  threshold;
    logic        full_any;
    logic        hold_any;
    logic [7:0]  mismatch_next;
    logic [5:0]  slot_count_next;
    logic        period_end;
    logic        serve_low;
    logic        frame_gap;

    enable_write = ring_in[50] && ring_in[49] && !ring_in[48] && ring_in[47:32] == BASE;
    enabled_next = enable_write ? ring_in[7:0] : m_enabled;
    rtt_frames = (m_rtt == 0) ? 1 : m_rtt;

    // Window entries
    // Busy-any reads the busy bits of entries r to r + 2 and the bank's push bits of entries
    // r - 1 to r + 2, both up to entry 16. Busy-all reads entries r - 1 to r + 1 up to entry 15.
    any_mask = '0;
    all_mask = '0;
    push_window = '0;
    for (int i = rtt_frames - 1; i <= rtt_frames + 2; i++) begin
      if (i <= 16) push_window[i] = 1'b1;
      if (i >= rtt_frames && i <= 16) any_mask[i] = 1'b1;
      if (i <= rtt_frames + 1 && i <= 15) all_mask[i] = 1'b1;
    end
    window_push = |(m_push_history & push_window);

    pushes_since = 6'(m_slot_count - m_slot_history[rtt_frames + 1]);
    threshold = 8'd64 - {2'd0, m_margin};
    slot_count_next = m_push_active ? m_push_slot + 6'd1 : m_slot_count;
    period_end = m_now[1:0] == 2'd3;
    serve_low = m_low_waiting && !m_serve_high;
    // The sixth cycle in a row without a dispatch pulse stops every link's done balance,
    // and so does a frame-loss pulse, also at an edge where the link is served
    frame_gap = (m_quiet == 5 && !frame_valid) || frame_lost;
    full_any = 1'b0;
    hold_any = 1'b0;
    mismatch_next = '0;

    for (int l = 0; l < LINKS; l++) begin
      int          occupancy;
      logic        pushed;
      logic        killing;
      logic        forced;
      logic        due;
      logic        time_pop;
      logic        pop;
      logic [15:0] push_time;
      logic        window_any;
      logic        window_all;
      logic        settling;
      logic        served;
      logic        busy;
      logic        done;
      logic        frame_link;
      logic        check;
      logic        idle_agree;
      logic        step;
      logic        arriving;
      logic        drop;
      logic        busy_disagree;
      logic        idle_disagree;
      logic        correct;
      logic        phantom;
      logic        stale;
      int          sum;
      logic        balance_high;
      logic        balance_fall;
      int          kill_limit;
      logic        kill_ready;
      logic        done_kill;
      logic        rearm;
      logic        overflow;
      logic        balance_small;
      logic        lag_clear;
      int          rearm_balance;
      logic        net_run;
      int          net_total;
      logic        net_credit;
      int          net_sum;
      int          net_next;
      logic        net_fall;
      logic        net_low;
      int          lag_amount;
      int          lag_sum;
      logic        lag_restart;
      logic        restart;
      int          pending_kept;
      int          lag;
      int          lag_old;            // the lag of release 1.7, balance alone
      int          balance_seen;       // balance after the dispatch, for the flag at its edge
      int          lag_after;
      logic [15:0] ahead;
      logic [15:0] removed;
      logic        moved_up;
      logic        clear;

      occupancy = m_queue[l].size();
      pushed = m_push_mask[l];
      killing = m_kill[l] != 0;
      // A stale forced drain waits in a push cycle, and while a refill is in flight to an
      // empty head, which the model takes from the RTL
      forced = killing && !pushed && occupancy > 0 && (rtl_head_valid[l] || !rtl_in_flight[l]);
      due = occupancy > 0 && !later(m_queue[l][0], m_now);
      time_pop = due && !killing;
      // a tail 32,256 cycles or more ahead is taken as it is
      ahead = m_tail[l] - m_now;
      if (occupancy != 0 && later(m_tail[l], m_now)) begin
        push_time = (ahead >= 16'h7e00) ? m_tail[l] : m_tail[l] + {7'd0, m_readout[l]};
      end else begin
        push_time = m_now + {7'd0, m_readout[l]};
      end
      clear = enable_write && !ring_in[l];

      // Full term from the state before the edge: the occupancy and the lag, which counts the
      // excess of the balance, the cleared lag and the lag of the gap count, with one more step
      // for a lag of two or more
      lag = ((m_balance[l] < 0) ? -m_balance[l] : 0) + m_lag_cleared[l] + ((m_gap_net[l] < 0) ? -m_gap_net[l] : 0);
      lag_old = (m_balance[l] < 0) ? -m_balance[l] : 0;
      if (m_enabled[l] && (occupancy + lag + int'(lag >= 2) >= threshold || m_unconfirmed[l])) begin
        full_any = 1'b1;
        if (!m_unconfirmed[l] && occupancy + lag_old + int'(lag_old >= 2) < threshold) lag_holds++;
      end

      // Reconciliation
      // The busy check waits out the blanking; the done balance runs on every dispatch.
      settling = m_settle[l] || m_rtt != m_rtt_seen;
      served = (l < 4) ? serve_low : m_serve_high;
      busy = (l < 4) ? m_frame_busy[l] : m_high_busy[l-4];
      done = (l < 4) ? m_frame_done[l] : m_high_done[l-4];
      frame_link = served && m_enabled[l] && !settling;
      check = frame_link && m_blank[l] == 0;
      window_any = |(m_busy_history[l] & any_mask) || window_push;
      window_all = &(m_busy_history[l] | ~all_mask);
      busy_disagree = busy && !window_any;
      idle_disagree = !busy && window_all;
      correct = check && (busy_disagree || idle_disagree) && m_persist[l] + 1 >= m_persist_limit;
      phantom = correct && busy_disagree && occupancy == 0 && !pushed;
      stale = correct && idle_disagree;
      idle_agree = frame_link && !busy && !done && m_pending[l] == 0 && !window_any;
      // The dispatch after an overflow takes the count with no step and restarts the balance
      overflow = frame_link && m_pending[l] == OVERFLOW;
      rearm = frame_link && !m_armed[l] && !done && m_pending[l] == 0 && !stale && !m_unconfirmed[l];
      balance_small = m_balance[l] >= -1 && m_balance[l] <= 1;
      // While disarmed, the balance keeps its value and the steps of busy frames of a confirmed
      // link gather in the gap count, which every other dispatch, the rearm and a restart return
      // to 0. The rearm clears a balance of -1 to +1, or any balance whose sum with the count is
      // negative, and a negative sum goes into the cleared lag, up to eight at once. A balance of
      // two or more with a sum of 0 or more takes the sum. A count of eight, or a gap count that
      // would pass -8, at a busy frame restarts the link as an overflow does.
      net_run = frame_link && !m_armed[l] && !m_unconfirmed[l] && !stale && !idle_agree && !overflow && busy;
      net_total = m_balance[l] + m_gap_net[l];
      net_credit = phantom && net_total < 0;
      net_sum = m_gap_net[l] + int'(done) - m_pending[l] + int'(net_credit);
      net_fall = net_run && int'(done) + int'(net_credit) < m_pending[l];
      net_low = net_run && net_sum < NET_LOW;
      net_next = (net_sum > NET_HIGH) ? NET_HIGH : net_sum;
      lag_clear = rearm && (balance_small || net_total < 0);
      rearm_balance = (net_total > 127) ? 127 : net_total;
      lag_amount = (lag_clear && net_total < 0) ? -net_total : 0;
      if (lag_amount > LAG_LIMIT) lag_amount = LAG_LIMIT;
      lag_sum = m_lag_cleared[l] + lag_amount;
      lag_restart = (lag_sum >= LAG_LIMIT || net_low) && busy;
      restart = overflow || lag_restart;
      if (!net_run || rearm || restart) net_next = 0;
      step = frame_link && m_armed[l] && !stale && !idle_agree && !restart;
      sum = m_balance[l] + int'(done) - m_pending[l] + int'(phantom && m_balance[l] < 0);
      if (sum > 127) sum = 127;
      if (sum < -127) sum = -127;
      if (m_armed[l]) balance_seen = sum;
      else if (stale || idle_agree || restart || lag_clear) balance_seen = 0;
      else if (rearm) balance_seen = rearm_balance;
      else balance_seen = m_balance[l];
      // A done kill needs a busy frame and a balance of two at least, and takes the head at
      // this edge or waits for a later dispatch. The model takes the register valid bits from
      // the RTL, since it does not follow refills.
      kill_limit = (m_persist_limit < 2) ? 2 : int'(m_persist_limit);
      kill_ready = rtl_head_valid[l] && !due && !pushed && !killing && (rtl_next_valid[l] || occupancy == 1);
      balance_high = step && busy && sum >= kill_limit && kill_ready;
      balance_fall = step && sum < m_balance[l] && sum < -1;
      drop = step && sum < m_balance[l];
      done_kill = balance_high;
      pop = forced || time_pop || done_kill;
      if (m_enabled[l] && step && sum >= kill_limit && !balance_high) begin
        if (!busy) kill_waits_idle++;
        else if (killing) kill_waits_stale++;
        else if (!rtl_head_valid[l] && occupancy > 0) kill_waits_head++;
        else if (due) kill_waits_due++;
        else if (pushed) kill_waits_push++;
        else if (occupancy > 1) kill_waits_next++;
      end

      if (strict && m_enabled[l]) begin
        if (rtl_pop[l] != (pop && (occupancy > 0)) && !(rtl_skip[l] && forced)) begin
          fail($sformatf("link %0d pop %0b, model %0b", l, rtl_pop[l], pop));
        end
      end
      if (pushed && rtl_push_time[l] != push_time) begin
        fail($sformatf("link %0d push time %0d, model %0d", l, rtl_push_time[l], push_time));
      end

      // RTL drains, compared in order whatever their timing
      if (rtl_pop[l] || rtl_skip[l]) begin
        if (m_sequence[l].size() == 0) begin
          fail($sformatf("link %0d drains an event that was never pushed", l));
        end else begin
          if (rtl_pop[l] && rtl_head_time[l] != m_sequence[l][0]) begin
            fail($sformatf("link %0d drains %0d, expected %0d", l, rtl_head_time[l], m_sequence[l][0]));
          end
          if (rtl_pop[l] && rtl_kill[l] == 0 && !done_kill && later(rtl_head_time[l], m_now)) begin
            fail($sformatf("link %0d drains %0d before its time", l, rtl_head_time[l]));
          end
          void'(m_sequence[l].pop_front());
        end
      end

      m_busy_now[l] = 1'b0;
      m_drain_now[l] = time_pop;

      if (clear) begin
        m_queue[l].delete();
        m_sequence[l].delete();
        m_head_in[l] = 1'b0;
        m_kill[l] = 0;
        m_balance[l] = 0;
        m_persist[l] = 0;
        m_blank[l] = 0;
        m_settle[l] = 1'b0;
        m_unconfirmed[l] = 1'b0;
        m_armed[l] = 1'b0;
        m_gap_net[l] = 0;
        m_lag_cleared[l] = 0;
        m_pending[l] = 0;
        m_busy_history[l] = '0;
        m_drain_history[l] = '0;
        m_drained[l] = 1'b0;
        m_empty_seen[l] = 1'b1;
        continue;
      end

      // Queue
      // A pop from the head register moves the next one up when it is loaded. A stale drain
      // with an empty head skips the oldest stored event.
      moved_up = 1'b0;
      removed = '0;
      if (pop) begin
        removed = m_queue[l].pop_front();
        moved_up = rtl_head_valid[l] && rtl_next_valid[l];
        m_head_in[l] = 1'b0;
        // a head that empties, or a skip, keeps now + readout for the refill into the head
        if (!moved_up) m_empty_bound[l] = m_now + {7'd0, m_readout[l]};
      end
      if (pushed || phantom) begin
        m_queue[l].push_back(push_time);
        m_sequence[l].push_back(push_time);
        // straight into an empty head, with now + readout
        if (m_queue[l].size() == 1) head_entry(l, m_now + {7'd0, m_readout[l]});
        m_tail[l] = push_time;
        m_tail_known[l] = 1'b1;
        if (pushed && occupancy != 0 && later(m_tail[l], m_now) && ahead >= 16'h7e00) guarded_pushes++;
      end
      if (done_kill) begin
        m_tail[l] = m_tail[l] - {7'd0, m_readout[l]};
        kills_taken++;
      end
      if (moved_up) begin
        head_entry(l, done_kill ? removed : m_now + {7'd0, m_readout[l]});
      end

      // Kill count, stale kills only
      if (stale) begin
        m_kill[l] = occupancy - pushes_since - ((forced || time_pop) ? 1 : 0);
        if (m_kill[l] < 0) m_kill[l] = 0;
      end else if (idle_agree) begin
        m_kill[l] = 0;
      end else begin
        m_kill[l] = m_kill[l] - (forced ? 1 : 0);
      end

      // A new link waits for a frame that reports it idle, and so does one at the first
      // dispatch after an overflow or at a restart by the cleared lag
      if (enable_write && ring_in[l] && !m_enabled[l]) begin
        m_unconfirmed[l] = 1'b1;
        hold_any = 1'b1;
      end else if (served) begin
        if (m_enabled[l] && (m_pending[l] == OVERFLOW || lag_restart) && busy)
          hold_any = 1'b1;
        m_unconfirmed[l] = (m_unconfirmed[l] || (m_enabled[l] && (m_pending[l] == OVERFLOW || lag_restart))) && busy;
      end

      // Balance, persistence and blanking
      if (enable_write && ring_in[l] && !m_enabled[l]) begin
        m_balance[l] = 0;
        m_armed[l] = 1'b1;
        m_gap_net[l] = 0;
        m_lag_cleared[l] = 0;
        m_persist[l] = 0;
        m_blank[l] = 0;
        m_settle[l] = 1'b0;
      end else if (m_rtt != m_rtt_seen) begin
        // a new round trip: the link skips the next 17 dispatches
        m_balance[l] = 0;
        m_armed[l] = 1'b0;
        m_gap_net[l] = 0;
        m_lag_cleared[l] = 0;
        m_persist[l] = 0;
        m_blank[l] = 17;
        m_settle[l] = 1'b1;
      end else if (served && m_enabled[l] && m_settle[l]) begin
        m_blank[l]--;
        m_settle[l] = m_blank[l] != 0;
        if (!busy) m_lag_cleared[l] = 0;
        m_gap_net[l] = 0;
        if (frame_gap) m_armed[l] = 1'b0;
      end else if (frame_link) begin
        disarmed_dispatch_t entry;
        entry.done = done;
        entry.pending = m_pending[l];
        entry.stale = stale;
        entry.balance_before = m_balance[l];
        entry.busy = busy;
        entry.gap_net_before = m_gap_net[l];
        entry.lag_cleared_before = m_lag_cleared[l];
        if (m_blank[l] != 0) begin
          m_blank[l]--;
        end else if (correct) begin
          m_blank[l] = rtt_frames + 1;
          m_persist[l] = 0;
        end else begin
          m_persist[l] = (busy_disagree || idle_disagree) ? m_persist[l] + 1 : 0;
        end
        if (lag_amount != 0) lag_clears++;
        if (lag_restart && !net_low) lag_restarts++;
        if (net_low) net_restarts++;
        if (stale || idle_agree || restart) begin
          m_balance[l] = 0;
        end else if (m_armed[l]) begin
          m_balance[l] = balance_high ? sum - 1 : sum;
        end else if (rearm) begin
          rearms++;
          if (lag_clear) begin
            m_balance[l] = 0;
          end else begin
            m_balance[l] = rearm_balance;
            rearm_summed++;
          end
        end
        if (net_run && !rearm && !restart && net_next != m_gap_net[l]) net_steps++;
        if (net_credit && net_run && !rearm) net_credits++;
        if (net_fall && !restart) net_falls++;
        if (net_run && !rearm && !restart && net_next != net_sum) net_limits++;
        m_gap_net[l] = net_next;
        // the count starts again at a frame that says not busy
        m_lag_cleared[l] = (!busy || restart || idle_agree || stale) ? 0 : lag_sum;
        if (l == 0 && !m_armed[l]) begin
          entry.armed = (idle_agree || rearm) && !restart && (!frame_gap || m_balance[l] <= -2);
          entry.balance = m_balance[l];
          entry.gap_net = m_gap_net[l];
          entry.lag_cleared = m_lag_cleared[l];
          disarmed_log.push_back(entry);
        end
        // a disarmed link is armed at a dispatch with no done, no pending period and no stale kill
        if (idle_agree || rearm) m_armed[l] = 1'b1;
        if (restart) m_armed[l] = 1'b0;
        if (frame_gap && m_balance[l] > -2) m_armed[l] = 1'b0;
      end else if (frame_gap && m_balance[l] > -2) begin
        // a balance of -2 or below runs on through a gap
        m_armed[l] = 1'b0;
      end
      // The gap also ends any run of disagreeing frames
      if (frame_gap) begin
        if (m_persist[l] != 0) gap_persist_clears++;
        m_persist[l] = 0;
      end

      // A phantom, a lower balance or a lower gap count loads the flag only if the new state is
      // full, counted from the occupancy before the edge and the lag after the dispatch
      lag_after = ((balance_seen < 0) ? -balance_seen : 0) + m_lag_cleared[l] + ((m_gap_net[l] < 0) ? -m_gap_net[l] : 0);
      if ((phantom || drop || net_fall) && occupancy + int'(phantom) + lag_after + int'(lag_after >= 2) >= threshold) begin
        hold_any = 1'b1;
      end
      mismatch_next[l] = correct || balance_high || balance_fall;

      // Frame history
      // A close records whether the link held an event after every edge since the close
      // before it, both closes included.
      m_busy_now[l] = m_queue[l].size() != 0;
      arriving = 1'b0;
      if (period_end) begin
        m_busy_history[l] = {m_busy_history[l][16:0], m_busy_now[l] && !m_empty_seen[l]};
        m_drain_history[l] = {m_drain_history[l][14:0], m_drained[l] || time_pop};
        m_drained[l] = 1'b0;
        m_empty_seen[l] = !m_busy_now[l];
        arriving = m_drain_history[l][rtt_frames];
      end else begin
        m_drained[l] = m_drained[l] || time_pop;
        m_empty_seen[l] = m_empty_seen[l] || !m_busy_now[l];
      end
      // Each drained period is taken once, by the first dispatch after it reaches entry r. A
      // fourth one that no dispatch meets overflows the count until the next dispatch.
      if (settling) begin
        m_pending[l] = 0;
      end else begin
        pending_kept = served ? 0 : m_pending[l];
        if (pending_kept == OVERFLOW || (pending_kept == 3 && arriving)) begin
          m_pending[l] = OVERFLOW;
        end else begin
          m_pending[l] = pending_kept + int'(arriving);
        end
      end
    end

    if (period_end) begin
      for (int i = 16; i > 0; i--) begin
        m_slot_history[i] = m_slot_history[i-1];
      end
      m_slot_history[0] = slot_count_next;
      m_push_history = {m_push_history[15:0], m_period_push || m_push_active};
      m_period_push = 1'b0;
    end else if (m_push_active) begin
      m_period_push = 1'b1;
    end

    // Registers of the coming edge
    for (int l = 0; l < LINKS; l++) begin
      if (ring_in[50] && ring_in[49] && !ring_in[48] && ring_in[47:32] == BASE + 16'(8 + l) && !m_enabled[l]) begin
        m_readout[l] = (ring_in[8:0] == 9'd0) ? 9'd1 : ring_in[8:0];
      end
    end
    m_flag = full_any || hold_any;
    m_mismatch = mismatch_next;
    m_enabled = enabled_next;
    m_slot_count = slot_count_next;
    m_push_mask = push_valid ? enabled_next : 8'd0;
    m_push_active = push_valid;
    if (push_valid) m_push_slot = push_slot;
    // Links 0 to 3 take a frame at the edge after its pulse, links 4 to 7 one edge later
    if (serve_low) begin
      m_high_busy = m_frame_busy[7:4];
      m_high_done = m_frame_done[7:4];
    end
    m_serve_high = serve_low;
    m_low_waiting = frame_valid || (m_low_waiting && !serve_low);
    m_quiet = frame_valid ? 0 : (m_quiet < 6) ? m_quiet + 1 : 6;
    if (frame_valid) begin
      m_frame_busy = frame_busy;
      m_frame_done = frame_done;
    end
    m_margin = margin;
    m_rtt_seen = m_rtt;
    m_rtt = rtt;
    m_persist_limit = (persist == 0) ? 4'd1 : persist;
    m_now = m_now + 16'd1;
  endfunction

  // FRONT END
  // In echo mode each frame returns the model's own busy and done bits from
  // echo_delay cycles back, as a front end that agrees would after a round trip.
  // In front mode a separate queue per link takes every request on push_mask and
  // completes it with its own readout time, and frames return its bits with the
  // same delay. In script mode the test sets the bits. A frame is dispatched every
  // frame_interval cycles, and its done bit covers that many cycles. A lost frame
  // takes its done bits with it.
  typedef enum {FRAMES_OFF, FRAMES_ECHO, FRAMES_FRONT, FRAMES_SCRIPT} frame_mode_t;

  frame_mode_t frame_mode = FRAMES_OFF;
  int          echo_delay = 16;
  int          frame_phase = 0;
  int          frame_interval = 4;
  bit          frame_pairs = 1'b0;     // two frames one cycle apart every 8 cycles
  int          last_frame = 0;
  logic [7:0]  script_busy = '0;
  logic [7:0]  script_done = '0;
  logic [7:0]  echo_done_mask = '1;
  logic [7:0]  echo_busy [1024];
  logic [7:0]  echo_drain [1024];
  int          fe_readout [LINKS];
  int          fe_queue [LINKS][$];
  int          fe_tail [LINKS];
  logic [7:0]  fe_busy [1024];
  logic [7:0]  fe_drain [1024];
  int          cycle = 1024;
  bit          idle_frame = 1'b0;      // one frame that reports every link idle
  bit          one_frame = 1'b0;       // one frame with the bits below
  logic [7:0]  one_busy = '0;
  logic [7:0]  one_done = '0;
  int          extra_done_frames = 0;  // the next frames carry these done bits as well
  logic [7:0]  extra_done = '0;
  bit          frame_jitter = 1'b0;    // a frame may reach the bank one cycle late
  bit          frame_deferred = 1'b0;
  int          frames_lost = 0;        // the next frames are sent and lost
  bit          cut_frame = 1'b0;       // a lost frame is followed by the next one a cycle later
  bit          loss_word = 1'b0;       // a lost frame sends a frame-loss pulse
  bit          loss_request = 1'b0;    // a frame-loss pulse in the next cycle, set between edges

  // A stray event in the front end, which the model never had
  task automatic front_end_stray(input int link, input int length);
    fe_queue[link].push_back(cycle + length);
    if (fe_tail[link] < cycle + length) fe_tail[link] = cycle + length;
  endtask

  always @(posedge clk) begin
    logic [7:0] fe_busy_now;
    logic [7:0] fe_drain_now;
    logic       frame_due;
    frame_due = frame_pairs ? (cycle - frame_phase) % 8 < 2 : (cycle - frame_phase) % frame_interval == 0;
    if (!rst_n) begin
      frame_valid <= #1 1'b0;
      frame_lost  <= #1 1'b0;
      frame_busy  <= #1 '0;
      frame_done  <= #1 '0;
      cycle       <= 1024;
      for (int i = 0; i < 1024; i++) begin
        echo_busy[i]  <= '0;
        echo_drain[i] <= '0;
        fe_busy[i]    <= '0;
        fe_drain[i]   <= '0;
      end
      for (int l = 0; l < LINKS; l++) begin
        fe_queue[l].delete();
        fe_tail[l] = 0;
      end
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        fe_drain_now[l] = 1'b0;
        if (fe_queue[l].size() > 0 && fe_queue[l][0] <= cycle) begin
          void'(fe_queue[l].pop_front());
          fe_drain_now[l] = 1'b1;
        end
        if (push_mask[l]) begin
          fe_tail[l] = ((fe_queue[l].size() > 0 && fe_tail[l] > cycle) ? fe_tail[l] : cycle) + fe_readout[l];
          fe_queue[l].push_back(fe_tail[l]);
        end
        fe_busy_now[l] = fe_queue[l].size() > 0;
      end
      echo_busy[cycle % 1024]  <= m_busy_now;
      echo_drain[cycle % 1024] <= m_drain_now;
      fe_busy[cycle % 1024]    <= fe_busy_now;
      fe_drain[cycle % 1024]   <= fe_drain_now;
      cycle <= cycle + 1;
      frame_valid <= #1 1'b0;
      frame_lost  <= #1 loss_request;
      loss_request = 1'b0;
      if (idle_frame) begin
        idle_frame  = 1'b0;
        frame_valid <= #1 1'b1;
        frame_busy  <= #1 '0;
        frame_done  <= #1 '0;
      end else if (one_frame) begin
        one_frame   = 1'b0;
        frame_valid <= #1 1'b1;
        frame_busy  <= #1 one_busy;
        frame_done  <= #1 one_done;
      end else if (frame_mode != FRAMES_OFF && (frame_deferred || frame_due)) begin
        logic [7:0] done_bits;
        logic [7:0] extra_bits;
        done_bits = '0;
        extra_bits = '0;
        for (int k = 0; k < cycle - last_frame && k < 16; k++) begin
          done_bits |= (frame_mode == FRAMES_FRONT) ? fe_drain[(cycle - echo_delay - k) % 1024]
                                                    : echo_drain[(cycle - echo_delay - k) % 1024];
        end
        if (frame_jitter && !frame_deferred && $urandom_range(1) == 1) begin
          frame_deferred = 1'b1;
        end else if (frames_lost > 0) begin
          frames_lost--;
          frame_deferred = cut_frame;
          last_frame = cycle;
          if (loss_word) frame_lost <= #1 1'b1;
        end else begin
          frame_deferred = 1'b0;
          last_frame = cycle;
          frame_valid <= #1 1'b1;
          if (extra_done_frames > 0) begin
            extra_done_frames--;
            extra_bits = extra_done;
          end
          if (frame_mode == FRAMES_SCRIPT) begin
            frame_busy <= #1 script_busy;
            frame_done <= #1 script_done | extra_bits;
          end else if (frame_mode == FRAMES_FRONT) begin
            frame_busy <= #1 fe_busy[(cycle - echo_delay) % 1024];
            frame_done <= #1 (echo_done_mask & done_bits) | extra_bits;
          end else begin
            frame_busy <= #1 echo_busy[(cycle - echo_delay) % 1024];
            frame_done <= #1 (echo_done_mask & done_bits) | extra_bits;
          end
        end
      end
    end
  end

  // Dispatch gaps and the edges that disarm the balances
  int         quiet_count = 0;       // cycles in a row without a dispatch pulse
  int         disarm_quiet = -1;     // quiet cycles up to the last edge that disarmed a link
  int         disarm_edges = 0;
  logic [7:0] armed_before = '0;

  always @(negedge clk) begin
    if (rst_n && (armed_before & ~dut.armed & dut.enabled) != 8'd0) begin
      disarm_quiet = quiet_count;
      disarm_edges++;
    end
    armed_before = dut.armed;
    quiet_count = frame_valid ? 0 : quiet_count + 1;
  end

  // TEST SEQUENCES
  // The round trip is set before the links are enabled, since a new setting blanks them.
  // Link l gets the readout time readout_time + l * readout_step.
  task automatic start(input string name, input logic [7:0] mask, input int readout_time,
                       input int margin_value, input int rtt_frames = 4, input int readout_step = 0);
    logic [31:0] value;
    $display("test %s", name);
    rst_n <= #1 1'b0;
    ring_in <= #1 '0;
    frame_mode <= #1 FRAMES_OFF;
    margin <= #1 6'(margin_value);
    rtt <= #1 4'(rtt_frames);
    persist <= #1 4'd2;
    strict = 1'b1;
    check_excess_limit = 1'b0;
    ignore_flag = 1'b0;
    echo_done_mask <= #1 '1;
    frame_interval <= #1 4;
    frame_pairs <= #1 1'b0;
    frame_jitter <= #1 1'b0;
    frame_deferred = 1'b0;
    frames_lost = 0;
    cut_frame = 1'b0;
    loss_word = 1'b0;
    one_frame = 1'b0;
    extra_done_frames = 0;
    for (int l = 0; l < LINKS; l++) begin
      fe_readout[l] = readout_time + l * readout_step;
    end
    repeat (4) @(posedge clk);
    rst_n <= #1 1'b1;
    ring_read(BASE + 16'h0f, value);
    if (value !== 32'd6) fail($sformatf("readout after reset is %h", value));
    ring_read(BASE, value);
    if (value !== 32'd0) fail($sformatf("enable mask after reset is %h", value));
    for (int l = 0; l < LINKS; l++) begin
      ring_write(BASE + 16'(8 + l), 32'(readout_time + l * readout_step));
    end
    ring_write(BASE, {24'd0, mask});
    idle_frame = 1'b1;
    repeat (6) @(posedge clk);
    late_cycles = 0;
    forward_loads = 0;
    port0_reads = 0;
    port1_reads = 0;
    pair_reads = 0;
    mismatch_pulses = 0;
    flag_cycles = 0;
    holds = 0;
    kills_taken = 0;
    kill_waits_head = 0;
    kill_waits_next = 0;
    kill_waits_due = 0;
    kill_waits_push = 0;
    kill_waits_stale = 0;
    kill_waits_idle = 0;
    head_bounds = 0;
    guarded_pushes = 0;
    gap_persist_clears = 0;
    rearms = 0;
    rearm_summed = 0;
    net_steps = 0;
    net_credits = 0;
    net_limits = 0;
    net_falls = 0;
    net_restarts = 0;
    lag_clears = 0;
    lag_restarts = 0;
    lag_holds = 0;
    disarmed_log.delete();
  endtask

  task automatic summary();
    $display("  refills: %0d forwarded, %0d on port 0, %0d on port 1, %0d pair reads; %0d late link-cycles, %0d mismatch pulses, %0d holds",
             forward_loads, port0_reads, port1_reads, pair_reads, late_cycles, mismatch_pulses, holds);
    $display("  rules: %0d done kills, waits for busy %0d, head %0d, next %0d, due %0d, push %0d, stale %0d; %0d head bounds, %0d guarded pushes, %0d persistence clears at gaps, %0d re-arms (%0d to the sum)",
             kills_taken, kill_waits_idle, kill_waits_head, kill_waits_next, kill_waits_due, kill_waits_push,
             kill_waits_stale, head_bounds, guarded_pushes, gap_persist_clears, rearms, rearm_summed);
    $display("  gap counts: %0d steps, %0d falls, %0d phantom credits, %0d at +7, %0d restarts past -8; %0d rearms that cleared lag, %0d restarts by cleared lag; %0d link-cycles full by the lag alone",
             net_steps, net_falls, net_credits, net_limits, net_restarts, lag_clears, lag_restarts, lag_holds);
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit empty;
      empty = 1'b1;
      for (int l = 0; l < LINKS; l++) begin
        if (dut.occupancy[l] != 0) empty = 1'b0;
      end
      if (empty) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("bank did not drain to empty");
    end
  endtask

  task automatic expect_equal(input string what, input int value, input int expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, value, expected));
    end
  endtask

  // Uniform readout 6 at one accept per six cycles: no hold, no lag
  task automatic test_uniform();
    start("uniform readout 6", 8'hff, 6, 4);
    accepts(120, 6);
    wait_issued();
    wait_empty(100);
    expect_equal("holds", holds, 0);
    expect_equal("late cycles", late_cycles, 0);
    expect_equal("flag cycles", flag_cycles, 0);
    summary();
  endtask

  // Readout 100 in bursts: fill to the threshold, then drain to empty
  task automatic test_burst();
    logic [31:0] value;
    start("readout 100 bursts", 8'hff, 100, 4);
    fork
      accepts(90, 4);
    join_none
    repeat (1200) @(posedge clk);
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("peak occupancy of link %0d", l), max_occupancy[l], 60);
    end
    ring_read(BASE + 16'h10, value);
    if (value < 58 || value > 60) fail($sformatf("occupancy read-back %0d", value));
    if (holds == 0) fail("no accept was held at the threshold");
    wait_issued();
    wait_empty(7000);
    expect_equal("late cycles", late_cycles, 0);
    summary();
  endtask

  // One link of a pair alone at readouts 5 to 7, forwarding from the write window
  task automatic test_single();
    for (int l = 0; l < LINKS; l++) begin
      for (int readout_time = 5; readout_time <= 7; readout_time++) begin
        start($sformatf("link %0d alone at readout %0d", l, readout_time), 8'(1 << l), readout_time, 4);
        accepts(24, 4);
        for (int k = 0; k < 24; k++) begin
          accepts(1, 4 + (k % 4));
        end
        wait_issued();
        wait_empty(600);
        expect_equal("late cycles", late_cycles, 0);
        summary();
      end
    end
  endtask

  // Eight links at readout 30 that drain together
  task automatic test_together();
    start("eight links at readout 30", 8'hff, 30, 4);
    accepts(16, 4);
    accepts(16, 9);
    wait_issued();
    wait_empty(800);
    expect_equal("late cycles", late_cycles, 0);
    summary();
  endtask

  // Readout 7 at one accept per six cycles: the links fill, then every drain needs a refill
  task automatic test_sustained();
    start("sustained readout 7", 8'hff, 7, 4);
    accepts(500, 6);
    wait_issued();
    wait_empty(600);
    expect_equal("late cycles", late_cycles, 0);
    if (holds == 0) fail("the links never filled");
    summary();
  endtask

  // Readout lowered from 100 to 1 while events are in the SRAM
  task automatic test_locked_readout();
    logic [31:0] value;
    start("readout writes to enabled links", 8'hff, 100, 4);
    accepts(10, 4);
    wait_issued();
    // ignored while the links are enabled
    for (int l = 0; l < LINKS; l++) begin
      ring_write(BASE + 16'(8 + l), 32'd1);
    end
    ring_read(BASE + 16'h08, value);
    expect_equal("readout of enabled link 0 after a write", value, 100);
    accepts(12, 4);
    accepts(6, 30);
    wait_issued();
    wait_empty(4000);
    // taken by a disabled link
    ring_write(BASE, 32'h0000_00fe);
    ring_write(BASE + 16'h08, 32'd1);
    ring_read(BASE + 16'h08, value);
    expect_equal("readout of disabled link 0 after a write", value, 1);
    ring_write(BASE, 32'h0000_00ff);
    idle_frame = 1'b1;
    repeat (6) @(posedge clk);
    accepts(6, 4);
    wait_issued();
    wait_empty(1000);
    expect_equal("late cycles", late_cycles, 0);
    summary();
  endtask

  // A push after more than 32,768 idle cycles takes now, not the stale tail
  task automatic test_idle();
    start("push after a long idle time", 8'h81, 9, 4);
    accepts(3, 4);
    wait_issued();
    wait_empty(100);
    repeat (40000) @(posedge clk);
    accepts(3, 4);
    wait_issued();
    wait_empty(100);
    expect_equal("late cycles", late_cycles, 0);
    summary();
  endtask

  // Reconciliation with a front end that agrees, at the least and the largest round trip
  task automatic test_agree(input int rtt_frames, input int phase);
    start($sformatf("agreeing front end, round trip %0d frames, phase %0d", rtt_frames, phase), 8'hff, 7, 4,
          rtt_frames, 3);
    echo_delay <= #1 4 * rtt_frames + phase;
    frame_phase <= #1 phase;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (80) @(posedge clk);
    accepts(30, 4);
    accepts(30, 11);
    accepts(20, 6);
    wait_issued();
    wait_empty(2000);
    repeat (100) @(posedge clk);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // A new round trip in mid-traffic: every link skips 17 frames, then agrees again
  task automatic test_rtt_change();
    bit seen;
    start("round trip changed in traffic", 8'hff, 7, 4, 3, 2);
    echo_delay <= #1 12;
    frame_phase <= #1 1;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (80) @(posedge clk);
    fork
      accepts(120, 5);
    join_none
    // change the round trip at several offsets, each time once a balance is not zero
    for (int k = 0; k < 4; k++) begin
      repeat (60 + 13 * k) @(posedge clk);
      seen = 1'b0;
      while (!seen) begin
        @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
          if (dut.balance[l] != 0) seen = 1'b1;
        end
      end
      rtt <= #1 (k % 2 == 0) ? 4'd9 : 4'd3;
      echo_delay <= #1 (k % 2 == 0) ? 36 : 12;
      repeat (3) @(posedge clk);
      for (int l = 0; l < LINKS; l++) begin
        expect_equal($sformatf("link %0d balance after the new round trip", l), $signed(dut.balance[l]), 0);
      end
    end
    // the round trips can all change while accepts still arrive
    while (arrivals < 120) @(posedge clk);
    wait_issued();
    wait_empty(2000);
    repeat (100) @(posedge clk);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // Busy while the model is empty: phantom event, persistence and blanking
  task automatic test_phantom();
    start("phantom event", 8'hff, 40, 4, 3);
    frame_phase <= #1 1;
    script_busy <= #1 '0;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    // one frame of disagreement is not enough
    script_busy <= #1 8'h08;
    repeat (4) @(posedge clk);
    script_busy <= #1 8'h00;
    repeat (40) @(posedge clk);
    expect_equal("mismatch pulses after one frame", mismatch_pulses, 0);
    script_busy <= #1 8'h08;
    repeat (30) @(posedge clk);
    script_busy <= #1 8'h00;
    repeat (200) @(posedge clk);
    if (mismatch_pulses == 0) fail("no phantom correction");
    expect_equal("flag cycles for a phantom far below the threshold", flag_cycles, 0);
    summary();
  endtask

  // Not busy while the model holds events: events issued before the frame are killed
  task automatic test_stale();
    start("stale events", 8'hff, 200, 4, 2);
    frame_phase <= #1 2;
    script_busy <= #1 8'hff;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    accepts(7, 4);
    wait_issued();
    repeat (60) @(posedge clk);
    script_busy <= #1 8'hfb;
    accepts(3, 4);
    repeat (40) @(posedge clk);
    script_busy <= #1 8'hff;
    if (dut.occupancy[2] >= dut.occupancy[3]) fail("no stale kill on link 2");
    expect_equal("link 3 untouched", dut.occupancy[3], 10);
    wait_issued();
    repeat (20) @(posedge clk);
    summary();
  endtask

  // Done while the model drained nothing: the head is drained by force
  task automatic test_done();
    start("done with nothing drained", 8'hff, 200, 4, 2);
    frame_phase <= #1 3;
    script_busy <= #1 '0;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    // idle frames arm the balances again after the gap that follows the start
    repeat (12) @(posedge clk);
    script_busy <= #1 8'hff;
    accepts(5, 4);
    wait_issued();
    repeat (20) @(posedge clk);
    script_done <= #1 8'h20;
    repeat (24) @(posedge clk);
    script_done <= #1 8'h00;
    repeat (40) @(posedge clk);
    if (dut.occupancy[5] >= 5) fail("no forced drain on link 5");
    expect_equal("link 4 untouched", dut.occupancy[4], 5);
    // dones of a link that stays busy raise its balance up to the limit, and
    // every phantom that the busy bits add is drained by force
    script_done <= #1 8'h20;
    repeat (1200) @(posedge clk);
    expect_equal("link 5 balance at the limit", $signed(dut.balance[5]), 127);
    // a frame that finds the link idle, with the model idle too, clears the balance
    script_busy <= #1 8'hdf;
    script_done <= #1 8'h00;
    repeat (60) @(posedge clk);
    expect_equal("link 5 occupancy", dut.occupancy[5], 0);
    expect_equal("link 5 balance with both sides idle", $signed(dut.balance[5]), 0);
    summary();
  endtask

  // Drains that the front end never confirms while the link stays busy: the excess
  // reaches the flag, and is cleared once both sides are idle, or by a disable
  task automatic test_excess();
    bit held;
    start("drains with no done", 8'h40, 6, 58, 2);
    echo_delay <= #1 9;
    frame_phase <= #1 0;
    echo_done_mask <= #1 8'hbf;
    frame_mode <= #1 FRAMES_ECHO;
    held = 1'b0;
    fork
      accepts(30, 6);
      for (int k = 0; k < 300 && !held; k++) begin
        @(posedge clk);
        held = flag && $signed(dut.balance[6]) <= -2 && dut.occupancy[6] + 2 < 6;
      end
    join
    if (!held) fail("excess does not reach the flag on link 6");
    wait_issued();
    wait_empty(200);
    repeat (60) @(posedge clk);
    expect_equal("link 6 balance with both sides idle", $signed(dut.balance[6]), 0);
    if (flag) fail("flag stays set with both sides idle");
    held = 1'b0;
    fork
      accepts(10, 6);
      for (int k = 0; k < 100 && !held; k++) begin
        @(posedge clk);
        held = $signed(dut.balance[6]) <= -2;
      end
    join
    if (!held) fail("no excess on link 6 before the disable");
    ring_write(BASE, 32'h0000_0000);
    repeat (4) @(posedge clk);
    expect_equal("link 6 balance after disable", $signed(dut.balance[6]), 0);
    if (flag) fail("flag stays set after the disable");
    echo_done_mask <= #1 '1;
    ring_write(BASE, 32'h0000_0040);
    wait_issued();
    wait_empty(200);
    summary();
  endtask

  // Drains that are never confirmed on a link that never goes idle, past the lower
  // limit of the balance
  task automatic test_floor();
    start("balance at its lower limit", 8'h01, 4, 0, 2);
    ignore_flag = 1'b1;
    echo_delay <= #1 9;
    frame_phase <= #1 2;
    echo_done_mask <= #1 8'h00;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (80) @(posedge clk);
    accepts(140, 4);
    wait_issued();
    expect_equal("balance at the limit", $signed(dut.balance[0]), -127);
    if (!flag) fail("excess does not hold the flag");
    repeat (100) @(posedge clk);
    expect_equal("balance with both sides idle", $signed(dut.balance[0]), 0);
    summary();
  endtask

  // A front end slower than the model: the phantom that follows must leave no
  // lasting balance once both sides are idle
  task automatic test_slow_front();
    start("front end slower than the model", 8'h01, 6, 4, 4);
    fe_readout[0] = 22;
    echo_delay <= #1 17;
    frame_phase <= #1 1;
    frame_mode <= #1 FRAMES_FRONT;
    repeat (80) @(posedge clk);
    accepts(10, 100);
    wait_issued();
    repeat (300) @(posedge clk);
    expect_equal("link 0 balance with both sides idle", $signed(dut.balance[0]), 0);
    if (flag) fail("flag set with both sides idle");
    summary();
  endtask

  // Events the model never had, each busy in one frame only, must not kill a later event
  task automatic test_stray();
    start("stray events in the front end", 8'h01, 40, 4, 2);
    echo_delay <= #1 9;
    frame_phase <= #1 1;
    frame_mode <= #1 FRAMES_FRONT;
    repeat (60) @(posedge clk);
    repeat (2) begin
      front_end_stray(0, 3);
      repeat (24) @(posedge clk);
    end
    repeat (16) @(posedge clk);
    accepts(1, 4);
    wait_issued();
    repeat (120) @(posedge clk);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    expect_equal("link 0 balance with both sides idle", $signed(dut.balance[0]), 0);
    summary();
  endtask

  // A front end that agrees, with dispatches that slip against the frame periods, and
  // with dispatches in back-to-back pairs (interval 0)
  task automatic test_slip(input int interval);
    start((interval == 0) ? "agreeing front end, dispatches in back-to-back pairs"
                          : $sformatf("agreeing front end, a dispatch every %0d cycles", interval), 8'hff, 8, 4, 4, 1);
    echo_delay <= #1 18;
    frame_phase <= #1 2;
    frame_interval <= #1 (interval == 0) ? 4 : interval;
    frame_pairs <= #1 interval == 0;
    frame_mode <= #1 FRAMES_FRONT;
    repeat (80) @(posedge clk);
    accepts(60, 6);
    accepts(30, 11);
    wait_issued();
    wait_empty(2000);
    repeat (200) @(posedge clk);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("link %0d balance with both sides idle", l), $signed(dut.balance[l]), 0);
    end
    summary();
  endtask

  // Drains that are never confirmed, one at a time, on a link at the threshold of
  // margin 0: an excess step after a decision must not take the link past the threshold
  task automatic test_excess_step();
    start("excess step at the threshold", 8'h01, 100, 0, 1);
    check_excess_limit = 1'b1;
    frame_phase <= #1 2;
    script_busy <= #1 8'h01;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    accepts(72, 4);
    repeat (500) @(posedge clk);
    if (holds == 0) fail("link 0 never reached the threshold");
    summary();
  endtask

  // A link that is enabled holds the accepts until a frame reports it not busy
  task automatic test_enable();
    start("newly enabled link", 8'h01, 20, 4, 2);
    frame_phase <= #1 0;
    script_busy <= #1 '0;
    script_done <= #1 '0;
    ring_write(BASE, 32'h0000_0009);
    accepts(3, 4);
    repeat (60) @(posedge clk);
    expect_equal("accepts issued before a frame", issued, 0);
    script_busy <= #1 8'h08;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    expect_equal("accepts issued while the frames say busy", issued, 0);
    script_busy <= #1 8'h00;
    wait_issued();
    repeat (60) @(posedge clk);
    // disabled and enabled again while the frames say busy
    script_busy <= #1 8'h08;
    ring_write(BASE, 32'h0000_0001);
    ring_write(BASE, 32'h0000_0009);
    accepts(2, 4);
    repeat (60) @(posedge clk);
    expect_equal("accepts issued after the link came back", issued, 3);
    script_busy <= #1 8'h00;
    wait_issued();
    expect_equal("accepts issued once the link is confirmed", issued, 5);
    summary();
  endtask

  // A stale kill keeps every push from the period of history entry r + 1 on. Idle
  // frames that start later than these offsets report the front end after it had
  // the second event, which then goes too.
  task automatic test_stale_window();
    for (int offset = 0; offset < 6; offset++) begin
      start($sformatf("stale kill with idle frames from %0d cycles after a push", offset), 8'h01, 200, 4, 2);
      frame_phase <= #1 1;
      script_busy <= #1 8'h00;
      script_done <= #1 '0;
      frame_mode <= #1 FRAMES_SCRIPT;
      accepts(1, 4);
      repeat (10) @(posedge clk);
      script_busy <= #1 8'h01;
      repeat (30) @(posedge clk);
      mismatch_pulses = 0;
      accepts(1, 4);
      repeat (offset) @(posedge clk);
      script_busy <= #1 8'h00;
      for (int k = 0; k < 40 && mismatch_pulses == 0; k++) @(posedge clk);
      script_busy <= #1 8'h01;
      repeat (6) @(posedge clk);
      expect_equal("stale kills", mismatch_pulses, 1);
      expect_equal("link 0 occupancy after the stale kill", dut.occupancy[0], 1);
      summary();
    end
  endtask

  // Enable and disable writes around the edge that registers a push
  task automatic test_enable_push();
    for (int offset = 0; offset < 6; offset++) begin
      start($sformatf("enable write %0d cycles after an accept", offset), 8'h01, 30, 4);
      fork
        accepts(1, 4);
        begin
          repeat (offset) @(posedge clk);
          ring_write(BASE, 32'h0000_0003);
        end
      join
      idle_frame = 1'b1;
      wait_issued();
      repeat (6) @(posedge clk);
      fork
        accepts(1, 4);
        begin
          repeat (offset) @(posedge clk);
          ring_write(BASE, 32'h0000_0001);
        end
      join
      wait_issued();
      wait_empty(200);
      summary();
    end
  endtask

  // FRAME GAP
  // Frames reach a bank three to five cycles apart. The gap after the start's idle frame
  // disarms every link, so each test first runs frames that report the links idle.

  // Dispatches at a fixed spacing of three to five cycles, or four with one cycle of
  // jitter, in traffic: no link is ever disarmed
  task automatic test_gap_spacing(input int interval, input bit jitter);
    start(jitter ? "dispatches four cycles apart with one cycle of jitter"
                 : $sformatf("dispatches %0d cycles apart", interval), 8'hff, 8, 4, 4, 1);
    echo_delay <= #1 18;
    frame_phase <= #1 2;
    frame_interval <= #1 interval;
    frame_jitter <= #1 jitter;
    frame_mode <= #1 FRAMES_FRONT;
    repeat (40) @(posedge clk);
    expect_equal("links armed by the idle frames", dut.armed, 8'hff);
    disarm_edges = 0;
    accepts(60, 6);
    accepts(30, 11);
    wait_issued();
    wait_empty(2000);
    repeat (200) @(posedge clk);
    expect_equal("edges that disarm a link", disarm_edges, 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // Dispatch pulses with quiet cycles between them, first reporting every link idle, then
  // with a done for every link. A done raises the balance only while it is armed, and the
  // sixth quiet cycle in a row disarms it. The frames say not busy, so the gap count of a
  // disarmed link stays at 0.
  task automatic test_gap_edge(input int quiet);
    int done_frames;
    start($sformatf("dispatches with %0d quiet cycles between them", quiet), 8'hff, 40, 4);
    script_busy <= #1 '0;
    script_done <= #1 '0;
    frame_interval <= #1 quiet + 1;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (2 * (quiet + 1) + 8) @(posedge clk);
    disarm_edges = 0;
    disarm_quiet = -1;
    repeat (6 * (quiet + 1)) @(posedge clk);
    if (quiet < 6) begin
      expect_equal("links armed by the idle frames", dut.armed, 8'hff);
      expect_equal("edges that disarm a link", disarm_edges, 0);
    end else begin
      if (disarm_edges < 5) fail($sformatf("%0d edges disarm the links after six idle frames", disarm_edges));
      expect_equal("quiet cycles up to the disarming edge", disarm_quiet, 6);
    end
    script_done <= #1 8'hff;
    done_frames = 0;
    repeat (10 * (quiet + 1)) begin
      @(negedge clk);
      if (frame_valid && frame_done == 8'hff) done_frames++;
    end
    frame_mode <= #1 FRAMES_OFF;
    // At six quiet cycles the last frame is taken at the fourth edge, so the registers are read after it
    repeat (4) @(posedge clk);
    #1;
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("link %0d balance", l), $signed(dut.balance[l]), (quiet < 6) ? done_frames : 0);
      expect_equal($sformatf("link %0d gap count", l), $signed(dut.gap_net[l]), 0);
    end
    if (quiet < 6) begin
      expect_equal("edges that disarm a link", disarm_edges, 0);
      repeat (10) @(posedge clk);
      expect_equal("links after the frames stop", dut.armed, 8'h00);
      expect_equal("edges that disarm the links after the frames stop", disarm_edges, 1);
      expect_equal("quiet cycles up to the disarming edge", disarm_quiet, 6);
    end
    summary();
  endtask

  // Drains with no done bring the balance to -3 or below, a gap leaves it armed with its
  // value and the full flag counts it with one more step, frames after the gap lower it
  // further, and the next agreed idle frame clears it. The gap ends before a fourth drained
  // period is pending, since an overflow would clear the balance at the next dispatch.
  task automatic test_gap_keep();
    int kept;
    int pulses;
    int holds_before;
    int peak;
    start("balance kept through a frame gap", 8'h40, 6, 58, 2);
    echo_delay <= #1 9;
    frame_phase <= #1 0;
    echo_done_mask <= #1 8'hbf;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (20) @(posedge clk);
    expect_equal("link 6 armed by the idle frames", dut.armed[6], 1);
    for (int k = 0; k < 40 && $signed(dut.balance[6]) > -3; k++) begin
      accepts(1, 6);
    end
    wait_issued();
    frame_mode <= #1 FRAMES_OFF;
    repeat (8) @(posedge clk);
    kept = $signed(dut.balance[6]);
    pulses = mismatch_pulses;
    if (kept > -3) fail($sformatf("link 6 balance %0d before the gap", kept));
    expect_equal("link 6 armed in the gap", dut.armed[6], 1);
    holds_before = holds;
    peak = 0;
    fork
      accepts(3, 4);
      repeat (12) begin
        @(posedge clk);
        if (dut.occupancy[6] > peak) peak = dut.occupancy[6];
        if ($signed(dut.balance[6]) != kept) fail("link 6 balance changed in the gap");
      end
    join
    if (dut.pending[6] > 3) fail($sformatf("link 6 pending count %0d at the end of the gap", dut.pending[6]));
    if (holds == holds_before) fail("the kept balance holds no accept in the gap");
    expect_equal("link 6 peak occupancy in the gap", peak, 6 + kept - 1);
    expect_equal("mismatch pulses in the gap", mismatch_pulses, pulses);
    frame_mode <= #1 FRAMES_ECHO;
    for (int k = 0; k < 400 && $signed(dut.balance[6]) != 0; k++) begin
      @(posedge clk);
      if (!dut.armed[6]) fail("link 6 disarmed after the gap");
    end
    if (mismatch_pulses == pulses) fail("no drain after the gap lowered the balance");
    expect_equal("link 6 occupancy where its balance is cleared", dut.occupancy[6], 0);
    expect_equal("link 6 balance with both sides idle", $signed(dut.balance[6]), 0);
    repeat (2) @(posedge clk);
    if (flag) fail("flag set with both sides idle");
    summary();
  endtask

  // Frames lost in traffic with a front end that agrees, whose balance is 0: every
  // balance stays within -1 to +1 and no mismatch is counted. The drained periods of the
  // lost frames gather in the gap count, its rearm returns it to 0, and the cleared events
  // never restart a link.
  task automatic test_gap_traffic(input int lost, input int phase);
    int outside;
    start($sformatf("%0d frames lost in traffic, phase %0d", lost, phase), 8'hff, 9, 4, 4, 1);
    echo_delay <= #1 18;
    frame_phase <= #1 phase;
    frame_jitter <= #1 1'b1;
    frame_mode <= #1 FRAMES_FRONT;
    repeat (40) @(posedge clk);
    disarm_edges = 0;
    outside = 0;
    fork
      accepts(100, 6);
      begin
        repeat (200) @(posedge clk);
        frames_lost = lost;
      end
      repeat (1000) begin
        @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
          if ($signed(dut.balance[l]) < -1 || $signed(dut.balance[l]) > 1) outside++;
        end
      end
    join
    wait_issued();
    wait_empty(2000);
    repeat (200) @(posedge clk);
    if (disarm_edges == 0) fail("no link was disarmed by the lost frames");
    expect_equal("link-cycles with a balance outside -1 to +1", outside, 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    expect_equal("links armed once idle", dut.armed, 8'hff);
    if (lost <= 2 && net_steps == 0) fail("no gap count moved after the lost frames");
    expect_equal("restarts by cleared lag", lag_restarts, 0);
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("link %0d gap count once idle", l), $signed(dut.gap_net[l]), 0);
      expect_equal($sformatf("link %0d cleared lag once idle", l), dut.lag_cleared[l], 0);
    end
    summary();
  endtask

  // A link started after a gap is armed at its enable, and a link disarmed by the gap
  // stays so until an agreed idle frame; the quiet count fires once per gap
  task automatic test_gap_start();
    start("link start after a frame gap", 8'h0f, 20, 4);
    repeat (20) @(posedge clk);
    expect_equal("links after the gap", dut.armed, 8'h00);
    ring_write(BASE, 32'h0000_00ff);
    repeat (40) @(posedge clk);
    expect_equal("links after the start", dut.armed, 8'hf0);
    idle_frame = 1'b1;
    repeat (6) @(posedge clk);
    expect_equal("links after an idle frame", dut.armed, 8'hff);
    summary();
  endtask

  // FRAME LOSS
  // A frame-loss pulse disarms every link at its own edge and keeps the balance, frames with
  // dones change nothing while disarmed, and the next agreed idle frame clears and arms it
  task automatic test_loss_keep();
    int kept;
    start("frame-loss pulse away from a dispatch", 8'hff, 40, 4);
    script_busy <= #1 '0;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (20) @(posedge clk);
    expect_equal("links armed by the idle frames", dut.armed, 8'hff);
    script_done <= #1 8'hff;
    repeat (8) @(posedge clk);
    // the pulse acts two edges after the low half's edge, away from both halves
    @(negedge clk);
    while (!frame_valid) @(negedge clk);
    repeat (2) @(negedge clk);
    kept = $signed(dut.balance[0]);
    if (kept < 1) fail($sformatf("balance %0d after frames with dones", kept));
    loss_request = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #2;
    expect_equal("links after the frame-loss pulse", dut.armed, 8'h00);
    repeat (20) @(posedge clk);
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("link %0d balance kept", l), $signed(dut.balance[l]), kept);
    end
    expect_equal("links with dones after the pulse", dut.armed, 8'h00);
    script_done <= #1 8'h00;
    repeat (12) @(posedge clk);
    expect_equal("links armed by the next idle frame", dut.armed, 8'hff);
    for (int l = 0; l < LINKS; l++) begin
      expect_equal($sformatf("link %0d balance once armed", l), $signed(dut.balance[l]), 0);
    end
    summary();
  endtask

  // A quiet gap disarms every link, and an agreed idle frame then comes with a frame-loss
  // pulse at the edge where one half of the bank takes it. That half stays disarmed; links
  // 4 to 7 take the frame one edge after links 0 to 3, so a pulse at the low half's edge
  // leaves them to be armed by it.
  task automatic test_loss_serving(input int half);
    start($sformatf("frame-loss pulse at the edge where links %0d to %0d are served", 4 * half, 4 * half + 3),
          8'hff, 40, 4);
    repeat (20) @(posedge clk);
    expect_equal("links after the gap", dut.armed, 8'h00);
    @(negedge clk);
    idle_frame = 1'b1;
    @(negedge clk);
    if (half == 0) loss_request = 1'b1;
    @(negedge clk);
    if (half == 1) loss_request = 1'b1;
    repeat (4) @(posedge clk);
    expect_equal("links armed after the idle frame and the pulse", dut.armed, (half == 0) ? 8'hf0 : 8'h00);
    idle_frame = 1'b1;
    repeat (6) @(posedge clk);
    expect_equal("links armed by the next idle frame", dut.armed, 8'hff);
    summary();
  endtask

  // An enable write at the edge of a frame-loss pulse arms the links that it starts and
  // the pulse disarms the others, with idle frames running
  task automatic test_loss_enable();
    start("enable write at a frame-loss pulse", 8'h0f, 40, 4);
    script_busy <= #1 '0;
    script_done <= #1 '0;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (20) @(posedge clk);
    expect_equal("links armed by the idle frames", dut.armed, 8'h0f);
    @(negedge clk);
    loss_request = 1'b1;
    ring_write(BASE, 32'h0000_00ff);
    #2;
    expect_equal("links after the write and the pulse", dut.armed, 8'hf0);
    summary();
  endtask

  // A frame cut short in traffic: it is lost and the next one comes a cycle after its slot,
  // so no quiet gap fires. With the frame-loss pulse of its word every balance stays within
  // -1 to +1 and no mismatch is counted.
  task automatic test_loss_cut(input int phase);
    int outside;
    start($sformatf("cut frame with a frame-loss pulse, phase %0d", phase), 8'hff, 9, 4, 4, 1);
    echo_delay <= #1 18;
    frame_phase <= #1 phase;
    frame_mode <= #1 FRAMES_FRONT;
    cut_frame = 1'b1;
    loss_word = 1'b1;
    repeat (40) @(posedge clk);
    disarm_edges = 0;
    outside = 0;
    fork
      accepts(100, 6);
      begin
        repeat (200) @(posedge clk);
        frames_lost = 1;
        repeat (150) @(posedge clk);
        frames_lost = 1;
      end
      repeat (1000) begin
        @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
          if ($signed(dut.balance[l]) < -1 || $signed(dut.balance[l]) > 1) outside++;
        end
      end
    join
    wait_issued();
    wait_empty(2000);
    repeat (200) @(posedge clk);
    if (disarm_edges == 0) fail("no link was disarmed by the cut frames");
    expect_equal("link-cycles with a balance outside -1 to +1", outside, 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    expect_equal("links armed once idle", dut.armed, 8'hff);
    summary();
  endtask

  // LINK RULES OF RELEASE 1.5
  // The model checks and steps at the falling edge, so the tests read its counters 1 ns later
  task automatic after_negedge();
    @(negedge clk);
    #1;
  endtask

  // Accepts every four cycles to link 0, with the scripted frames turned busy once the
  // history holds the first push. The idle frames before it have armed the balance.
  task automatic busy_after_push(input int count);
    fork
      accepts(count, 4);
      begin
        repeat (10) @(posedge clk);
        script_busy <= #1 8'h01;
      end
    join
    wait_issued();
  endtask

  // A done kill at a backlog: the head goes at the serving edge, the next event takes the
  // killed head's time, tail moves back one readout, and every later event drains one
  // readout earlier than it was scheduled
  task automatic test_kill_backlog();
    logic [15:0] times [4];
    logic [15:0] pops [$];
    int          waited;
    start("done kill at a backlog", 8'h01, 40, 4, 2);
    echo_delay <= #1 12;
    frame_phase <= #1 0;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (40) @(posedge clk);
    accepts(4, 4);
    wait_issued();
    @(negedge clk);
    expect_equal("link 0 occupancy before the kill", dut.occupancy[0], 4);
    for (int k = 0; k < 4; k++) times[k] = m_queue[0][k];
    extra_done = 8'h01;
    extra_done_frames = 2;
    waited = 0;
    while (dut.occupancy[0] == 4 && waited < 40) begin
      after_negedge();
      waited++;
    end
    expect_equal("done kills", kills_taken, 1);
    if (!later(times[0], dut.now)) fail("the kill came after the head's time");
    expect_equal("link 0 occupancy after the kill", dut.occupancy[0], 3);
    expect_equal("head after the kill", rtl_head_time[0], times[0]);
    expect_equal("head register loaded after the kill", rtl_head_valid[0], 1);
    expect_equal("tail after the kill", rtl_tail[0], 16'(times[3] - 16'd40));
    expect_equal("forced drains pending after the kill", rtl_kill[0], 0);
    expect_equal("balance after the kill", $signed(dut.balance[0]), 1);
    expect_equal("mismatch pulses at the kill", mismatch_pulses, 1);
    waited = 0;
    while (dut.occupancy[0] != 0 && waited < 400) begin
      if (rtl_pop[0]) pops.push_back(dut.now);
      after_negedge();
      waited++;
    end
    expect_equal("drains after the kill", pops.size(), 3);
    for (int k = 0; k < 3 && k < pops.size(); k++) begin
      expect_equal($sformatf("drain %0d after the kill", k), pops[k], times[k]);
    end
    expect_equal("head entries moved by the bound", head_bounds, 3);
    repeat (60) @(posedge clk);
    expect_equal("done kills at the end", kills_taken, 1);
    expect_equal("mismatch pulses at the end", mismatch_pulses, 1);
    summary();
  endtask

  // Done kills that must wait at a backlog: the serving edge meets the head's drain, a push,
  // or a next register that a drain has just emptied. Two extra dones are sent from each
  // offset around the first drain, with pushes at each offset around them.
  task automatic test_kill_wait_schedule();
    int due_waits;
    int next_waits;
    int push_waits;
    due_waits = 0;
    next_waits = 0;
    push_waits = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [15:0] first;
      start($sformatf("done kills that wait at a backlog, offset %0d", offset), 8'h01, 40, 4, 2);
      echo_delay <= #1 12;
      frame_phase <= #1 0;
      frame_mode <= #1 FRAMES_ECHO;
      repeat (40) @(posedge clk);
      accepts(4, 4);
      wait_issued();
      @(negedge clk);
      first = m_queue[0][0];
      while (dut.now != 16'(first - 16'd10 + 16'(offset))) @(negedge clk);
      extra_done = 8'h01;
      extra_done_frames = 2;
      repeat (offset % 4) @(posedge clk);
      accepts(3, 4);
      wait_issued();
      repeat (300) @(posedge clk);
      if (kills_taken == 0) fail("no done kill taken");
      due_waits += kill_waits_due;
      next_waits += kill_waits_next;
      push_waits += kill_waits_push;
      summary();
    end
    if (due_waits == 0) fail("no done kill waited for a due head");
    if (next_waits == 0) fail("no done kill waited for the next register");
    if (push_waits == 0) fail("no done kill waited for a push");
  endtask

  // Done kills that must wait after a stale kill: persistence 1, backlogs of 5 to 12 events
  // that a stale kill cuts to a few, and dones in the frames after it. A kill waits while stale drains are
  // pending and while the head is empty after them, and is taken once the head is loaded.
  task automatic test_kill_wait_stale();
    int stale_waits;
    int head_waits;
    stale_waits = 0;
    head_waits = 0;
    for (int events = 5; events <= 12; events++) begin
      int waited;
      start($sformatf("done kills that wait after a stale kill, %0d events", events), 8'h01, 200, 4, 2);
      persist <= #1 4'd1;
      frame_phase <= #1 1;
      script_busy <= #1 8'h00;
      script_done <= #1 8'h00;
      frame_mode <= #1 FRAMES_SCRIPT;
      repeat (40) @(posedge clk);
      busy_after_push(events);
      script_busy <= #1 8'h00;
      waited = 0;
      while (dut.kill[0] == 0 && waited < 40) begin
        @(negedge clk);
        waited++;
      end
      if (dut.kill[0] == 0) fail("no stale kill");
      script_busy <= #1 8'h01;
      extra_done = 8'h01;
      extra_done_frames = 3;
      repeat (60) @(posedge clk);
      if (kills_taken == 0) fail("no done kill after the stale kill");
      stale_waits += kill_waits_stale;
      head_waits += kill_waits_head;
      summary();
    end
    if (stale_waits == 0) fail("no done kill waited for stale drains");
    if (head_waits == 0) fail("no done kill waited for the head register");
  endtask

  // A stale kill with survivors: tail keeps its value through the forced drains, and the
  // first survivor is rescheduled to one readout after the last forced drain, which the
  // head register keeps until the refill loads it
  task automatic test_stale_survivors();
    logic [15:0] tail;
    logic [15:0] last;
    int          waited;
    start("stale kill with survivors", 8'h01, 200, 4, 2);
    frame_phase <= #1 1;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    busy_after_push(12);
    script_busy <= #1 8'h00;
    @(negedge clk);
    tail = rtl_tail[0];
    waited = 0;
    while (dut.kill[0] == 0 && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    script_busy <= #1 8'h01;
    if (dut.kill[0] == 0 || dut.kill[0] >= dut.occupancy[0]) fail("no stale kill with survivors");
    while (dut.kill[0] != 0) begin
      if (rtl_pop[0] || rtl_skip[0]) last = dut.now;
      @(negedge clk);
      expect_equal("tail during the stale drains", rtl_tail[0], tail);
    end
    waited = 0;
    while (!rtl_head_valid[0] && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    expect_equal("first survivor in the head", rtl_head_time[0], 16'(last + 16'd200));
    if (head_bounds == 0) fail("no survivor was rescheduled");
    wait_empty(1200);
    summary();
  endtask

  // Push guard: sixty events at readout 511 leave tail about 30,400 cycles ahead, a stale
  // kill keeps it, and the held accepts then push it to 32,256 and beyond
  task automatic test_push_guard();
    int guarded;
    int waited;
    start("push guard after a stale kill of a full link", 8'h01, 511, 4, 2);
    frame_phase <= #1 2;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    fork
      busy_after_push(70);
    join_none
    while (dut.occupancy[0] < 60) @(posedge clk);
    repeat (40) @(posedge clk);
    script_busy <= #1 8'h00;
    waited = 0;
    while (dut.kill[0] == 0 && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    script_busy <= #1 8'h01;
    guarded = 0;
    repeat (200) begin
      logic [15:0] ahead;
      @(negedge clk);
      ahead = rtl_tail[0] - dut.now;
      if (push_mask[0] && dut.occupancy[0] != 0 && !ahead[15] && ahead >= 16'h7e00) begin
        guarded++;
        expect_equal("time of a guarded push", rtl_push_time[0], rtl_tail[0]);
      end
      // an event 2^15 or more ahead of now would read as one far behind it
      for (int k = 0; k < m_queue[0].size(); k++) begin
        logic [15:0] distance;
        distance = m_queue[0][k] - dut.now;
        if (distance[15] && distance < 16'hfe00) fail($sformatf("event %0d at %0d with now at %0d", k, m_queue[0][k], dut.now));
      end
    end
    expect_equal("arrivals", arrivals, 70);
    if (guarded == 0) fail("no push reached the guard");
    expect_equal("guarded pushes seen by the model", guarded_pushes, guarded);
    summary();
  endtask

  // One busy frame on an empty model, a frame gap, one more busy frame: the gap clears the
  // persistence, so no phantom. The same two frames four cycles apart correct the link.
  // A frame set up at a falling edge reaches links 0 to 3 at the third rising edge after it.
  task automatic test_gap_persist(input int gap);
    string name;
    name = (gap == 0) ? "two busy frames without a gap" : (gap == 1) ? "busy frames around a quiet gap"
                                                                     : "busy frames around a frame-loss pulse";
    start(name, 8'h01, 40, 4, 2);
    one_done = 8'h00;
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      one_busy = 8'h00;
      one_frame = 1'b1;
      repeat (3) @(negedge clk);
    end
    @(negedge clk);
    one_busy = 8'h01;
    one_frame = 1'b1;
    repeat (3) @(negedge clk);
    expect_equal("persistence after one busy frame", dut.persist_count[0], 1);
    if (gap == 1) begin
      repeat (6) @(negedge clk);
    end else if (gap == 2) begin
      loss_request = 1'b1;
      repeat (2) @(negedge clk);
    end
    if (gap != 0) expect_equal("persistence after the gap", dut.persist_count[0], 0);
    @(negedge clk);
    one_busy = 8'h01;
    one_frame = 1'b1;
    repeat (3) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      @(negedge clk);
      one_busy = 8'h00;
      one_frame = 1'b1;
      repeat (3) @(negedge clk);
    end
    expect_equal("mismatch pulses", mismatch_pulses, (gap == 0) ? 1 : 0);
    if (gap != 0) expect_equal("persistence clears at the gap", gap_persist_clears, 1);
    summary();
  endtask

  // A clean dispatch after a gap arms the balance again. Persistence 15, so no balance here
  // reaches a kill. Link 1 (readout 106), one extra done ahead, is cleared from +1; link 5
  // (readout 26), three extra dones ahead, takes the sum of its count and its gap count; link 6
  // (readout 6), whose drains are never confirmed, is at -7 or below and stays armed through
  // the gap.
  task automatic test_rearm_clean();
    int kept5;
    int kept6;
    int net5;
    bit armed1;
    bit armed5;
    start("re-arm at a clean dispatch", 8'h62, 126, 4, 2, -20);
    persist <= #1 4'd15;
    echo_delay <= #1 9;
    frame_phase <= #1 0;
    echo_done_mask <= #1 8'hbf;
    frame_mode <= #1 FRAMES_ECHO;
    repeat (20) @(posedge clk);
    while ($signed(dut.balance[6]) > -7) accepts(1, 6);
    @(negedge clk);
    extra_done = 8'h22;
    extra_done_frames = 1;
    repeat (4) @(negedge clk);
    extra_done = 8'h20;
    extra_done_frames = 2;
    for (int k = 0; k < 16 && $signed(dut.balance[5]) < 3; k++) @(negedge clk);
    for (int k = 0; k < 12 && $signed(dut.balance[1]) != 1; k++) @(negedge clk);
    frame_mode <= #1 FRAMES_OFF;
    fork
      accepts(20, 6);
      begin
        repeat (10) @(posedge clk);
        kept5 = $signed(dut.balance[5]);
        kept6 = $signed(dut.balance[6]);
        if (kept5 < 2) fail($sformatf("link 5 balance %0d in the gap", kept5));
        if (kept6 > -7) fail($sformatf("link 6 balance %0d in the gap", kept6));
        expect_equal("link 1 balance in the gap", $signed(dut.balance[1]), 1);
        expect_equal("links armed in the gap", dut.armed, 8'h40);
        frame_mode <= #1 FRAMES_ECHO;
        armed1 = 1'b0;
        armed5 = 1'b0;
        net5 = 0;
        repeat (60) begin
          @(negedge clk);
          if (!dut.armed[6]) fail("link 6 disarmed after the gap");
          if (!dut.armed[5] && $signed(dut.balance[5]) != kept5) fail("link 5 balance changed while disarmed");
          if (!dut.armed[5]) net5 = $signed(dut.gap_net[5]);
          if (dut.armed[5] && !armed5) begin
            armed5 = 1'b1;
            if (kept5 + net5 < 0) fail($sformatf("link 5 gap count %0d leaves a negative sum at the rearm", net5));
            expect_equal("link 5 balance where it is armed", $signed(dut.balance[5]), kept5 + net5);
            if (dut.occupancy[5] == 0) fail("link 5 armed while idle");
          end
          if (dut.armed[1] && !armed1) begin
            armed1 = 1'b1;
            expect_equal("link 1 balance where it is armed", $signed(dut.balance[1]), 0);
            if (dut.occupancy[1] == 0) fail("link 1 armed while idle");
          end
        end
        if (!armed1 || !armed5) fail("a link was not armed again in traffic");
      end
    join
    if (rearm_summed == 0) fail("no re-arm set a balance of two or more to its sum with the gap count");
    summary();
  endtask

  // No re-arm at a dispatch with a done or a pending drained period: frames with dones raise
  // link 0's balance, a frame-loss pulse disarms it, more frames with dones follow for 4 to
  // 12 cycles, then frames without; its drains make periods pending. The balance holds until the first
  // dispatch with neither, which arms it. Until then each busy frame adds its done less its
  // pending periods to the gap count. The arming dispatch returns the count to 0, clears a
  // balance of -1 to +1 or one whose sum with the count is negative, and adds a negative sum to
  // the cleared lag. A balance of two or more with a sum of 0 or more takes the sum.
  task automatic test_rearm_blocked();
    int done_blocks;
    int pending_blocks;
    int net_rearms;
    int lag_rearms;
    done_blocks = 0;
    pending_blocks = 0;
    net_rearms = 0;
    lag_rearms = 0;
    for (int run = 0; run < 12; run++) begin
      int armed_at;
      int phase;
      int done_cycles;
      phase = run % 4;
      done_cycles = 4 * (run / 4 + 1);
      start($sformatf("no re-arm at a dispatch with a done or a pending period, phase %0d, dones for %0d cycles",
                      phase, done_cycles), 8'h01, 6, 4, 2);
      persist <= #1 4'd15;
      frame_phase <= #1 phase;
      script_busy <= #1 8'h01;
      script_done <= #1 8'h00;
      frame_mode <= #1 FRAMES_SCRIPT;
      repeat (20) @(posedge clk);
      fork
        accepts(40, 6);
        begin
          repeat (30) @(posedge clk);
          script_done <= #1 8'h01;
          repeat (12) @(posedge clk);
          @(negedge clk);
          loss_request = 1'b1;
          disarmed_log.delete();
          repeat (done_cycles) @(posedge clk);
          script_done <= #1 8'h00;
          repeat (40) @(posedge clk);
        end
      join
      armed_at = -1;
      foreach (disarmed_log[k]) begin
        if (disarmed_log[k].armed) begin
          armed_at = k;
          break;
        end
      end
      if (armed_at < 0) fail("link 0 was not armed again");
      for (int k = 0; k < disarmed_log.size() && k <= armed_at; k++) begin
        bit clean;
        bit held_small;
        bit cleared;
        bit past;
        bit restart;
        int held;
        int net;
        int net_expected;
        int lag_expected;
        clean = !disarmed_log[k].done && disarmed_log[k].pending == 0 && !disarmed_log[k].stale;
        held = disarmed_log[k].balance_before;
        held_small = held >= -1 && held <= 1;
        net = disarmed_log[k].gap_net_before;
        net_expected = 0;
        past = 1'b0;
        if (!clean && disarmed_log[k].busy && !disarmed_log[k].stale && disarmed_log[k].pending != OVERFLOW) begin
          net_expected = net + int'(disarmed_log[k].done) - disarmed_log[k].pending;
          past = net_expected < NET_LOW;
          if (past) net_expected = 0;
          if (net_expected > NET_HIGH) net_expected = NET_HIGH;
        end
        cleared = clean && (held_small || held + net < 0);
        lag_expected = disarmed_log[k].lag_cleared_before;
        if (cleared && held + net < 0) lag_expected += (-(held + net) > LAG_LIMIT) ? LAG_LIMIT : -(held + net);
        restart = disarmed_log[k].busy && (past || lag_expected >= LAG_LIMIT);
        if (!disarmed_log[k].busy || restart) lag_expected = 0;
        expect_equal($sformatf("dispatch %0d armed", k), disarmed_log[k].armed, clean && !restart);
        expect_equal($sformatf("dispatch %0d balance", k), disarmed_log[k].balance,
                     (cleared || restart) ? 0 : clean ? ((held + net > 127) ? 127 : held + net) : held);
        if (k > 0) expect_equal($sformatf("dispatch %0d balance before it", k), held, disarmed_log[0].balance_before);
        expect_equal($sformatf("dispatch %0d gap count before it", k), net, (k > 0) ? disarmed_log[k-1].gap_net : 0);
        expect_equal($sformatf("dispatch %0d gap count", k), disarmed_log[k].gap_net, net_expected);
        expect_equal($sformatf("dispatch %0d cleared lag", k), disarmed_log[k].lag_cleared, lag_expected);
        if (clean && net != 0) net_rearms++;
        if (clean && lag_expected > disarmed_log[k].lag_cleared_before) lag_rearms++;
        if (k < armed_at && disarmed_log[k].done) done_blocks++;
        if (k < armed_at && !disarmed_log[k].done && disarmed_log[k].pending != 0) pending_blocks++;
      end
      summary();
    end
    if (done_blocks == 0) fail("no dispatch with a done was seen before the arming one");
    if (pending_blocks == 0) fail("no dispatch with only a pending period was seen before the arming one");
    if (net_rearms == 0) fail("no arming dispatch found a gap count other than 0");
    if (lag_rearms == 0) fail("no arming dispatch added to the cleared lag");
  endtask

  // A done kill needs a busy frame: a frame that says not busy, with a done that takes the
  // balance to the limit, leaves the link to the busy check, and the next busy frame kills
  task automatic test_kill_wait_idle();
    start("done kill waits for a busy frame", 8'h01, 200, 4, 2);
    frame_phase <= #1 1;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    busy_after_push(3);
    repeat (20) @(posedge clk);
    @(negedge clk);
    extra_done = 8'h01;
    extra_done_frames = 1;
    for (int k = 0; k < 12 && $signed(dut.balance[0]) != 1; k++) @(negedge clk);
    expect_equal("balance after a busy frame with a done", $signed(dut.balance[0]), 1);
    script_busy <= #1 8'h00;
    extra_done_frames = 1;
    for (int k = 0; k < 12 && $signed(dut.balance[0]) == 1; k++) @(negedge clk);
    expect_equal("balance after an idle frame with a done", $signed(dut.balance[0]), 2);
    script_busy <= #1 8'h01;
    expect_equal("link 0 occupancy after the idle frame with a done", dut.occupancy[0], 3);
    expect_equal("persistence after the idle frame", dut.persist_count[0], 1);
    expect_equal("mismatch pulses after the idle frame", mismatch_pulses, 0);
    repeat (8) @(posedge clk);
    expect_equal("link 0 occupancy after the next busy frame", dut.occupancy[0], 2);
    expect_equal("balance after the next busy frame", $signed(dut.balance[0]), 1);
    expect_equal("mismatch pulses after the next busy frame", mismatch_pulses, 1);
    if (kill_waits_idle == 0) fail("no done kill waited for a busy frame");
    summary();
  endtask

  // A push at the edge where the last survivor of a stale kill drains goes straight into the
  // head with now + readout, not with the late tail's time plus the readout. One edge earlier
  // or later it moves up from the next register or enters an empty link, with now + readout
  // as well.
  task automatic test_push_into_head();
    int straight;
    straight = 0;
    for (int offset = 0; offset < 6; offset++) begin
      logic [15:0] head;
      logic [15:0] tail;
      int          waited;
      start($sformatf("push into the head after a stale kill, offset %0d", offset), 8'h01, 100, 4, 2);
      frame_phase <= #1 1;
      script_busy <= #1 8'h00;
      script_done <= #1 8'h00;
      frame_mode <= #1 FRAMES_SCRIPT;
      repeat (40) @(posedge clk);
      busy_after_push(6);
      script_busy <= #1 8'h00;
      waited = 0;
      while (dut.kill[0] == 0 && waited < 60) begin
        @(negedge clk);
        waited++;
      end
      script_busy <= #1 8'h01;
      while (dut.kill[0] != 0) @(negedge clk);
      while (!rtl_head_valid[0]) @(negedge clk);
      expect_equal("survivors of the stale kill", dut.occupancy[0], 1);
      head = rtl_head_time[0];
      tail = rtl_tail[0];
      // a push reaches the link three edges after its arrival
      while (dut.now != 16'(head - 16'd5 + 16'(offset))) @(negedge clk);
      arrivals <= arrivals + 1;
      repeat (8) begin
        @(negedge clk);
        if (push_mask[0] && rtl_pop[0] && dut.occupancy[0] == 1) begin
          logic [15:0] drain;
          straight++;
          drain = dut.now;
          @(negedge clk);
          expect_equal("head after a push straight into it", rtl_head_time[0], 16'(drain + 16'd100));
          expect_equal("tail after a push straight into the head", rtl_tail[0], 16'(tail + 16'd100));
        end
      end
      wait_empty(1000);
      summary();
    end
    expect_equal("pushes straight into the head", straight, 1);
  endtask

  // At persistence 1 a balance of one never kills: one extra done leaves link 0 at +1 with
  // its backlog, and a second one kills an event
  task automatic test_kill_limit();
    start("a balance of one never kills", 8'h01, 200, 4, 2);
    persist <= #1 4'd1;
    frame_phase <= #1 1;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (40) @(posedge clk);
    busy_after_push(3);
    repeat (20) @(posedge clk);
    @(negedge clk);
    extra_done = 8'h01;
    extra_done_frames = 1;
    repeat (16) @(negedge clk);
    expect_equal("balance after one extra done", $signed(dut.balance[0]), 1);
    expect_equal("link 0 occupancy after one extra done", dut.occupancy[0], 3);
    expect_equal("mismatch pulses after one extra done", mismatch_pulses, 0);
    extra_done_frames = 1;
    repeat (16) @(negedge clk);
    expect_equal("balance after a second extra done", $signed(dut.balance[0]), 1);
    expect_equal("link 0 occupancy after a second extra done", dut.occupancy[0], 2);
    expect_equal("done kills", kills_taken, 1);
    summary();
  endtask

  // Front ends one cycle off their readout of 14, fed every six cycles and held at the
  // threshold of margin 4. One at 13 takes about one done kill in 14 events, one at 15 is
  // counted in the full flag with one more step, and neither holds more than 60 events,
  // with or without a frame lost.
  task automatic test_front_off_by_one();
    int slow_peak [2];
    for (int phase = 0; phase < 4; phase++) begin
      for (int run = 0; run < 3; run++) begin
        int    peak;
        int    front_readout;
        int    lost_at;
        string lost_text;
        front_readout = (run == 0) ? 13 : 15;
        lost_at = (run == 2) ? 1500 : -1;
        lost_text = (run == 2) ? " with a frame lost" : "";
        start($sformatf("front end at readout %0d against 14%s, phase %0d", front_readout, lost_text, phase),
              8'h01, 14, 4, 4);
        fe_readout[0] = front_readout;
        echo_delay <= #1 17;
        frame_phase <= #1 phase;
        frame_mode <= #1 FRAMES_FRONT;
        repeat (80) @(posedge clk);
        peak = 0;
        fork
          accepts(1000, 6);
        join_none
        for (int k = 0; k < 6000; k++) begin
          @(posedge clk);
          if (k == lost_at) frames_lost = 1;
          if (fe_queue[0].size() > peak) peak = fe_queue[0].size();
        end
        disable fork;
        if (run == 0) begin
          if (peak > 60) fail($sformatf("faster front end holds %0d events", peak));
          if (kills_taken * 11 > issued || kills_taken * 17 < issued) begin
            fail($sformatf("%0d done kills in %0d events", kills_taken, issued));
          end
          expect_equal("mismatch pulses other than kills", mismatch_pulses - kills_taken, 0);
        end else begin
          slow_peak[run - 1] = peak;
          if (holds == 0) fail("the slower front end held no accept");
        end
        summary();
      end
      if (slow_peak[0] > 60) fail($sformatf("slower front end holds %0d events", slow_peak[0]));
      if (slow_peak[1] > 60) fail($sformatf("slower front end holds %0d events with a frame lost", slow_peak[1]));
    end
  endtask

  // LINK RULES OF RELEASE 1.6
  // Events of three cycles on every link, pushed a multiple of four cycles apart, with frames
  // from a front end that agrees, at persistence 2 and 1. The runs step the pushes and the
  // front end's busy sample through each cycle of the frame period. An event can fall between
  // two closes while the sample falls inside it, and an idle of one cycle can do the same on
  // the other side. No correction may follow.
  // The sample delay is 16 or 17 cycles at a round trip of four frames. At 19 cycles, frame
  // phase 1 and pushes every four cycles, the done balance falls to -2 on both releases.
  task automatic test_short_events();
    int spacings [3] = '{4, 8, 12};
    for (int persistence = 2; persistence >= 1; persistence--) begin
      foreach (spacings[s]) begin
        for (int phase = 0; phase < 4; phase++) begin
          for (int delay = 16; delay < 18; delay++) begin
            for (int offset = 0; offset < 4; offset++) begin
              start($sformatf("events of 3 cycles every %0d, persistence %0d, phase %0d, delay %0d, offset %0d",
                              spacings[s], persistence, phase, delay, offset), 8'hff, 3, 4);
              persist <= #1 4'(persistence);
              echo_delay <= #1 delay;
              frame_phase <= #1 phase;
              frame_mode <= #1 FRAMES_FRONT;
              repeat (40 + offset) @(posedge clk);
              accepts(1200 / spacings[s], spacings[s]);
              wait_issued();
              wait_empty(100);
              repeat (100) @(posedge clk);
              expect_equal("holds", holds, 0);
              expect_equal("mismatch pulses", mismatch_pulses, 0);
              for (int l = 0; l < LINKS; l++) begin
                expect_equal($sformatf("link %0d balance with both sides idle", l), $signed(dut.balance[l]), 0);
              end
              summary();
            end
          end
        end
      end
    end
  endtask

  // Events of seven cycles pushed eight cycles apart leave every link empty after one edge in
  // eight, and busy at every close when that edge is not a close. A frame whose sample falls
  // on it says not busy; at persistence 1 that frame alone would kill the backlog if the
  // window were busy-all. No stale kill may follow.
  task automatic test_one_edge_idle();
    int idle_frames;
    idle_frames = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int delay = 16; delay < 20; delay++) begin
        for (int offset = 0; offset < 4; offset++) begin
          start($sformatf("idle of one edge in eight, frame phase %0d, sample delay %0d, push offset %0d", phase, delay,
                          offset), 8'hff, 7, 4);
          persist <= #1 4'd1;
          echo_delay <= #1 delay;
          frame_phase <= #1 phase;
          frame_mode <= #1 FRAMES_ECHO;
          repeat (40 + offset) @(posedge clk);
          fork
            accepts(100, 8);
            // frames that find every link idle inside the traffic
            repeat (760) begin
              @(negedge clk);
              if (issued > 4 && frame_valid && frame_busy == 8'h00) idle_frames++;
            end
          join
          wait_issued();
          wait_empty(100);
          repeat (100) @(posedge clk);
          expect_equal("holds", holds, 0);
          expect_equal("mismatch pulses", mismatch_pulses, 0);
          summary();
        end
      end
    end
    if (idle_frames == 0) fail("no frame sampled the idle edge");
  endtask

  // A front end at readout 7 against the model's 6, fed every six cycles, loses 100 or 300
  // frames in a row from 25 or 400 cycles after the first accept. More than three drained
  // periods become pending during the loss, and the block runs on time alone there. The first
  // frame after the loss finds the front end busy with its lag, so that dispatch clears and
  // disarms the balance and the link holds the accepts until a frame reports the front end
  // idle. Accepts then resume, the balance is armed again, and the front end never holds more
  // than the threshold. The flag register loads the hold one edge after the dispatch, so an
  // accept decided at that edge still issues.
  task automatic test_loss_overflow();
    int slipped;
    slipped = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int run = 0; run < 4; run++) begin
        int lost;
        int loss_at;
        int peak;
        int stage;                       // 0 before the loss, 1 in it, 2 held, 3 confirmed
        int issued_held;
        int holds_before;
        bit overflowed;
        bit issued_in_hold;
        bit rearmed;
        lost = (run % 2 == 0) ? 100 : 300;
        loss_at = (run < 2) ? 25 : 400;
        start($sformatf("%0d frames lost from %0d cycles after the first accept, phase %0d", lost, loss_at, phase),
              8'h01, 6, 4, 4);
        fe_readout[0] = 7;
        echo_delay <= #1 17;
        frame_phase <= #1 phase;
        frame_mode <= #1 FRAMES_FRONT;
        repeat (80) @(posedge clk);
        fork
          accepts(700, 6);
        join_none
        while (issued == 0) @(negedge clk);
        peak = 0;
        stage = 0;
        issued_held = 0;
        holds_before = 0;
        overflowed = 1'b0;
        issued_in_hold = 1'b0;
        rearmed = 1'b0;
        for (int k = 0; k < 4000; k++) begin
          @(negedge clk);
          if (k == loss_at) begin
            frames_lost = lost;
            stage = 1;
          end
          if (fe_queue[0].size() > peak) peak = fe_queue[0].size();
          if (stage == 1 && m_pending[0] == OVERFLOW) overflowed = 1'b1;
          if (stage == 1 && frames_lost == 0 && dut.served[0]) begin
            // the first dispatch after the loss takes effect at the coming edge
            if (!dut.link_busy[0]) fail("the first frame after the loss reports link 0 idle");
            issued_held = issued;
            @(negedge clk);
            expect_equal("link 0 balance after the first frame after the loss", $signed(dut.balance[0]), 0);
            expect_equal("link 0 armed after the first frame after the loss", dut.armed[0], 0);
            @(negedge clk);
            if (!flag) fail("flag clear one edge after the first frame after the loss");
            slipped += issued - issued_held;
            issued_held = issued;
            holds_before = holds;
            stage = 2;
          end else if (stage == 2) begin
            if (issued != issued_held && !issued_in_hold) begin
              fail("an accept issued while the front end reports the lag");
              issued_in_hold = 1'b1;
            end
            if (dut.served[0] && !dut.link_busy[0]) begin
              if (holds == holds_before) fail("no accept held after the loss");
              stage = 3;
            end
          end else if (stage == 3 && dut.armed[0]) begin
            rearmed = 1'b1;
          end
        end
        disable fork;
        if (!overflowed) fail("the pending count did not overflow during the loss");
        if (stage != 3) fail($sformatf("link 0 did not return to service after the loss (stage %0d)", stage));
        if (!rearmed) fail("link 0 balance not armed again after the front end reported idle");
        if (issued <= issued_held) fail("no accept issued after the front end reported idle");
        if (peak > 60) fail($sformatf("front end holds %0d events", peak));
        summary();
      end
    end
    $display("  accepts issued at the edge after the first frame after a loss: %0d in 16 runs", slipped);
  endtask

  // GAP COUNT AND CLEARED LAG
  // Link 0 at readout 4, fed four cycles apart, drains one event in every frame period, so
  // each dispatch in a burst takes one drained period. The scripted frames say busy with no
  // done, and persistence 15 keeps the busy check from correcting the link.
  task automatic start_run(input string name, input int margin_value);
    start(name, 8'h01, 4, margin_value, 2);
    persist <= #1 4'd15;
    frame_phase <= #1 1;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (20) @(posedge clk);
    expect_equal("link 0 armed by the idle frames", dut.armed[0], 1);
    script_busy <= #1 8'h01;
  endtask

  // Busy frames with a done raise the armed balance of the empty link 0 to target
  task automatic raise_balance(input int target);
    int waited;
    extra_done = 8'h01;
    extra_done_frames = target - $signed(dut.balance[0]);
    waited = 0;
    while ($signed(dut.balance[0]) != target && waited < 60) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 balance raised by dones", $signed(dut.balance[0]), target);
    expect_equal("link 0 armed at the raised balance", dut.armed[0], 1);
  endtask

  // A burst takes the armed balance down to kept (-1 unless given, from one above it), and a
  // frame-loss pulse then disarms it. The balance keeps that value, and each later dispatch of
  // a busy frame adds its done less its drained periods to the gap count, which a frame that
  // says not busy returns to 0. With idle_after at 0 or more, the frame after that many drained
  // periods of the gap says not busy and carries a done. The task returns in the cycle before
  // the first dispatch with no drained period and no done, the rearm, or before a busy
  // dispatch that would take the gap count past -8, which restarts the link, or as soon as the
  // gap count reaches stop_net when that is below 0. With idle_rearm the frame of the rearm
  // says not busy.
  task automatic run_down(input int events, input bit idle_rearm, input int idle_after, input int stop_net,
                          output int final_balance, output int final_net, input int kept = -1);
    int taken;
    int steps;
    int waited;
    int pulses;
    int net;
    bit idle_sent;
    taken = 0;
    fork
      accepts(events, 4);
    join_none
    waited = 0;
    while ($signed(dut.balance[0]) != kept && waited < 100) begin
      after_negedge();
      waited++;
      if (dut.served[0]) taken += dut.pending[0];
    end
    expect_equal("link 0 balance at the first drained period", $signed(dut.balance[0]), kept);
    expect_equal($sformatf("link 0 armed at %0d", kept), dut.armed[0], 1);
    pulses = mismatch_pulses;
    loss_request = 1'b1;
    repeat (2) after_negedge();
    expect_equal("link 0 armed after the pulse", dut.armed[0], 0);
    expect_equal("link 0 gap count after the pulse", $signed(dut.gap_net[0]), 0);
    net = 0;
    steps = 0;
    idle_sent = 1'b0;
    waited = 0;
    while (waited < 200) begin
      after_negedge();
      waited++;
      if (dut.armed[0]) fail("link 0 armed at a dispatch with a drained period or a done");
      if ($signed(dut.balance[0]) != kept) fail($sformatf("link 0 balance %0d while disarmed", $signed(dut.balance[0])));
      if ($signed(dut.gap_net[0]) != net) fail($sformatf("link 0 gap count %0d, expected %0d", $signed(dut.gap_net[0]), net));
      if (stop_net < 0 && net == stop_net) break;
      if (dut.served[0]) begin
        if (dut.pending[0] == 0 && !dut.link_done[0]) break;
        if (dut.link_busy[0] && net + int'(dut.link_done[0]) - int'(dut.pending[0]) < NET_LOW) break;
        taken += dut.pending[0];
        steps += dut.pending[0];
        if (dut.link_busy[0]) begin
          net = net + int'(dut.link_done[0]) - int'(dut.pending[0]);
        end else begin
          net = 0;
          script_busy <= #1 8'h01;
          script_done <= #1 8'h00;
          idle_sent = 1'b1;
        end
        if (idle_after >= 0 && !idle_sent && steps >= idle_after) begin
          script_busy <= #1 8'h00;
          script_done <= #1 8'h01;
        end
        if (idle_rearm && taken == events) script_busy <= #1 8'h00;
      end
    end
    if (waited >= 200) fail("no rearm after the burst");
    if (idle_after >= 0 && !idle_sent) fail("no frame that says not busy in the gap");
    if (stop_net >= 0) begin
      expect_equal("drained periods of the burst", taken, events);
      expect_equal("link 0 busy at the rearm", dut.link_busy[0], !idle_rearm);
    end
    expect_equal("mismatch pulses while disarmed", mismatch_pulses, pulses);
    final_balance = $signed(dut.balance[0]);
    final_net = $signed(dut.gap_net[0]);
  endtask

  // A balance stopped at -1 keeps its value through the gap while the drained periods gather
  // in the gap count, and the rearm clears both, adding their sum to the cleared lag, which
  // busy frames keep
  task automatic test_run_cleared();
    int final_balance;
    int final_net;
    start_run("gap count of a balance stopped at -1 goes into the cleared lag at the rearm", 4);
    run_down(6, 1'b0, -1, 0, final_balance, final_net);
    expect_equal("link 0 balance before the rearm", final_balance, -1);
    expect_equal("link 0 gap count before the rearm", final_net, -5);
    after_negedge();
    expect_equal("link 0 armed at the rearm", dut.armed[0], 1);
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), 0);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("link 0 cleared lag at the rearm", dut.lag_cleared[0], 6);
    expect_equal("link 0 unconfirmed after the rearm", dut.unconfirmed[0], 0);
    repeat (12) after_negedge();
    expect_equal("link 0 cleared lag after more busy frames", dut.lag_cleared[0], 6);
    expect_equal("link 0 gap count after more busy frames", $signed(dut.gap_net[0]), 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    expect_equal("holds", holds, 0);
    summary();
  endtask

  // One frame that says not busy returns the cleared lag to 0, so runs of five and four cleared
  // events on either side of it restart nothing. The frame carries a done, so that it is no
  // agreed idle frame, and takes the balance to +1. In a third gap a frame that says not busy
  // returns the gap count to 0, so that only the drained periods after it are cleared.
  task automatic test_lag_reset();
    int final_balance;
    int final_net;
    int waited;
    start_run("cleared lag and gap count return to 0 at a frame that says not busy", 4);
    run_down(5, 1'b0, -1, 0, final_balance, final_net);
    after_negedge();
    expect_equal("link 0 cleared lag at the first rearm", dut.lag_cleared[0], 5);
    script_busy <= #1 8'h00;
    script_done <= #1 8'h01;
    waited = 0;
    while (!(dut.served[0] && !dut.link_busy[0]) && waited < 20) begin
      after_negedge();
      waited++;
    end
    script_busy <= #1 8'h01;
    script_done <= #1 8'h00;
    after_negedge();
    expect_equal("link 0 cleared lag after a frame that says not busy", dut.lag_cleared[0], 0);
    expect_equal("link 0 balance after a frame that says not busy with a done", $signed(dut.balance[0]), 1);
    run_down(5, 1'b0, -1, 0, final_balance, final_net);
    expect_equal("link 0 gap count before the second rearm", final_net, -3);
    after_negedge();
    expect_equal("link 0 armed at the second rearm", dut.armed[0], 1);
    expect_equal("link 0 cleared lag at the second rearm", dut.lag_cleared[0], 4);
    run_down(7, 1'b0, 3, 0, final_balance, final_net);
    expect_equal("link 0 cleared lag after the frame that says not busy in the gap", dut.lag_cleared[0], 0);
    expect_equal("link 0 gap count before the third rearm", final_net, -2);
    after_negedge();
    expect_equal("link 0 armed at the third rearm", dut.armed[0], 1);
    expect_equal("link 0 cleared lag at the third rearm", dut.lag_cleared[0], 3);
    expect_equal("restarts by cleared lag", lag_restarts, 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // A new round trip and a disable both return the cleared lag and the gap count to 0
  task automatic test_lag_clear();
    int final_balance;
    int final_net;
    int waited;
    start_run("cleared lag and gap count return to 0 at a new round trip and at a disable", 4);
    run_down(5, 1'b0, -1, 0, final_balance, final_net);
    after_negedge();
    expect_equal("link 0 cleared lag at the first rearm", dut.lag_cleared[0], 5);
    repeat (12) after_negedge();
    run_down(6, 1'b0, -1, -2, final_balance, final_net);
    expect_equal("link 0 gap count before the new round trip", final_net, -2);
    expect_equal("link 0 cleared lag before the new round trip", dut.lag_cleared[0], 5);
    @(posedge clk);
    rtt <= #1 4'd3;
    repeat (3) after_negedge();
    expect_equal("link 0 cleared lag after a new round trip", dut.lag_cleared[0], 0);
    expect_equal("link 0 gap count after a new round trip", $signed(dut.gap_net[0]), 0);
    waited = 0;
    while (!dut.armed[0] && waited < 200) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 armed after the blanking", dut.armed[0], 1);
    expect_equal("link 0 cleared lag after the blanking", dut.lag_cleared[0], 0);
    repeat (40) after_negedge();
    run_down(5, 1'b0, -1, 0, final_balance, final_net);
    after_negedge();
    expect_equal("link 0 cleared lag at the second rearm", dut.lag_cleared[0], 5);
    repeat (12) after_negedge();
    run_down(6, 1'b0, -1, -2, final_balance, final_net);
    expect_equal("link 0 gap count before the disable", final_net, -2);
    ring_write(BASE, 32'h0000_0000);
    repeat (2) after_negedge();
    expect_equal("link 0 cleared lag after the disable", dut.lag_cleared[0], 0);
    expect_equal("link 0 gap count after the disable", $signed(dut.gap_net[0]), 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // Cleared events reach eight at a rearm, in runs of three or in one run of nine, whose gap
  // count reaches -8 and whose sum of -9 with the balance clears eight at most. In one run of
  // ten the gap count would pass -8 at a busy frame before the rearm. At a busy frame the link
  // restarts as after an overflow: balance 0, disarmed and unconfirmed, with the flag loaded at
  // that edge, and accepts are held until a frame says not busy. At a frame that says not busy
  // nothing restarts: the link is armed with balance 0, the cleared lag returns to 0 and nothing
  // is held.
  task automatic test_lag_restart(input bit busy_frame, input int runs, input int events);
    int    final_balance;
    int    final_net;
    int    issued_before;
    int    waited;
    bit    past;
    string where;
    past = events - 1 > -NET_LOW;
    where = past ? "the dispatch past -8" : "the last rearm";
    start_run($sformatf("%0s at a %0s frame, %0d runs of %0d events", past ? "gap count passes -8" : "cleared lag reaches eight",
                        busy_frame ? "busy" : "not-busy", runs, events), 4);
    for (int run = 0; run < runs; run++) begin
      run_down(events, !busy_frame && run == runs - 1, -1, (past && run == runs - 1) ? NET_LOW : 0,
               final_balance, final_net);
      expect_equal($sformatf("link 0 balance before rearm %0d", run), final_balance, -1);
      expect_equal($sformatf("link 0 gap count before rearm %0d", run), final_net,
                   (events - 1 > -NET_LOW) ? NET_LOW : 1 - events);
      if (run < runs - 1) begin
        after_negedge();
        expect_equal($sformatf("link 0 cleared lag after rearm %0d", run), dut.lag_cleared[0], events * (run + 1));
        expect_equal($sformatf("link 0 armed after rearm %0d", run), dut.armed[0], 1);
      end
    end
    if (past) begin
      waited = 0;
      while (!dut.served[0] && waited < 8) begin
        after_negedge();
        waited++;
      end
      expect_equal("link 0 busy at the dispatch past -8", dut.link_busy[0], 1);
      expect_equal("link 0 done at the dispatch past -8", dut.link_done[0], 0);
      expect_equal("link 0 drained periods at the dispatch past -8", dut.pending[0], 1);
      expect_equal("link 0 gap count before the dispatch past -8", $signed(dut.gap_net[0]), NET_LOW);
      expect_equal("flag before the dispatch past -8", flag, 0);
    end
    after_negedge();
    expect_equal("restarts by cleared lag", lag_restarts, busy_frame && !past);
    expect_equal("restarts by the gap count", net_restarts, busy_frame && past);
    expect_equal($sformatf("link 0 balance at %0s", where), $signed(dut.balance[0]), 0);
    expect_equal($sformatf("link 0 armed at %0s", where), dut.armed[0], !busy_frame);
    expect_equal($sformatf("link 0 gap count at %0s", where), $signed(dut.gap_net[0]), 0);
    expect_equal($sformatf("link 0 cleared lag at %0s", where), dut.lag_cleared[0], 0);
    expect_equal($sformatf("link 0 unconfirmed at %0s", where), dut.unconfirmed[0], busy_frame);
    expect_equal($sformatf("flag loaded at the edge of %0s", where), flag, busy_frame);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    issued_before = issued;
    fork
      accepts(2, 4);
    join_none
    repeat (24) after_negedge();
    if (busy_frame) begin
      expect_equal("accepts issued while the link waits for a frame that says not busy", issued, issued_before);
      if (holds == 0) fail("no accept held after the restart");
      script_busy <= #1 8'h00;
      waited = 0;
      while (!(dut.served[0] && !dut.link_busy[0]) && waited < 20) begin
        after_negedge();
        waited++;
      end
      after_negedge();
      expect_equal("link 0 unconfirmed after a frame that says not busy", dut.unconfirmed[0], 0);
      wait_issued();
    end else begin
      expect_equal("holds", holds, 0);
    end
    expect_equal("accepts issued after the last rearm", issued, issued_before + 2);
    repeat (20) after_negedge();
    expect_equal("link 0 armed again", dut.armed[0], 1);
    summary();
  endtask

  // A balance of +2 at a gap stops, dispatches with dones leave it while disarmed and raise the
  // gap count to +2, and the rearm sets the balance to their sum of +4 and returns the count to
  // 0 with no lag
  task automatic test_kept_two();
    int waited;
    int net_peak;
    int last;
    bit rearmed;
    start("a balance of +2 is kept through a gap", 8'h01, 100, 4, 2);
    persist <= #1 4'd15;
    frame_phase <= #1 1;
    script_busy <= #1 8'h00;
    script_done <= #1 8'h00;
    frame_mode <= #1 FRAMES_SCRIPT;
    repeat (20) @(posedge clk);
    script_busy <= #1 8'h01;
    accepts(3, 4);
    wait_issued();
    after_negedge();
    extra_done = 8'h01;
    extra_done_frames = 2;
    waited = 0;
    while ($signed(dut.balance[0]) != 2 && waited < 20) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 balance after two dones", $signed(dut.balance[0]), 2);
    expect_equal("link 0 armed at +2", dut.armed[0], 1);
    // two more dones reach the link after the pulse
    extra_done_frames = 2;
    loss_request = 1'b1;
    repeat (2) after_negedge();
    expect_equal("link 0 armed after the pulse", dut.armed[0], 0);
    expect_equal("link 0 gap count after the pulse", $signed(dut.gap_net[0]), 0);
    rearmed = 1'b0;
    net_peak = 0;
    last = 0;
    for (int k = 0; k < 40 && !rearmed; k++) begin
      after_negedge();
      rearmed = dut.armed[0];
      if (!rearmed) begin
        expect_equal("link 0 balance kept", $signed(dut.balance[0]), 2);
        last = $signed(dut.gap_net[0]);
        if (last > net_peak) net_peak = last;
      end
    end
    if (!rearmed) fail("link 0 was not armed again");
    expect_equal("link 0 gap count before the rearm", net_peak, 2);
    expect_equal("link 0 gap count at the dispatch of the rearm", last, 2);
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), 4);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("re-arms that set the balance to the sum", rearm_summed, 1);
    expect_equal("link 0 cleared lag", dut.lag_cleared[0], 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // A balance of +2 or more at a gap is kept while frames with dones hold off the rearm and the
  // drained periods of a burst then take the gap count to -3 or below. The sum of the two is
  // negative at the rearm, so the rearm clears the balance and adds that sum to the cleared lag.
  task automatic test_kept_drain();
    int waited;
    int kept;
    int net;
    int last;
    bit rearmed;
    start_run("a balance of +2 is kept through a gap while the gap count falls, and cleared at the rearm", 4);
    extra_done = 8'h01;
    extra_done_frames = 2;
    waited = 0;
    while ($signed(dut.balance[0]) != 2 && waited < 40) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 balance after two dones", $signed(dut.balance[0]), 2);
    script_done <= #1 8'h01;
    loss_request = 1'b1;
    repeat (2) after_negedge();
    expect_equal("link 0 armed after the pulse", dut.armed[0], 0);
    kept = $signed(dut.balance[0]);
    if (kept < 2) fail($sformatf("link 0 balance %0d after the pulse", kept));
    fork
      accepts(10, 4);
    join_none
    net = 0;
    last = 0;
    rearmed = 1'b0;
    waited = 0;
    while (!rearmed && waited < 300) begin
      after_negedge();
      waited++;
      rearmed = dut.armed[0];
      if (!rearmed && $signed(dut.balance[0]) != kept) fail($sformatf("link 0 balance %0d, kept %0d", $signed(dut.balance[0]), kept));
      if (!rearmed) last = $signed(dut.gap_net[0]);
      if (!rearmed && last < net) net = last;
      if (dut.served[0] && dut.pending[0] != 0) script_done <= #1 8'h00;
    end
    if (!rearmed) fail("link 0 was not armed again");
    if (kept + net >= 0) fail($sformatf("lowest gap count %0d leaves the sum with the balance at %0d", net, kept + net));
    if (kept + last >= 0) fail($sformatf("gap count %0d leaves the sum with the balance at %0d at the rearm", last, kept + last));
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), 0);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("re-arms that set the balance to the sum", rearm_summed, 0);
    expect_equal("rearms that cleared lag", lag_clears, 1);
    expect_equal("link 0 cleared lag", dut.lag_cleared[0], -(kept + last));
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // A balance of -2 at a gap stays armed and runs on, with a fall counted at every lower step,
  // the full term counting -balance + 1 and the gap count left at 0. The frame-loss pulse falls
  // between dispatches, or on the edge of a dispatch, which may take the balance to -3 first.
  task automatic test_behind_armed(input bit at_dispatch);
    int pulses;
    int waited;
    int kept;
    start_run($sformatf("a balance of -2 runs on armed through a gap, pulse %0s",
                        at_dispatch ? "at a dispatch" : "between dispatches"), 60);
    ignore_flag = 1'b1;
    fork
      accepts(8, 4);
    join_none
    waited = 0;
    while ($signed(dut.balance[0]) != -2 && waited < 100) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 balance before the pulse", $signed(dut.balance[0]), -2);
    expect_equal("mismatch pulses at -2", mismatch_pulses, 1);
    if (at_dispatch) begin
      waited = 0;
      while (!frame_valid && waited < 8) begin
        after_negedge();
        waited++;
      end
    end
    loss_request = 1'b1;
    after_negedge();
    expect_equal("link 0 served at the pulse", dut.served[0], at_dispatch);
    expect_equal("frame gap at the pulse", dut.frame_gap, 1);
    after_negedge();
    expect_equal("link 0 armed after the pulse", dut.armed[0], 1);
    kept = $signed(dut.balance[0]);
    if (at_dispatch) begin
      if (kept != -2 && kept != -3) fail($sformatf("link 0 balance %0d after the pulse", kept));
    end else begin
      expect_equal("link 0 balance after the pulse", kept, -2);
    end
    pulses = mismatch_pulses;
    waited = 0;
    while ($signed(dut.balance[0]) > -5 && waited < 100) begin
      after_negedge();
      waited++;
      if (!dut.armed[0]) fail("link 0 disarmed after the pulse");
      if ($signed(dut.gap_net[0]) != 0) fail("gap count of an armed link");
    end
    expect_equal("link 0 balance after more drained periods", $signed(dut.balance[0]), -5);
    expect_equal("falls after the pulse", mismatch_pulses - pulses, kept + 5);
    expect_equal("link 0 full term", dut.link[0].flag_term, dut.occupancy[0] + 6);
    expect_equal("flag", flag, 1);
    summary();
  endtask

  // The full term counts the balance that a gap keeps and the lag of the gap count, with one
  // more step for a lag of two or more. At margin 60 the flag is therefore set in every cycle
  // in which the count is at -2 or below, while it runs to -6, and the rearm moves the lag into
  // the cleared lag, which the term then counts in its place.
  task automatic test_run_full_term();
    int final_balance;
    int final_net;
    int deep;
    int lag;
    bit finished;
    start_run("full term of a balance and a gap count kept through a gap", 60);
    ignore_flag = 1'b1;
    deep = 0;
    finished = 1'b0;
    fork
      begin
        run_down(7, 1'b0, -1, 0, final_balance, final_net);
        finished = 1'b1;
      end
      while (!finished) begin
        after_negedge();
        if (!dut.armed[0] && $signed(dut.balance[0]) < 0) begin
          lag = -$signed(dut.balance[0]) + (($signed(dut.gap_net[0]) < 0) ? -$signed(dut.gap_net[0]) : 0);
          if ($signed(dut.gap_net[0]) <= -3) deep++;
          expect_equal("full term of the kept balance and the gap count", dut.link[0].flag_term,
                       dut.occupancy[0] + lag + int'(lag >= 2));
          if ($signed(dut.gap_net[0]) <= -2 && !flag) fail("flag clear with a gap count of -2 or below");
        end
      end
    join
    if (deep == 0) fail("no cycle with a gap count of -3 or below");
    expect_equal("link 0 gap count before the rearm", final_net, -6);
    after_negedge();
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), 0);
    expect_equal("link 0 cleared lag at the rearm", dut.lag_cleared[0], 7);
    expect_equal("full term at the rearm", dut.link[0].flag_term, dut.occupancy[0] + 8);
    summary();
  endtask

  // A phantom while the balance is disarmed stands for a drain that a negative sum of the
  // balance and the gap count has already counted, so it adds one to the count. Link 0 is
  // disarmed at -1, or at +3, with a gap count of -8, and busy frames with a done follow while
  // the model empties, so that the busy check adds phantoms at persistence 2. The dones take the
  // count up to +7, where it stays. The rearm then clears no lag, clears a balance of -1 and
  // sets one of +3 to its sum of +10 with the count.
  task automatic test_net_credit(input int kept);
    int final_balance;
    int final_net;
    int net;
    int last;
    int credited;
    int held_frames;
    int waited;
    start_run($sformatf("phantom credit and limits of the gap count, balance %0d", kept), 4);
    if (kept >= 0) raise_balance(kept + 1);
    run_down(9, 1'b0, -1, NET_LOW, final_balance, final_net, kept);
    expect_equal("link 0 gap count before the phantoms", final_net, NET_LOW);
    script_done <= #1 8'h01;
    persist <= #1 4'd2;
    net = final_net;
    credited = 0;
    held_frames = 0;
    waited = 0;
    while (held_frames < 3 && waited < 400) begin
      after_negedge();
      waited++;
      if (dut.armed[0]) fail("link 0 armed at a dispatch with a done");
      if ($signed(dut.balance[0]) != kept) fail($sformatf("link 0 balance %0d while disarmed", $signed(dut.balance[0])));
      if ($signed(dut.gap_net[0]) != net) fail($sformatf("link 0 gap count %0d, expected %0d", $signed(dut.gap_net[0]), net));
      if (dut.served[0]) begin
        bit credit;
        credit = dut.lane_phantom[0] && kept + net < 0;
        if (credit) credited++;
        if (net == NET_HIGH && dut.link_done[0] && dut.pending[0] == 0) held_frames++;
        net = net + int'(dut.link_done[0]) - int'(dut.pending[0]) + int'(credit);
        if (net > NET_HIGH) net = NET_HIGH;
        if (net < NET_LOW) fail("the gap count would pass -8, which restarts link 0");
      end
    end
    if (credited == 0) fail("no phantom credited the gap count");
    if (held_frames < 3) fail("the gap count was not held at +7");
    expect_equal("phantom credits in the model", net_credits, credited);
    script_done <= #1 8'h00;
    persist <= #1 4'd15;
    last = net;
    waited = 0;
    while (!dut.armed[0] && waited < 40) begin
      after_negedge();
      waited++;
      if (!dut.armed[0]) last = $signed(dut.gap_net[0]);
    end
    expect_equal("link 0 armed at the rearm", dut.armed[0], 1);
    expect_equal("link 0 gap count at the dispatch of the rearm", last, NET_HIGH);
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), (kept > 1) ? kept + NET_HIGH : 0);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("link 0 cleared lag at the rearm", dut.lag_cleared[0], 0);
    summary();
  endtask

  // A front end at readout 7 against the model's 6, fed every six cycles, that loses one frame
  // every 42 cycles. Every gap finds the balance at 0 or -1, and the gap count keeps the lag that
  // the front end gains until the rearm, so the cleared lag restarts the link before the front
  // end holds more than 60 events.
  task automatic test_slow_losses();
    for (int phase = 0; phase < 4; phase++) begin
      int peak;
      start($sformatf("front end at readout 7 against 6 losing one frame in 42 cycles, phase %0d", phase),
            8'h01, 6, 4, 4);
      fe_readout[0] = 7;
      echo_delay <= #1 17;
      frame_phase <= #1 phase;
      frame_mode <= #1 FRAMES_FRONT;
      repeat (80) @(posedge clk);
      fork
        accepts(1000, 6);
      join_none
      while (issued == 0) after_negedge();
      peak = 0;
      for (int k = 0; k < 5500; k++) begin
        @(posedge clk);
        if (k >= 45 && (k - 45) % 42 == 0) frames_lost = 1;
        if (fe_queue[0].size() > peak) peak = fe_queue[0].size();
      end
      disable fork;
      if (peak > 60) fail($sformatf("front end holds %0d events", peak));
      if (lag_restarts == 0) fail("no restart by cleared lag");
      if (holds == 0) fail("no accept held");
      $display("  front-end peak %0d events", peak);
      summary();
    end
  endtask

  // LAG IN THE FULL TERM
  // A front end at readout 7 against the model's 6, fed every six cycles, loses one frame every
  // 38 to 50 cycles until it holds seven events, and then none. Its rearms clear up to seven
  // events of lag, which the full term counts until a frame reports the link not busy, so the
  // link is held that much earlier and the front end never holds more than 60 events. A run that
  // keeps cleared lag after the losses must set the flag where the balance alone would not.
  task automatic test_clean_after_losses();
    int kept_runs;
    kept_runs = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int spacing = 38; spacing <= 50; spacing += 4) begin
        int peak;
        int lost;
        int cleared;
        bit losing;
        start($sformatf("front end at readout 7 against 6 losing one frame in %0d cycles until it holds seven events, phase %0d",
                        spacing, phase), 8'h01, 6, 4, 4);
        fe_readout[0] = 7;
        echo_delay <= #1 17;
        frame_phase <= #1 phase;
        frame_mode <= #1 FRAMES_FRONT;
        repeat (80) @(posedge clk);
        fork
          accepts(1000, 6);
        join_none
        while (issued == 0) after_negedge();
        peak = 0;
        lost = 0;
        cleared = 0;
        losing = 1'b1;
        for (int k = 0; k < 6000; k++) begin
          @(posedge clk);
          if (losing && k >= 30 && (k - 30) % spacing == 0) begin
            if (fe_queue[0].size() >= 7) begin
              losing = 1'b0;
            end else begin
              frames_lost = 1;
              lost++;
            end
          end
          if (fe_queue[0].size() > peak) peak = fe_queue[0].size();
          if (!losing && dut.lag_cleared[0] > cleared) cleared = dut.lag_cleared[0];
        end
        disable fork;
        if (losing) fail("the front end never reached seven events");
        if (lost < 3) fail($sformatf("only %0d frames lost", lost));
        if (peak > 60) fail($sformatf("front end holds %0d events", peak));
        if (cleared != 0 && lag_holds == 0) fail("cleared lag never set the flag where the balance alone would not");
        if (cleared == 7 && lag_restarts == 0) kept_runs++;
        $display("  %0d frames lost, cleared lag %0d after them, front-end peak %0d events", lost, cleared, peak);
        summary();
      end
    end
    if (kept_runs == 0) fail("no run kept seven events of cleared lag without a restart");
  endtask

  // A balance stopped at -1 with the gap count falling by one at each dispatch of a burst, at
  // margins where the count alone brings the full term to the threshold. The term counts
  // max(0, -gap count) with one more step, and the flag rises at the edge of the dispatch whose
  // fall brings the occupancy before it plus the lag after it to the threshold, one edge before
  // the term's own register would set it.
  task automatic test_net_hold(input int margin_value);
    int final_balance;
    int final_net;
    int threshold;
    int own_edge;
    int lag;
    int last_term;
    int last_occupancy;
    int last_net;
    bit last_served;
    bit last_flag;
    bit finished;
    threshold = 64 - margin_value;
    start_run($sformatf("gap count in the full term and its fall at the flag's own edge, margin %0d", margin_value),
              margin_value);
    ignore_flag = 1'b1;
    own_edge = 0;
    last_term = 0;
    last_occupancy = 0;
    last_net = 0;
    last_served = 1'b0;
    last_flag = 1'b0;
    finished = 1'b0;
    fork
      begin
        run_down(9, 1'b0, -1, 0, final_balance, final_net);
        finished = 1'b1;
      end
      while (!finished) begin
        after_negedge();
        if (!dut.armed[0] && $signed(dut.balance[0]) == -1 && dut.lag_cleared[0] == 0) begin
          lag = 1 + (($signed(dut.gap_net[0]) < 0) ? -$signed(dut.gap_net[0]) : 0);
          expect_equal("full term of the kept balance and the gap count", dut.link[0].flag_term,
                       dut.occupancy[0] + lag + int'(lag >= 2));
          if (flag && !last_flag && last_term < threshold) begin
            own_edge++;
            expect_equal("dispatch at the edge that set the flag", last_served, 1);
            if ($signed(dut.gap_net[0]) >= last_net) fail("the flag rose at an edge with no fall of the gap count");
            if (last_occupancy + lag + int'(lag >= 2) < threshold) fail("the flag rose below the threshold");
          end
          if (!flag && last_term >= threshold) fail("flag clear after a full term at the threshold");
        end
        last_term = dut.link[0].flag_term;
        last_occupancy = dut.occupancy[0];
        last_net = $signed(dut.gap_net[0]);
        last_served = dut.served[0];
        last_flag = flag;
      end
    join
    expect_equal("link 0 gap count before the rearm", final_net, NET_LOW);
    if (own_edge == 0) fail("no fall of the gap count set the flag at its own edge");
    expect_equal("gap count falls that the model counts", net_falls, 8);
    summary();
  endtask

  // A kept balance of +3 with five events of cleared lag, and a gap count that would pass -8 at
  // a busy dispatch. The link restarts as after an overflow: the balance, the gap count and the
  // cleared lag return to 0, the link is disarmed and unconfirmed, the flag is loaded at that
  // edge, and accepts are held until a frame says not busy.
  task automatic test_net_restart();
    int final_balance;
    int final_net;
    int issued_before;
    int waited;
    start_run("gap count that would pass -8 restarts the link", 4);
    run_down(5, 1'b0, -1, 0, final_balance, final_net);
    after_negedge();
    expect_equal("link 0 cleared lag at the first rearm", dut.lag_cleared[0], 5);
    raise_balance(4);
    expect_equal("link 0 cleared lag with the balance raised", dut.lag_cleared[0], 5);
    run_down(12, 1'b0, -1, NET_LOW, final_balance, final_net, 3);
    expect_equal("link 0 balance kept", final_balance, 3);
    expect_equal("link 0 cleared lag kept", dut.lag_cleared[0], 5);
    waited = 0;
    while (!dut.served[0] && waited < 8) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 busy at the dispatch past -8", dut.link_busy[0], 1);
    expect_equal("link 0 done at the dispatch past -8", dut.link_done[0], 0);
    expect_equal("link 0 drained periods at the dispatch past -8", dut.pending[0], 1);
    expect_equal("link 0 gap count before the dispatch past -8", $signed(dut.gap_net[0]), NET_LOW);
    expect_equal("flag before the dispatch past -8", flag, 0);
    after_negedge();
    expect_equal("restarts by the gap count", net_restarts, 1);
    expect_equal("restarts by cleared lag", lag_restarts, 0);
    expect_equal("link 0 balance at the restart", $signed(dut.balance[0]), 0);
    expect_equal("link 0 armed at the restart", dut.armed[0], 0);
    expect_equal("link 0 gap count at the restart", $signed(dut.gap_net[0]), 0);
    expect_equal("link 0 cleared lag at the restart", dut.lag_cleared[0], 0);
    expect_equal("link 0 unconfirmed at the restart", dut.unconfirmed[0], 1);
    expect_equal("flag loaded at the edge of the restart", flag, 1);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    issued_before = issued;
    fork
      accepts(2, 4);
    join_none
    repeat (24) after_negedge();
    expect_equal("accepts issued while the link waits for a frame that says not busy", issued, issued_before);
    if (holds == 0) fail("no accept held after the restart");
    script_busy <= #1 8'h00;
    waited = 0;
    while (!(dut.served[0] && !dut.link_busy[0]) && waited < 20) begin
      after_negedge();
      waited++;
    end
    after_negedge();
    expect_equal("link 0 unconfirmed after a frame that says not busy", dut.unconfirmed[0], 0);
    wait_issued();
    expect_equal("accepts issued once the link is confirmed", issued, arrivals);
    waited = 0;
    while (!dut.armed[0] && waited < 200) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 armed again", dut.armed[0], 1);
    summary();
  endtask

  // A balance kept through a gap at 2 to 7, with a gap count that leaves the sum of the two
  // negative, or at 0, at the rearm. A negative sum is cleared with the balance and goes into the
  // cleared lag, which the full term then counts. A sum of 0 or more becomes the balance.
  task automatic test_kept_clear(input int kept, input int events);
    int final_balance;
    int final_net;
    int sum;
    int cleared;
    start_run($sformatf("balance of %0d kept through a gap with a gap count of %0d at the rearm", kept, 1 - events), 4);
    raise_balance(kept + 1);
    run_down(events, 1'b0, -1, 0, final_balance, final_net, kept);
    expect_equal("link 0 balance before the rearm", final_balance, kept);
    expect_equal("link 0 gap count before the rearm", final_net, 1 - events);
    sum = kept + final_net;
    cleared = (sum < 0) ? -sum : 0;
    after_negedge();
    expect_equal("link 0 armed at the rearm", dut.armed[0], 1);
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), (sum < 0) ? 0 : sum);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("link 0 cleared lag at the rearm", dut.lag_cleared[0], cleared);
    expect_equal("rearms that cleared lag", lag_clears, sum < 0);
    expect_equal("rearms that set the balance to the sum", rearm_summed, sum >= 0);
    expect_equal("full term at the rearm", dut.link[0].flag_term, dut.occupancy[0] + cleared + int'(cleared >= 2));
    repeat (12) after_negedge();
    expect_equal("link 0 cleared lag after more busy frames", dut.lag_cleared[0], cleared);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // A balance of two or more kept through a gap, with a negative gap count and a sum of 0 or
  // more at the rearm, takes the sum, so that it keeps no lead that the drained periods of the
  // gap took back. One event is then pushed, and a busy frame with a done and no drained period
  // is served while the link holds it, at a persistence of the kept balance plus one. The
  // balance steps up from the sum and stays below the kill limit, so the event is not killed.
  // Had the rearm kept the old lead, the same done would have reached the limit and killed it.
  task automatic test_rearm_sum(input int kept, input int events);
    int final_balance;
    int final_net;
    int sum;
    int waited;
    start_run($sformatf("balance of %0d with a gap count of %0d takes the sum at the rearm, then a done", kept, 1 - events), 4);
    raise_balance(kept + 1);
    run_down(events, 1'b0, -1, 0, final_balance, final_net, kept);
    expect_equal("link 0 balance before the rearm", final_balance, kept);
    expect_equal("link 0 gap count before the rearm", final_net, 1 - events);
    sum = kept + final_net;
    if (final_net >= 0 || sum < 0) fail($sformatf("gap count %0d and balance %0d give no lower sum of 0 or more", final_net, kept));
    after_negedge();
    expect_equal("link 0 armed at the rearm", dut.armed[0], 1);
    expect_equal("link 0 balance at the rearm", $signed(dut.balance[0]), sum);
    expect_equal("link 0 gap count at the rearm", $signed(dut.gap_net[0]), 0);
    expect_equal("link 0 cleared lag at the rearm", dut.lag_cleared[0], 0);
    expect_equal("rearms that set the balance to the sum", rearm_summed, 1);
    expect_equal("rearms that cleared lag", lag_clears, 0);

    // one held event and a done
    persist <= #1 4'(kept + 1);
    fork
      accepts(1, 4);
    join_none
    waited = 0;
    while (dut.occupancy[0] == 0 && waited < 20) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 occupancy after the push", dut.occupancy[0], 1);
    one_busy = 8'h01;
    one_done = 8'h01;
    one_frame = 1'b1;
    waited = 0;
    while (!(dut.served[0] && dut.link_done[0]) && waited < 8) begin
      after_negedge();
      waited++;
    end
    expect_equal("link 0 served with a done", dut.served[0] && dut.link_done[0], 1);
    expect_equal("link 0 busy at the done", dut.link_busy[0], 1);
    expect_equal("link 0 drained periods at the done", dut.pending[0], 0);
    expect_equal("link 0 balance before the done", $signed(dut.balance[0]), sum);
    expect_equal("link 0 head loaded at the done", rtl_head_valid[0], 1);
    expect_equal("link 0 occupancy at the done", dut.occupancy[0], 1);
    expect_equal("link 0 drain at the done", rtl_pop[0], 0);
    after_negedge();
    expect_equal("link 0 balance after the done", $signed(dut.balance[0]), sum + 1);
    expect_equal("link 0 occupancy after the done", dut.occupancy[0], 1);
    expect_equal("done kills", kills_taken, 0);
    persist <= #1 4'd15;

    // the drained period of the event takes the step back
    repeat (28) after_negedge();
    expect_equal("link 0 occupancy once drained", dut.occupancy[0], 0);
    expect_equal("link 0 balance once the drained period is taken", $signed(dut.balance[0]), sum);
    expect_equal("done kills", kills_taken, 0);
    expect_equal("mismatch pulses", mismatch_pulses, 0);
    summary();
  endtask

  // Read-back over the ring
  task automatic test_ring();
    logic [31:0] value;
    start("ring read-back", 8'h5a, 50, 4);
    ring_write(BASE + 16'h0a, 32'd0);
    ring_read(BASE + 16'h0a, value);
    expect_equal("readout written as 0", value, 1);
    ring_write(BASE + 16'h0b, 32'd0);
    ring_read(BASE + 16'h0b, value);
    expect_equal("readout of an enabled link after a write", value, 50);
    ring_read(BASE + 16'h09, value);
    expect_equal("readout of link 1", value, 50);
    ring_read(BASE, value);
    expect_equal("enable mask", value, 32'h5a);
    accepts(3, 4);
    wait_issued();
    ring_read(BASE + 16'h11, value);
    expect_equal("occupancy of link 1", value, 3);
    ring_read(BASE + 16'h10, value);
    expect_equal("occupancy of link 0", value, 0);
    ring_read(BASE + 16'h3f, value);
    expect_equal("unused word", value, 0);
    summary();
  endtask

  initial begin
    string test_name;
    push_valid = 1'b0;
    push_slot = '0;
    ring_in = '0;
    margin = 6'd4;
    rtt = 4'd4;
    persist = 4'd2;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (test_name == "all" || test_name == "uniform") test_uniform();
    if (test_name == "all" || test_name == "burst") test_burst();
    if (test_name == "all" || test_name == "single") test_single();
    if (test_name == "all" || test_name == "together") test_together();
    if (test_name == "all" || test_name == "sustained") test_sustained();
    if (test_name == "all" || test_name == "locked") test_locked_readout();
    if (test_name == "all" || test_name == "idle") test_idle();
    if (test_name == "all" || test_name == "agree") begin
      for (int phase = 0; phase < 4; phase++) begin
        test_agree(1, phase);
        test_agree(15, phase);
      end
    end
    if (test_name == "all" || test_name == "rtt") test_rtt_change();
    if (test_name == "all" || test_name == "phantom") test_phantom();
    if (test_name == "all" || test_name == "stale") test_stale();
    if (test_name == "all" || test_name == "done") test_done();
    if (test_name == "all" || test_name == "excess") test_excess();
    if (test_name == "all" || test_name == "floor") test_floor();
    if (test_name == "all" || test_name == "step") test_excess_step();
    if (test_name == "all" || test_name == "enable") test_enable();
    if (test_name == "all" || test_name == "window") test_stale_window();
    if (test_name == "all" || test_name == "enablepush") test_enable_push();
    if (test_name == "all" || test_name == "slow") test_slow_front();
    if (test_name == "all" || test_name == "stray") test_stray();
    if (test_name == "all" || test_name == "slip") begin
      test_slip(5);
      test_slip(3);
      test_slip(2);
      test_slip(0);
    end
    if (test_name == "all" || test_name == "ring") test_ring();
    if (test_name == "all" || test_name == "killedge") test_kill_edge();
    if (test_name == "all" || test_name == "gapspacing") begin
      test_gap_spacing(3, 1'b0);
      test_gap_spacing(4, 1'b0);
      test_gap_spacing(5, 1'b0);
      test_gap_spacing(4, 1'b1);
    end
    if (test_name == "all" || test_name == "gapedge") begin
      for (int quiet = 2; quiet <= 6; quiet++) begin
        test_gap_edge(quiet);
      end
    end
    if (test_name == "all" || test_name == "gapkeep") test_gap_keep();
    if (test_name == "all" || test_name == "gaptraffic") begin
      for (int phase = 0; phase < 4; phase++) begin
        test_gap_traffic(30, phase);
        test_gap_traffic(2, phase);
        test_gap_traffic(1, phase);
      end
    end
    if (test_name == "all" || test_name == "gapstart") test_gap_start();
    if (test_name == "all" || test_name == "losskeep") test_loss_keep();
    if (test_name == "all" || test_name == "lossserve") begin
      test_loss_serving(0);
      test_loss_serving(1);
    end
    if (test_name == "all" || test_name == "lossenable") test_loss_enable();
    if (test_name == "all" || test_name == "losscut") begin
      for (int phase = 0; phase < 4; phase++) begin
        test_loss_cut(phase);
      end
    end
    if (test_name == "all" || test_name == "killbacklog") test_kill_backlog();
    if (test_name == "all" || test_name == "killschedule") test_kill_wait_schedule();
    if (test_name == "all" || test_name == "killstale") test_kill_wait_stale();
    if (test_name == "all" || test_name == "survivors") test_stale_survivors();
    if (test_name == "all" || test_name == "guard") test_push_guard();
    if (test_name == "all" || test_name == "gappersist") begin
      test_gap_persist(0);
      test_gap_persist(1);
      test_gap_persist(2);
    end
    if (test_name == "all" || test_name == "rearm") test_rearm_clean();
    if (test_name == "all" || test_name == "rearmblocked") test_rearm_blocked();
    if (test_name == "all" || test_name == "killidle") test_kill_wait_idle();
    if (test_name == "all" || test_name == "killlimit") test_kill_limit();
    if (test_name == "all" || test_name == "pushhead") test_push_into_head();
    if (test_name == "all" || test_name == "offbyone") test_front_off_by_one();
    if (test_name == "all" || test_name == "shortevents") test_short_events();
    if (test_name == "all" || test_name == "oneidle") test_one_edge_idle();
    if (test_name == "all" || test_name == "lossoverflow") test_loss_overflow();
    if (test_name == "all" || test_name == "runcleared") test_run_cleared();
    if (test_name == "all" || test_name == "lagreset") test_lag_reset();
    if (test_name == "all" || test_name == "lagclear") test_lag_clear();
    if (test_name == "all" || test_name == "lagrestart") begin
      test_lag_restart(1'b1, 3, 3);
      test_lag_restart(1'b0, 3, 3);
      test_lag_restart(1'b1, 1, 9);
      test_lag_restart(1'b1, 1, 10);
    end
    if (test_name == "all" || test_name == "kepttwo") test_kept_two();
    if (test_name == "all" || test_name == "keptdrain") test_kept_drain();
    if (test_name == "all" || test_name == "behindarmed") begin
      test_behind_armed(1'b0);
      test_behind_armed(1'b1);
    end
    if (test_name == "all" || test_name == "runfull") test_run_full_term();
    if (test_name == "all" || test_name == "netcredit") begin
      test_net_credit(-1);
      test_net_credit(3);
    end
    if (test_name == "all" || test_name == "slowlosses") test_slow_losses();
    if (test_name == "all" || test_name == "cleanafter") test_clean_after_losses();
    if (test_name == "all" || test_name == "nethold") begin
      for (int margin_value = 54; margin_value <= 58; margin_value++) begin
        test_net_hold(margin_value);
      end
    end
    if (test_name == "all" || test_name == "netrestart") test_net_restart();
    if (test_name == "all" || test_name == "keptclear") begin
      test_kept_clear(2, 6);
      test_kept_clear(5, 8);
      test_kept_clear(7, 9);
      test_kept_clear(7, 8);
    end
    if (test_name == "all" || test_name == "rearmsum") begin
      test_rearm_sum(5, 6);
      test_rearm_sum(7, 4);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
