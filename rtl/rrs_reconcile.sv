// Frame reconciliation: takes busy-return frames from the FIFO, dispatches them to the banks and counts mismatches.
module rrs_reconcile #(
  parameter int LINKS = 48,
  parameter int BANKS = LINKS / 8
) (
  input  logic             clk,
  input  logic             rst_n,            // synchronized core reset
  input  logic             scan_en,

  // FIFO READ PORT
  input  logic             fifo_valid,
  input  logic [112:0]     fifo_data,        // {frame_ok, alignment errors, frame errors, done[47:0], busy[47:0]}
  output logic             fifo_pop,

  // BANK DISPATCH
  output logic [BANKS-1:0] dispatch_valid,
  output logic [BANKS-1:0] dispatch_lost,    // a word without a frame: frames were lost
  output logic [LINKS-1:0] dispatch_busy,
  output logic [LINKS-1:0] dispatch_done,
  input  logic [LINKS-1:0] mismatch,         // registered pulses from the banks

  // REGISTER RING
  input  logic [50:0]      ring_in,
  output logic [50:0]      ring_out
);

  // FIFO CAPTURE
  // The FIFO word is taken straight into flops, because it comes from the rx_fclk domain.
  logic             capture_valid;
  logic [LINKS-1:0] capture_busy;
  logic [LINKS-1:0] capture_done;
  logic [7:0]       frame_error_count;
  logic [7:0]       alignment_error_count;
  logic             capture_clk;

  assign fifo_pop = fifo_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fifo_valid && fifo_data[112];
    end
  end

  // Gated registers with a reset get their clock during reset too, so that they are cleared
  // at a clock edge even where no falling edge of rst_n is seen (power-up in simulation).
  rrs_clock_gate capture_gate (
    .clk      (clk),
    .enable   (fifo_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_busy <= fifo_data[LINKS-1:0];
    capture_done <= fifo_data[48 +: LINKS];
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_count     <= '0;
      alignment_error_count <= '0;
    end else begin
      frame_error_count     <= fifo_data[103:96];
      alignment_error_count <= fifo_data[111:104];
    end
  end

  // FRAME LOSS
  // The receiver writes a word without a frame after every counted error, every refused word
  // and every receive reset, so such a word means that frames were lost since the last one.
  // A frame cut short by an early marker can leave the frames on both sides of it as close as
  // three cycles apart, where the banks' own count of quiet cycles sees no gap.
  logic capture_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_lost <= 1'b0;
    end else begin
      capture_lost <= fifo_valid && !fifo_data[112];
    end
  end

  // DISPATCH
  // Each bank gets its own valid flop, so each dispatch wire starts at a register near its bank.
  logic dispatch_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
      dispatch_lost  <= '0;
    end else begin
      dispatch_valid <= {BANKS{capture_valid}};
      dispatch_lost  <= {BANKS{capture_lost}};
    end
  end

  rrs_clock_gate dispatch_gate (
    .clk      (clk),
    .enable   (capture_valid),
    .scan_en  (scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_busy <= capture_busy;
    dispatch_done <= capture_done;
  end

  // REGISTER NODES
  logic [50:0] ring_middle;
  // verilator lint_off UNUSEDSIGNAL
  logic        status_read;
  logic        status_write;
  logic [15:0] status_addr;
  logic [31:0] status_wdata;
  logic        counter_read;
  logic        counter_write;
  logic [15:0] counter_addr;
  logic [31:0] counter_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] status_rdata;
  logic [31:0] counter_rdata;
  logic [50:0] ring_late;
  // verilator lint_off UNUSEDSIGNAL
  logic        activity_read;
  logic [15:0] activity_addr;
  logic [31:0] activity_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        activity_write;
  logic [31:0] activity_rdata;

  rrs_ring_node #(
    .BASE(16'h0020),
    .SPAN(3)
  ) status_node (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ring_in  (ring_in),
    .ring_out (ring_middle),
    .reg_read (status_read),
    .reg_write(status_write),
    .reg_addr (status_addr),
    .reg_wdata(status_wdata),
    .reg_rdata(status_rdata)
  );

  rrs_ring_node #(
    .BASE(16'h0400),
    .SPAN(LINKS)
  ) counter_node (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ring_in  (ring_middle),
    .ring_out (ring_late),
    .reg_read (counter_read),
    .reg_write(counter_write),
    .reg_addr (counter_addr),
    .reg_wdata(counter_wdata),
    .reg_rdata(counter_rdata)
  );

  rrs_ring_node #(
    .BASE(16'h0024),
    .SPAN(1)
  ) activity_node (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ring_in  (ring_late),
    .ring_out (ring_out),
    .reg_read (activity_read),
    .reg_write(activity_write),
    .reg_addr (activity_addr),
    .reg_wdata(activity_wdata),
    .reg_rdata(activity_rdata)
  );

  // FRAME COUNTER
  // Two 16-bit halves. The upper one counts when a flag register says that the lower one is at
  // its maximum, so that no carry runs through all 32 bits in one cycle.
  logic [31:0] frame_count;
  logic        frame_count_low_full;
  logic        frame_count_clk;

  rrs_clock_gate frame_count_gate (
    .clk      (clk),
    .enable   (capture_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(frame_count_clk)
  );

  always_ff @(posedge frame_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count          <= '0;
      frame_count_low_full <= 1'b0;
    end else begin
      frame_count[15:0]    <= frame_count[15:0] + 16'd1;
      frame_count_low_full <= frame_count[15:0] == 16'hfffe;
      if (frame_count_low_full) begin
        frame_count[31:16] <= frame_count[31:16] + 16'd1;
      end
    end
  end

  // STATUS READ
  // Read-only, so a write changes nothing here
  always_comb begin
    case (status_addr[1:0])
      2'd0:    status_rdata = frame_count;
      2'd1:    status_rdata = {24'd0, frame_error_count};
      default: status_rdata = {24'd0, alignment_error_count};
    endcase
  end

  // UNMODELED LINKS
  // The frame carries 48 links and the block models LINKS of them. A busy or done bit on any other
  // link sets a sticky bit, so that a front end cabled to a link that is not modeled is seen.
  // A write clears the register.
  localparam int SPARE_LINKS = 48 - LINKS;

  logic [7:0] spare_activity;
  logic [7:0] unmodeled;

  if (SPARE_LINKS > 0) begin : g_spare
    assign spare_activity = 8'(fifo_data[47:LINKS] | fifo_data[95:48+LINKS]);
  end else begin : g_no_spare
    assign spare_activity = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unmodeled <= '0;
    end else if (activity_write) begin
      unmodeled <= '0;
    end else if (fifo_valid && fifo_data[112]) begin
      unmodeled <= unmodeled | spare_activity;
    end
  end

  assign activity_rdata = {24'd0, unmodeled};

  // MISMATCH COUNTERS
  // A ring write wins over a pulse in the same cycle, and a read returns the value before it.
  logic [LINKS-1:0] mismatch_pulse;
  logic [15:0]      mismatch_count [64];      // padded with zeros to a full read mux
  logic [LINKS-1:0] counter_enable;
  logic [LINKS-1:0] counter_clk;
  logic [LINKS-1:0] counter_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_pulse <= '0;
    end else begin
      mismatch_pulse <= mismatch;
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_counter
    assign counter_select[link] = counter_write && (counter_addr[5:0] == 6'(link));
    assign counter_enable[link] = counter_select[link] || (mismatch_pulse[link] && (mismatch_count[link] != 16'hffff))
                                  || !rst_n;

    rrs_clock_gate counter_gate (
      .clk      (clk),
      .enable   (counter_enable[link]),
      .scan_en  (scan_en),
      .gated_clk(counter_clk[link])
    );

    logic [15:0] count;

    always_ff @(posedge counter_clk[link] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_select[link]) begin
        count <= counter_wdata[15:0];
      end else begin
        count <= count + 16'd1;
      end
    end

    assign mismatch_count[link] = count;
  end

  for (genvar unused = LINKS; unused < 64; unused++) begin : g_padding
    assign mismatch_count[unused] = '0;
  end

  assign counter_rdata = {16'd0, mismatch_count[counter_addr[5:0]]};

endmodule
