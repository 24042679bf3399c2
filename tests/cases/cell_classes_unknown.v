// Netlist with instances of no known class

module cell_classes_unknown (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire _1_;
 wire _2_;
 wire held;
 wire patched;
 wire q;

 NAND2x1_ASAP7_75t_R _3_ (.A(a), .B(b), .Y(_1_));
 BUFx2_ASAP7_75t_R hold1 (.A(_1_), .Y(held));
 DFFHQNx1_ASAP7_75t_R \q$_DFF_P_  (.CLK(clk), .D(held), .QN(_2_));
 INVx1_ASAP7_75t_R _4_ (.A(_2_), .Y(q));

 // A buffer added by hand, named by no step of the flow
 BUFx2_ASAP7_75t_R patch_0 (.A(q), .Y(patched));

 // A register whose name synthesis did not give
 DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(patched), .QN(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
