`timescale 1ns/1ps
// Shift testbench for the stitched gate netlist of ipse, in test mode with every chain shifting at once.
module scan_shift_tb;

  localparam real PERIOD = 10.0;  // 100 MHz tester clock

  logic        tester_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] pattern;
  int          cycles;
  string       trace_name;
  int          trace;

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // DESIGN
  // Both clock ports take the tester clock, the resets are held inactive and
  // every functional input is held low.
  ipse dut (
    .clk         (tester_clock),
    .aclk        (tester_clock),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .rx_valid    (1'b0),
    .rx_ready    (),
    .rx_data     (512'b0),
    .rx_meta     (64'b0),
    .desc_valid  (),
    .desc_ready  (1'b0),
    .desc_data   (),
    .cpl_valid   (1'b0),
    .cpl_ready   (),
    .cpl_data    (128'b0),
    .fwd_valid   (),
    .fwd_ready   (1'b0),
    .fwd_data    (),
    .fwd_meta    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'b0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'b0),
    .axi_wstrb   (4'b0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'b0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // Each falling edge strobes scan_out and then drives the next bit of every
  // chain, so a bit driven in cycle n reaches scan_out in cycle n + length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan shift: +cycles=N is missing");
    if (!$value$plusargs("trace=%s", trace_name)) $fatal(1, "scan shift: +trace=FILE is missing");
    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "scan shift: cannot write %s", trace_name);
    pattern = 32'h9e3779b9;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clock);
      pattern ^= pattern << 13;
      pattern ^= pattern >> 17;
      pattern ^= pattern << 5;
      $fdisplay(trace, "%0d %b %b", cycle, pattern[15:0], scan_out);
      scan_in = pattern[15:0];
    end

    $fclose(trace);
    $display("scan shift: %0d cycles simulated", cycles);
    $finish;
  end

endmodule
