// =============================================================================
// scan_flush_tb.sv    Random pattern shifted through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS    = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  MARGIN    = 16;

  // ===========================================================================
  // Ports and design
  // ===========================================================================
  logic        core_clk        = 1'b0;
  logic        core_rst_n      = 1'b1;
  logic        scan_en         = 1'b1;
  logic [7:0]  scan_in         = 8'h00;
  logic [7:0]  scan_out;
  logic [23:0] s_raw_tdata     = 24'h000000;
  logic [1:0]  s_raw_tuser     = 2'b00;
  logic        s_raw_tlast     = 1'b0;
  logic        s_raw_tvalid    = 1'b0;
  logic        s_raw_tready;
  logic [19:0] m_luma_tdata;
  logic        m_luma_tuser;
  logic        m_luma_tlast;
  logic        m_luma_tvalid;
  logic        m_luma_tready   = 1'b1;
  logic [19:0] m_chroma_tdata;
  logic        m_chroma_tuser;
  logic        m_chroma_tlast;
  logic        m_chroma_tvalid;
  logic        m_chroma_tready = 1'b1;

  ossipee dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (s_raw_tready),
    .m_luma_tdata    (m_luma_tdata),
    .m_luma_tuser    (m_luma_tuser),
    .m_luma_tlast    (m_luma_tlast),
    .m_luma_tvalid   (m_luma_tvalid),
    .m_luma_tready   (m_luma_tready),
    .m_chroma_tdata  (m_chroma_tdata),
    .m_chroma_tuser  (m_chroma_tuser),
    .m_chroma_tlast  (m_chroma_tlast),
    .m_chroma_tvalid (m_chroma_tvalid),
    .m_chroma_tready (m_chroma_tready)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ===========================================================================
  // Shift
  // ===========================================================================
  // Bit k of a chain is driven before edge k and must appear at the chain's
  // output before edge k + length, after one pass through every flop.
  int          length     [CHAINS];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  logic [7:0]  driven     [$];
  int          longest = 0;
  int          failures = 0;

  initial begin : flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain])
          continue;
        compared[chain]++;
        if (scan_out[chain] !== driven[cycle - length[chain]][chain]) begin
          mismatches[chain]++;
          if (mismatches[chain] == 1)
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle,
                     scan_out[chain], driven[cycle - length[chain]][chain]);
        end
      end
      scan_in = 8'($urandom);
      driven.push_back(scan_in);
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %4d  bits compared %4d  mismatches %4d", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0)
        failures++;
    end
    $display("FIGURE scan_chains_flushed %0d", CHAINS - failures);
    if (failures > 0) begin
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end else
      $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
