// =============================================================================
// ossipee.sv    Demosaic-to-YUV engine, top level
// =============================================================================

module ossipee #(
  parameter int TAPS = 9
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [23:0] s_raw_tdata,
  input  logic [1:0]  s_raw_tuser,
  input  logic        s_raw_tlast,
  input  logic        s_raw_tvalid,
  output logic        s_raw_tready,

  output logic [19:0] m_luma_tdata,
  output logic        m_luma_tuser,
  output logic        m_luma_tlast,
  output logic        m_luma_tvalid,
  input  logic        m_luma_tready,

  output logic [19:0] m_chroma_tdata,
  output logic        m_chroma_tuser,
  output logic        m_chroma_tlast,
  output logic        m_chroma_tvalid,
  input  logic        m_chroma_tready
);

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
