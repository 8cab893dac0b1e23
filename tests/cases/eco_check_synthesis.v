// Changed synthesis of the ECO check case: a counter bit that a new
// register freezes, and a 24-bit match that toggles it

module eco_check_case (clk, scan_en, scan_in, a, b, q, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input [23:0] a;
  input b;
  output q;
  output scan_out;

  wire [5:0] word;
  wire low_half;
  wire high_half;
  wire match;
  wire next;
  wire count;
  wire count_qn;
  wire frozen;
  wire frozen_qn;
  wire thaw;
  wire count_d;

  AND4x1_ASAP7_75t_R u_word_0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(word[0]));
  AND4x1_ASAP7_75t_R u_word_1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(word[1]));
  AND4x1_ASAP7_75t_R u_word_2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(word[2]));
  AND4x1_ASAP7_75t_R u_word_3 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(word[3]));
  AND4x1_ASAP7_75t_R u_word_4 (.A(a[16]), .B(a[17]), .C(a[18]), .D(a[19]), .Y(word[4]));
  AND4x1_ASAP7_75t_R u_word_5 (.A(a[20]), .B(a[21]), .C(a[22]), .D(a[23]), .Y(word[5]));
  AND3x1_ASAP7_75t_R u_low (.A(word[0]), .B(word[1]), .C(word[2]), .Y(low_half));
  AND3x1_ASAP7_75t_R u_high (.A(word[3]), .B(word[4]), .C(word[5]), .Y(high_half));
  AND2x2_ASAP7_75t_R u_match (.A(low_half), .B(high_half), .Y(match));
  XOR2xp5_ASAP7_75t_R u_next (.A(match), .B(b), .Y(next));
  INVx1_ASAP7_75t_R u_count (.A(count_qn), .Y(count));
  INVx1_ASAP7_75t_R u_frozen (.A(frozen_qn), .Y(frozen));
  INVx1_ASAP7_75t_R u_thaw (.A(frozen), .Y(thaw));
  AO22x1_ASAP7_75t_R u_hold (.A1(frozen), .A2(count), .B1(thaw), .B2(next), .Y(count_d));
  DFFHQNx1_ASAP7_75t_R \u_count_reg$_DFF_P_  (.CLK(clk), .D(count_d), .QN(count_qn));
  DFFHQNx1_ASAP7_75t_R \u_frozen_reg$_DFFE_PP_  (.CLK(clk), .D(b), .QN(frozen_qn));
  BUFx2_ASAP7_75t_R u_q (.A(count), .Y(q));
  BUFx2_ASAP7_75t_R u_scan_out (.A(scan_in), .Y(scan_out));
endmodule
