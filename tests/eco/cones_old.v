// Cone test: design before the change
module flag_unit(clk, start, stop, enable, flag);
  input clk;
  input start;
  input stop;
  input enable;
  output flag;
  wire go_n;
  wire go;
  wire hold;
  wire state_qn;
  wire flag_qn;
  NAND2xp5_ASAP7_75t_R u_go (.A(start), .B(enable), .Y(go_n));
  INVx1_ASAP7_75t_R u_go_inv (.A(go_n), .Y(go));
  AND2x2_ASAP7_75t_R u_hold (.A(go), .B(stop), .Y(hold));
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(go_n), .QN(state_qn));
  DFFHQNx1_ASAP7_75t_L \flag_q$_DFF_P_  (.CLK(clk), .D(hold), .QN(flag_qn));
  INVx1_ASAP7_75t_R u_flag (.A(flag_qn), .Y(flag));
endmodule
