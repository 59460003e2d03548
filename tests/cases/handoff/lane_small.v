// ==============================================================================
// lane_small.v   Small lane netlist for the timing view check
// ==============================================================================

module epm_lane (lane_clk, core_clk, ring_clk, scan_en, spare, lane_data, stat_valid);
  input lane_clk;
  input core_clk;
  input ring_clk;
  input scan_en;
  input spare;
  input [1:0] lane_data;
  output stat_valid;

  BUFx2_ASAP7_75t_L u_buffer (.A(lane_data[0]), .Y(stat_valid));
endmodule
