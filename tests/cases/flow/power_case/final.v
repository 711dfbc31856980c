module power_case (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;

  wire gated;
  wire leaf;
  wire data;
  wire held;

  sg13g2_slgcp_1 u_gate (.GATE(enable), .SCE(1'b0), .CLK(clk), .GCLK(gated));
  sg13g2_buf_4 clkbuf_0_gated (.A(gated), .X(leaf));
  sg13g2_inv_1 _1_ (.A(d), .Y(data));
  sg13g2_buf_1 hold1 (.A(data), .X(held));
  sg13g2_dfrbpq_1 \u_unit.state$_DFF_P_  (.D(held), .CLK(leaf), .RESET_B(1'b1), .Q(q));
  sg13g2_dfrbpq_1 \u_unit.free$_DFF_P_  (.D(d), .CLK(clk), .RESET_B(1'b1), .Q());
endmodule
