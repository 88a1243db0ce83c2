// Reset synchronizer with two retiming flops, so the reset both asserts and releases on a clock edge.
module reset_sync #(
  parameter int PORT_COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_in_n,
  input  logic                   scan_mode,
  output logic                   rst_out_n,
  output logic [PORT_COPIES-1:0] port_rst_n    // one per group of ready outputs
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
  end

  (* keep *)
  always_ff @(posedge clk) begin
    hold_n <= retime_n;
  end

  // PORT COPIES
  // Each group of ready and valid outputs masks itself with its own copy of
  // hold_n, placed beside its pins, so that the port gate does not wait for
  // the reset tree. Synthesis merges equal flops, hold_n included, unless
  // each has keep.
  logic [PORT_COPIES-1:0] port_hold_n;

  for (genvar c = 0; c < PORT_COPIES; c++) begin : g_port
    logic hold_copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      hold_copy_n <= retime_n;
    end

    assign port_hold_n[c] = hold_copy_n;
  end

  // Test mode drives the reset straight from its port, and the port copies
  // follow rst_out_n there, so both stay one signal in test mode
  assign rst_out_n  = scan_mode ? rst_in_n : hold_n;
  assign port_rst_n = scan_mode ? {PORT_COPIES{rst_out_n}} : port_hold_n;

endmodule
