// Bad netlist for the idle power check: eight flops on an ungated clock, so idle costs nearly as much as work
module uop_cache(core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire stage0;
  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  wire stage5;
  wire stage6;
  wire stage7;
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(data_in), .QN(stage0));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(core_clk), .D(stage0), .QN(stage1));
  DFFHQNx1_ASAP7_75t_R flop2 (.CLK(core_clk), .D(stage1), .QN(stage2));
  DFFHQNx1_ASAP7_75t_R flop3 (.CLK(core_clk), .D(stage2), .QN(stage3));
  DFFHQNx1_ASAP7_75t_R flop4 (.CLK(core_clk), .D(stage3), .QN(stage4));
  DFFHQNx1_ASAP7_75t_R flop5 (.CLK(core_clk), .D(stage4), .QN(stage5));
  DFFHQNx1_ASAP7_75t_R flop6 (.CLK(core_clk), .D(stage5), .QN(stage6));
  DFFHQNx1_ASAP7_75t_R flop7 (.CLK(core_clk), .D(stage6), .QN(stage7));
  BUFx2_ASAP7_75t_R out_buffer (.A(stage7), .Y(data_out));
endmodule
