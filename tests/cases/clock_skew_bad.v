// Two-clock netlist whose aclk tree runs late and which has one flop without a clock.
module ipse (input clk, input aclk, input rx_valid, output fwd_valid);
  wire clk_root;
  wire [12:1] aclk_chain;
  wire core_0, core_1, core_2, core_3, axi_0, axi_1, tied_q, tie_clock;
  wire [63:0] rdata;

  BUFx4_ASAP7_75t_L u_clk_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_L u_delay_0 (.A(aclk), .Y(aclk_chain[1]));
  BUFx2_ASAP7_75t_L u_delay_1 (.A(aclk_chain[1]), .Y(aclk_chain[2]));
  BUFx2_ASAP7_75t_L u_delay_2 (.A(aclk_chain[2]), .Y(aclk_chain[3]));
  BUFx2_ASAP7_75t_L u_delay_3 (.A(aclk_chain[3]), .Y(aclk_chain[4]));
  BUFx2_ASAP7_75t_L u_delay_4 (.A(aclk_chain[4]), .Y(aclk_chain[5]));
  BUFx2_ASAP7_75t_L u_delay_5 (.A(aclk_chain[5]), .Y(aclk_chain[6]));
  BUFx2_ASAP7_75t_L u_delay_6 (.A(aclk_chain[6]), .Y(aclk_chain[7]));
  BUFx2_ASAP7_75t_L u_delay_7 (.A(aclk_chain[7]), .Y(aclk_chain[8]));
  BUFx2_ASAP7_75t_L u_delay_8 (.A(aclk_chain[8]), .Y(aclk_chain[9]));
  BUFx2_ASAP7_75t_L u_delay_9 (.A(aclk_chain[9]), .Y(aclk_chain[10]));
  BUFx2_ASAP7_75t_L u_delay_10 (.A(aclk_chain[10]), .Y(aclk_chain[11]));
  BUFx2_ASAP7_75t_L u_delay_11 (.A(aclk_chain[11]), .Y(aclk_chain[12]));

  DFFHQNx1_ASAP7_75t_L u_core_0 (.CLK(clk_root), .D(rx_valid), .QN(core_0));
  DFFHQNx1_ASAP7_75t_L u_core_1 (.CLK(clk_root), .D(axi_0), .QN(core_1));
  DFFHQNx1_ASAP7_75t_L u_core_2 (.CLK(clk_root), .D(core_1), .QN(core_2));
  DFFHQNx1_ASAP7_75t_L u_core_3 (.CLK(clk_root), .D(rdata[0]), .QN(core_3));
  DFFHQNx1_ASAP7_75t_L u_axi_0 (.CLK(aclk_chain[12]), .D(core_0), .QN(axi_0));
  DFFHQNx1_ASAP7_75t_L u_axi_1 (.CLK(aclk_chain[12]), .D(core_2), .QN(axi_1));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie_clock));
  DFFHQNx1_ASAP7_75t_L u_tied (.CLK(tie_clock), .D(axi_1), .QN(tied_q));

  fakeregfile_128x64 u_macro (.rclk(clk_root), .wclk(clk_root), .ren_in(core_3), .wen_in(core_2),
    .raddr_in(7'b0), .waddr_in(7'b0), .wdata_in(64'b0), .wmask_in(64'b0), .rdata_out(rdata));
  BUFx2_ASAP7_75t_L u_out (.A(tied_q), .Y(fwd_valid));
endmodule
