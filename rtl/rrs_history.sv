// Event history: the log word of each issued accept in two 512-word SRAMs, read over the register ring.
module rrs_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [23:0] push_word,   // bunch ID, event ID and trigger type
  input  logic [50:0] ring_in,
  output logic [50:0] ring_out
);

  // LOG WRITE
  // The push registered here is written into the macro at the next edge. Entry n of the log is
  // issue n modulo 1024, with entries 0 to 511 in memory 0.
  logic [9:0]  issue_count;
  logic [1:0]  write_enable;          // port 0 of each memory, for one cycle
  logic [8:0]  write_address;
  logic [23:0] write_event;
  logic [31:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      issue_count  <= '0;
    end else begin
      write_enable[0] <= push_valid && !issue_count[9];
      write_enable[1] <= push_valid && issue_count[9];
      if (push_valid) begin
        issue_count <= issue_count + 10'd1;
      end
    end
  end

  logic log_clk;

  rrs_clock_gate log_gate (
    .clk      (clk),
    .enable   (push_valid),
    .scan_en  (scan_en),
    .gated_clk(log_clk)
  );

  always_ff @(posedge log_clk) begin
    write_address <= issue_count[8:0];
    write_event   <= push_word;
  end

  // The low byte of the address is the low byte of the issue count.
  assign write_word = {write_event, write_address[7:0]};

  // RING DECODE
  logic        packet_valid;
  logic        packet_write;
  logic        packet_done;
  logic [15:0] packet_addr;
  logic        owned;
  logic        read_hit;
  logic        read_memory;
  logic        collision;
  logic [1:0]  read_enable;

  assign packet_valid = ring_in[50];
  assign packet_write = ring_in[49];
  assign packet_done  = ring_in[48];
  assign packet_addr  = ring_in[47:32];

  assign owned       = packet_valid && !packet_done && (packet_addr[15:10] == 6'b000100);
  assign read_hit    = owned && !packet_write;
  assign read_memory = packet_addr[9];

  // A read of the word that port 0 writes at the same edge never goes to the macro. It is
  // answered with the new word from the bypass register instead.
  assign collision = read_hit && write_enable[read_memory] && (packet_addr[8:0] == write_address);

  assign read_enable[0] = read_hit && !read_memory && !collision;
  assign read_enable[1] = read_hit && read_memory && !collision;

  // MEMORIES
  logic [31:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : memory
    rrs_sram_512x32 sram (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .port0_enable    (write_enable[m]),
      .port0_write     (1'b1),
      .port0_mask      (4'hf),
      .port0_address   (write_address),
      .port0_write_data(write_word),
      .port0_read_data (),
      .port1_enable    (read_enable[m]),
      .port1_closing   (stage_read[m]),
      .port1_address   (packet_addr[8:0]),
      .port1_read_data (read_data[m])
    );
  end

  // RING STAGES
  // The read data arrives in the cycle after the address, so the packet spends two cycles here.
  // A write to the read-only entries is answered with the value written, as at every other node.
  logic [50:0] stage_packet;
  logic [1:0]  stage_read;
  logic        stage_bypass;
  logic [50:0] out_packet;
  logic        out_read;
  logic        out_memory;
  logic        out_bypass;
  logic [31:0] bypass_word;
  logic        stage_clk;
  logic        bypass_clk;

  // The ring is all zeros between packets, and the stages hold a packet's read flags only
  // together with its valid bit, so they are clocked only while a packet is in or entering them.
  rrs_clock_gate stage_gate (
    .clk      (clk),
    .enable   (packet_valid || stage_packet[50] || out_packet[50] || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_packet <= '0;
      stage_read   <= '0;
      stage_bypass <= 1'b0;
      out_packet   <= '0;
      out_read     <= 1'b0;
      out_memory   <= 1'b0;
      out_bypass   <= 1'b0;
    end else begin
      stage_packet <= {ring_in[50:49], ring_in[48] || owned, ring_in[47:0]};
      stage_read   <= read_enable;
      stage_bypass <= collision;
      out_packet   <= stage_packet;
      out_read     <= stage_bypass || (stage_read != 2'b00);
      out_memory   <= stage_read[1];
      out_bypass   <= stage_bypass;
    end
  end

  rrs_clock_gate bypass_gate (
    .clk      (clk),
    .enable   (collision),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_word <= write_word;
  end

  // READ CAPTURE
  // Each memory's read port goes straight into its own capture flops, with the clock gated instead of the data.
  for (genvar m = 0; m < 2; m++) begin : capture
    logic        gated_clk;
    logic [31:0] word;

    rrs_clock_gate gate (
      .clk      (clk),
      .enable   (stage_read[m]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= read_data[m];
    end
  end

  // RING OUTPUT
  logic [31:0] out_data;

  assign out_data = out_bypass ? bypass_word : out_memory ? capture[1].word : capture[0].word;
  assign ring_out = out_read ? {out_packet[50:32], out_data} : out_packet;

endmodule
