// Routed netlist of the ECO check case after a metal-only ECO: the match is
// rebuilt from NAND2 and NOR2 spares, a spare scan flop holds the freeze
// bit, and an inverter behind it keeps the chain upright

module eco_check_case (clk, scan_en, scan_in, a, b, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input [23:0] a;
  input b;
  output q;
  output scan_out;

  wire [11:0] pair_n;
  wire [5:0] quad;
  wire [2:0] octet_n;
  wire sixteen;
  wire sixteen_n;
  wire match;
  wire next;
  wire count;
  wire count_qn;
  wire frozen;
  wire frozen_qn;
  wire count_d;
  wire scan_enable;
  wire spare_low;
  wire spare_qn;

  NAND2x1_ASAP7_75t_R u_pair_0 (.A(a[0]), .B(a[1]), .Y(pair_n[0]));
  NAND2x1_ASAP7_75t_R u_pair_1 (.A(a[2]), .B(a[3]), .Y(pair_n[1]));
  NAND2x1_ASAP7_75t_R u_pair_2 (.A(a[4]), .B(a[5]), .Y(pair_n[2]));
  NAND2x1_ASAP7_75t_R u_pair_3 (.A(a[6]), .B(a[7]), .Y(pair_n[3]));
  NAND2x1_ASAP7_75t_R u_pair_4 (.A(a[8]), .B(a[9]), .Y(pair_n[4]));
  NAND2x1_ASAP7_75t_R u_pair_5 (.A(a[10]), .B(a[11]), .Y(pair_n[5]));
  NAND2x1_ASAP7_75t_R u_pair_6 (.A(a[12]), .B(a[13]), .Y(pair_n[6]));
  NAND2x1_ASAP7_75t_R u_pair_7 (.A(a[14]), .B(a[15]), .Y(pair_n[7]));
  NAND2x1_ASAP7_75t_R u_pair_8 (.A(a[16]), .B(a[17]), .Y(pair_n[8]));
  NAND2x1_ASAP7_75t_R u_pair_9 (.A(a[18]), .B(a[19]), .Y(pair_n[9]));
  NAND2x1_ASAP7_75t_R u_pair_10 (.A(a[20]), .B(a[21]), .Y(pair_n[10]));
  NAND2x1_ASAP7_75t_R u_pair_11 (.A(a[22]), .B(a[23]), .Y(pair_n[11]));
  NOR2x1_ASAP7_75t_R u_quad_0 (.A(pair_n[0]), .B(pair_n[1]), .Y(quad[0]));
  NOR2x1_ASAP7_75t_R u_quad_1 (.A(pair_n[2]), .B(pair_n[3]), .Y(quad[1]));
  NOR2x1_ASAP7_75t_R u_quad_2 (.A(pair_n[4]), .B(pair_n[5]), .Y(quad[2]));
  NOR2x1_ASAP7_75t_R u_quad_3 (.A(pair_n[6]), .B(pair_n[7]), .Y(quad[3]));
  NOR2x1_ASAP7_75t_R u_quad_4 (.A(pair_n[8]), .B(pair_n[9]), .Y(quad[4]));
  NOR2x1_ASAP7_75t_R u_quad_5 (.A(pair_n[10]), .B(pair_n[11]), .Y(quad[5]));
  NAND2x1_ASAP7_75t_R u_octet_0 (.A(quad[0]), .B(quad[1]), .Y(octet_n[0]));
  NAND2x1_ASAP7_75t_R u_octet_1 (.A(quad[2]), .B(quad[3]), .Y(octet_n[1]));
  NAND2x1_ASAP7_75t_R u_octet_2 (.A(quad[4]), .B(quad[5]), .Y(octet_n[2]));
  NOR2x1_ASAP7_75t_R u_sixteen (.A(octet_n[0]), .B(octet_n[1]), .Y(sixteen));
  INVx1_ASAP7_75t_R u_sixteen_n (.A(sixteen), .Y(sixteen_n));
  NOR2x1_ASAP7_75t_R u_match (.A(sixteen_n), .B(octet_n[2]), .Y(match));
  XOR2x1_ASAP7_75t_R u_next (.A(match), .B(b), .Y(next));
  INVx1_ASAP7_75t_R u_count (.A(count_qn), .Y(count));
  INVx1_ASAP7_75t_R u_frozen (.A(frozen_qn), .Y(frozen));
  AO22x1_ASAP7_75t_R u_hold (.A1(frozen), .A2(count), .B1(frozen_qn), .B2(next), .Y(count_d));
  BUFx2_ASAP7_75t_R u_scan_enable (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R \u_count_reg$_DFF_P_  (.CLK(clk), .D(count_d), .SE(scan_enable), .SI(scan_in), .QN(count_qn));
  SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(clk), .D(b), .SE(scan_enable), .SI(count_qn), .QN(frozen_qn));
  TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_low));
  SDFHx1_ASAP7_75t_R spare_flop_1 (.CLK(clk), .D(spare_low), .SE(spare_low), .SI(spare_low), .QN(spare_qn));
  INVx1_ASAP7_75t_R u_chain_upright (.A(frozen_qn), .Y(scan_out));
  BUFx2_ASAP7_75t_R u_q (.A(count), .Y(q));
endmodule
