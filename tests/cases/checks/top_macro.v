// =============================================================================
// top_macro.v   Small top with one lane view and one SRAM
// =============================================================================

module batting_epm (lane0_clk, lane0_data, core_clk, scan_en, stat_req, table_enable, table_write, table_addr,
  table_data, alarm);
  input lane0_clk;
  input [1:0] lane0_data;
  input core_clk;
  input scan_en;
  input stat_req;
  input table_enable;
  input table_write;
  input [7:0] table_addr;
  input [31:0] table_data;
  output alarm;
  wire stat_far;
  wire sram_clock;
  wire [31:0] table_word;

  // Long wires to the lane's stat_req and the SRAM clock
  BUFx2_ASAP7_75t_L stat0 (.A(stat_req), .Y(stat_far));
  BUFx2_ASAP7_75t_L clock0 (.A(core_clk), .Y(sram_clock));

  epm_lane u_lane0 (.lane_clk(lane0_clk), .lane_data(lane0_data), .core_clk(core_clk), .stat_req(stat_far),
    .scan_en(scan_en));
  fakeram7_256x32 u_macro (.clk(sram_clock), .ce_in(table_enable), .we_in(table_write), .addr_in(table_addr),
    .wd_in(table_data), .rd_out(table_word));
  BUFx2_ASAP7_75t_L alarm0 (.A(table_word[0]), .Y(alarm));
endmodule
