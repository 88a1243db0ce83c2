// Reset synchronizer with two retiming flops, so the reset both asserts and releases on a clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;
  logic retime_n;
  logic hold_n;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // RETIMING
  // Assertion is taken on a clock edge too, so ready outputs and the
  // synchronous resets behind this block never change between edges.
  always_ff @(posedge clk) begin
    retime_n <= sync_n;
    hold_n   <= retime_n;
  end

  // Test mode drives the reset straight from its port
  assign rst_out_n = scan_mode ? rst_in_n : hold_n;

endmodule
