// =============================================================================
// lane_small.v   Small lane netlist with a slow bit and a skewed flop
// =============================================================================

module epm_lane (lane_clk, lane_data, lane_scan_in, lane_scan_out, core_clk, core_scan_in, core_scan_out, scan_en);
  input lane_clk;
  input [39:0] lane_data;
  input [0:0] lane_scan_in;
  output [0:0] lane_scan_out;
  input core_clk;
  input core_scan_in;
  output core_scan_out;
  input scan_en;
  wire [40:0] lane_chain;
  wire [7:0] slow_bit;
  wire [5:0] late_clock;
  wire core_q0;

  assign lane_chain[0] = lane_scan_in[0];
  assign lane_scan_out[0] = lane_chain[40];

  // Bit 17 reaches its flop through eight buffers
  BUFx2_ASAP7_75t_L slow0 (.A(lane_data[17]), .Y(slow_bit[0]));
  BUFx2_ASAP7_75t_L slow1 (.A(slow_bit[0]), .Y(slow_bit[1]));
  BUFx2_ASAP7_75t_L slow2 (.A(slow_bit[1]), .Y(slow_bit[2]));
  BUFx2_ASAP7_75t_L slow3 (.A(slow_bit[2]), .Y(slow_bit[3]));
  BUFx2_ASAP7_75t_L slow4 (.A(slow_bit[3]), .Y(slow_bit[4]));
  BUFx2_ASAP7_75t_L slow5 (.A(slow_bit[4]), .Y(slow_bit[5]));
  BUFx2_ASAP7_75t_L slow6 (.A(slow_bit[5]), .Y(slow_bit[6]));
  BUFx2_ASAP7_75t_L slow7 (.A(slow_bit[6]), .Y(slow_bit[7]));

  // Capture row and its chain
  SDFHx1_ASAP7_75t_L capture0 (.CLK(lane_clk), .D(lane_data[0]), .SE(scan_en), .SI(lane_chain[0]), .QN(lane_chain[1]));
  SDFHx1_ASAP7_75t_L capture1 (.CLK(lane_clk), .D(lane_data[1]), .SE(scan_en), .SI(lane_chain[1]), .QN(lane_chain[2]));
  SDFHx1_ASAP7_75t_L capture2 (.CLK(lane_clk), .D(lane_data[2]), .SE(scan_en), .SI(lane_chain[2]), .QN(lane_chain[3]));
  SDFHx1_ASAP7_75t_L capture3 (.CLK(lane_clk), .D(lane_data[3]), .SE(scan_en), .SI(lane_chain[3]), .QN(lane_chain[4]));
  SDFHx1_ASAP7_75t_L capture4 (.CLK(lane_clk), .D(lane_data[4]), .SE(scan_en), .SI(lane_chain[4]), .QN(lane_chain[5]));
  SDFHx1_ASAP7_75t_L capture5 (.CLK(lane_clk), .D(lane_data[5]), .SE(scan_en), .SI(lane_chain[5]), .QN(lane_chain[6]));
  SDFHx1_ASAP7_75t_L capture6 (.CLK(lane_clk), .D(lane_data[6]), .SE(scan_en), .SI(lane_chain[6]), .QN(lane_chain[7]));
  SDFHx1_ASAP7_75t_L capture7 (.CLK(lane_clk), .D(lane_data[7]), .SE(scan_en), .SI(lane_chain[7]), .QN(lane_chain[8]));
  SDFHx1_ASAP7_75t_L capture8 (.CLK(lane_clk), .D(lane_data[8]), .SE(scan_en), .SI(lane_chain[8]), .QN(lane_chain[9]));
  SDFHx1_ASAP7_75t_L capture9 (.CLK(lane_clk), .D(lane_data[9]), .SE(scan_en), .SI(lane_chain[9]), .QN(lane_chain[10]));
  SDFHx1_ASAP7_75t_L capture10 (.CLK(lane_clk), .D(lane_data[10]), .SE(scan_en), .SI(lane_chain[10]), .QN(lane_chain[11]));
  SDFHx1_ASAP7_75t_L capture11 (.CLK(lane_clk), .D(lane_data[11]), .SE(scan_en), .SI(lane_chain[11]), .QN(lane_chain[12]));
  SDFHx1_ASAP7_75t_L capture12 (.CLK(lane_clk), .D(lane_data[12]), .SE(scan_en), .SI(lane_chain[12]), .QN(lane_chain[13]));
  SDFHx1_ASAP7_75t_L capture13 (.CLK(lane_clk), .D(lane_data[13]), .SE(scan_en), .SI(lane_chain[13]), .QN(lane_chain[14]));
  SDFHx1_ASAP7_75t_L capture14 (.CLK(lane_clk), .D(lane_data[14]), .SE(scan_en), .SI(lane_chain[14]), .QN(lane_chain[15]));
  SDFHx1_ASAP7_75t_L capture15 (.CLK(lane_clk), .D(lane_data[15]), .SE(scan_en), .SI(lane_chain[15]), .QN(lane_chain[16]));
  SDFHx1_ASAP7_75t_L capture16 (.CLK(lane_clk), .D(lane_data[16]), .SE(scan_en), .SI(lane_chain[16]), .QN(lane_chain[17]));
  SDFHx1_ASAP7_75t_L capture17 (.CLK(lane_clk), .D(slow_bit[7]), .SE(scan_en), .SI(lane_chain[17]), .QN(lane_chain[18]));
  SDFHx1_ASAP7_75t_L capture18 (.CLK(lane_clk), .D(lane_data[18]), .SE(scan_en), .SI(lane_chain[18]), .QN(lane_chain[19]));
  SDFHx1_ASAP7_75t_L capture19 (.CLK(lane_clk), .D(lane_data[19]), .SE(scan_en), .SI(lane_chain[19]), .QN(lane_chain[20]));
  SDFHx1_ASAP7_75t_L capture20 (.CLK(lane_clk), .D(lane_data[20]), .SE(scan_en), .SI(lane_chain[20]), .QN(lane_chain[21]));
  SDFHx1_ASAP7_75t_L capture21 (.CLK(lane_clk), .D(lane_data[21]), .SE(scan_en), .SI(lane_chain[21]), .QN(lane_chain[22]));
  SDFHx1_ASAP7_75t_L capture22 (.CLK(lane_clk), .D(lane_data[22]), .SE(scan_en), .SI(lane_chain[22]), .QN(lane_chain[23]));
  SDFHx1_ASAP7_75t_L capture23 (.CLK(lane_clk), .D(lane_data[23]), .SE(scan_en), .SI(lane_chain[23]), .QN(lane_chain[24]));
  SDFHx1_ASAP7_75t_L capture24 (.CLK(lane_clk), .D(lane_data[24]), .SE(scan_en), .SI(lane_chain[24]), .QN(lane_chain[25]));
  SDFHx1_ASAP7_75t_L capture25 (.CLK(lane_clk), .D(lane_data[25]), .SE(scan_en), .SI(lane_chain[25]), .QN(lane_chain[26]));
  SDFHx1_ASAP7_75t_L capture26 (.CLK(lane_clk), .D(lane_data[26]), .SE(scan_en), .SI(lane_chain[26]), .QN(lane_chain[27]));
  SDFHx1_ASAP7_75t_L capture27 (.CLK(lane_clk), .D(lane_data[27]), .SE(scan_en), .SI(lane_chain[27]), .QN(lane_chain[28]));
  SDFHx1_ASAP7_75t_L capture28 (.CLK(lane_clk), .D(lane_data[28]), .SE(scan_en), .SI(lane_chain[28]), .QN(lane_chain[29]));
  SDFHx1_ASAP7_75t_L capture29 (.CLK(lane_clk), .D(lane_data[29]), .SE(scan_en), .SI(lane_chain[29]), .QN(lane_chain[30]));
  SDFHx1_ASAP7_75t_L capture30 (.CLK(lane_clk), .D(lane_data[30]), .SE(scan_en), .SI(lane_chain[30]), .QN(lane_chain[31]));
  SDFHx1_ASAP7_75t_L capture31 (.CLK(lane_clk), .D(lane_data[31]), .SE(scan_en), .SI(lane_chain[31]), .QN(lane_chain[32]));
  SDFHx1_ASAP7_75t_L capture32 (.CLK(lane_clk), .D(lane_data[32]), .SE(scan_en), .SI(lane_chain[32]), .QN(lane_chain[33]));
  SDFHx1_ASAP7_75t_L capture33 (.CLK(lane_clk), .D(lane_data[33]), .SE(scan_en), .SI(lane_chain[33]), .QN(lane_chain[34]));
  SDFHx1_ASAP7_75t_L capture34 (.CLK(lane_clk), .D(lane_data[34]), .SE(scan_en), .SI(lane_chain[34]), .QN(lane_chain[35]));
  SDFHx1_ASAP7_75t_L capture35 (.CLK(lane_clk), .D(lane_data[35]), .SE(scan_en), .SI(lane_chain[35]), .QN(lane_chain[36]));
  SDFHx1_ASAP7_75t_L capture36 (.CLK(lane_clk), .D(lane_data[36]), .SE(scan_en), .SI(lane_chain[36]), .QN(lane_chain[37]));
  SDFHx1_ASAP7_75t_L capture37 (.CLK(lane_clk), .D(lane_data[37]), .SE(scan_en), .SI(lane_chain[37]), .QN(lane_chain[38]));
  SDFHx1_ASAP7_75t_L capture38 (.CLK(lane_clk), .D(lane_data[38]), .SE(scan_en), .SI(lane_chain[38]), .QN(lane_chain[39]));
  SDFHx1_ASAP7_75t_L capture39 (.CLK(lane_clk), .D(lane_data[39]), .SE(scan_en), .SI(lane_chain[39]), .QN(lane_chain[40]));

  // The second core flop is clocked six buffers late
  BUFx2_ASAP7_75t_L clock0 (.A(core_clk), .Y(late_clock[0]));
  BUFx2_ASAP7_75t_L clock1 (.A(late_clock[0]), .Y(late_clock[1]));
  BUFx2_ASAP7_75t_L clock2 (.A(late_clock[1]), .Y(late_clock[2]));
  BUFx2_ASAP7_75t_L clock3 (.A(late_clock[2]), .Y(late_clock[3]));
  BUFx2_ASAP7_75t_L clock4 (.A(late_clock[3]), .Y(late_clock[4]));
  BUFx2_ASAP7_75t_L clock5 (.A(late_clock[4]), .Y(late_clock[5]));
  SDFHx1_ASAP7_75t_L core0 (.CLK(core_clk), .D(core_scan_out), .SE(scan_en), .SI(core_scan_in), .QN(core_q0));
  SDFHx1_ASAP7_75t_L core1 (.CLK(late_clock[5]), .D(core_q0), .SE(scan_en), .SI(core_q0), .QN(core_scan_out));
endmodule
