module quena_pfe (core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire core_net;
 wire ring_net;
 wire enable_net;
 wire tile0_out;
 wire tile1_scan_in;
 wire core_stage0;
 wire core_stage1;
 wire ring_stage0;
 wire ring_stage1;
 wire ring_stage2;
 wire core_reset0;
 wire ring_reset0;
 wire request0;
 wire acknowledge0;
 wire ready0;
 wire \u_lane0/sum ;

 BUFx4_ASAP7_75t_R clkbuf_core (.A(core_clk),
    .Y(core_net));
 BUFx4_ASAP7_75t_R clkbuf_ring (.A(ring_clk),
    .Y(ring_net));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_net));
 pfe_tile u_tile0 (.core_clk(core_net),
    .rst_n(core_reset0),
    .scan_en(enable_net),
    .data_in(data_in),
    .data_out(tile0_out),
    .scan_in({scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 BUFx2_ASAP7_75t_R hold7 (.A(scan_in[3]),
    .Y(tile1_scan_in));
 pfe_tile u_tile1 (.core_clk(core_net),
    .rst_n(core_reset0),
    .scan_en(scan_en),
    .data_in(tile0_out),
    .data_out(data_out),
    .scan_in({tile1_scan_in,
    scan_in[2]}),
    .scan_out(scan_out[3:2]));
 DFFASRHQNx1_ASAP7_75t_R \u_core_reset/assert_stage[0]$_DFF_PN0_  (.CLK(core_net),
    .QN(core_reset0),
    .D(core_rst_n),
    .RESETN(core_rst_n),
    .SETN(1'b1));
 DFFHQNx1_ASAP7_75t_R \u_ring_reset/release_stage[0]$_DFF_P_  (.CLK(ring_net),
    .QN(ring_reset0),
    .D(ring_rst_n));
 DFFHQNx1_ASAP7_75t_R \u_lane0/u_request_sync/stage[0]$_DFF_P_  (.CLK(ring_net),
    .QN(request0),
    .D(core_stage1));
 DFFHQNx1_ASAP7_75t_R \u_lane0/u_acknowledge_sync/stage[0]$_DFF_P_  (.CLK(core_net),
    .QN(acknowledge0),
    .D(ring_stage2));
 DFFHQNx1_ASAP7_75t_R \u_lane0/u_core_ready_sync/stage[0]$_DFF_P_  (.CLK(ring_net),
    .QN(ready0),
    .D(core_reset0));
 XOR2xp5_ASAP7_75t_R \u_lane0/_3_  (.A(acknowledge0),
    .B(data_in),
    .Y(\u_lane0/sum ));
 SDFHx1_ASAP7_75t_R \u_lane0/credit[0]$_DFF_P_  (.CLK(core_net),
    .QN(core_stage0),
    .D(\u_lane0/sum ),
    .SE(enable_net),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_lane0/credit[1]$_DFF_P_  (.CLK(core_net),
    .QN(core_stage1),
    .D(core_stage0),
    .SE(enable_net),
    .SI(core_stage0));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(core_stage1),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_ring/slot[0]$_DFF_P_  (.CLK(ring_net),
    .QN(ring_stage0),
    .D(request0),
    .SE(enable_net),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_ring/slot[1]$_DFF_P_  (.CLK(ring_net),
    .QN(ring_stage1),
    .D(ready0),
    .SE(enable_net),
    .SI(ring_stage0));
 SDFHx1_ASAP7_75t_R \u_ring/slot[2]$_DFF_P_  (.CLK(ring_net),
    .QN(ring_stage2),
    .D(ring_reset0),
    .SE(enable_net),
    .SI(ring_stage1));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(ring_stage2),
    .Y(scan_out[5]));
endmodule
