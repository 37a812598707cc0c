// =============================================================================
// reset_unknown_order.v    Netlist whose active chroma order ignores reset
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

  wire high;
  wire low;
  wire active_order;
  wire shadow_order;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  // The shadow bit loads 0 at the first edge, and the active bit holds its
  // own value, so it stays unknown through reset
  sg13g2_sdfrbpq_1 spare_input_config_sdfrbpq_1_0 (.CLK(core_clk), .D(low), .SCD(low), .SCE(low),
    .Q(shadow_order), .RESET_B(high));
  sg13g2_sdfrbpq_1 spare_output_sdfrbpq_1_0 (.CLK(core_clk), .D(active_order), .SCD(low), .SCE(low),
    .Q(active_order), .RESET_B(high));

  sg13g2_buf_1 ready_buffer (.A(low), .X(s_raw_tready));
  sg13g2_buf_1 luma_valid_buffer (.A(low), .X(m_luma_tvalid));
  sg13g2_buf_1 luma_user_buffer (.A(low), .X(m_luma_tuser));
  sg13g2_buf_1 luma_last_buffer (.A(low), .X(m_luma_tlast));
  sg13g2_buf_1 chroma_valid_buffer (.A(low), .X(m_chroma_tvalid));
  sg13g2_buf_1 chroma_user_buffer (.A(low), .X(m_chroma_tuser));
  sg13g2_buf_1 chroma_last_buffer (.A(low), .X(m_chroma_tlast));

endmodule
