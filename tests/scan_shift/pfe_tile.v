module pfe_tile (core_clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0;
 wire gated_clk;
 wire enable_net;
 wire stage0;
 wire stage1;
 wire stage2;
 wire hold0;
 wire stage3;
 wire stage4;
 wire stage5;
 wire logic0;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_net));
 ICGx1_ASAP7_75t_R \u_control/u_icg  (.CLK(clknet_0),
    .ENA(rst_n),
    .SE(enable_net),
    .GCLK(gated_clk));
 NAND2xp5_ASAP7_75t_R \u_control/_1_  (.A(stage2),
    .B(data_in),
    .Y(logic0));
 SDFHx1_ASAP7_75t_R \u_control/count[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(stage0),
    .D(logic0),
    .SE(enable_net),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_control/count[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(stage1),
    .D(stage0),
    .SE(enable_net),
    .SI(stage0));
 HB1xp67_ASAP7_75t_R hold1 (.A(stage1),
    .Y(hold0));
 SDFHx2_ASAP7_75t_SL \u_control/count[2]$_DFF_P_  (.CLK(clknet_0),
    .QN(stage2),
    .D(stage1),
    .SE(enable_net),
    .SI(hold0));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(stage2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_input/tail[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(stage3),
    .D(data_in),
    .SE(enable_net),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_input/tail[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(stage4),
    .D(stage3),
    .SE(enable_net),
    .SI(stage3));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(stage4),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_R \u_input/_2_  (.A(stage4),
    .Y(data_out));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
