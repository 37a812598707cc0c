// =============================================================================
// gating_share_ungated.v    Netlist with three of four flops ungated
// =============================================================================

module ossipee (core_clk, scan_en, enable, data, result);
  input        core_clk;
  input        scan_en;
  input        enable;
  input  [3:0] data;
  output [3:0] result;

  wire root;
  wire gated_clock;
  wire leaf;
  wire high;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_4 root_buffer (.A(core_clk), .X(root));

  // Gated branch
  sg13g2_slgcp_1 gate (.GCLK(gated_clock), .GATE(enable), .CLK(root), .SCE(scan_en));
  sg13g2_buf_2 leaf_buffer (.A(gated_clock), .X(leaf));
  sg13g2_dfrbpq_1 gated_flop (.CLK(leaf), .D(data[0]), .Q(result[0]), .RESET_B(high));

  // Free-running flops
  sg13g2_dfrbpq_1 free_flop_1 (.CLK(root), .D(data[1]), .Q(result[1]), .RESET_B(high));
  sg13g2_dfrbpq_1 free_flop_2 (.CLK(root), .D(data[2]), .Q(result[2]), .RESET_B(high));
  sg13g2_dfrbpq_1 free_flop_3 (.CLK(core_clk), .D(data[3]), .Q(result[3]), .RESET_B(high));
endmodule
