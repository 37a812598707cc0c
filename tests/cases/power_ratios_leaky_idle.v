// =============================================================================
// power_ratios_leaky_idle.v    One-buffer netlist with the block's ports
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

  sg13g2_buf_16 data_buffer (.A(s_raw_tdata[0]), .X(m_luma_tdata[0]));
endmodule
