// Request frame serializer: four cycles per issued accept, one link per lane and cycle.
module rrs_req_tx #(
  parameter int LINKS = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fclk_rst_n,   // synchronized core reset in every mode, for the tx_fclk gate
  input  logic             push_valid,   // decision register of the admission
  input  logic [LINKS-1:0] push_mask,    // push mask registers of the banks, link 8b+i at bit 8b+i
  output logic             tx_fclk,
  output logic             tx_frame,
  output logic [11:0]      tx_data
);

  localparam int LANES = LINKS / 4;

  // FRAME START
  // The push is registered here at the same edge as in the banks, and their masks are read one edge later.
  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= push_valid;
    end
  end

  // SERIALIZER
  // Cycle 0 takes the mask bit straight into the lane flop. Cycles 1 to 3 come from the rest register.
  logic [2:0]  rest [LANES];
  logic [11:0] lane_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        rest[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (start) begin
          rest[k] <= push_mask[4*k+1 +: 3];
        end else begin
          rest[k] <= {1'b0, rest[k][2:1]};
        end
      end
    end
  end

  always_comb begin
    lane_next = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_next[k] = start ? push_mask[4*k] : rest[k][0];
    end
  end

  // LAUNCH
  rrs_tx_launch launch (
    .clk       (clk),
    .rst_n     (rst_n),
    .fclk_rst_n(fclk_rst_n),
    .lane_next (lane_next),
    .frame_next(start),
    .tx_data   (tx_data),
    .tx_frame  (tx_frame),
    .tx_fclk   (tx_fclk)
  );

endmodule
