// Lane netlist cut down to four scan flops, with the SI pin of stage 2
// moved from the output of stage 1 to that of stage 0, so that stage 1 is
// left off the chain
module asrc_lane (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire gated_clk;
 wire stage0_q;
 wire stage1_q;
 wire stage2_q;
 wire stage3_q;
 wire enable;

 TIELOx1_ASAP7_75t_L tie (.L(enable));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \stage[0]$_DFF_P_  (.CLK(gated_clk),
    .D(stage3_q),
    .QN(stage0_q),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \stage[1]$_DFF_P_  (.CLK(gated_clk),
    .D(stage0_q),
    .QN(stage1_q),
    .SE(scan_en),
    .SI(stage0_q));
 SDFHx1_ASAP7_75t_L \stage[2]$_DFF_P_  (.CLK(gated_clk),
    .D(stage1_q),
    .QN(stage2_q),
    .SE(scan_en),
    .SI(stage0_q));
 SDFHx2_ASAP7_75t_SL \stage[3]$_DFF_P_  (.CLK(clk),
    .D(stage2_q),
    .QN(stage3_q),
    .SE(scan_en),
    .SI(stage2_q));
 BUFx2_ASAP7_75t_R out_buffer (.A(stage3_q),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
