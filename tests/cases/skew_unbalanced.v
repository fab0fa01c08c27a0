module skew_case (clk, d, q_near, q_far);
  input clk;
  input d;
  output q_near;
  output q_far;

  wire late_1, late_2, late_3, late_4, late_5, late_6;

  HB4xp67_ASAP7_75t_R delay_1 (.A(clk), .Y(late_1));
  HB4xp67_ASAP7_75t_R delay_2 (.A(late_1), .Y(late_2));
  HB4xp67_ASAP7_75t_R delay_3 (.A(late_2), .Y(late_3));
  HB4xp67_ASAP7_75t_R delay_4 (.A(late_3), .Y(late_4));
  HB4xp67_ASAP7_75t_R delay_5 (.A(late_4), .Y(late_5));
  HB4xp67_ASAP7_75t_R delay_6 (.A(late_5), .Y(late_6));
  DFFHQNx1_ASAP7_75t_R near_reg (.CLK(clk), .D(d), .QN(q_near));
  DFFHQNx1_ASAP7_75t_R far_reg (.CLK(late_6), .D(d), .QN(q_far));
endmodule
