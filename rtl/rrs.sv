// Readout request scheduler and front-end derandomizer model for up to 48 links.

// LINK COUNT
// Each configuration selects its link count by this define: 40 for rrs, 48 for rrs48.
`ifndef RRS_LINKS
`define RRS_LINKS 40
`endif

module rrs #(
  parameter int LINKS = `RRS_LINKS,
  parameter int BANKS = LINKS / 8,
  parameter int SCAN_CHAINS = 10
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   rx_fclk,
  input  logic                   rx_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // ACCEPT PORT
  input  logic                   acc_valid,
  input  logic [23:0]            acc_data,
  output logic                   acc_ready,
  output logic                   throttle,

  // BUSY-RETURN PORT
  input  logic                   rx_frame,
  input  logic [11:0]            rx_data,

  // REQUEST PORT
  output logic                   tx_fclk,
  output logic                   tx_frame,
  output logic [11:0]            tx_data,

  // RING PORT
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic core_rst_clocked_n;
  logic rx_rst_sync_n;
  logic ring_rst_sync_n;

  rrs_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_sync_n),
    .rst_n_sync(core_rst_clocked_n)
  );

  rrs_reset_sync u_rx_reset (
    .clk       (rx_fclk),
    .rst_n_in  (rx_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (rx_rst_sync_n),
    .rst_n_sync()
  );

  rrs_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_en   (scan_en),
    .rst_n_out (ring_rst_sync_n),
    .rst_n_sync()
  );

  // REGISTER RING
  // Order follows the floorplan: south edge, history and bank 3 up the west edge,
  // accept queue and admission, banks 4 and 5, reconciliation, banks 0 to 2.
  logic [50:0] ring_launch;
  logic [50:0] ring_history;
  logic [50:0] ring_queue;
  logic [50:0] ring_admit;
  logic [50:0] ring_reconcile;
  logic [50:0] ring_bank_in  [BANKS];
  logic [50:0] ring_bank_out [BANKS];

  rrs_ring_if u_ring_if (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .core_rst_n_pin(core_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .ring_rst_n_pin(ring_rst_n),
    .ring_launch   (ring_launch),
    .ring_return   (ring_bank_out[0])
  );

  // ACCEPT QUEUE AND ADMISSION
  logic             head_valid;
  logic [23:0]      head_data;
  logic             issue;
  logic             hold;
  logic             push_valid;
  logic [5:0]       push_slot;
  logic [23:0]      push_word;
  logic [5:0]       margin;
  logic [3:0]       rtt;
  logic [3:0]       persist;
  logic [BANKS-1:0] bank_flag;

  rrs_history u_history (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_word (push_word),
    .ring_in   (ring_launch),
    .ring_out  (ring_history)
  );

  rrs_accept_queue u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .acc_valid (acc_valid),
    .acc_data  (acc_data),
    .acc_ready (acc_ready),
    .throttle  (throttle),
    .head_valid(head_valid),
    .head_data (head_data),
    .issue     (issue),
    .hold      (hold),
    .ring_in   (ring_bank_out[3]),
    .ring_out  (ring_queue)
  );

  rrs_admit #(
    .LINKS(LINKS)
  ) u_admit (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .head_valid(head_valid),
    .head_data (head_data),
    .bank_flag (bank_flag),
    .issue     (issue),
    .hold      (hold),
    .push_valid(push_valid),
    .push_slot (push_slot),
    .push_word (push_word),
    .margin    (margin),
    .rtt       (rtt),
    .persist   (persist),
    .ring_in   (ring_queue),
    .ring_out  (ring_admit)
  );

  // BUSY-RETURN RECEIVER
  logic         frame_write_valid;
  logic [112:0] frame_write_data;
  logic         frame_write_ready;
  logic         frame_read_valid;
  logic [112:0] frame_read_data;
  logic         frame_pop;

  rrs_busy_rx u_busy_rx (
    .rx_fclk          (rx_fclk),
    .rx_rst_n         (rx_rst_sync_n),
    .rx_frame         (rx_frame),
    .rx_data          (rx_data),
    .frame_write_valid(frame_write_valid),
    .frame_write_data (frame_write_data),
    .frame_write_ready(frame_write_ready)
  );

  rrs_frame_fifo #(
    .WIDTH(113)
  ) u_frame_fifo (
    .write_clk      (rx_fclk),
    .write_rst_n    (rx_rst_sync_n),
    .read_rst_n_pin (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (frame_write_valid),
    .write_data     (frame_write_data),
    .write_ready    (frame_write_ready),
    .read_clk       (core_clk),
    .read_rst_n     (core_rst_sync_n),
    .write_rst_n_pin(rx_rst_n),
    .read_valid     (frame_read_valid),
    .read_data      (frame_read_data),
    .read_pop       (frame_pop)
  );

  // RECONCILIATION
  logic [BANKS-1:0] dispatch_valid;
  logic [BANKS-1:0] dispatch_lost;
  logic [LINKS-1:0] dispatch_busy;
  logic [LINKS-1:0] dispatch_done;
  logic [LINKS-1:0] mismatch;
  logic [LINKS-1:0] push_mask;

  rrs_reconcile #(
    .LINKS(LINKS)
  ) u_reconcile (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .fifo_valid    (frame_read_valid),
    .fifo_data     (frame_read_data),
    .fifo_pop      (frame_pop),
    .dispatch_valid(dispatch_valid),
    .dispatch_lost (dispatch_lost),
    .dispatch_busy (dispatch_busy),
    .dispatch_done (dispatch_done),
    .mismatch      (mismatch),
    .ring_in       (ring_bank_out[BANKS-1]),
    .ring_out      (ring_reconcile)
  );

  // OCCUPANCY BANKS
  assign ring_bank_in[3] = ring_history;
  assign ring_bank_in[4] = ring_admit;
  for (genvar bank = 5; bank < BANKS; bank++) begin : g_ring_north
    assign ring_bank_in[bank] = ring_bank_out[bank-1];
  end
  assign ring_bank_in[2] = ring_reconcile;
  assign ring_bank_in[1] = ring_bank_out[2];
  assign ring_bank_in[0] = ring_bank_out[1];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rrs_bank #(
      .BANK(bank)
    ) u_bank (
      .clk        (core_clk),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .push_valid (push_valid),
      .push_slot  (push_slot),
      .margin     (margin),
      .rtt        (rtt),
      .persist    (persist),
      .frame_valid(dispatch_valid[bank]),
      .frame_lost (dispatch_lost[bank]),
      .frame_busy (dispatch_busy[bank*8 +: 8]),
      .frame_done (dispatch_done[bank*8 +: 8]),
      .flag       (bank_flag[bank]),
      .mismatch   (mismatch[bank*8 +: 8]),
      .push_mask  (push_mask[bank*8 +: 8]),
      .ring_in    (ring_bank_in[bank]),
      .ring_out   (ring_bank_out[bank])
    );
  end

  // REQUEST TRANSMITTER
  rrs_req_tx #(
    .LINKS(LINKS)
  ) u_req_tx (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .fclk_rst_n(core_rst_clocked_n),
    .push_valid(push_valid),
    .push_mask (push_mask),
    .tx_fclk   (tx_fclk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data)
  );

  // SCAN
  // The chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
