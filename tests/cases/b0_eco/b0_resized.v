// B0 with _101_ resized to NAND2x2, so the gate count must fail
// expect: FAIL 1 instances changed cell type
module tench_rop (clk, frag_a, frag_b, scan_en, scan_in, scan_out, rdata6, accept_out);
  input clk;
  input frag_a;
  input frag_b;
  input scan_en;
  input scan_in;
  output scan_out;
  output rdata6;
  output accept_out;
  wire accept_high;
  wire seam_low;
  wire n1;
  wire n2;
  wire \u_tile_store.ev_rd_accept ;
  wire \u_axil_regs.seam_flag ;
  wire queue_high;
  wire write_takes_port;
  wire seam_far;
  wire spare_1_low;
  wire spare_2_low;
  wire spare_3_low;
  wire spare_1_sdfhx1_scan;
  wire spare_2_sdfhx1_scan;
  wire spare_3_sdfhx1_scan;
  wire eco_flag;
  wire eco_flag_next;
  wire eco_refuse_n;

  NAND2x2_ASAP7_75t_R _101_ (.A(frag_a),
    .B(frag_b),
    .Y(n1));
  INVx1_ASAP7_75t_R _102_ (.A(n1),
    .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_input_queue.count_high_reg  (.CLK(clk),
    .D(n2),
    .QN(queue_high));
  DFFHQNx1_ASAP7_75t_R \u_tile_store.g_bank_port[0].write_take_reg  (.CLK(clk),
    .D(n1),
    .QN(write_takes_port));
  DFFHQNx1_ASAP7_75t_R \u_upscaler.seam_far_reg  (.CLK(clk),
    .D(frag_b),
    .QN(seam_far));
  TIEHIx1_ASAP7_75t_R _103_ ();
  BUFx2_ASAP7_75t_R \u_tile_store.u_accept.u_buffer  (.A(accept_high),
    .Y(\u_tile_store.ev_rd_accept ));
  BUFx2_ASAP7_75t_R _104_ (.A(\u_tile_store.ev_rd_accept ),
    .Y(accept_out));
  TIELOx1_ASAP7_75t_R _105_ (.L(seam_low));
  BUFx2_ASAP7_75t_R \u_axil_regs.u_seam_flag.u_buffer  (.A(eco_flag),
    .Y(\u_axil_regs.seam_flag ));
  DFFHQNx1_ASAP7_75t_R \u_axil_regs.s_axil_rdata[6]$_DFFE_PP_  (.CLK(clk),
    .D(\u_axil_regs.seam_flag ),
    .QN(rdata6));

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
  NAND2x1_ASAP7_75t_R spare_1_nand2x1 (.A(queue_high),
    .B(write_takes_port),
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
    .SI(scan_in));
  TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_low));
  AO22x1_ASAP7_75t_R spare_2_ao22x1 (.A1(spare_2_low),
    .A2(spare_2_low),
    .B1(spare_2_low),
    .B2(spare_2_low));
  AOI21x1_ASAP7_75t_R spare_2_aoi21x1 (.A1(spare_2_low),
    .A2(spare_2_low),
    .B(spare_2_low));
  BUFx2_ASAP7_75t_R spare_2_bufx2 (.A(spare_2_low));
  INVx2_ASAP7_75t_R spare_2_invx2 (.A(spare_2_sdfhx1_scan),
    .Y(eco_flag));
  NAND2x1_ASAP7_75t_R spare_2_nand2x1 (.A(spare_2_low),
    .B(spare_2_low));
  NOR2x1_ASAP7_75t_R spare_2_nor2x1 (.A(spare_2_low),
    .B(spare_2_low));
  OAI21x1_ASAP7_75t_R spare_2_oai21x1 (.A1(seam_far),
    .A2(seam_far),
    .B(spare_2_sdfhx1_scan),
    .Y(eco_flag_next));
  XOR2x1_ASAP7_75t_R spare_2_xor2x1 (.A(spare_2_low),
    .B(spare_2_low));
  SDFHx1_ASAP7_75t_R spare_2_sdfhx1 (.CLK(clk),
    .QN(spare_2_sdfhx1_scan),
    .D(eco_flag_next),
    .SE(scan_en),
    .SI(spare_1_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_2_tie (.L(spare_2_low));
  AO22x1_ASAP7_75t_R spare_3_ao22x1 (.A1(spare_3_low),
    .A2(spare_3_low),
    .B1(spare_3_low),
    .B2(spare_3_low));
  AOI21x1_ASAP7_75t_R spare_3_aoi21x1 (.A1(spare_3_low),
    .A2(spare_3_low),
    .B(spare_3_low));
  BUFx2_ASAP7_75t_R spare_3_bufx2 (.A(spare_3_low));
  INVx2_ASAP7_75t_R spare_3_invx2 (.A(spare_3_low));
  NAND2x1_ASAP7_75t_R spare_3_nand2x1 (.A(spare_3_low),
    .B(spare_3_low));
  NOR2x1_ASAP7_75t_R spare_3_nor2x1 (.A(spare_3_low),
    .B(spare_3_low));
  OAI21x1_ASAP7_75t_R spare_3_oai21x1 (.A1(spare_3_low),
    .A2(spare_3_low),
    .B(spare_3_low));
  XOR2x1_ASAP7_75t_R spare_3_xor2x1 (.A(spare_3_low),
    .B(spare_3_low));
  SDFHx1_ASAP7_75t_R spare_3_sdfhx1 (.CLK(clk),
    .QN(spare_3_sdfhx1_scan),
    .D(spare_3_low),
    .SE(scan_en),
    .SI(spare_2_sdfhx1_scan));
  TIELOx1_ASAP7_75t_R spare_3_tie (.L(spare_3_low));
  BUFx2_ASAP7_75t_R _106_ (.A(spare_3_sdfhx1_scan),
    .Y(scan_out));
endmodule
