// Accept port register, eight-word accept queue, throttle and the accept counters.
module rrs_accept_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic [23:0] acc_data,
  output logic        acc_ready,
  output logic        throttle,
  output logic        head_valid,
  output logic [23:0] head_data,
  input  logic        issue,        // the head is issued at the coming edge
  input  logic        hold,         // the head is held at the coming edge
  input  logic [50:0] ring_in,
  output logic [50:0] ring_out
);

  // PORT REGISTER
  logic        taken;
  logic        port_valid;
  logic [23:0] port_data;

  assign taken = acc_valid && acc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= taken;
    end
  end

  // The data flops load every cycle so that nothing sits between the pins and them.
  always_ff @(posedge clk) begin
    port_data <= acc_data;
  end

  // QUEUE
  logic [7:0][23:0] entry;   // packed, so that its eight write clocks make no memory cell
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;

  assign count_next = count + {3'd0, port_valid} - {3'd0, issue};

  // Each entry is clocked only when the port register's word is written into it.
  for (genvar index = 0; index < 8; index++) begin : slot
    logic entry_clk;

    rrs_clock_gate entry_gate (
      .clk      (clk),
      .enable   (port_valid && write_pointer == 3'(index)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= port_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // A word written into an empty queue is at the head in the next cycle.
  assign head_valid = count != 4'd0;
  assign head_data  = entry[read_pointer];

  // READY AND THROTTLE
  // Both count the word in the port register, which always moves into the queue at the next edge.
  logic [4:0] words_next;
  logic       throttle_next;
  logic       running;                  // low in the first cycle after reset

  assign words_next    = {1'b0, count_next} + {4'd0, taken};
  assign throttle_next = hold || (words_next >= 5'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ready <= 1'b0;
      throttle  <= 1'b1;
      running   <= 1'b0;
    end else begin
      acc_ready <= words_next < 5'd8;
      throttle  <= throttle_next;
      running   <= 1'b1;
    end
  end

  // REGISTER RING
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  rrs_ring_node #(
    .BASE(16'h0010),
    .SPAN(3)
  ) node (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .ring_in  (ring_in),
    .ring_out (ring_out),
    .reg_read (),
    .reg_write(reg_write),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // COUNTERS
  // A ring write wins over an increment in the same cycle. The clocks also run in reset, so that
  // the reset value is loaded at a clock edge even where the reset has no falling edge in simulation.
  logic [31:0] accepts;
  logic [31:0] holds;
  logic [31:0] throttle_cycles;
  logic        write_accepts;
  logic        write_holds;
  logic        write_throttle_cycles;
  logic        accepts_clk;
  logic        holds_clk;
  logic        throttle_cycles_clk;

  assign write_accepts         = reg_write && (reg_addr == 16'd0);
  assign write_holds           = reg_write && (reg_addr == 16'd1);
  assign write_throttle_cycles = reg_write && (reg_addr == 16'd2);

  rrs_clock_gate accepts_gate (
    .clk      (clk),
    .enable   (!rst_n || write_accepts || (taken && (accepts != '1))),
    .scan_en  (scan_en),
    .gated_clk(accepts_clk)
  );

  rrs_clock_gate holds_gate (
    .clk      (clk),
    .enable   (!rst_n || write_holds || (hold && (holds != '1))),
    .scan_en  (scan_en),
    .gated_clk(holds_clk)
  );

  // The throttle flop keeps its reset value for one cycle after release, which is not counted.
  rrs_clock_gate throttle_cycles_gate (
    .clk      (clk),
    .enable   (!rst_n || write_throttle_cycles || (throttle && running && (throttle_cycles != '1))),
    .scan_en  (scan_en),
    .gated_clk(throttle_cycles_clk)
  );

  always_ff @(posedge accepts_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepts <= '0;
    end else if (write_accepts) begin
      accepts <= reg_wdata;
    end else begin
      accepts <= accepts + 32'd1;
    end
  end

  always_ff @(posedge holds_clk or negedge rst_n) begin
    if (!rst_n) begin
      holds <= '0;
    end else if (write_holds) begin
      holds <= reg_wdata;
    end else begin
      holds <= holds + 32'd1;
    end
  end

  always_ff @(posedge throttle_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle_cycles <= '0;
    end else if (write_throttle_cycles) begin
      throttle_cycles <= reg_wdata;
    end else begin
      throttle_cycles <= throttle_cycles + 32'd1;
    end
  end

  always_comb begin
    unique case (reg_addr)
      16'd0:   reg_rdata = accepts;
      16'd1:   reg_rdata = holds;
      16'd2:   reg_rdata = throttle_cycles;
      default: reg_rdata = '0;
    endcase
  end

endmodule
