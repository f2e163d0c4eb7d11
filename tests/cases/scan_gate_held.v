// Bad stitched netlist for the scan shift check: chain 3 passes a gate whose other inputs the scan enable holds at 1 in shift mode, so the chain is held there
module uop_cache(core_clk, core_rst_n, fetch_valid, fetch_addr, fetch_ready, fill_valid, fill_addr, fill_start,
    fill_end, fill_count, fill_ops, fill_ready, op_valid, op_hit, op_count, op_data,
    op_ready, ring_clk, ring_rst_n, ring_in, ring_out, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input fetch_valid;
  input [47:0] fetch_addr;
  output fetch_ready;
  input fill_valid;
  input [47:0] fill_addr;
  input fill_start;
  input fill_end;
  input [2:0] fill_count;
  input [607:0] fill_ops;
  output fill_ready;
  output op_valid;
  output op_hit;
  output [3:0] op_count;
  output [1215:0] op_data;
  input op_ready;
  input ring_clk;
  input ring_rst_n;
  input [7:0] ring_in;
  output [7:0] ring_out;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire scan_enable_buffered;
  wire core_gated_clk;
  wire chain0_q0;
  wire chain0_q1;
  wire chain1_q0;
  wire chain1_q1;
  wire chain2_q0;
  wire chain2_q1;
  wire chain3_q0;
  wire chain3_q1;
  wire chain4_q0;
  wire chain4_q1;
  wire chain5_q0;
  wire chain5_q1;
  wire chain6_q0;
  wire chain6_q1;
  wire chain7_q0;
  wire chain7_q1;
  wire chain8_q0;
  wire chain8_q1;
  wire chain9_q0;
  wire chain9_q1;
  wire chain10_q0;
  wire chain10_q1;
  wire chain11_q0;
  wire chain11_q1;
  wire chain12_q0;
  wire chain12_q1;
  wire chain13_q0;
  wire chain13_q1;
  wire chain14_q0;
  wire chain14_q1;
  wire chain15_q0;
  wire chain15_q1;
  wire spare_c00_low_0;
  wire chain3_gated;
  BUFx4_ASAP7_75t_R scan_enable_buffer (
    .A(scan_en),
    .Y(scan_enable_buffered)
  );
  ICGx1_ASAP7_75t_R core_gate (
    .CLK(core_clk),
    .ENA(fetch_valid),
    .SE(scan_enable_buffered),
    .GCLK(core_gated_clk)
  );
  SDFHx1_ASAP7_75t_R \chain0_stage0  (
    .QN(chain0_q0),
    .CLK(core_clk),
    .D(fetch_addr[0]),
    .SE(scan_enable_buffered),
    .SI(scan_in[0])
  );
  SDFHx2_ASAP7_75t_L \chain0_stage1  (
    .QN(chain0_q1),
    .CLK(core_clk),
    .D(fetch_addr[1]),
    .SE(scan_enable_buffered),
    .SI(chain0_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (
    .A(chain0_q1),
    .Y(scan_out[0])
  );
  SDFHx2_ASAP7_75t_L \chain1_stage0  (
    .QN(chain1_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[3]),
    .SE(scan_enable_buffered),
    .SI(scan_in[1])
  );
  SDFHx3_ASAP7_75t_SL \chain1_stage1  (
    .QN(chain1_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[4]),
    .SE(scan_enable_buffered),
    .SI(chain1_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (
    .A(chain1_q1),
    .Y(scan_out[1])
  );
  SDFHx3_ASAP7_75t_SL \chain2_stage0  (
    .QN(chain2_q0),
    .CLK(core_clk),
    .D(fetch_addr[6]),
    .SE(scan_enable_buffered),
    .SI(scan_in[2])
  );
  SDFHx1_ASAP7_75t_R \chain2_stage1  (
    .QN(chain2_q1),
    .CLK(core_clk),
    .D(fetch_addr[7]),
    .SE(scan_enable_buffered),
    .SI(chain2_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_2 (
    .A(chain2_q1),
    .Y(scan_out[2])
  );
  SDFHx1_ASAP7_75t_R \chain3_stage0  (
    .QN(chain3_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[9]),
    .SE(scan_enable_buffered),
    .SI(scan_in[3])
  );
  SDFHx2_ASAP7_75t_L \chain3_stage1  (
    .QN(chain3_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[10]),
    .SE(scan_enable_buffered),
    .SI(chain3_gated)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_3 (
    .A(chain3_q1),
    .Y(scan_out[3])
  );
  SDFHx2_ASAP7_75t_L \chain4_stage0  (
    .QN(chain4_q0),
    .CLK(core_clk),
    .D(fetch_addr[12]),
    .SE(scan_enable_buffered),
    .SI(scan_in[4])
  );
  SDFHx3_ASAP7_75t_SL \chain4_stage1  (
    .QN(chain4_q1),
    .CLK(core_clk),
    .D(fetch_addr[13]),
    .SE(scan_enable_buffered),
    .SI(chain4_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_4 (
    .A(chain4_q1),
    .Y(scan_out[4])
  );
  SDFHx3_ASAP7_75t_SL \chain5_stage0  (
    .QN(chain5_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[15]),
    .SE(scan_enable_buffered),
    .SI(scan_in[5])
  );
  SDFHx1_ASAP7_75t_R \chain5_stage1  (
    .QN(chain5_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[16]),
    .SE(scan_enable_buffered),
    .SI(chain5_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_5 (
    .A(chain5_q1),
    .Y(scan_out[5])
  );
  SDFHx1_ASAP7_75t_R \chain6_stage0  (
    .QN(chain6_q0),
    .CLK(core_clk),
    .D(fetch_addr[18]),
    .SE(scan_enable_buffered),
    .SI(scan_in[6])
  );
  SDFHx2_ASAP7_75t_L \chain6_stage1  (
    .QN(chain6_q1),
    .CLK(core_clk),
    .D(fetch_addr[19]),
    .SE(scan_enable_buffered),
    .SI(chain6_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_6 (
    .A(chain6_q1),
    .Y(scan_out[6])
  );
  SDFHx2_ASAP7_75t_L \chain7_stage0  (
    .QN(chain7_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[21]),
    .SE(scan_enable_buffered),
    .SI(scan_in[7])
  );
  SDFHx3_ASAP7_75t_SL \chain7_stage1  (
    .QN(chain7_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[22]),
    .SE(scan_enable_buffered),
    .SI(chain7_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_7 (
    .A(chain7_q1),
    .Y(scan_out[7])
  );
  SDFHx3_ASAP7_75t_SL \chain8_stage0  (
    .QN(chain8_q0),
    .CLK(core_clk),
    .D(fetch_addr[24]),
    .SE(scan_enable_buffered),
    .SI(scan_in[8])
  );
  SDFHx1_ASAP7_75t_R \chain8_stage1  (
    .QN(chain8_q1),
    .CLK(core_clk),
    .D(fetch_addr[25]),
    .SE(scan_enable_buffered),
    .SI(chain8_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_8 (
    .A(chain8_q1),
    .Y(scan_out[8])
  );
  SDFHx1_ASAP7_75t_R \chain9_stage0  (
    .QN(chain9_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[27]),
    .SE(scan_enable_buffered),
    .SI(scan_in[9])
  );
  SDFHx2_ASAP7_75t_L \chain9_stage1  (
    .QN(chain9_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[28]),
    .SE(scan_enable_buffered),
    .SI(chain9_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_9 (
    .A(chain9_q1),
    .Y(scan_out[9])
  );
  SDFHx2_ASAP7_75t_L \chain10_stage0  (
    .QN(chain10_q0),
    .CLK(core_clk),
    .D(fetch_addr[30]),
    .SE(scan_enable_buffered),
    .SI(scan_in[10])
  );
  SDFHx3_ASAP7_75t_SL \chain10_stage1  (
    .QN(chain10_q1),
    .CLK(core_clk),
    .D(fetch_addr[31]),
    .SE(scan_enable_buffered),
    .SI(chain10_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_10 (
    .A(chain10_q1),
    .Y(scan_out[10])
  );
  SDFHx3_ASAP7_75t_SL \chain11_stage0  (
    .QN(chain11_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[33]),
    .SE(scan_enable_buffered),
    .SI(scan_in[11])
  );
  SDFHx1_ASAP7_75t_R \chain11_stage1  (
    .QN(chain11_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[34]),
    .SE(scan_enable_buffered),
    .SI(chain11_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_11 (
    .A(chain11_q1),
    .Y(scan_out[11])
  );
  SDFHx1_ASAP7_75t_R \chain12_stage0  (
    .QN(chain12_q0),
    .CLK(core_clk),
    .D(fetch_addr[36]),
    .SE(scan_enable_buffered),
    .SI(scan_in[12])
  );
  SDFHx2_ASAP7_75t_L \chain12_stage1  (
    .QN(chain12_q1),
    .CLK(core_clk),
    .D(fetch_addr[37]),
    .SE(scan_enable_buffered),
    .SI(chain12_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_12 (
    .A(chain12_q1),
    .Y(scan_out[12])
  );
  SDFHx2_ASAP7_75t_L \chain13_stage0  (
    .QN(chain13_q0),
    .CLK(core_gated_clk),
    .D(fetch_addr[39]),
    .SE(scan_enable_buffered),
    .SI(scan_in[13])
  );
  SDFHx3_ASAP7_75t_SL \chain13_stage1  (
    .QN(chain13_q1),
    .CLK(core_gated_clk),
    .D(fetch_addr[40]),
    .SE(scan_enable_buffered),
    .SI(chain13_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_13 (
    .A(chain13_q1),
    .Y(scan_out[13])
  );
  SDFHx3_ASAP7_75t_SL \chain14_stage0  (
    .QN(chain14_q0),
    .CLK(core_clk),
    .D(fetch_addr[42]),
    .SE(scan_enable_buffered),
    .SI(scan_in[14])
  );
  SDFHx1_ASAP7_75t_R \chain14_stage1  (
    .QN(chain14_q1),
    .CLK(core_clk),
    .D(fetch_addr[43]),
    .SE(scan_enable_buffered),
    .SI(chain14_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_14 (
    .A(chain14_q1),
    .Y(scan_out[14])
  );
  SDFHx1_ASAP7_75t_R \chain15_stage0  (
    .QN(chain15_q0),
    .CLK(ring_clk),
    .D(ring_in[0]),
    .SE(scan_enable_buffered),
    .SI(scan_in[15])
  );
  SDFHx2_ASAP7_75t_L \chain15_stage1  (
    .QN(chain15_q1),
    .CLK(ring_clk),
    .D(ring_in[1]),
    .SE(scan_enable_buffered),
    .SI(chain15_q0)
  );
  BUFx2_ASAP7_75t_R scan_out_buffer_15 (
    .A(chain15_q1),
    .Y(scan_out[15])
  );
  AO21x1_ASAP7_75t_R chain3_gate (
    .A1(scan_enable_buffered),
    .A2(scan_enable_buffered),
    .B(chain3_q0),
    .Y(chain3_gated)
  );
  TIELOx1_ASAP7_75t_R spare_c00_tie_0 (
    .L(spare_c00_low_0)
  );
  SDFHx1_ASAP7_75t_R spare_c00_flop_0 (
    .CLK(spare_c00_low_0),
    .D(spare_c00_low_0),
    .SE(spare_c00_low_0),
    .SI(spare_c00_low_0)
  );
endmodule
