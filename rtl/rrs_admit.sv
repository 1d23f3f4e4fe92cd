// Admission decision, issue spacing, slot counter, push broadcast and the global configuration.
module rrs_admit #(
  parameter int LINKS = 48,
  parameter int BANKS = LINKS / 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [23:0]      head_data,
  input  logic [BANKS-1:0] bank_flag,    // full flag registers of the banks
  output logic             issue,        // the head is issued at the coming edge
  output logic             hold,         // the head is held at the coming edge
  output logic             push_valid,   // decision register: the head was issued
  output logic [5:0]       push_slot,
  output logic [23:0]      push_word,
  output logic [5:0]       margin,
  output logic [3:0]       rtt,
  output logic [3:0]       persist,
  input  logic [50:0]      ring_in,
  output logic [50:0]      ring_out
);

  // DECISION
  // The flag wires end at the decision register and at the queue with only the OR between them.
  // A receive register there would let a second queued accept pass a link at its threshold.
  // Every edge with a head is a decision edge. The spacing delays an issue but never a hold.
  logic       any_flag;
  logic       spacing_ok;
  logic [1:0] gap;                      // edges still to wait before the next issue

  assign any_flag   = |bank_flag;
  assign spacing_ok = gap == 2'd0;
  assign issue      = head_valid && spacing_ok && !any_flag;
  assign hold       = head_valid && any_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      gap        <= '0;
    end else begin
      push_valid <= issue;
      if (issue) begin
        gap <= 2'd3;
      end else if (!spacing_ok) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // PUSH BROADCAST
  // The word is loaded at every edge that may issue, and it stays until the spacing has run out.
  always_ff @(posedge clk) begin
    if (spacing_ok) begin
      push_word <= head_data;
    end
  end

  // The slot advances at the edge that registers the push, so the push carries the value before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_slot <= '0;
    end else if (push_valid) begin
      push_slot <= push_slot + 6'd1;
    end
  end

  // REGISTER RING
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  rrs_ring_node #(
    .BASE(16'h0000),
    .SPAN(4)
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

  // CONFIGURATION
  // Values outside the range are stored at the nearest limit. The clock also runs in reset, so that
  // the defaults are loaded at a clock edge even where the reset has no falling edge in simulation.
  localparam logic [31:0] IDENTITY = 32'h5252_0000 | 32'(LINKS);

  logic       write_margin;
  logic       write_rtt;
  logic       write_persist;
  logic [5:0] margin_value;
  logic [3:0] rtt_value;
  logic [3:0] persist_value;
  logic       config_clk;

  assign write_margin  = reg_write && (reg_addr == 16'd1);
  assign write_rtt     = reg_write && (reg_addr == 16'd2);
  assign write_persist = reg_write && (reg_addr == 16'd3);

  assign margin_value  = (reg_wdata > 32'd60) ? 6'd60 : reg_wdata[5:0];
  assign rtt_value     = (reg_wdata == 32'd0) ? 4'd1 : (reg_wdata > 32'd15) ? 4'd15 : reg_wdata[3:0];
  assign persist_value = (reg_wdata == 32'd0) ? 4'd1 : (reg_wdata > 32'd15) ? 4'd15 : reg_wdata[3:0];

  rrs_clock_gate config_gate (
    .clk      (clk),
    .enable   (!rst_n || write_margin || write_rtt || write_persist),
    .scan_en  (scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      margin  <= 6'd4;
      rtt     <= 4'd4;
      persist <= 4'd2;
    end else begin
      if (write_margin) begin
        margin <= margin_value;
      end
      if (write_rtt) begin
        rtt <= rtt_value;
      end
      if (write_persist) begin
        persist <= persist_value;
      end
    end
  end

  always_comb begin
    unique case (reg_addr)
      16'd0:   reg_rdata = IDENTITY;
      16'd1:   reg_rdata = {26'd0, margin};
      16'd2:   reg_rdata = {28'd0, rtt};
      16'd3:   reg_rdata = {28'd0, persist};
      default: reg_rdata = '0;
    endcase
  end

endmodule
