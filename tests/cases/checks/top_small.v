// =============================================================================
// top_small.v   Small top netlist around one small lane
// =============================================================================

module batting_epm (lane0_clk, lane0_data, lane0_scan_in, lane0_scan_out, core_clk, scan_en, scan_in, scan_out);
  input lane0_clk;
  input [39:0] lane0_data;
  input [0:0] lane0_scan_in;
  output [0:0] lane0_scan_out;
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire top_q;

  SDFHx1_ASAP7_75t_L top0 (.CLK(core_clk), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[0]), .QN(top_q));
  epm_lane u_lane0 (.lane_clk(lane0_clk), .lane_data(lane0_data), .lane_scan_in(lane0_scan_in),
    .lane_scan_out(lane0_scan_out), .core_clk(core_clk), .core_scan_in(top_q), .core_scan_out(scan_out[0]),
    .scan_en(scan_en));
endmodule
