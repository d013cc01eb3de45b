module scan_case (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire one;
  wire scan_en_n;
  wire sync_d0;
  wire sync_d1;
  wire sync_qn0;
  wire sync_qn1;
  wire sync_d1_functional;
  wire rst_sync_n;
  wire data_qn0;
  wire data_qn1;
  wire hold_d0;
  wire hold_d1;
  wire hold_d2;
  wire hold_qn0;
  wire hold_qn1;
  wire hold_qn2;

  TIEHIx1_ASAP7_75t_L tie (.H(one));
  INVx2_ASAP7_75t_L scan_enable_inverter (.A(scan_en),
    .Y(scan_en_n));

  // reset synchronizer on chain 0
  AO22x1_ASAP7_75t_L scan_mux_0 (.A1(scan_in[0]),
    .A2(scan_en),
    .B1(one),
    .B2(scan_en_n),
    .Y(sync_d0));
  DFFASRHQNx1_ASAP7_75t_L sync_stage0 (.CLK(clk),
    .D(sync_d0),
    .QN(sync_qn0),
    .RESETN(rst_n),
    .SETN(one));
  INVx1_ASAP7_75t_L sync_inverter0 (.A(sync_qn0),
    .Y(sync_d1_functional));
  AO22x1_ASAP7_75t_L scan_mux_1 (.A1(sync_qn0),
    .A2(scan_en),
    .B1(sync_d1_functional),
    .B2(scan_en_n),
    .Y(sync_d1));
  DFFASRHQNx1_ASAP7_75t_L sync_stage1 (.CLK(clk),
    .D(sync_d1),
    .QN(sync_qn1),
    .RESETN(rst_n),
    .SETN(one));

  // The synchronized reset is taken straight from the last stage, without the OR with scan_en.
  INVx1_ASAP7_75t_L sync_inverter1 (.A(sync_qn1),
    .Y(rst_sync_n));

  SDFHx1_ASAP7_75t_L data0 (.CLK(clk),
    .D(data_qn1),
    .SE(scan_en),
    .SI(sync_qn1),
    .QN(data_qn0));
  SDFHx1_ASAP7_75t_L data1 (.CLK(clk),
    .D(data_qn0),
    .SE(scan_en),
    .SI(data_qn0),
    .QN(data_qn1));
  BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(data_qn1),
    .Y(scan_out[0]));

  // registers reset by the synchronized reset on chain 1
  AO22x1_ASAP7_75t_L scan_mux_2 (.A1(scan_in[1]),
    .A2(scan_en),
    .B1(hold_qn2),
    .B2(scan_en_n),
    .Y(hold_d0));
  DFFASRHQNx1_ASAP7_75t_L hold0 (.CLK(clk),
    .D(hold_d0),
    .QN(hold_qn0),
    .RESETN(rst_sync_n),
    .SETN(one));
  AO22x1_ASAP7_75t_L scan_mux_3 (.A1(hold_qn0),
    .A2(scan_en),
    .B1(hold_qn0),
    .B2(scan_en_n),
    .Y(hold_d1));
  DFFASRHQNx1_ASAP7_75t_L hold1 (.CLK(clk),
    .D(hold_d1),
    .QN(hold_qn1),
    .RESETN(rst_sync_n),
    .SETN(one));
  AO22x1_ASAP7_75t_L scan_mux_4 (.A1(hold_qn1),
    .A2(scan_en),
    .B1(hold_qn1),
    .B2(scan_en_n),
    .Y(hold_d2));
  DFFASRHQNx1_ASAP7_75t_L hold2 (.CLK(clk),
    .D(hold_d2),
    .QN(hold_qn2),
    .RESETN(rst_sync_n),
    .SETN(one));
  assign scan_out[1] = hold_qn2;
endmodule
