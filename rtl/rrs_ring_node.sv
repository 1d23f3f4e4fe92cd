// One register stage of the core register ring, serving the words from BASE to BASE + SPAN - 1.
module rrs_ring_node #(
  parameter logic [15:0] BASE = 16'h0000,
  parameter int          SPAN = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [50:0] ring_in,
  output logic [50:0] ring_out,
  output logic        reg_read,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // PACKET FIELDS
  logic        packet_valid;
  logic        packet_write;
  logic        packet_done;
  logic [15:0] packet_addr;
  logic [31:0] packet_data;

  assign packet_valid = ring_in[50];
  assign packet_write = ring_in[49];
  assign packet_done  = ring_in[48];
  assign packet_addr  = ring_in[47:32];
  assign packet_data  = ring_in[31:0];

  // ADDRESS DECODE
  // Two constant compares and a subtract over the offset bits only, to keep the carry chain short.
  localparam int          OFFSET_BITS = (SPAN > 1) ? $clog2(SPAN) : 1;
  localparam logic [15:0] LAST        = BASE + 16'(SPAN - 1);

  logic                   owned;
  logic                   hit;
  logic [OFFSET_BITS-1:0] offset;

  if (BASE == 16'h0000) begin : g_from_zero
    assign owned = packet_addr <= LAST;
  end else begin : g_from_base
    assign owned = (packet_addr >= BASE) && (packet_addr <= LAST);
  end

  assign hit    = packet_valid && !packet_done && owned;
  assign offset = packet_addr[OFFSET_BITS-1:0] - BASE[OFFSET_BITS-1:0];

  assign reg_read  = hit && !packet_write;
  assign reg_write = hit && packet_write;
  assign reg_addr  = 16'(offset);
  assign reg_wdata = packet_data;

  // STAGE REGISTER
  // A write answers with the value written, a read with the register. The ring is all zeros
  // between packets, so the stage is clocked only while a packet enters or leaves it. The clock
  // also runs in reset, so that the reset value is loaded at an edge where the reset has no
  // falling edge in simulation.
  logic stage_clk;

  rrs_clock_gate stage_gate (
    .clk      (clk),
    .enable   (packet_valid || ring_out[50] || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= '0;
    end else if (hit) begin
      ring_out <= {packet_valid, packet_write, 1'b1, packet_addr, packet_write ? packet_data : reg_rdata};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
