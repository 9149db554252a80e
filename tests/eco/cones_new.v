// Cone test: design after the change. The flag register's input becomes an
// XOR; every gate and net is renamed and the NAND resized, which is no change.
module flag_unit(clk, start, stop, enable, flag);
  input clk;
  input start;
  input stop;
  input enable;
  output flag;
  wire _000_;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  NAND2x1p5_ASAP7_75t_L _010_ (.A(start), .B(enable), .Y(_000_));
  INVx1_ASAP7_75t_R _011_ (.A(_000_), .Y(_001_));
  XOR2xp5_ASAP7_75t_R _012_ (.A(_001_), .B(stop), .Y(_002_));
  DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_  (.CLK(clk), .D(_000_), .QN(_003_));
  DFFHQNx1_ASAP7_75t_L \flag_q$_DFF_P_  (.CLK(clk), .D(_002_), .QN(_004_));
  INVx1_ASAP7_75t_R _013_ (.A(_004_), .Y(flag));
endmodule
