module case_top (clk, d, q, rdata);
  input clk;
  input d;
  output q;
  output [1:0] rdata;
  wire clk_root;
  wire gated;
  wire d_inverted;
  wire d_held;
  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R \u_unit.u_gate.u_icg  (.CLK(clk_root), .ENA(d), .GCLK(gated));
  SDFHx1_ASAP7_75t_SL \u_unit.value[0]$_DFF_P_  (.CLK(gated), .D(d_held), .QN(q));
  INVx1_ASAP7_75t_L _1_ (.A(d), .Y(d_inverted));
  BUFx2_ASAP7_75t_R hold1 (.A(d_inverted), .Y(d_held));
  memory_4x2 \u_unit.u_memory  (.clk(clk_root), .wdata({d_inverted, d}), .rdata(rdata));
endmodule
