// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module rrs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_en,
  output logic rst_n_out,
  output logic rst_n_sync  // the synchronizer's own output, also in shift
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift takes the reset from its pin, so the synchronizer flops stay out of the chains.
  assign rst_n_out = scan_en ? rst_n_in : stage2;

  // A clock gate's enable takes the release from the synchronizer in every mode, so that the release
  // always follows a clock edge and can be timed against the clock at the gate.
  assign rst_n_sync = stage2;

endmodule
