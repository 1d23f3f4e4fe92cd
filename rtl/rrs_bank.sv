// Occupancy bank holding the derandomizer models of eight front-end links.
module rrs_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [5:0]  push_slot,
  input  logic [5:0]  margin,
  input  logic [3:0]  rtt,
  input  logic [3:0]  persist,
  input  logic        frame_valid,
  input  logic        frame_lost,
  input  logic [7:0]  frame_busy,
  input  logic [7:0]  frame_done,
  output logic        flag,
  output logic [7:0]  mismatch,
  output logic [7:0]  push_mask,
  input  logic [50:0] ring_in,
  output logic [50:0] ring_out
);

  localparam int          BANK_LINKS = 8;
  localparam logic [15:0] REG_BASE   = 16'(16'h0100 + 16'h0040 * BANK);

  // TIME BASE
  logic [15:0] now;
  logic        period_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  assign period_end = now[1:0] == 2'd3;

  // INPUT REGISTERS
  logic       push_active;    // push registered at edge 3, applied at edge 4
  logic [5:0] push_slot_q;
  logic [5:0] margin_q;
  logic [3:0] rtt_q;
  logic [3:0] persist_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_active  <= 1'b0;
      push_slot_q  <= '0;
      margin_q     <= 6'd4;
      rtt_q        <= 4'd4;
      persist_q    <= 4'd2;
    end else begin
      push_active  <= push_valid;
      margin_q     <= margin;
      rtt_q        <= rtt;
      persist_q    <= persist;
      if (push_valid) begin
        push_slot_q <= push_slot;
      end
    end
  end

  // Slot count after the last applied push
  logic [5:0] slot_count;
  logic [5:0] slot_count_next;

  assign slot_count_next = push_active ? push_slot_q + 6'd1 : slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count_next;
    end
  end

  // REGISTER RING
  logic        reg_read;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_in_bank;

  rrs_ring_node #(
    .BASE(REG_BASE),
    .SPAN(64)
  ) ring_node (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .reg_read (reg_read),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  assign reg_in_bank = reg_addr[15:6] == '0;

  // Reads have no side effect and the registers are at most nine bits wide
  logic unused_ring;

  assign unused_ring = reg_read || |reg_wdata[31:9];

  // Enable mask
  logic [7:0] enabled;
  logic       enable_write;
  logic [7:0] enabled_next;
  logic [7:0] link_clear;       // disabled by this write
  logic [7:0] link_start;       // enabled by this write
  logic       enable_clk;

  assign enable_write = reg_write && reg_in_bank && reg_addr[5:0] == 6'h00;
  assign enabled_next = enable_write ? reg_wdata[7:0] : enabled;
  assign link_clear   = enable_write ? ~reg_wdata[7:0] : '0;
  assign link_start   = enable_write ? reg_wdata[7:0] & ~enabled : '0;

  // Gated registers with a reset also get their clock while the reset is on, so that a
  // simulation that starts in reset clears them without a falling edge of rst_n.
  rrs_clock_gate enable_gate (
    .clk      (clk),
    .enable   (enable_write || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      enabled <= reg_wdata[7:0];
    end
  end

  // Readout times, a written 0 is stored as 1
  // Only a disabled link takes a new readout time. A change under outstanding events
  // would move the tail pull-back of a done kill off the pushed times and could
  // break the bound of 64 x 511 cycles that the signed compares need.
  logic [BANK_LINKS-1:0][8:0] readout;
  logic [8:0]                 readout_wdata;

  assign readout_wdata = (reg_wdata[8:0] == 9'd0) ? 9'd1 : reg_wdata[8:0];

  for (genvar l = 0; l < BANK_LINKS; l++) begin : config_link
    logic       readout_write;
    logic       readout_clk;
    logic [8:0] readout_value;

    assign readout_write = reg_write && reg_in_bank && reg_addr[5:0] == 6'(8 + l) && !enabled[l];

    rrs_clock_gate readout_gate (
      .clk      (clk),
      .enable   (readout_write || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(readout_clk)
    );

    always_ff @(posedge readout_clk or negedge rst_n) begin
      if (!rst_n) begin
        readout_value <= 9'd6;
      end else begin
        readout_value <= readout_wdata;
      end
    end

    assign readout[l] = readout_value;
  end

  // Read-back
  logic [BANK_LINKS-1:0][6:0] occupancy;
  logic [BANK_LINKS-1:0][7:0] balance;

  always_comb begin
    reg_rdata = '0;
    if (reg_in_bank) begin
      unique case (reg_addr[5:3])
        3'd0: begin
          if (reg_addr[2:0] == 3'd0) begin
            reg_rdata = {24'd0, enabled};
          end
        end
        3'd1: reg_rdata = {23'd0, readout[reg_addr[2:0]]};
        3'd2: reg_rdata = {25'd0, occupancy[reg_addr[2:0]]};
        3'd3: reg_rdata = {{24{balance[reg_addr[2:0]][7]}}, balance[reg_addr[2:0]]};
        default: reg_rdata = '0;
      endcase
    end
  end

  // PUSH CAPTURE
  // An enable write lands at the edge that stores it. A push registered at that edge or
  // later takes the new mask, and the same register drives push_mask and the links.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_mask <= '0;
    end else begin
      push_mask <= push_valid ? enabled_next : '0;
    end
  end

  // Completion times of the last push
  // Pair 0 is written at the edge that applies the push, so only pairs 1 to 3 are
  // held, for their writes and for refills of the last slot until the next push.
  logic [BANK_LINKS-1:0][15:0] push_time;
  logic [BANK_LINKS-1:2][15:0] held_time;
  logic                        held_clk;

  rrs_clock_gate held_gate (
    .clk      (clk),
    .enable   (push_active),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_time <= push_time[BANK_LINKS-1:2];
  end

  // SRAM PORT 0 WRITE SEQUENCE
  // Pair 0 is sampled by the macro at edge 4 straight from the push adders,
  // pairs 1 to 3 at edges 5 to 7 from the held times.
  logic       write_busy;
  logic [1:0] write_pair;
  logic       port0_writing;
  logic [1:0] port0_write_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      write_pair <= '0;
    end else if (push_active) begin
      write_busy <= 1'b1;
      write_pair <= 2'd1;
    end else if (write_busy) begin
      write_busy <= write_pair != 2'd3;
      write_pair <= write_pair + 2'd1;
    end
  end

  assign port0_writing    = push_active || write_busy;
  assign port0_write_pair = push_active ? 2'd0 : write_pair;

  // REFILL ARBITER
  // Port 1 takes the lowest requesting pair, port 0 the highest one in a cycle without a write.
  logic [BANK_LINKS-1:0]      need_read;
  logic [BANK_LINKS-1:0][5:0] fetch;
  logic [3:0]                 pair_request;
  logic [3:0][5:0]            pair_slot;
  logic [BANK_LINKS-1:0]      pair_member;
  logic [1:0]                 low_pair;
  logic [1:0]                 high_pair;
  logic                       port0_read;
  logic                       port1_read;
  logic [BANK_LINKS-1:0]      served0;
  logic [BANK_LINKS-1:0]      served1;

  for (genvar p = 0; p < 4; p++) begin : pair
    assign pair_request[p]     = need_read[2*p] || need_read[2*p+1];
    assign pair_slot[p]        = need_read[2*p] ? fetch[2*p] : fetch[2*p+1];
    assign pair_member[2*p]    = need_read[2*p];
    assign pair_member[2*p+1]  = need_read[2*p+1] && (!need_read[2*p] || fetch[2*p] == fetch[2*p+1]);
  end

  always_comb begin
    low_pair = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (pair_request[p]) begin
        low_pair = 2'(p);
      end
    end
    high_pair = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (pair_request[p]) begin
        high_pair = 2'(p);
      end
    end
  end

  assign port0_read = !port0_writing && |pair_request;
  assign port1_read = |pair_request && !(port0_read && low_pair == high_pair);

  for (genvar l = 0; l < BANK_LINKS; l++) begin : grant
    assign served0[l] = port0_read && high_pair == 2'(l / 2) && pair_member[l];
    assign served1[l] = port1_read && low_pair == 2'(l / 2) && pair_member[l];
  end

  // READ PIPELINES
  // Port 1: address register, macro, capture, load. Port 0 has no address register,
  // so its reads load one cycle earlier.
  logic                  read1_valid;
  logic [7:0]            read1_address;
  logic [BANK_LINKS-1:0] read1_links;
  logic                  read1_sampled;
  logic [BANK_LINKS-1:0] read1_sampled_links;
  logic [BANK_LINKS-1:0] load1;
  logic                  read0_sampled;
  logic [BANK_LINKS-1:0] read0_sampled_links;
  logic [BANK_LINKS-1:0] load0;
  logic                  read_clk;

  // The pipelines are clocked only while a read is started or under way in them. A stage's
  // links are set only together with its valid bit, and load0 and load1 end the pipelines.
  rrs_clock_gate read_gate (
    .clk      (clk),
    .enable   (port0_read || port1_read || read1_valid || read1_sampled || read0_sampled || |load0 || |load1 || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid         <= 1'b0;
      read1_address       <= '0;
      read1_links         <= '0;
      read1_sampled       <= 1'b0;
      read1_sampled_links <= '0;
      load1               <= '0;
      read0_sampled       <= 1'b0;
      read0_sampled_links <= '0;
      load0               <= '0;
    end else begin
      read1_valid         <= port1_read;
      read1_links         <= served1 & ~link_clear;
      read1_sampled       <= read1_valid;
      read1_sampled_links <= read1_links & ~link_clear;
      load1               <= read1_sampled_links & ~link_clear;
      read0_sampled       <= port0_read;
      read0_sampled_links <= served0 & ~link_clear;
      load0               <= read0_sampled_links & ~link_clear;
      if (port1_read) begin
        read1_address <= {pair_slot[low_pair], low_pair};
      end
    end
  end

  // SRAM
  logic        port0_enable;
  logic [7:0]  port0_address;
  logic [31:0] port0_write_data;
  logic [31:0] port0_read_data;
  logic [31:0] port1_read_data;

  assign port0_enable  = port0_writing || port0_read;
  assign port0_address = port0_writing ? {push_slot_q, port0_write_pair} : {pair_slot[high_pair], high_pair};

  always_comb begin
    unique case (port0_write_pair)
      2'd0: port0_write_data = {push_time[1], push_time[0]};
      2'd1: port0_write_data = {held_time[3], held_time[2]};
      2'd2: port0_write_data = {held_time[5], held_time[4]};
      default: port0_write_data = {held_time[7], held_time[6]};
    endcase
  end

  rrs_sram_256x32 sram (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port0_enable    (port0_enable),
    .port0_write     (port0_writing),
    .port0_mask      (4'hf),
    .port0_address   (port0_address),
    .port0_write_data(port0_write_data),
    .port0_read_data (port0_read_data),
    .port1_enable    (read1_valid),
    .port1_closing   (read1_sampled),
    .port1_address   (read1_address),
    .port1_read_data (port1_read_data)
  );

  // Capture registers, with no logic in front of them
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic        capture0_clk;
  logic        capture1_clk;

  rrs_clock_gate capture0_gate (
    .clk      (clk),
    .enable   (read0_sampled),
    .scan_en  (scan_en),
    .gated_clk(capture0_clk)
  );

  rrs_clock_gate capture1_gate (
    .clk      (clk),
    .enable   (read1_sampled),
    .scan_en  (scan_en),
    .gated_clk(capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= port0_read_data;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= port1_read_data;
  end

  // RECONCILIATION WINDOW
  logic [3:0]  rtt_frames;
  logic [15:0] insert_mask;
  logic        rtt_longest;
  logic [3:0]  rtt_seen;
  logic        rtt_changed;
  logic [3:0]  persist_limit;
  logic [3:0]  kill_limit;       // a done kill needs a balance of two at least
  logic [4:0]  blank_start;

  assign rtt_frames    = (rtt_q == 4'd0) ? 4'd1 : rtt_q;
  assign rtt_longest   = rtt_frames == 4'd15;
  assign persist_limit = (persist_q == 4'd0) ? 4'd1 : persist_q;
  assign kill_limit    = (persist_q < 4'd2) ? 4'd2 : persist_q;
  assign blank_start   = {1'b0, rtt_frames} + 5'd1;

  // History insertion point
  // A bit enters the history lines at position 15 - r and reaches the compared
  // position 15 after r frame periods, so the window is read at fixed positions.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      insert_mask[i] = 5'(i) <= 5'd15 - {1'b0, rtt_frames};
    end
  end

  // A new round-trip setting leaves the history lines inconsistent for up to 16 periods,
  // so every enabled link skips the next 17 dispatches. Dones and drains in flight are
  // cut there, so the done balance restarts only at a dispatch with no done and no
  // drained period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rtt_seen <= 4'd4;
    end else begin
      rtt_seen <= rtt_q;
    end
  end

  assign rtt_changed = rtt_seen != rtt_q;

  // Push history, one bit per frame period
  // Pushes are at least four cycles apart, so a period holds at most one. A stale kill
  // keeps the pushes since the end of period r + 1, the bits 0 to r plus the open
  // period, one period more than the compared entry to stay on the safe side.
  logic [16:0] push_history;
  logic        period_push;
  logic [15:0] since_mask;
  logic [5:0]  pushes_since;
  logic [16:0] push_window_mask;
  logic        window_push;     // a push in entries r - 1 to r + 2

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_history <= '0;
      period_push  <= 1'b0;
    end else if (period_end) begin
      push_history <= {push_history[15:0], period_push || push_active};
      period_push  <= 1'b0;
    end else if (push_active) begin
      period_push <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      since_mask[i] = 5'(i) <= {1'b0, rtt_frames};
    end
  end

  always_comb begin
    pushes_since = {5'd0, period_push};
    for (int i = 0; i < 16; i++) begin
      pushes_since = pushes_since + {5'd0, push_history[i] && since_mask[i]};
    end
  end

  // A link held an event after some edge of a window period only if it was busy throughout
  // the period before that one or took a push, so busy-any reads the busy-throughout bits of
  // entries r to r + 2 and the push bits of entries r - 1 to r + 2.
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      push_window_mask[i] = 5'(i) + 5'd1 >= {1'b0, rtt_frames} && 5'(i) <= {1'b0, rtt_frames} + 5'd2;
    end
  end

  assign window_push = |(push_history & push_window_mask);

  // Full threshold
  logic [7:0] threshold;

  assign threshold = 8'd64 - {2'd0, margin_q};

  // DISPATCH SCHEDULE
  // Four reconciliation lanes serve links 0 to 3 at the edge that ends the cycle of a
  // dispatch and links 4 to 7 at the next edge, which keeps their halves of the frame.
  // A dispatch that comes while links 4 to 7 are served waits one cycle.
  logic       low_waiting;    // a captured frame waits for links 0 to 3
  logic       serve_low;
  logic       serve_high;
  logic [7:0] frame_busy_q;
  logic [7:0] frame_done_q;
  logic [3:0] high_busy;
  logic [3:0] high_done;
  logic       frame_clk;
  logic       high_clk;

  assign serve_low = low_waiting && !serve_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_waiting <= 1'b0;
      serve_high  <= 1'b0;
    end else begin
      low_waiting <= frame_valid || (low_waiting && !serve_low);
      serve_high  <= serve_low;
    end
  end

  rrs_clock_gate frame_gate (
    .clk      (clk),
    .enable   (frame_valid),
    .scan_en  (scan_en),
    .gated_clk(frame_clk)
  );

  rrs_clock_gate high_gate (
    .clk      (clk),
    .enable   (serve_low),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_busy_q <= frame_busy;
    frame_done_q <= frame_done;
  end

  always_ff @(posedge high_clk) begin
    high_busy <= frame_busy_q[7:4];
    high_done <= frame_done_q[7:4];
  end

  // Frame gap
  // Frames reach a bank three to five cycles apart, so six cycles without a dispatch mean
  // that at least one frame was lost, and so does a word without a frame. The dones of a lost
  // frame never arrive while its drained periods still become pending, so every link disarms
  // its done balance at the gap until a dispatch with no done and no drained period. A balance
  // of -2 or below stays armed, since a lost done only lowers it further. The gap also ends any
  // run of disagreeing frames.
  logic [2:0] quiet_cycles;   // cycles since the last dispatch, up to six
  logic       frame_gap;

  assign frame_gap = (quiet_cycles == 3'd5 && !frame_valid) || frame_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (frame_valid) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 3'd6) begin
      quiet_cycles <= quiet_cycles + 3'd1;
    end
  end

  // Per-link values that the lanes read, and the lanes' results
  logic [BANK_LINKS-1:0]      served;
  logic [BANK_LINKS-1:0]      link_busy;
  logic [BANK_LINKS-1:0]      link_done;
  logic [BANK_LINKS-1:0][6:0] kill;
  logic [BANK_LINKS-1:0][3:0] persist_count;
  logic [BANK_LINKS-1:0][4:0] blank;
  logic [BANK_LINKS-1:0]      settle;         // the blanking follows a new round trip
  logic [BANK_LINKS-1:0]      armed;          // the done balance runs
  logic [BANK_LINKS-1:0][2:0] pending;        // drained periods of compared age not yet taken, 4 overflowed
  logic [BANK_LINKS-1:0]      unconfirmed;    // enabled, and no frame has reported it idle yet
  logic [BANK_LINKS-1:0][3:0] gap_net;        // steps of a disarmed balance, -8 to +7
  logic [BANK_LINKS-1:0][2:0] lag_cleared;    // events cleared at rearms since the last not-busy frame
  logic [BANK_LINKS-1:0]      window_any;
  logic [BANK_LINKS-1:0]      window_all;
  logic [BANK_LINKS-1:0]      drain_now;      // a time or stale forced drain at this edge
  logic [BANK_LINKS-1:0]      head_loaded;
  logic [BANK_LINKS-1:0]      next_loaded;
  logic [3:0]                 lane_phantom;
  logic [3:0]                 lane_stale;
  logic [3:0]                 lane_idle;
  logic [3:0]                 lane_kill_add;
  logic [3:0][6:0]            lane_kill_stale;
  logic [3:0][7:0]            lane_balance;
  logic [3:0][3:0]            lane_persist;
  logic [3:0][4:0]            lane_blank;
  logic [3:0]                 lane_settle;
  logic [3:0]                 lane_armed;
  logic [3:0]                 lane_behind;    // the new balance is -2 or below
  logic [3:0][2:0]            lane_lag_cleared;
  logic [3:0][3:0]            lane_gap_net;
  logic [3:0]                 lane_lag_restart;
  logic [3:0]                 lane_restart;   // the balance restarts and a busy link waits for an idle frame
  logic [3:0]                 lane_mismatch;
  logic [3:0]                 lane_hold;

  for (genvar l = 0; l < BANK_LINKS; l++) begin : frame_bits
    if (l < 4) begin : low
      assign served[l]    = serve_low;
      assign link_busy[l] = frame_busy_q[l];
      assign link_done[l] = frame_done_q[l];
    end else begin : high
      assign served[l]    = serve_high;
      assign link_busy[l] = high_busy[l-4];
      assign link_done[l] = high_done[l-4];
    end
  end

  // RECONCILIATION LANES
  // The busy check waits out the blanking after a correction; the done balance runs
  // on every dispatch.
  for (genvar k = 0; k < 4; k++) begin : lane
    logic       busy;
    logic       done;
    logic [6:0] lane_occupancy;
    logic [6:0] lane_kill;
    logic [7:0] lane_balance_in;
    logic [3:0] lane_persist_in;
    logic [4:0] lane_blank_in;
    logic [2:0] lane_pending;
    logic [2:0] lane_cleared;
    logic [3:0] lane_net;
    logic       lane_settle_in;
    logic       lane_armed_in;
    logic       lane_unconfirmed;
    logic       lane_window_any;
    logic       lane_window_all;
    logic       lane_pushed;
    logic       lane_drain;
    logic       lane_enabled;
    logic       lane_head_loaded;
    logic       lane_next_loaded;

    assign busy            = serve_high ? link_busy[k+4] : link_busy[k];
    assign done            = serve_high ? link_done[k+4] : link_done[k];
    assign lane_occupancy  = serve_high ? occupancy[k+4] : occupancy[k];
    assign lane_kill       = serve_high ? kill[k+4] : kill[k];
    assign lane_balance_in = serve_high ? balance[k+4] : balance[k];
    assign lane_persist_in = serve_high ? persist_count[k+4] : persist_count[k];
    assign lane_blank_in   = serve_high ? blank[k+4] : blank[k];
    assign lane_pending    = serve_high ? pending[k+4] : pending[k];
    assign lane_cleared    = serve_high ? lag_cleared[k+4] : lag_cleared[k];
    assign lane_net        = serve_high ? gap_net[k+4] : gap_net[k];
    assign lane_settle_in  = serve_high ? settle[k+4] : settle[k];
    assign lane_armed_in   = serve_high ? armed[k+4] : armed[k];
    assign lane_unconfirmed = serve_high ? unconfirmed[k+4] : unconfirmed[k];
    assign lane_window_any = serve_high ? window_any[k+4] : window_any[k];
    assign lane_window_all = serve_high ? window_all[k+4] : window_all[k];
    assign lane_pushed     = serve_high ? push_mask[k+4] : push_mask[k];
    assign lane_drain      = serve_high ? drain_now[k+4] : drain_now[k];
    assign lane_enabled    = serve_high ? enabled[k+4] : enabled[k];
    assign lane_head_loaded = serve_high ? head_loaded[k+4] : head_loaded[k];
    assign lane_next_loaded = serve_high ? next_loaded[k+4] : next_loaded[k];

    logic       active;
    logic       check;
    logic       busy_disagree;
    logic       idle_disagree;
    logic [3:0] persist_next;
    logic       correct;
    logic       phantom;
    logic       stale_kill;
    logic       idle_agree;
    logic       balance_step;
    logic       phantom_credit;
    logic [8:0] balance_sum;
    logic [7:0] balance_new;
    logic       balance_drop;
    logic       balance_high;
    logic       balance_fall;
    logic       kill_ready;
    logic [8:0] kill_sum;
    logic       rearm;
    logic       balance_small;
    logic       lag_clear;
    logic [7:0] rearm_balance;
    logic       overflow;
    logic       net_run;
    logic [8:0] net_total;
    logic       net_credit;
    logic [5:0] net_sum;
    logic       net_fall;
    logic       net_low;
    logic [4:0] lag_amount;
    logic [3:0] lag_sum;
    logic       lag_restart;
    logic       restart;
    logic [7:0] kill_stale;

    assign active        = (serve_low || serve_high) && lane_enabled && !lane_settle_in && !rtt_changed;
    assign check         = active && lane_blank_in == 5'd0;
    assign busy_disagree = busy && !lane_window_any;
    assign idle_disagree = !busy && lane_window_all;
    assign persist_next  = lane_persist_in + 4'd1;
    assign correct       = check && (busy_disagree || idle_disagree) && persist_next >= persist_limit;
    assign phantom       = correct && busy_disagree && lane_occupancy == 7'd0 && !lane_pushed;
    assign stale_kill    = correct && idle_disagree;
    // An agreed idle frame carries no done and comes with no drained period, so that a
    // done and its drain, which may be one dispatch apart, are never split by the clear.
    assign idle_agree    = active && !busy && !done && lane_pending == 3'd0 && !lane_window_any;
    assign balance_step  = active && lane_armed_in && !stale_kill && !idle_agree && !restart;

    // A loss that overflowed the pending count hid an unknown part of the front end's lag, so
    // the balance restarts from 0 and the link waits for a frame that reports it idle.
    assign overflow      = active && lane_pending[2];

    // While the balance is disarmed, its steps gather in a count of their own, so that the lag
    // that the front end gains between a gap and the rearm is kept. Only the dones of lost frames
    // are missing from it. At the rearm a negative sum of the stopped balance and that count is
    // either lag or lost dones, which the link cannot tell apart, so the link clears the balance
    // and adds the sum up. A balance of two or more otherwise takes the sum, so that it keeps no
    // lead that the steps since the gap took back. The full term counts both counts. When eight
    // events have been cleared, or the gap count would pass -8, with no frame that reports the
    // link not busy, a busy link restarts as after an overflow.
    assign net_run       = active && !lane_armed_in && !lane_unconfirmed && !stale_kill && !idle_agree
                           && !overflow && busy;
    assign net_total     = {lane_balance_in[7], lane_balance_in} + {{5{lane_net[3]}}, lane_net};
    assign net_credit    = phantom && net_total[8];
    assign net_sum       = {{2{lane_net[3]}}, lane_net} + {5'd0, done} - {4'd0, lane_pending[1:0]}
                           + {5'd0, net_credit};
    assign net_fall      = net_run && {1'b0, done} + {1'b0, net_credit} < lane_pending[1:0];
    assign net_low       = net_run && net_sum[5] && net_sum[4:3] != 2'b11;
    assign lag_clear     = rearm && (balance_small || net_total[8]);
    assign lag_amount    = (lag_clear && net_total[8]) ? -net_total[4:0] : 5'd0;
    assign rearm_balance = net_total[8:7] == 2'b01 ? 8'h7f : net_total[7:0];
    assign lag_sum       = {1'b0, lane_cleared} + (lag_amount[4:3] != 2'd0 ? 4'd8 : {1'b0, lag_amount[2:0]});
    assign lag_restart   = (lag_sum[3] || net_low) && busy;
    assign restart       = overflow || lag_restart;

    // Done balance, from -127 to 127
    // A phantom stands for a drain that a negative balance has already counted.
    assign phantom_credit = phantom && lane_balance_in[7];
    assign balance_sum    = {lane_balance_in[7], lane_balance_in} + {8'd0, done} - {7'd0, lane_pending[1:0]}
                            + {8'd0, phantom_credit};
    assign balance_drop   = {1'b0, done} + {1'b0, phantom_credit} < lane_pending[1:0] && lane_balance_in != 8'h81;

    always_comb begin
      if (balance_sum[8] && balance_sum[7:0] < 8'h81) begin
        balance_new = 8'h81;
      end else if (!balance_sum[8] && balance_sum[7]) begin
        balance_new = 8'h7f;
      end else begin
        balance_new = balance_sum[7:0];
      end
    end

    // A done kill takes the head at this edge or waits for a later dispatch. It needs a busy
    // frame and the next event in its register, which takes the killed head's time, so that
    // every later event of the link moves one readout earlier (see the head entry bound). A
    // busy frame makes no stale kill or agreed idle, and a loaded head gets no phantom, so the
    // decision leaves out the busy check's path.
    assign kill_ready   = lane_head_loaded && !lane_drain && !lane_pushed && lane_kill == 7'd0
                          && (lane_next_loaded || lane_occupancy == 7'd1);
    assign kill_sum     = {lane_balance_in[7], lane_balance_in} + {8'd0, done} - {7'd0, lane_pending[1:0]};
    assign balance_high = active && lane_armed_in && busy && !kill_sum[8] && kill_sum[7:0] >= {4'd0, kill_limit}
                          && kill_ready && !lane_pending[2];
    assign balance_fall = balance_step && balance_drop && balance_new[7] && balance_new != 8'hff;

    // A disarmed balance is armed again at a dispatch with no done and no drained period, where
    // no done is split from its drain, once the link is confirmed. A front end that agrees with
    // its model is at 0 there, less the dones of lost frames.
    assign rearm         = active && !lane_armed_in && !done && lane_pending == 3'd0 && !stale_kill
                           && !lane_unconfirmed;
    assign balance_small = lane_balance_in == 8'h00 || lane_balance_in == 8'h01 || lane_balance_in == 8'hff;

    // Events issued before the observed idle frame are stale; the oldest go first.
    assign kill_stale = {1'b0, lane_occupancy} - {2'd0, pushes_since} - {7'd0, lane_drain};

    // Next values of the link's registers while it is served
    always_comb begin
      lane_balance[k] = lane_balance_in;
      lane_persist[k] = lane_persist_in;
      lane_blank[k]   = lane_blank_in;
      lane_settle[k]  = lane_settle_in;
      lane_armed[k]   = (lane_armed_in || idle_agree || rearm) && !restart;
      if (lane_settle_in) begin
        lane_blank[k]  = lane_blank_in - 5'd1;
        lane_settle[k] = lane_blank_in != 5'd1;
      end else if (active) begin
        if (lane_blank_in != 5'd0) begin
          lane_blank[k] = lane_blank_in - 5'd1;
        end else if (correct) begin
          lane_blank[k]   = blank_start;
          lane_persist[k] = '0;
        end else begin
          lane_persist[k] = (busy_disagree || idle_disagree) ? persist_next : 4'd0;
        end
        if (stale_kill || idle_agree || restart) begin
          lane_balance[k] = '0;
        end else if (lane_armed_in) begin
          lane_balance[k] = balance_high ? balance_new - 8'd1 : balance_new;
        end else if (lag_clear) begin
          lane_balance[k] = '0;
        end else if (rearm) begin
          lane_balance[k] = rearm_balance;
        end
      end
    end

    // Full flag
    // The flag counts the link's lag, max(0, -balance) + cleared lag + max(0, -gap count), and
    // one step more than the excess when that lag is two or more, so that an excess step between
    // a decision and its push is already counted. A phantom, a lower balance or a lower gap count
    // loads the flag at its own edge only when the state after it is full, and a link left
    // unconfirmed by a restart loads it at its own edge, as an enable does.
    logic [7:0] balance_seen;
    logic [7:0] lag_new;
    logic [7:0] flag_term_new;

    assign balance_seen  = lane_armed_in ? balance_new : lane_balance[k];
    assign lag_new       = (balance_seen[7] ? -balance_seen : 8'd0) + {5'd0, lane_lag_cleared[k]}
                           + (lane_gap_net[k][3] ? {4'd0, -lane_gap_net[k]} : 8'd0);
    assign flag_term_new = {1'b0, lane_occupancy} + {7'd0, phantom} + lag_new + {7'd0, lag_new[7:1] != 7'd0};

    assign lane_behind[k]     = lane_balance[k][7] && lane_balance[k] != 8'hff;
    assign lane_phantom[k]    = phantom;
    assign lane_stale[k]      = stale_kill;
    assign lane_kill_stale[k] = kill_stale[7] ? 7'd0 : kill_stale[6:0];
    assign lane_idle[k]       = idle_agree;
    assign lane_lag_cleared[k] = (!busy || restart || idle_agree || stale_kill) ? 3'd0 : lag_sum[2:0];

    always_comb begin
      if (!net_run || rearm || restart) begin
        lane_gap_net[k] = '0;
      end else if (net_sum[5] && net_sum[4:3] != 2'b11) begin
        lane_gap_net[k] = 4'h8;
      end else if (!net_sum[5] && net_sum[4:3] != 2'b00) begin
        lane_gap_net[k] = 4'h7;
      end else begin
        lane_gap_net[k] = net_sum[3:0];
      end
    end

    assign lane_restart[k]    = restart;
    assign lane_lag_restart[k] = lag_restart;
    assign lane_kill_add[k]   = balance_high;
    assign lane_mismatch[k]   = correct || balance_high || balance_fall;
    assign lane_hold[k]       = ((phantom || (balance_step && balance_drop) || net_fall) && flag_term_new >= threshold)
                                || (restart && busy);
  end

  // DISPATCH CLOCKS
  // A link's reconciliation registers change only at a dispatch of its half of the frame, an
  // enable write, a new round-trip setting or a frame gap.
  logic [1:0] dispatch_clk;

  for (genvar h = 0; h < 2; h++) begin : dispatch
    rrs_clock_gate gate (
      .clk      (clk),
      .enable   ((h == 0 ? serve_low : serve_high) || enable_write || rtt_changed || frame_gap || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(dispatch_clk[h])
    );
  end

  // LINKS
  logic [BANK_LINKS-1:0] full;
  logic [BANK_LINKS-1:0] mismatch_next;

  for (genvar l = 0; l < BANK_LINKS; l++) begin : link
    logic [15:0] head_time;
    logic [15:0] next_time;
    logic [15:0] tail_time;
    logic        head_valid;
    logic        next_valid;
    logic        in_flight;
    logic [17:0] busy_line;
    logic [14:0] drain_line;
    logic        drained;
    logic        pushed;
    logic        killing;

    assign pushed  = push_mask[l];
    assign killing = kill[l] != 7'd0;

    // Push adder
    // One adder serves the push (base + readout), the phantom (now + readout) and the
    // forced drain (tail - readout, no longer stored). A push whose tail lies 32,256 cycles
    // or more ahead takes the tail's time, which keeps every stored time within 2^15 of now
    // after stale kills that left the tail late.
    logic [15:0] tail_ahead;
    logic        tail_later;
    logic        tail_far;
    logic        forced;
    logic        done_kill;
    logic        use_tail;
    logic [15:0] adder_base;
    logic [15:0] adder_step;
    logic [15:0] adder_sum;
    logic        tail_held;
    logic [15:0] push_value;
    logic [15:0] tail_back;

    assign tail_ahead = tail_time - now;
    assign tail_later = $signed(tail_ahead) > 16'sd0;
    assign tail_far   = !tail_ahead[15] && &tail_ahead[14:9];
    assign forced     = killing && !pushed && (head_valid || (!in_flight && occupancy[l] != 7'd0));
    assign done_kill  = served[l] && lane_kill_add[l%4];
    assign use_tail   = forced || (occupancy[l] != 7'd0 && tail_later);
    assign adder_base = use_tail ? tail_time : now;
    assign adder_step = forced ? ~{7'd0, readout[l]} : {7'd0, readout[l]};
    assign adder_sum  = adder_base + adder_step + {15'd0, forced};
    assign tail_held  = occupancy[l] != 7'd0 && tail_far;
    assign push_value = tail_held ? tail_time : adder_sum;

    // A done kill pulls tail back by one readout. It comes late in the cycle from the
    // dispatch lanes, so it only selects between results formed beforehand.
    assign tail_back  = tail_time - {7'd0, readout[l]};

    assign push_time[l] = push_value;

    // Drain
    logic        due;
    logic        forced_pop;
    logic        skip;
    logic        time_pop;
    logic        pop;

    assign due        = head_valid && $signed(now - head_time) >= 16'sd0;
    assign forced_pop = forced && head_valid;
    assign skip       = forced && !head_valid;
    assign time_pop   = due && !killing;
    assign pop        = forced_pop || time_pop || done_kill;

    // Refill request
    logic need;
    logic        forward_hit;
    logic [5:0]  fetch_next_slot;
    logic [15:0] forward_time;

    assign fetch_next_slot = fetch[l] + 6'd1;
    assign need            = enabled[l] && !killing && !in_flight && !(head_valid && next_valid)
                             && occupancy[l] > {6'd0, head_valid};
    // A refill of the slot of the last push registered before its load edge takes the
    // held times. A link never needs the slot of a push that is registered but not yet
    // applied, so the held times are those of that push. Pair 0 of the slot is already
    // written when a link can need it, so only pairs 1 to 3 forward.
    if (l < 2) begin : pair0
      assign forward_hit  = 1'b0;
      assign forward_time = '0;
    end else begin : forwarded
      assign forward_hit  = need && fetch[l] == push_slot_q;
      assign forward_time = held_time[l];
    end

    assign need_read[l]    = need && !forward_hit;

    // Results of this link's lane
    logic phantom;
    logic stale_kill;
    logic idle_agree;

    assign phantom        = served[l] && lane_phantom[l%4];
    assign stale_kill     = served[l] && lane_stale[l%4];
    assign idle_agree     = served[l] && lane_idle[l%4];
    assign drain_now[l]   = forced_pop || time_pop || skip;
    assign head_loaded[l] = head_valid;
    assign next_loaded[l] = next_valid;
    assign window_any[l]  = busy_line[15] || busy_line[16] || (busy_line[17] && !rtt_longest) || window_push;
    assign window_all[l]  = busy_line[14] && busy_line[15] && (busy_line[16] || rtt_longest);

    // Register queue
    logic        push_to_register;
    logic        enqueue;
    logic [15:0] enqueue_time;
    logic        head_after_pop;
    logic        head_empties;
    logic        refill_to_head;
    logic        refill_after_kept;   // a refill ends after the bound that an empty head keeps
    logic        head_load;
    logic        next_load;
    logic        tail_load;
    logic        clear;
    logic        issue;

    assign clear            = link_clear[l];
    assign push_to_register = pushed && !in_flight && (occupancy[l] == 7'd0 || (occupancy[l] == 7'd1 && head_valid));
    assign enqueue          = push_to_register || phantom || forward_hit || load0[l] || load1[l];
    // At a done kill the head register keeps the killed head's time for the next event. A
    // head that drains ahead of the next event's refill keeps that event's bound instead.
    // A done kill comes with no load, so the head's clock enable leaves it out. A refill into
    // an empty head whose kept bound is earlier leaves the register as it is.
    assign head_after_pop   = pop ? next_valid : head_valid;
    assign head_empties     = ((forced_pop || time_pop) && !next_valid && occupancy[l] > 7'd1) || skip;
    assign refill_to_head   = enqueue && !push_to_register && !phantom && !((forced_pop || time_pop) ? next_valid : head_valid);
    assign head_load        = ((forced_pop || time_pop) && next_valid)
                              || (enqueue && !((forced_pop || time_pop) ? next_valid : head_valid)
                                  && !(refill_to_head && !head_valid && refill_after_kept))
                              || head_empties;
    assign next_load        = enqueue && head_after_pop;
    assign tail_load        = (pushed && !tail_held) || phantom || done_kill;
    assign issue            = served0[l] || served1[l];

    logic [15:0] refill_time;

    always_comb begin
      if (forward_hit) begin
        refill_time = forward_time;
      end else if (load1[l]) begin
        refill_time = l[0] ? capture1[31:16] : capture1[15:0];
      end else begin
        refill_time = l[0] ? capture0[31:16] : capture0[15:0];
      end
    end

    assign enqueue_time = (push_to_register || phantom) ? push_value : refill_time;

    logic head_clk;
    logic next_clk;
    logic tail_clk;
    logic history_clk;

    rrs_clock_gate head_gate (
      .clk      (clk),
      .enable   (head_load),
      .scan_en  (scan_en),
      .gated_clk(head_clk)
    );

    rrs_clock_gate next_gate (
      .clk      (clk),
      .enable   (next_load),
      .scan_en  (scan_en),
      .gated_clk(next_clk)
    );

    rrs_clock_gate tail_gate (
      .clk      (clk),
      .enable   (tail_load),
      .scan_en  (scan_en),
      .gated_clk(tail_clk)
    );

    rrs_clock_gate history_gate (
      .clk      (clk),
      .enable   (period_end || clear || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(history_clk)
    );

    // Head entry
    // An event that moves up or is loaded takes the head with at most one readout still to
    // run from the drain of the event before it. In an unbroken chain the bound never acts.
    // After a kill it carries the correction to every later event of the link.
    // Each time is compared with now before the readout is added, so that the compares run
    // beside the bound's adder instead of after it.
    logic [15:0] entry_bound;
    logic [15:0] next_ahead;
    logic [15:0] refill_ahead;
    logic        next_late;
    logic        refill_late;
    logic [15:0] next_bounded;

    assign entry_bound       = now + {7'd0, readout[l]};
    assign next_ahead        = next_time - now;
    assign refill_ahead      = refill_time - now;
    assign next_late         = !next_ahead[15] && (next_ahead[14:9] != 6'd0 || next_ahead[8:0] > readout[l]);
    assign refill_late       = !refill_ahead[15] && (refill_ahead[14:9] != 6'd0 || refill_ahead[8:0] > readout[l]);
    assign refill_after_kept = $signed(refill_time - head_time) > 16'sd0;
    assign next_bounded      = next_late ? entry_bound : next_time;

    // A push or phantom into the head, and a head that drains ahead of the next refill, take
    // the bound itself. It equals a push's own time unless a stale kill left tail late.
    always_ff @(posedge head_clk) begin
      if ((forced_pop || time_pop) && next_valid) begin
        head_time <= next_bounded;
      end else if (refill_to_head) begin
        head_time <= (head_valid && refill_late) ? entry_bound : refill_time;
      end else begin
        head_time <= entry_bound;
      end
    end

    always_ff @(posedge next_clk) begin
      next_time <= enqueue_time;
    end

    always_ff @(posedge tail_clk) begin
      tail_time <= done_kill ? tail_back : adder_sum;
    end


    // Link state
    // A disable clears the link whatever else the cycle carries. The registers change only with
    // an enable write, a push, a dispatch, a refill that is needed or loads, a due head or a kill
    // under way, and are clocked only then.
    logic state_load;
    logic state_clk;

    assign state_load = enable_write || pushed || served[l] || need || load0[l] || load1[l] || due || killing;

    rrs_clock_gate state_gate (
      .clk      (clk),
      .enable   (state_load || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        occupancy[l] <= '0;
        head_valid   <= 1'b0;
        next_valid   <= 1'b0;
        in_flight    <= 1'b0;
        fetch[l]     <= '0;
        kill[l]      <= '0;
      end else if (clear) begin
        occupancy[l] <= '0;
        head_valid   <= 1'b0;
        next_valid   <= 1'b0;
        in_flight    <= 1'b0;
        kill[l]      <= '0;
      end else begin
        // A done kill comes with no push and no other drain.
        if (phantom) begin
          occupancy[l] <= 7'd1;
        end else if (done_kill) begin
          occupancy[l] <= occupancy[l] - 7'd1;
        end else begin
          occupancy[l] <= occupancy[l] + {6'd0, pushed} - {6'd0, forced_pop || time_pop || skip};
        end
        head_valid <= head_after_pop || enqueue;
        next_valid <= (!pop && next_valid) || next_load;
        if (issue) begin
          in_flight <= 1'b1;
        end else if (load0[l] || load1[l]) begin
          in_flight <= 1'b0;
        end
        if (link_start[l]) begin
          fetch[l] <= slot_count_next;
        end else if (push_to_register) begin
          fetch[l] <= push_slot_q + 6'd1;
        end else if (issue || forward_hit || skip) begin
          fetch[l] <= fetch_next_slot;
        end
        if (stale_kill) begin
          kill[l] <= lane_kill_stale[l%4];
        end else if (idle_agree) begin
          kill[l] <= '0;
        end else begin
          kill[l] <= kill[l] - {6'd0, forced_pop || skip};
        end
      end
    end

    always_ff @(posedge dispatch_clk[l/4] or negedge rst_n) begin
      if (!rst_n) begin
        balance[l]       <= '0;
        armed[l]         <= 1'b0;
        persist_count[l] <= '0;
        blank[l]         <= '0;
        settle[l]        <= 1'b0;
      end else if (clear || link_start[l]) begin
        balance[l]       <= '0;
        armed[l]         <= link_start[l];
        persist_count[l] <= '0;
        blank[l]         <= '0;
        settle[l]        <= 1'b0;
      end else if (rtt_changed) begin
        balance[l]       <= '0;
        armed[l]         <= 1'b0;
        persist_count[l] <= '0;
        blank[l]         <= 5'd17;
        settle[l]        <= 1'b1;
      end else if (served[l] && enabled[l]) begin
        balance[l]       <= lane_balance[l%4];
        armed[l]         <= lane_armed[l%4] && (!frame_gap || lane_behind[l%4]);
        persist_count[l] <= frame_gap ? 4'd0 : lane_persist[l%4];
        blank[l]         <= lane_blank[l%4];
        settle[l]        <= lane_settle[l%4];
      end else if (frame_gap) begin
        armed[l]         <= armed[l] && balance[l][7] && balance[l] != 8'hff;
        persist_count[l] <= '0;
      end
    end

    // New link
    // A link may be enabled while its front end still holds events from before, so it
    // keeps the flag set, from the edge of the enable on, until a dispatched frame
    // reports it not busy. The first frame after a loss that overflowed the pending
    // count does the same.
    always_ff @(posedge dispatch_clk[l/4] or negedge rst_n) begin
      if (!rst_n) begin
        unconfirmed[l] <= 1'b0;
      end else if (clear) begin
        unconfirmed[l] <= 1'b0;
      end else if (link_start[l]) begin
        unconfirmed[l] <= 1'b1;
      end else if (served[l]) begin
        unconfirmed[l] <= (unconfirmed[l] || (enabled[l] && (pending[l][2] || lane_lag_restart[l%4]))) && link_busy[l];
      end
    end

    // Cleared lag
    always_ff @(posedge dispatch_clk[l/4] or negedge rst_n) begin
      if (!rst_n) begin
        lag_cleared[l] <= '0;
        gap_net[l]     <= '0;
      end else if (clear || link_start[l] || rtt_changed) begin
        lag_cleared[l] <= '0;
        gap_net[l]     <= '0;
      end else if (served[l] && enabled[l]) begin
        lag_cleared[l] <= lane_lag_cleared[l%4];
        gap_net[l]     <= lane_gap_net[l%4];
      end
    end

    // Frame history
    // A period is busy throughout when the link held an event after every edge from the
    // close before it to its own close, both included.
    logic occupied_next;
    logic empty_seen;       // empty after an edge since the last close, that close included

    assign occupied_next = phantom || pushed || occupancy[l] > 7'd1 || (occupancy[l] == 7'd1 && !pop && !skip);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drained    <= 1'b0;
        empty_seen <= 1'b1;
      end else begin
        drained    <= !clear && !period_end && (drained || time_pop);
        empty_seen <= clear || !occupied_next || (!period_end && empty_seen);
      end
    end

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_line  <= '0;
        drain_line <= '0;
      end else if (clear) begin
        busy_line  <= '0;
        drain_line <= '0;
      end else begin
        busy_line[17] <= busy_line[16];
        busy_line[16] <= busy_line[15];
        busy_line[15] <= busy_line[14];
        for (int i = 0; i < 15; i++) begin
          busy_line[i]  <= insert_mask[i] ? occupied_next && !empty_seen : busy_line[(i+14)%15];
          drain_line[i] <= insert_mask[i] ? drained || time_pop : drain_line[(i+14)%15];
        end
      end
    end

    // Drained periods reach the compared age as they leave the line, and each is
    // taken by exactly one dispatch, however the dispatches slip against the periods.
    // A period that arrives with three already pending overflows the count until the
    // link's next dispatch.
    logic [2:0] pending_kept;
    logic       arriving;

    assign pending_kept = served[l] ? 3'd0 : pending[l];
    assign arriving     = period_end && drain_line[14];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[l] <= '0;
      end else if (clear || settle[l] || rtt_changed) begin
        pending[l] <= '0;
      end else if (pending_kept[2] || (pending_kept == 3'd3 && arriving)) begin
        pending[l] <= 3'd4;
      end else begin
        pending[l] <= pending_kept + {2'd0, arriving};
      end
    end

    // Full flag term
    logic [7:0] lag_counted;
    logic [7:0] flag_term;

    // The link's lag is max(0, -balance) plus the cleared lag plus max(0, -gap count). A front
    // end that is two or more events behind also runs up to one event further ahead of that lag
    // within a round trip, since its dones arrive a round trip late while the model drains by
    // time, so the flag counts one more step for it.
    assign lag_counted      = (balance[l][7] ? -balance[l] : 8'd0) + {5'd0, lag_cleared[l]}
                              + (gap_net[l][3] ? {4'd0, -gap_net[l]} : 8'd0);
    assign flag_term        = {1'b0, occupancy[l]} + lag_counted + {7'd0, lag_counted[7:1] != 7'd0};
    assign full[l]          = enabled[l] && (flag_term >= threshold || unconfirmed[l]);
    assign mismatch_next[l] = served[l] && lane_mismatch[l%4];
  end

  // FLAG AND MISMATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag     <= 1'b0;
      mismatch <= '0;
    end else begin
      flag     <= |full || |lane_hold || |link_start;
      mismatch <= mismatch_next;
    end
  end

endmodule
