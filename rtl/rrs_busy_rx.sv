// Busy-return receiver: DDR lane capture, deframer, error counters and frame FIFO writes.
module rrs_busy_rx (
  input  logic         rx_fclk,
  input  logic         rx_rst_n,             // synchronized rx reset
  input  logic         rx_frame,
  input  logic [11:0]  rx_data,

  // FIFO WRITE PORT
  output logic         frame_write_valid,
  output logic [112:0] frame_write_data,     // {frame_ok, alignment errors, frame errors, done[47:0], busy[47:0]}
  input  logic         frame_write_ready
);

  // LANE CAPTURE
  // These 26 flops take the pins with no logic in front of them.
  logic        rise_frame;
  logic [11:0] rise_data;
  logic        fall_frame;
  logic [11:0] fall_data;

  always_ff @(posedge rx_fclk) begin
    rise_frame <= rx_frame;
    rise_data  <= rx_data;
  end

  always_ff @(negedge rx_fclk) begin
    fall_frame <= rx_frame;
    fall_data  <= rx_data;
  end

  // CYCLE PAIR
  // One rising edge later the rising and falling samples of a cycle stand side by side.
  logic        cycle_rise_frame;
  logic        cycle_fall_frame;
  logic [11:0] cycle_busy;
  logic [11:0] cycle_done;

  always_ff @(posedge rx_fclk) begin
    cycle_rise_frame <= rise_frame;
    cycle_fall_frame <= fall_frame;
    cycle_busy       <= rise_data;
    cycle_done       <= fall_data;
  end

  // EARLIER CYCLES OF THE FRAME
  logic [11:0] busy_history [3];
  logic [11:0] done_history [3];

  always_ff @(posedge rx_fclk) begin
    busy_history[0] <= cycle_busy;
    busy_history[1] <= busy_history[0];
    busy_history[2] <= busy_history[1];
    done_history[0] <= cycle_done;
    done_history[1] <= done_history[0];
    done_history[2] <= done_history[1];
  end

  // FRAME LANE DECODE
  logic marker;
  logic idle;
  logic split;

  assign marker = cycle_rise_frame && cycle_fall_frame;
  assign idle   = !cycle_rise_frame && !cycle_fall_frame;
  assign split  = cycle_rise_frame != cycle_fall_frame;

  // DEFRAMER
  // phase is the position in the frame of the cycle now in the pair registers.
  logic       locked;
  logic [1:0] phase;
  logic       discard;
  logic       frame_complete;
  logic       frame_error;
  logic       alignment_error;

  assign frame_complete  = locked && (phase == 2'd3) && idle && !discard;
  assign frame_error     = split;
  assign alignment_error = locked && (((phase != 2'd0) && marker) || ((phase == 2'd0) && idle));

  always_ff @(posedge rx_fclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      locked  <= 1'b0;
      phase   <= 2'd0;
      discard <= 1'b0;
    end else if (marker) begin
      locked  <= 1'b1;
      phase   <= 2'd1;
      discard <= 1'b0;
    end else if (locked && (phase == 2'd0) && idle) begin
      locked  <= 1'b0;
      phase   <= 2'd0;
    end else if (locked) begin
      phase   <= phase + 2'd1;
      discard <= discard || split;
    end
  end

  // ERROR COUNTERS
  logic [7:0] frame_error_count;
  logic [7:0] alignment_error_count;

  always_ff @(posedge rx_fclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_error_count <= '0;
    end else if (frame_error && (frame_error_count != 8'hff)) begin
      frame_error_count <= frame_error_count + 8'd1;
    end
  end

  always_ff @(posedge rx_fclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      alignment_error_count <= '0;
    end else if (alignment_error && (alignment_error_count != 8'hff)) begin
      alignment_error_count <= alignment_error_count + 8'd1;
    end
  end

  // COUNT UPDATES
  // A word without a frame carries changed counts, and the flag is set again whenever the FIFO
  // refuses words, so the core copy always catches up with the counters (also after a core reset).
  logic counts_pending;

  always_ff @(posedge rx_fclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      counts_pending <= 1'b1;
    end else begin
      counts_pending <= frame_error || alignment_error || !frame_write_ready;
    end
  end

  // FIFO WORD
  logic [47:0] frame_busy;
  logic [47:0] frame_done;

  for (genvar lane = 0; lane < 12; lane++) begin : g_lane
    assign frame_busy[4*lane]     = busy_history[2][lane];
    assign frame_busy[4*lane + 1] = busy_history[1][lane];
    assign frame_busy[4*lane + 2] = busy_history[0][lane];
    assign frame_busy[4*lane + 3] = cycle_busy[lane];
    assign frame_done[4*lane]     = done_history[2][lane];
    assign frame_done[4*lane + 1] = done_history[1][lane];
    assign frame_done[4*lane + 2] = done_history[0][lane];
    assign frame_done[4*lane + 3] = cycle_done[lane];
  end

  assign frame_write_valid = frame_complete || counts_pending;
  assign frame_write_data  = {frame_complete, alignment_error_count, frame_error_count, frame_done, frame_busy};

endmodule
