// Four-entry asynchronous frame FIFO from rx_fclk to core_clk with Gray-coded pointers.
module rrs_frame_fifo #(
  parameter int WIDTH = 113
) (
  // WRITE SIDE (rx_fclk)
  input  logic             write_clk,
  input  logic             write_rst_n,      // synchronized rx reset
  input  logic             read_rst_n_pin,   // core reset pin, resynchronized here
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  // READ SIDE (core_clk)
  input  logic             read_clk,
  input  logic             read_rst_n,       // synchronized core reset
  input  logic             write_rst_n_pin,  // rx reset pin, resynchronized here
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  localparam int CLEAR_DELAY = 4;

  // WRITE SIDE RESETS
  // The write pointer is cleared only synchronously, once its own reset has lasted four cycles,
  // so that the read side has already blocked when the pointer jumps. The first pipe flop
  // takes the asynchronous assertion of the reset, so only the last one is used. Writes stay
  // blocked while the clear lasts, one cycle past the release, or a word would be lost.
  logic                   read_rst_seen_write;
  logic [CLEAR_DELAY-1:0] write_clear_pipe;
  logic                   write_clear;
  logic                   write_blocked;

  rrs_sync read_reset_sync_write (
    .clk(write_clk),
    .d  (!read_rst_n_pin),
    .q  (read_rst_seen_write)
  );

  always_ff @(posedge write_clk) begin
    if (write_rst_n) begin
      write_clear_pipe <= '0;
    end else begin
      write_clear_pipe <= {write_clear_pipe[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  assign write_clear   = write_clear_pipe[CLEAR_DELAY-1] || read_rst_seen_write;
  assign write_blocked = !write_rst_n || write_clear;

  // READ SIDE RESETS
  logic                   write_rst_seen_read;
  logic [CLEAR_DELAY-1:0] read_clear_pipe;
  logic                   read_clear;
  logic                   read_blocked;

  rrs_sync write_reset_sync_read (
    .clk(read_clk),
    .d  (!write_rst_n_pin),
    .q  (write_rst_seen_read)
  );

  always_ff @(posedge read_clk) begin
    if (read_rst_n) begin
      read_clear_pipe <= '0;
    end else begin
      read_clear_pipe <= {read_clear_pipe[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  assign read_clear   = read_clear_pipe[CLEAR_DELAY-1] || write_rst_seen_read;
  assign read_blocked = !read_rst_n || read_clear;

  // POINTER SYNCHRONIZERS
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_seen_read;
  logic [2:0] read_gray_seen_write;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_pointer_sync
    rrs_sync write_pointer_sync (
      .clk(read_clk),
      .d  (write_gray[bit_index]),
      .q  (write_gray_seen_read[bit_index])
    );

    rrs_sync read_pointer_sync (
      .clk(write_clk),
      .d  (read_gray[bit_index]),
      .q  (read_gray_seen_write[bit_index])
    );
  end

  // WRITE POINTER
  logic [2:0] write_binary;
  logic [2:0] write_binary_next;
  logic       write_full;
  logic       write_enable;

  assign write_full        = write_gray == {~read_gray_seen_write[2:1], read_gray_seen_write[0]};
  assign write_ready       = !write_blocked && !write_full;
  assign write_enable      = write_valid && write_ready;
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, so an entry loads only when it is written.
  // The entries are never cleared, because a word is read only once the pointer says it is there.
  logic [WIDTH-1:0] entry [4];
  logic [3:0]       entry_write;
  logic [3:0]       entry_clk;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    assign entry_write[index] = write_enable && (write_binary[1:0] == 2'(index));

    rrs_clock_gate entry_gate (
      .clk      (write_clk),
      .enable   (entry_write[index]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= write_data;
    end

    assign entry[index] = word;
  end

  // READ POINTER
  logic [2:0] read_binary;
  logic [2:0] read_binary_next;

  assign read_valid       = !read_blocked && (write_gray_seen_read != read_gray);
  assign read_data        = entry[read_binary[1:0]];
  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
