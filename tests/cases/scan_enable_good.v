// Case for scripts/scan_enable_check.py: both scan flops take SE from
// scan_en through a buffer tree; the check passes.
module dqrx_top (clk, scan_en, a, b, y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;

 wire se_0;
 wire se_1;
 wire q0;

 BUFx4_ASAP7_75t_R se_root (.A(scan_en),
    .Y(se_0));
 HB1xp67_ASAP7_75t_R se_leaf (.A(se_0),
    .Y(se_1));
 SDFHx1_ASAP7_75t_L \u_x.flop[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(a),
    .SE(se_0),
    .SI(b));
 SDFHx1_ASAP7_75t_L \u_x.flop[1]$_DFF_P_  (.CLK(clk),
    .QN(y),
    .D(a),
    .SE(se_1),
    .SI(q0));
endmodule
