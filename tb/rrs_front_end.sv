`timescale 1ns/1ps

module rrs_front_end (
  input  logic        core_clk,
  input  int          cycle,
  input  logic        tx_fclk,
  input  logic        tx_frame,
  input  logic [11:0] tx_data,
  input  logic        rx_fclk,
  output logic        rx_frame,
  output logic [11:0] rx_data
);

  localparam int LINKS = 48;
  localparam int DEPTH = 256;         // events a link can hold, four times the block's depth

  typedef struct packed {
    logic [LINKS-1:0] busy;
    logic [LINKS-1:0] done;
  } frame_t;

  // SETTINGS
  real quarter_ns = 3.0;              // a quarter of the rx_fclk period
  bit  transmit = 0;
  int  frame_budget = -1;             // frames left to send, negative for no limit
  int  link_delay = 0;                // frames between snapshot and transmission, at most 31
  bit  listen = 1;
  bit  scramble = 0;                  // random lane levels and no frame structure
  int  readout [LINKS];
  bit  force_busy [LINKS];
  bit  force_idle [LINKS];
  bit  drop_done [LINKS];
  int  extra_done [LINKS];            // frames left to carry a done with no completion behind it
  bit  add_event [LINKS];             // one event that was never requested
  bit  lose_events [LINKS];           // forget every held event
  bit  clear = 0;
  int  occupancy_limit = 64;
  bit  check_limit = 0;
  int  frame_errors_to_send = 0;      // marker on the falling edge of cycle 2 only
  int  missing_markers_to_send = 0;   // cycle 0 without a marker
  int  quiet_loss_link = -1;          // a missing marker waits for a frame with no done for this link
  int  short_frames_to_send = 0;      // next marker two cycles early
  int  lost_markers_to_send = 0;      // cycle 0 without a marker, and the next marker in the cycle after
  int  split_markers_to_send = 0;     // cycle 0 with the marker on its rising-edge sample only
  int  request_delay = 0;             // core cycles added to the arrival of every request

  // RESULTS
  int  requests [LINKS];
  int  completions [LINKS];
  int  peak [LINKS];
  int  dones_sent [LINKS];
  int  split_idle [LINKS];            // idle frames after an idle frame, with a done between
  int  frames_sent = 0;
  int  snapshots = 0;                 // busy and done bits taken, one at every frame start
  int  frames_damaged = 0;
  int  frames_unsent = 0;             // frames whose bits were taken while transmit was low
  int  dones_merged [LINKS];          // completions that found the done of an earlier one not yet sent
  int  merges = 0;                    // cycles with such a completion
  int  misses = 0;
  bit  disturbed [LINKS];             // a fault or a delay acted on the link, until the bench takes it

  // DERANDOMIZERS
  int  pending [LINKS][DEPTH];        // drain edges of the held events, oldest first
  int  pending_first [LINKS];
  int  pending_count [LINKS];
  int  last_drain [LINKS];
  bit  done_seen [LINKS];
  bit  idle_sent [LINKS];             // the last frame sent intact found the link idle

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      readout[link] = 6;
      force_busy[link] = 0;
      force_idle[link] = 0;
      drop_done[link] = 0;
      extra_done[link] = 0;
      add_event[link] = 0;
      lose_events[link] = 0;
      requests[link] = 0;
      dones_sent[link] = 0;
      split_idle[link] = 0;
      idle_sent[link] = 0;
      completions[link] = 0;
      peak[link] = 0;
      disturbed[link] = 0;
      dones_merged[link] = 0;
      last_drain[link] = 0;
      done_seen[link] = 0;
      pending_first[link] = 0;
      pending_count[link] = 0;
    end
  end

  function automatic int occupancy(int link);
    return pending_count[link];
  endfunction

  function automatic void take_event(int link, int edge_number);
    int start;
    int length;
    length = (readout[link] < 1) ? 1 : readout[link];
    start = edge_number;
    if (pending_count[link] != 0 && last_drain[link] > start)
      start = last_drain[link];
    last_drain[link] = start + length;
    if (pending_count[link] < DEPTH) begin
      pending[link][(pending_first[link] + pending_count[link]) % DEPTH] = last_drain[link];
      pending_count[link]++;
    end else begin
      misses++;
      if (misses <= 10)
        $display("BENCH FAIL front end, cycle %0d: link %0d drops an event, since it already holds %0d", cycle, link, DEPTH);
    end
    if (pending_count[link] > peak[link])
      peak[link] = pending_count[link];
    if (check_limit && pending_count[link] > occupancy_limit) begin
      misses++;
      if (misses <= 10)
        $display("BENCH FAIL front end, cycle %0d: link %0d holds %0d events, above the limit of %0d",
               cycle, link, pending_count[link], occupancy_limit);
    end
  endfunction

  // REQUEST RECEIVER
  // The front end acts on a request frame once it is complete, so every link of a frame
  // that starts at core edge F takes its event at edge F + 3, or request_delay edges later.
  int               request_phase = 4;
  logic [LINKS-1:0] request_bits = '0;
  int               arrival_link [$];
  int               arrival_edge [$];

  always @(posedge tx_fclk) begin
    if (tx_frame === 1'b1) begin
      request_phase = 0;
      request_bits = '0;
    end
    if (request_phase < 4) begin
      for (int lane = 0; lane < 12; lane++)
        request_bits[4*lane + request_phase] = tx_data[lane] === 1'b1;
      if (request_phase == 3 && !listen)
        for (int link = 0; link < LINKS; link++)
          disturbed[link] |= request_bits[link];
      if (request_phase == 3 && listen)
        for (int link = 0; link < LINKS; link++)
          if (request_bits[link]) begin
            requests[link]++;
            if (request_delay > 0) begin
              disturbed[link] = 1;
              arrival_link.push_back(link);
              arrival_edge.push_back(cycle + request_delay);
            end else begin
              take_event(link, cycle);
            end
          end
      request_phase++;
    end
  end

  // READOUT
  bit merged;

  always @(negedge core_clk) begin
    if (clear) begin
      arrival_link.delete();
      arrival_edge.delete();
    end
    while (arrival_edge.size() != 0 && arrival_edge[0] <= cycle) begin
      take_event(arrival_link[0], arrival_edge[0]);
      void'(arrival_link.pop_front());
      void'(arrival_edge.pop_front());
    end
    merged = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (clear || lose_events[link]) begin
        disturbed[link] |= pending_count[link] != 0;
        pending_count[link] = 0;
        lose_events[link] = 0;
      end
      if (add_event[link]) begin
        disturbed[link] = 1;
        take_event(link, cycle);
        add_event[link] = 0;
      end
      while (pending_count[link] != 0 && pending[link][pending_first[link]] <= cycle) begin
        pending_first[link] = (pending_first[link] + 1) % DEPTH;
        pending_count[link]--;
        completions[link]++;
        if (done_seen[link]) begin
          dones_merged[link]++;
          merged = 1;
        end
        done_seen[link] = 1;
      end
    end
    if (merged)
      merges++;
    if (clear) begin
      for (int link = 0; link < LINKS; link++) begin
        done_seen[link] = 0;
        peak[link] = 0;
      end
      clear = 0;
    end
  end

  // BUSY-RETURN TRANSMITTER
  frame_t delay_line [32];            // snapshots, the last link_delay + 1 of them in use
  int     delay_next = 0;
  frame_t current;
  int     frame_phase = 0;
  bit     sending = 0;
  bit     damage_marker = 0;
  bit     damage_falling = 0;
  bit     cut_short = 0;
  bit     cut_first = 0;
  bit     split_marker = 0;

  function automatic frame_t snapshot();
    frame_t state;
    for (int link = 0; link < LINKS; link++) begin
      if (force_busy[link] || force_idle[link] || drop_done[link] || extra_done[link] > 0)
        disturbed[link] = 1;
      state.busy[link] = (pending_count[link] != 0 || force_busy[link]) && !force_idle[link];
      state.done[link] = (done_seen[link] || extra_done[link] > 0) && !drop_done[link];
      done_seen[link] = 0;
      if (extra_done[link] > 0)
        extra_done[link]--;
    end
    return state;
  endfunction

  task automatic start_frame();
    frame_t state;
    state = snapshot();
    snapshots++;
    delay_line[delay_next] = state;
    current = delay_line[(delay_next + 32 - link_delay) % 32];
    delay_next = (delay_next + 1) % 32;
    sending = transmit && frame_budget != 0;
    if (!sending) begin
      idle_sent = '{default: 0};
      frames_unsent++;
    end
    damage_marker = 0;
    damage_falling = 0;
    cut_short = 0;
    cut_first = 0;
    split_marker = 0;
    if (sending) begin
      if (frame_budget > 0)
        frame_budget--;
      if (frame_errors_to_send > 0) begin
        frame_errors_to_send--;
        damage_falling = 1;
      end else if (missing_markers_to_send > 0 && (quiet_loss_link < 0 || !current.done[quiet_loss_link])) begin
        missing_markers_to_send--;
        damage_marker = 1;
      end else if (short_frames_to_send > 0) begin
        short_frames_to_send--;
        cut_short = 1;
      end else if (lost_markers_to_send > 0) begin
        lost_markers_to_send--;
        damage_marker = 1;
        cut_first = 1;
      end else if (split_markers_to_send > 0) begin
        split_markers_to_send--;
        split_marker = 1;
      end
    end
  endtask

  initial begin
    rx_frame = 1'b0;
    rx_data = '0;
    forever begin
      @(negedge rx_fclk);
      #(quarter_ns);
      if (scramble) begin
        rx_frame = 1'($urandom);
        rx_data = 12'($urandom);
      end else begin
        if (frame_phase == 0)
          start_frame();
        rx_frame = sending && frame_phase == 0 && !damage_marker;
        for (int lane = 0; lane < 12; lane++)
          rx_data[lane] = sending && current.busy[4*lane + frame_phase];
      end

      @(posedge rx_fclk);
      #(quarter_ns);
      if (scramble) begin
        rx_frame = 1'($urandom);
        rx_data = 12'($urandom);
      end else begin
        rx_frame = sending && ((frame_phase == 0 && !damage_marker && !split_marker) || (frame_phase == 2 && damage_falling));
        for (int lane = 0; lane < 12; lane++)
          rx_data[lane] = sending && current.done[4*lane + frame_phase];
        if (sending && frame_phase == 3) begin
          if (damage_marker || damage_falling || split_marker) begin
            frames_damaged++;
            idle_sent = '{default: 0};
          end else begin
            frames_sent++;
            for (int link = 0; link < LINKS; link++) begin
              dones_sent[link] += current.done[link];
              if (idle_sent[link] && !current.busy[link] && current.done[link])
                split_idle[link]++;
              idle_sent[link] = !current.busy[link];
            end
          end
        end
        if (sending && cut_short && frame_phase == 1) begin
          frames_damaged++;
          idle_sent = '{default: 0};
          frame_phase = 0;
        end else if (sending && cut_first && frame_phase == 0) begin
          frames_damaged++;
          idle_sent = '{default: 0};
        end else begin
          frame_phase = (frame_phase + 1) % 4;
        end
      end
    end
  end

endmodule
