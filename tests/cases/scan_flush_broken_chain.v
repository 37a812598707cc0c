// =============================================================================
// scan_flush_broken_chain.v    Eight two-flop chains, chain 5 skips a flop
// =============================================================================

module ossipee (core_clk, core_rst_n, scan_en, scan_in, scan_out, s_raw_tdata, s_raw_tuser,
    s_raw_tlast, s_raw_tvalid, s_raw_tready, m_luma_tdata, m_luma_tuser, m_luma_tlast,
    m_luma_tvalid, m_luma_tready, m_chroma_tdata, m_chroma_tuser, m_chroma_tlast,
    m_chroma_tvalid, m_chroma_tready);
  input         core_clk;
  input         core_rst_n;
  input         scan_en;
  input  [7:0]  scan_in;
  output [7:0]  scan_out;
  input  [23:0] s_raw_tdata;
  input  [1:0]  s_raw_tuser;
  input         s_raw_tlast;
  input         s_raw_tvalid;
  output        s_raw_tready;
  output [19:0] m_luma_tdata;
  output        m_luma_tuser;
  output        m_luma_tlast;
  output        m_luma_tvalid;
  input         m_luma_tready;
  output [19:0] m_chroma_tdata;
  output        m_chroma_tuser;
  output        m_chroma_tlast;
  output        m_chroma_tvalid;
  input         m_chroma_tready;

  wire       high;
  wire       low;
  wire [7:0] middle;
  wire [7:0] second_in;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // Chain 5 feeds its second flop from the scan input, as a lost link would
  assign second_in = {middle[7:6], scan_in[5], middle[4:0]};

  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
      sg13g2_sdfrbpq_1 first (.CLK(core_clk), .D(low), .SCD(scan_in[chain]), .SCE(scan_en),
                              .RESET_B(high), .Q(middle[chain]));
      sg13g2_sdfrbpq_1 second (.CLK(core_clk), .D(low), .SCD(second_in[chain]), .SCE(scan_en),
                               .RESET_B(high), .Q(scan_out[chain]));
    end
  endgenerate
endmodule
