// Synthesized netlist for the area report's small layout
module area_small(din);
  input din;
  wire n4, n5, n6, clk, rst_n;
  sg13g2_nand2_1 \u_core._101_  (
    .A(n4),
    .B(din),
    .Y(n5)
  );
  sg13g2_dfrbpq_1 \u_core.count_q[0]$_DFF_PN0_  (
    .CLK(clk),
    .D(n5),
    .Q(n6),
    .RESET_B(rst_n)
  );
  sg13g2_buf_2 \u_core._102_  (
    .A(n6),
    .X(n4)
  );
  sg13g2_tiehi _5_ (
    .L_HI(rst_n)
  );
endmodule
