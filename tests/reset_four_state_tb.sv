// =============================================================================
// reset_four_state_tb.sv    Control outputs after one cycle of reset from X
// =============================================================================

`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam real PERIOD_NS    = 8.70;
  localparam int  START_CYCLES = 3;
  localparam int  CHECK_CYCLES = 64;

  // ===========================================================================
  // Ports and design
  // ===========================================================================
  logic        core_clk        = 1'b0;
  logic        core_rst_n      = 1'b1;
  logic        scan_en         = 1'b0;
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
  // Control outputs
  // ===========================================================================
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{
    "s_raw_tready", "m_luma_tvalid", "m_chroma_tvalid",
    "m_luma_tuser", "m_luma_tlast", "m_chroma_tuser", "m_chroma_tlast"
  };

  wire [CONTROLS-1:0] controls = {m_chroma_tlast, m_chroma_tuser, m_luma_tlast, m_luma_tuser,
                                  m_chroma_tvalid, m_luma_tvalid, s_raw_tready};

  int unknown_cycles [CONTROLS];
  int failures = 0;

  // Registers whose reset no port shows, named by a file of the netlist's
  // own (reset_registers.svh on the include path): REGISTERS, REGISTER_NAMES
  // and the vector registers, whose reset value is 0
`ifdef RESET_REGISTERS
  `include "reset_registers.svh"
  int register_faults [REGISTERS];
`endif

  // ===========================================================================
  // Reset and checks
  // ===========================================================================
  // Every register starts unknown, and reset is sampled low at exactly one
  // edge (k). Between k and k + 1 the handshake outputs must be low, and from
  // k + 1 on every control output must be known.
  initial begin : reset_and_check
    repeat (START_CYCLES)
      @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (s_raw_tready !== 1'b0 || m_luma_tvalid !== 1'b0 || m_chroma_tvalid !== 1'b0) begin
      failures++;
      $display("in reset: s_raw_tready %b, m_luma_tvalid %b, m_chroma_tvalid %b",
               s_raw_tready, m_luma_tvalid, m_chroma_tvalid);
    end

    @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index]))
          unknown_cycles[index]++;
`ifdef RESET_REGISTERS
      for (int index = 0; index < REGISTERS; index++)
        if (registers[index] !== 1'b0)
          register_faults[index]++;
`endif
    end

    // Results
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s unknown in %0d of %0d cycles after reset", NAMES[index],
               unknown_cycles[index], CHECK_CYCLES);
      if (unknown_cycles[index] > 0)
        failures++;
    end
`ifdef RESET_REGISTERS
    for (int index = 0; index < REGISTERS; index++) begin
      $display("%s not 0 in %0d of %0d cycles after reset", REGISTER_NAMES[index],
               register_faults[index], CHECK_CYCLES);
      if (register_faults[index] > 0)
        failures++;
    end
`endif
    $display("FIGURE reset_control_faults %0d", failures);
    if (failures > 0)
      $error("RESET CHECK FAIL: %0d outputs or registers active in reset, unknown or set after it", failures);
    else
      $display("RESET CHECK PASS");
    $finish;
  end

endmodule
