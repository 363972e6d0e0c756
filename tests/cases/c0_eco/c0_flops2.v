// C0 over the limit: the error detect is registered in two spare flops
// expect: FAIL counter error uses 2 flops, more than 1
module tench_rop (clk, scan_en, scan_in, frag_a, frag_b, drop_event, error_event, bresp_event, scan_out, accept_out);
  input clk;
  input scan_en;
  input scan_in;
  input frag_a;
  input frag_b;
  input drop_event;
  input error_event;
  input bresp_event;
  output scan_out;
  output accept_out;
  wire accept_high;
  wire bresp_bit0;
  wire bresp_bit1;
  wire bresp_bit2;
  wire bresp_bit3;
  wire bresp_bit_n0;
  wire bresp_bit_n1;
  wire bresp_bit_n2;
  wire bresp_bit_n3;
  wire bresp_carry1;
  wire bresp_carry2;
  wire bresp_carry3;
  wire bresp_enable;
  wire bresp_enable_n;
  wire bresp_next0;
  wire bresp_next1;
  wire bresp_next2;
  wire bresp_next3;
  wire c0_bresp_enable;
  wire c0_bresp_high;
  wire c0_bresp_high_full;
  wire c0_bresp_low_full;
  wire c0_bresp_open;
  wire c0_drop_enable;
  wire c0_drop_high;
  wire c0_drop_high_full;
  wire c0_drop_low_full;
  wire c0_drop_open;
  wire c0_error_enable;
  wire c0_error_open;
  wire c0_error_upper;
  wire c0_error_upper_held;
  wire c0_error_upper_low;
  wire drop_bit0;
  wire drop_bit1;
  wire drop_bit2;
  wire drop_bit3;
  wire drop_bit_n0;
  wire drop_bit_n1;
  wire drop_bit_n2;
  wire drop_bit_n3;
  wire drop_carry1;
  wire drop_carry2;
  wire drop_carry3;
  wire drop_enable;
  wire drop_enable_n;
  wire drop_next0;
  wire drop_next1;
  wire drop_next2;
  wire drop_next3;
  wire eco_refuse_n;
  wire error_bit0;
  wire error_bit1;
  wire error_bit2;
  wire error_bit3;
  wire error_bit_n0;
  wire error_bit_n1;
  wire error_bit_n2;
  wire error_bit_n3;
  wire error_carry1;
  wire error_carry2;
  wire error_carry3;
  wire error_enable;
  wire error_enable_n;
  wire error_next0;
  wire error_next1;
  wire error_next2;
  wire error_next3;
  wire net7;
  wire spare_10_low;
  wire spare_10_sdfhx1_scan;
  wire spare_1_low;
  wire spare_1_sdfhx1_scan;
  wire spare_2_low;
  wire spare_2_sdfhx1_scan;
  wire spare_3_low;
  wire spare_3_sdfhx1_scan;
  wire spare_4_low;
  wire spare_4_sdfhx1_scan;
  wire spare_5_low;
  wire spare_5_sdfhx1_scan;
  wire spare_6_low;
  wire spare_6_sdfhx1_scan;
  wire spare_7_low;
  wire spare_7_sdfhx1_scan;
  wire spare_8_low;
  wire spare_8_sdfhx1_scan;
  wire spare_9_low;
  wire spare_9_sdfhx1_scan;

  SDFHx1_ASAP7_75t_R \u_lookup.count_drop$_SDFF_PP0_  (.CLK(clk),
    .QN(drop_enable_n),
    .D(drop_event),
    .SE(scan_en),
    .SI(scan_in));
  INVx1_ASAP7_75t_R _drop_en_ (.A(drop_enable_n),
    .Y(drop_enable));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.drop_count[0]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(drop_bit_n0),
    .D(drop_next0),
    .SE(scan_en),
    .SI(drop_enable_n));
  INVx1_ASAP7_75t_R _drop_bit0_ (.A(drop_bit_n0),
    .Y(drop_bit0));
  XOR2xp5_ASAP7_75t_R _drop_next0_ (.A(drop_bit0),
    .B(c0_drop_enable),
    .Y(drop_next0));
  AND2x2_ASAP7_75t_R _drop_carry1_ (.A(c0_drop_enable),
    .B(drop_bit0),
    .Y(drop_carry1));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.drop_count[1]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(drop_bit_n1),
    .D(drop_next1),
    .SE(scan_en),
    .SI(drop_bit_n0));
  INVx1_ASAP7_75t_R _drop_bit1_ (.A(drop_bit_n1),
    .Y(drop_bit1));
  XOR2xp5_ASAP7_75t_R _drop_next1_ (.A(drop_bit1),
    .B(drop_carry1),
    .Y(drop_next1));
  AND2x2_ASAP7_75t_R _drop_carry2_ (.A(drop_carry1),
    .B(drop_bit1),
    .Y(drop_carry2));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.drop_count[2]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(drop_bit_n2),
    .D(drop_next2),
    .SE(scan_en),
    .SI(drop_bit_n1));
  INVx1_ASAP7_75t_R _drop_bit2_ (.A(drop_bit_n2),
    .Y(drop_bit2));
  XOR2xp5_ASAP7_75t_R _drop_next2_ (.A(drop_bit2),
    .B(drop_carry2),
    .Y(drop_next2));
  AND2x2_ASAP7_75t_R _drop_carry3_ (.A(drop_carry2),
    .B(drop_bit2),
    .Y(drop_carry3));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.drop_count[3]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(drop_bit_n3),
    .D(drop_next3),
    .SE(scan_en),
    .SI(drop_bit_n2));
  INVx1_ASAP7_75t_R _drop_bit3_ (.A(drop_bit_n3),
    .Y(drop_bit3));
  XOR2xp5_ASAP7_75t_R _drop_next3_ (.A(drop_bit3),
    .B(drop_carry3),
    .Y(drop_next3));
  SDFHx1_ASAP7_75t_R \u_lookup.count_error$_SDFF_PP0_  (.CLK(clk),
    .QN(error_enable_n),
    .D(error_event),
    .SE(scan_en),
    .SI(drop_bit_n3));
  INVx1_ASAP7_75t_R _error_en_ (.A(error_enable_n),
    .Y(error_enable));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.error_count[0]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(error_bit_n0),
    .D(error_next0),
    .SE(scan_en),
    .SI(error_enable_n));
  INVx1_ASAP7_75t_R _error_bit0_ (.A(error_bit_n0),
    .Y(error_bit0));
  XOR2xp5_ASAP7_75t_R _error_next0_ (.A(error_bit0),
    .B(c0_error_enable),
    .Y(error_next0));
  AND2x2_ASAP7_75t_R _error_carry1_ (.A(c0_error_enable),
    .B(error_bit0),
    .Y(error_carry1));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.error_count[1]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(error_bit_n1),
    .D(error_next1),
    .SE(scan_en),
    .SI(error_bit_n0));
  INVx1_ASAP7_75t_R _error_bit1_ (.A(error_bit_n1),
    .Y(error_bit1));
  XOR2xp5_ASAP7_75t_R _error_next1_ (.A(error_bit1),
    .B(error_carry1),
    .Y(error_next1));
  AND2x2_ASAP7_75t_R _error_carry2_ (.A(error_carry1),
    .B(error_bit1),
    .Y(error_carry2));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.error_count[2]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(error_bit_n2),
    .D(error_next2),
    .SE(scan_en),
    .SI(error_bit_n1));
  INVx1_ASAP7_75t_R _error_bit2_ (.A(error_bit_n2),
    .Y(error_bit2));
  XOR2xp5_ASAP7_75t_R _error_next2_ (.A(error_bit2),
    .B(error_carry2),
    .Y(error_next2));
  AND2x2_ASAP7_75t_R _error_carry3_ (.A(error_carry2),
    .B(error_bit2),
    .Y(error_carry3));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.error_count[3]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(error_bit_n3),
    .D(error_next3),
    .SE(scan_en),
    .SI(error_bit_n2));
  INVx1_ASAP7_75t_R _error_bit3_ (.A(error_bit_n3),
    .Y(error_bit3));
  XOR2xp5_ASAP7_75t_R _error_next3_ (.A(error_bit3),
    .B(error_carry3),
    .Y(error_next3));
  SDFHx1_ASAP7_75t_R \u_axi_writer.response_error$_SDFF_PP0_  (.CLK(clk),
    .QN(bresp_enable_n),
    .D(bresp_event),
    .SE(scan_en),
    .SI(error_bit_n3));
  BUFx2_ASAP7_75t_R rebuffer7 (.A(bresp_enable_n),
    .Y(net7));
  INVx1_ASAP7_75t_R _bresp_en_ (.A(net7),
    .Y(bresp_enable));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.bresp_count[0]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(bresp_bit_n0),
    .D(bresp_next0),
    .SE(scan_en),
    .SI(bresp_enable_n));
  INVx1_ASAP7_75t_R _bresp_bit0_ (.A(bresp_bit_n0),
    .Y(bresp_bit0));
  XOR2xp5_ASAP7_75t_R _bresp_next0_ (.A(bresp_bit0),
    .B(c0_bresp_enable),
    .Y(bresp_next0));
  AND2x2_ASAP7_75t_R _bresp_carry1_ (.A(c0_bresp_enable),
    .B(bresp_bit0),
    .Y(bresp_carry1));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.bresp_count[1]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(bresp_bit_n1),
    .D(bresp_next1),
    .SE(scan_en),
    .SI(bresp_bit_n0));
  INVx1_ASAP7_75t_R _bresp_bit1_ (.A(bresp_bit_n1),
    .Y(bresp_bit1));
  XOR2xp5_ASAP7_75t_R _bresp_next1_ (.A(bresp_bit1),
    .B(bresp_carry1),
    .Y(bresp_next1));
  AND2x2_ASAP7_75t_R _bresp_carry2_ (.A(bresp_carry1),
    .B(bresp_bit1),
    .Y(bresp_carry2));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.bresp_count[2]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(bresp_bit_n2),
    .D(bresp_next2),
    .SE(scan_en),
    .SI(bresp_bit_n1));
  INVx1_ASAP7_75t_R _bresp_bit2_ (.A(bresp_bit_n2),
    .Y(bresp_bit2));
  XOR2xp5_ASAP7_75t_R _bresp_next2_ (.A(bresp_bit2),
    .B(bresp_carry2),
    .Y(bresp_next2));
  AND2x2_ASAP7_75t_R _bresp_carry3_ (.A(bresp_carry2),
    .B(bresp_bit2),
    .Y(bresp_carry3));
  SDFHx1_ASAP7_75t_R \u_frame_ctrl.bresp_count[3]$_SDFFE_PP0P_  (.CLK(clk),
    .QN(bresp_bit_n3),
    .D(bresp_next3),
    .SE(scan_en),
    .SI(bresp_bit_n2));
  INVx1_ASAP7_75t_R _bresp_bit3_ (.A(bresp_bit_n3),
    .Y(bresp_bit3));
  XOR2xp5_ASAP7_75t_R _bresp_next3_ (.A(bresp_bit3),
    .B(bresp_carry3),
    .Y(bresp_next3));
  BUFx2_ASAP7_75t_R \u_tile_store.u_accept.u_buffer  (.A(accept_high),
    .Y(accept_out));
  AO22x1_ASAP7_75t_R spare_1_ao22x1 (.A1(spare_1_low),
    .A2(spare_1_low),
    .B1(spare_1_low),
    .B2(spare_1_low));
  AOI21x1_ASAP7_75t_R spare_1_aoi21x1 (.A1(spare_1_low),
    .A2(spare_1_low),
    .B(spare_1_low));
  BUFx2_ASAP7_75t_R spare_1_bufx2 (.A(spare_1_low));
  INVx2_ASAP7_75t_R spare_1_invx2 (.A(eco_refuse_n),
    .Y(accept_high));
  NAND2x1_ASAP7_75t_R spare_1_nand2x1 (.A(frag_a),
    .B(frag_b),
    .Y(eco_refuse_n));
  NOR2x1_ASAP7_75t_R spare_1_nor2x1 (.A(spare_1_low),
    .B(spare_1_low));
  OAI21x1_ASAP7_75t_R spare_1_oai21x1 (.A1(spare_1_low),
    .A2(spare_1_low),
    .B(spare_1_low));
  XOR2x1_ASAP7_75t_R spare_1_xor2x1 (.A(spare_1_low),
    .B(spare_1_low));
  SDFHx1_ASAP7_75t_R spare_1_sdfhx1 (.CLK(clk),
    .QN(spare_1_sdfhx1_scan),
    .D(spare_1_low),
    .SE(scan_en),
    .SI(bresp_bit_n3));
  TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_low));
  AO22x1_ASAP7_75t_R spare_2_ao22x1 (.A1(drop_enable),
    .A2(c0_drop_open),
    .B1(spare_2_low),
    .B2(spare_2_low),
    .Y(c0_drop_enable));
  AOI21x1_ASAP7_75t_R spare_2_aoi21x1 (.A1(c0_drop_low_full),
    .A2(c0_drop_high_full),
    .B(spare_2_low),
    .Y(c0_drop_open));
  BUFx2_ASAP7_75t_R spare_2_bufx2 (.A(spare_2_low));
  INVx2_ASAP7_75t_R spare_2_invx2 (.A(spare_2_low),
    .Y(c0_drop_high));
  NAND2x1_ASAP7_75t_R spare_2_nand2x1 (.A(spare_2_low),
    .B(spare_2_low));
  NOR2x1_ASAP7_75t_R spare_2_nor2x1 (.A(drop_bit_n0),
    .B(drop_bit_n1),
    .Y(c0_drop_low_full));
  OAI21x1_ASAP7_75t_R spare_2_oai21x1 (.A1(drop_bit_n2),
    .A2(drop_bit_n3),
    .B(c0_drop_high),
    .Y(c0_drop_high_full));
  XOR2x1_ASAP7_75t_R spare_2_xor2x1 (.A(spare_2_low),
    .B(spare_2_low));
  SDFHx1_ASAP7_75t_R spare_2_sdfhx1 (.CLK(clk),
    .QN(spare_2_sdfhx1_scan),
    .D(spare_2_low),
    .SE(scan_en),
    .SI(spare_1_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_2_tie (.L(spare_2_low));
  AO22x1_ASAP7_75t_R spare_3_ao22x1 (.A1(c0_error_upper_low),
    .A2(error_bit3),
    .B1(spare_3_low),
    .B2(spare_3_low),
    .Y(c0_error_upper));
  AOI21x1_ASAP7_75t_R spare_3_aoi21x1 (.A1(spare_3_low),
    .A2(spare_3_low),
    .B(spare_3_low));
  BUFx2_ASAP7_75t_R spare_3_bufx2 (.A(spare_3_low));
  INVx2_ASAP7_75t_R spare_3_invx2 (.A(spare_6_sdfhx1_scan),
    .Y(c0_error_upper_held));
  NAND2x1_ASAP7_75t_R spare_3_nand2x1 (.A(c0_error_upper_held),
    .B(error_bit0),
    .Y(c0_error_open));
  NOR2x1_ASAP7_75t_R spare_3_nor2x1 (.A(error_bit_n1),
    .B(error_bit_n2),
    .Y(c0_error_upper_low));
  OAI21x1_ASAP7_75t_R spare_3_oai21x1 (.A1(spare_3_low),
    .A2(spare_3_low),
    .B(spare_3_low));
  XOR2x1_ASAP7_75t_R spare_3_xor2x1 (.A(spare_3_low),
    .B(spare_3_low));
  SDFHx1_ASAP7_75t_R spare_3_sdfhx1 (.CLK(clk),
    .QN(spare_3_sdfhx1_scan),
    .D(c0_error_upper),
    .SE(scan_en),
    .SI(spare_2_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_3_tie (.L(spare_3_low));
  AO22x1_ASAP7_75t_R spare_4_ao22x1 (.A1(error_enable),
    .A2(c0_error_open),
    .B1(spare_4_low),
    .B2(spare_4_low),
    .Y(c0_error_enable));
  AOI21x1_ASAP7_75t_R spare_4_aoi21x1 (.A1(spare_4_low),
    .A2(spare_4_low),
    .B(spare_4_low));
  BUFx2_ASAP7_75t_R spare_4_bufx2 (.A(spare_4_low));
  INVx2_ASAP7_75t_R spare_4_invx2 (.A(spare_4_low));
  NAND2x1_ASAP7_75t_R spare_4_nand2x1 (.A(spare_4_low),
    .B(spare_4_low));
  NOR2x1_ASAP7_75t_R spare_4_nor2x1 (.A(spare_4_low),
    .B(spare_4_low));
  OAI21x1_ASAP7_75t_R spare_4_oai21x1 (.A1(spare_4_low),
    .A2(spare_4_low),
    .B(spare_4_low));
  XOR2x1_ASAP7_75t_R spare_4_xor2x1 (.A(spare_4_low),
    .B(spare_4_low));
  SDFHx1_ASAP7_75t_R spare_4_sdfhx1 (.CLK(clk),
    .QN(spare_4_sdfhx1_scan),
    .D(spare_4_low),
    .SE(scan_en),
    .SI(spare_3_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_4_tie (.L(spare_4_low));
  AO22x1_ASAP7_75t_R spare_5_ao22x1 (.A1(bresp_enable),
    .A2(c0_bresp_open),
    .B1(spare_5_low),
    .B2(spare_5_low),
    .Y(c0_bresp_enable));
  AOI21x1_ASAP7_75t_R spare_5_aoi21x1 (.A1(c0_bresp_low_full),
    .A2(c0_bresp_high_full),
    .B(spare_5_low),
    .Y(c0_bresp_open));
  BUFx2_ASAP7_75t_R spare_5_bufx2 (.A(spare_5_low));
  INVx2_ASAP7_75t_R spare_5_invx2 (.A(spare_5_low),
    .Y(c0_bresp_high));
  NAND2x1_ASAP7_75t_R spare_5_nand2x1 (.A(spare_5_low),
    .B(spare_5_low));
  NOR2x1_ASAP7_75t_R spare_5_nor2x1 (.A(bresp_bit_n0),
    .B(bresp_bit_n1),
    .Y(c0_bresp_low_full));
  OAI21x1_ASAP7_75t_R spare_5_oai21x1 (.A1(bresp_bit_n2),
    .A2(bresp_bit_n3),
    .B(c0_bresp_high),
    .Y(c0_bresp_high_full));
  XOR2x1_ASAP7_75t_R spare_5_xor2x1 (.A(spare_5_low),
    .B(spare_5_low));
  SDFHx1_ASAP7_75t_R spare_5_sdfhx1 (.CLK(clk),
    .QN(spare_5_sdfhx1_scan),
    .D(spare_5_low),
    .SE(scan_en),
    .SI(spare_4_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_5_tie (.L(spare_5_low));
  AO22x1_ASAP7_75t_R spare_6_ao22x1 (.A1(spare_6_low),
    .A2(spare_6_low),
    .B1(spare_6_low),
    .B2(spare_6_low));
  AOI21x1_ASAP7_75t_R spare_6_aoi21x1 (.A1(spare_6_low),
    .A2(spare_6_low),
    .B(spare_6_low));
  BUFx2_ASAP7_75t_R spare_6_bufx2 (.A(spare_6_low));
  INVx2_ASAP7_75t_R spare_6_invx2 (.A(spare_6_low));
  NAND2x1_ASAP7_75t_R spare_6_nand2x1 (.A(spare_6_low),
    .B(spare_6_low));
  NOR2x1_ASAP7_75t_R spare_6_nor2x1 (.A(spare_6_low),
    .B(spare_6_low));
  OAI21x1_ASAP7_75t_R spare_6_oai21x1 (.A1(spare_6_low),
    .A2(spare_6_low),
    .B(spare_6_low));
  XOR2x1_ASAP7_75t_R spare_6_xor2x1 (.A(spare_6_low),
    .B(spare_6_low));
  SDFHx1_ASAP7_75t_R spare_6_sdfhx1 (.CLK(clk),
    .QN(spare_6_sdfhx1_scan),
    .D(spare_3_sdfhx1_scan),
    .SE(scan_en),
    .SI(spare_5_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_6_tie (.L(spare_6_low));
  AO22x1_ASAP7_75t_R spare_7_ao22x1 (.A1(spare_7_low),
    .A2(spare_7_low),
    .B1(spare_7_low),
    .B2(spare_7_low));
  AOI21x1_ASAP7_75t_R spare_7_aoi21x1 (.A1(spare_7_low),
    .A2(spare_7_low),
    .B(spare_7_low));
  BUFx2_ASAP7_75t_R spare_7_bufx2 (.A(spare_7_low));
  INVx2_ASAP7_75t_R spare_7_invx2 (.A(spare_7_low));
  NAND2x1_ASAP7_75t_R spare_7_nand2x1 (.A(spare_7_low),
    .B(spare_7_low));
  NOR2x1_ASAP7_75t_R spare_7_nor2x1 (.A(spare_7_low),
    .B(spare_7_low));
  OAI21x1_ASAP7_75t_R spare_7_oai21x1 (.A1(spare_7_low),
    .A2(spare_7_low),
    .B(spare_7_low));
  XOR2x1_ASAP7_75t_R spare_7_xor2x1 (.A(spare_7_low),
    .B(spare_7_low));
  SDFHx1_ASAP7_75t_R spare_7_sdfhx1 (.CLK(clk),
    .QN(spare_7_sdfhx1_scan),
    .D(spare_7_low),
    .SE(scan_en),
    .SI(spare_6_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_7_tie (.L(spare_7_low));
  AO22x1_ASAP7_75t_R spare_8_ao22x1 (.A1(spare_8_low),
    .A2(spare_8_low),
    .B1(spare_8_low),
    .B2(spare_8_low));
  AOI21x1_ASAP7_75t_R spare_8_aoi21x1 (.A1(spare_8_low),
    .A2(spare_8_low),
    .B(spare_8_low));
  BUFx2_ASAP7_75t_R spare_8_bufx2 (.A(spare_8_low));
  INVx2_ASAP7_75t_R spare_8_invx2 (.A(spare_8_low));
  NAND2x1_ASAP7_75t_R spare_8_nand2x1 (.A(spare_8_low),
    .B(spare_8_low));
  NOR2x1_ASAP7_75t_R spare_8_nor2x1 (.A(spare_8_low),
    .B(spare_8_low));
  OAI21x1_ASAP7_75t_R spare_8_oai21x1 (.A1(spare_8_low),
    .A2(spare_8_low),
    .B(spare_8_low));
  XOR2x1_ASAP7_75t_R spare_8_xor2x1 (.A(spare_8_low),
    .B(spare_8_low));
  SDFHx1_ASAP7_75t_R spare_8_sdfhx1 (.CLK(clk),
    .QN(spare_8_sdfhx1_scan),
    .D(spare_8_low),
    .SE(scan_en),
    .SI(spare_7_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_8_tie (.L(spare_8_low));
  AO22x1_ASAP7_75t_R spare_9_ao22x1 (.A1(spare_9_low),
    .A2(spare_9_low),
    .B1(spare_9_low),
    .B2(spare_9_low));
  AOI21x1_ASAP7_75t_R spare_9_aoi21x1 (.A1(spare_9_low),
    .A2(spare_9_low),
    .B(spare_9_low));
  BUFx2_ASAP7_75t_R spare_9_bufx2 (.A(spare_9_low));
  INVx2_ASAP7_75t_R spare_9_invx2 (.A(spare_9_low));
  NAND2x1_ASAP7_75t_R spare_9_nand2x1 (.A(spare_9_low),
    .B(spare_9_low));
  NOR2x1_ASAP7_75t_R spare_9_nor2x1 (.A(spare_9_low),
    .B(spare_9_low));
  OAI21x1_ASAP7_75t_R spare_9_oai21x1 (.A1(spare_9_low),
    .A2(spare_9_low),
    .B(spare_9_low));
  XOR2x1_ASAP7_75t_R spare_9_xor2x1 (.A(spare_9_low),
    .B(spare_9_low));
  SDFHx1_ASAP7_75t_R spare_9_sdfhx1 (.CLK(clk),
    .QN(spare_9_sdfhx1_scan),
    .D(spare_9_low),
    .SE(scan_en),
    .SI(spare_8_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_9_tie (.L(spare_9_low));
  AO22x1_ASAP7_75t_R spare_10_ao22x1 (.A1(spare_10_low),
    .A2(spare_10_low),
    .B1(spare_10_low),
    .B2(spare_10_low));
  AOI21x1_ASAP7_75t_R spare_10_aoi21x1 (.A1(spare_10_low),
    .A2(spare_10_low),
    .B(spare_10_low));
  BUFx2_ASAP7_75t_R spare_10_bufx2 (.A(spare_10_low));
  INVx2_ASAP7_75t_R spare_10_invx2 (.A(spare_10_low));
  NAND2x1_ASAP7_75t_R spare_10_nand2x1 (.A(spare_10_low),
    .B(spare_10_low));
  NOR2x1_ASAP7_75t_R spare_10_nor2x1 (.A(spare_10_low),
    .B(spare_10_low));
  OAI21x1_ASAP7_75t_R spare_10_oai21x1 (.A1(spare_10_low),
    .A2(spare_10_low),
    .B(spare_10_low));
  XOR2x1_ASAP7_75t_R spare_10_xor2x1 (.A(spare_10_low),
    .B(spare_10_low));
  SDFHx1_ASAP7_75t_R spare_10_sdfhx1 (.CLK(clk),
    .QN(spare_10_sdfhx1_scan),
    .D(spare_10_low),
    .SE(scan_en),
    .SI(spare_9_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_10_tie (.L(spare_10_low));
  BUFx2_ASAP7_75t_R _scan_out_ (.A(spare_10_sdfhx1_scan),
    .Y(scan_out));
endmodule
