`timescale 1ns/1ps
// Four-state check that no control output of the slice is unknown once its resets have ended.
module xcheck_tb;

  localparam int CHECKED_CYCLES = 700;

  logic         clk;
  logic         aclk;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         rx_valid;
  logic         rx_ready;
  logic [511:0] rx_data;
  logic [63:0]  rx_meta;
  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         fwd_valid;
  logic         fwd_ready;
  logic [511:0] fwd_data;
  logic [63:0]  fwd_meta;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  logic         checking;
  int           cycles;
  int           unknown;

  ipse dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_meta     (rx_meta),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .fwd_valid   (fwd_valid),
    .fwd_ready   (fwd_ready),
    .fwd_data    (fwd_data),
    .fwd_meta    (fwd_meta),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (16'b0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.4165;
      clk = 1'b1;
      aclk = ~aclk;
      #0.4165;
      clk = 1'b0;
    end
  end

  // FLUSH COMPLETION
  // The flush descriptor is answered so that the block reaches its ready state
  always @(posedge clk) begin
    if (cpl_valid && cpl_ready === 1'b1) begin
      cpl_valid <= 1'b0;
    end
    if (desc_valid === 1'b1 && desc_ready && desc_data[247] === 1'b1) begin
      cpl_valid <= 1'b1;
      cpl_data <= {desc_data[255:248], 1'b1, 119'b0};
    end
    if (rx_valid && rx_ready === 1'b1) begin
      rx_valid <= 1'b0;
    end
  end

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (checking) begin
      cycles = cycles + 1;
      // Icarus 13 gives $isunknown of a concatenation with a net as 1 even when every bit is known
      if ((^{rx_ready, desc_valid, cpl_ready, fwd_valid, axi_awready, axi_wready, axi_arready, axi_bvalid,
             axi_rvalid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10) begin
          $display("unknown control output %0d cycles after reset: rx_ready %b desc_valid %b cpl_ready %b fwd_valid %b",
                   cycles, rx_ready, desc_valid, cpl_ready, fwd_valid);
          $display("  axi_awready %b axi_wready %b axi_arready %b axi_bvalid %b axi_rvalid %b", axi_awready,
                   axi_wready, axi_arready, axi_bvalid, axi_rvalid);
        end
      end
    end
  end

  // STIMULUS
  initial begin
    checking = 1'b0;
    cycles = 0;
    unknown = 0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rx_valid = 1'b0;
    rx_data = {8'h45, 504'b0};
    rx_meta = 64'h000001_0040_0000_00;
    desc_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    fwd_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;

    // Both resets at eight cycles of their clocks, from an unknown state
    repeat (3) @(posedge clk);
    #0.2;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.2;
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.2;
    rst_axi_n = 1'b1;
    repeat (4) @(posedge aclk);
    checking = 1'b1;
    desc_ready = 1'b1;
    rx_valid = 1'b1;

    // One read through the AXI4-Lite side
    repeat (20) @(posedge aclk);
    axi_araddr <= 12'h000;
    axi_arvalid <= 1'b1;
    @(posedge aclk);
    while (axi_arready !== 1'b1 && cycles < CHECKED_CYCLES) begin
      @(posedge aclk);
    end
    axi_arvalid <= 1'b0;

    while (cycles < CHECKED_CYCLES) begin
      @(posedge clk);
    end
    if (unknown == 0 && rx_valid == 1'b0) begin
      $display("XCHECK PASS");
    end else if (unknown == 0) begin
      $display("the block never took the packet offered after its reset");
      $display("XCHECK FAIL");
    end else begin
      $display("%0d cycles with an unknown control output", unknown);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
