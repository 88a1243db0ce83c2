// Tiny netlist for the bad floorplan case: one macro and one port per face group.
module ipse (input clk, input rx_valid, input cpl_valid, output desc_valid, output fwd_valid, input scan_in, output scan_out);
  wire [63:0] rdata;
  fakeregfile_128x64 u_macro (.rclk(clk), .wclk(clk), .ren_in(rx_valid), .wen_in(cpl_valid),
    .raddr_in(7'b0), .waddr_in(7'b0), .wdata_in(64'b0), .wmask_in(64'b0), .rdata_out(rdata));
  BUFx2_ASAP7_75t_L u_desc (.A(rdata[0]), .Y(desc_valid));
  BUFx2_ASAP7_75t_L u_fwd (.A(rdata[1]), .Y(fwd_valid));
  BUFx2_ASAP7_75t_L u_scan (.A(scan_in), .Y(scan_out));
endmodule
