// =============================================================================
// ossipee_output.sv    Output FIFOs, port registers and pipeline stall
// =============================================================================

module ossipee_output (
  input  logic        clk,
  input  logic        region_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        luma_valid,
  input  logic [19:0] luma_data,
  input  logic        luma_first,
  input  logic        luma_last,
  input  logic        chroma_valid,
  input  logic [19:0] chroma_data,
  input  logic        chroma_first,
  input  logic        chroma_last,

  output logic [19:0] m_luma_tdata,
  output logic        m_luma_tuser,
  output logic        m_luma_tlast,
  output logic        m_luma_tvalid,
  input  logic        m_luma_tready,

  output logic [19:0] m_chroma_tdata,
  output logic        m_chroma_tuser,
  output logic        m_chroma_tlast,
  output logic        m_chroma_tvalid,
  input  logic        m_chroma_tready,

  output logic        stall,
  output logic        stall_next,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Depth and stall threshold
  // ---------------------------------------------------------------------------
  // The stall register follows the levels one edge late and freezes the
  // pipeline one edge after that, so one more beat can arrive after the write
  // that reaches the threshold. The fourth entry takes it, and a threshold of
  // 3 rather than 2 keeps the port busy while the stall releases.
  localparam int DEPTH     = 4;
  localparam int THRESHOLD = 3;

  // Stream 0 is luma, stream 1 chroma
  logic [1:0]       in_valid;
  logic [1:0][21:0] in_beat;
  logic [1:0]       tready;
  logic [1:0]       port_valid;
  logic [1:0][21:0] port_beat;
  logic [1:0][2:0]  level;
  logic [1:0]       level_high;

  assign in_valid[0] = luma_valid;
  assign in_beat[0]  = {luma_last, luma_first, luma_data};
  assign tready[0]   = m_luma_tready;
  assign in_valid[1] = chroma_valid;
  assign in_beat[1]  = {chroma_last, chroma_first, chroma_data};
  assign tready[1]   = m_chroma_tready;

  // ---------------------------------------------------------------------------
  // FIFOs
  // ---------------------------------------------------------------------------
  // Entry 0 is the port register. Entries move toward it on every pop, and a
  // push lands behind the last entry that stays.
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic                   push;
    logic                   pop;
    logic [2:0]             slot;
    logic [2:0]             level_next;
    logic                   entry_clk;
    logic [DEPTH-1:0][21:0] entry;
    logic [DEPTH-1:0][21:0] shifted;

    assign push       = in_valid[stream] & ~stall;
    assign pop        = port_valid[stream] & tready[stream];
    assign slot       = level[stream] - {2'b00, pop};
    assign level_next = level[stream] + {2'b00, push} - {2'b00, pop};

    assign level_high[stream] = (level[stream] >= 3'(THRESHOLD));
    assign port_beat[stream]  = entry[0];
    assign shifted            = {entry[DEPTH-1], entry[DEPTH-1:1]};

    // Level and port valid stay on the free-running clock
    always_ff @(posedge clk) begin
      if (rst) begin
        level[stream]      <= 3'd0;
        port_valid[stream] <= 1'b0;
      end else begin
        level[stream]      <= level_next;
        port_valid[stream] <= (level_next != 3'd0);
      end
    end

    ossipee_clock_gate u_entry_gate (
      .clk         (region_clk),
      .enable      (push | pop | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && (slot == 3'(index))) begin
          entry[index] <= in_beat[stream];
        end else if (pop) begin
          entry[index] <= shifted[index];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stall
  // ---------------------------------------------------------------------------
  assign stall_next = |level_high;
  assign busy       = |port_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // The beat store has no reset: mask the framing bits so that they are
  // known from the first cycle after reset, as TVALID is
  assign m_luma_tdata    = port_beat[0][19:0];
  assign m_luma_tuser    = port_beat[0][20] & port_valid[0];
  assign m_luma_tlast    = port_beat[0][21] & port_valid[0];
  assign m_luma_tvalid   = port_valid[0] & ~rst;

  assign m_chroma_tdata  = port_beat[1][19:0];
  assign m_chroma_tuser  = port_beat[1][20] & port_valid[1];
  assign m_chroma_tlast  = port_beat[1][21] & port_valid[1];
  assign m_chroma_tvalid = port_valid[1] & ~rst;

endmodule
