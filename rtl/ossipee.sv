// =============================================================================
// ossipee.sv    Demosaic-to-YUV engine, top level
// =============================================================================

module ossipee #(
  parameter int TAPS = 13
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

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------------
  logic                      stall;
  logic                      stall_next;
  logic                      pipeline_busy;

  logic                      config_write;
  logic                      frame_start;
  logic [9:0]                last_beat;
  logic [9:0]                near_beat;
  logic [11:0]               final_line;
  logic [1:0]                bayer;
  logic [11:0]               threshold;
  logic [3:0][7:0]           matrix;
  logic [2:0][TAPS-1:0][7:0] coefficients;

  logic                      beat_valid;
  logic [23:0]               beat_pixels;
  logic [9:0]                beat_index;
  logic                      beat_last;
  logic                      beat_near_end;
  logic                      beat_flush;
  logic                      beat_second;
  logic [11:0]               beat_line;
  logic                      beat_output;
  logic                      beat_even_row;
  logic                      beat_first_line;

  logic [4:0][23:0]          row_pair;
  logic [4:0][23:0]          row_previous;

  logic                      window_valid;
  logic [4:0][5:0][11:0]     window_pixels;
  logic                      window_first;
  logic                      window_last;
  logic                      window_even_line;
  logic                      window_busy;

  logic [1:0][1:0]           lane_set;
  logic                      direction_busy;
  logic                      luma_valid;
  logic [19:0]               luma_data;
  logic                      luma_first;
  logic                      luma_last;
  logic                      luma_busy;
  logic                      chroma_valid;
  logic [19:0]               chroma_data;
  logic                      chroma_first;
  logic                      chroma_last;
  logic                      chroma_busy;
  logic                      output_busy;

  assign pipeline_busy = window_busy | direction_busy | luma_busy | chroma_busy | output_busy;

  // ---------------------------------------------------------------------------
  // Region clock gates
  // ---------------------------------------------------------------------------
  logic line_buffer_clk;
  logic window_clk;
  logic luma_clk;
  logic chroma_clk;
  logic output_clk;

  ossipee_clock_gate u_line_buffer_gate (
    .clk         (core_clk),
    .enable      (beat_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (line_buffer_clk)
  );

  ossipee_clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (beat_valid | window_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  ossipee_clock_gate u_luma_gate (
    .clk         (core_clk),
    .enable      (window_valid | direction_busy | luma_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (luma_clk)
  );

  ossipee_clock_gate u_chroma_gate (
    .clk         (core_clk),
    .enable      (window_valid | chroma_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  ossipee_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (luma_valid | chroma_valid | output_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // ---------------------------------------------------------------------------
  // Input and configuration
  // ---------------------------------------------------------------------------
  ossipee_input u_input (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall),
    .stall_next      (stall_next),
    .pipeline_busy   (pipeline_busy),
    .s_raw_tdata     (s_raw_tdata),
    .s_raw_tuser     (s_raw_tuser),
    .s_raw_tlast     (s_raw_tlast),
    .s_raw_tvalid    (s_raw_tvalid),
    .s_raw_tready    (s_raw_tready),
    .last_beat       (last_beat),
    .near_beat       (near_beat),
    .final_line      (final_line),
    .config_write    (config_write),
    .frame_start     (frame_start),
    .beat_valid      (beat_valid),
    .beat_pixels     (beat_pixels),
    .beat_index      (beat_index),
    .beat_last       (beat_last),
    .beat_near_end   (beat_near_end),
    .beat_flush      (beat_flush),
    .beat_second     (beat_second),
    .beat_line       (beat_line),
    .beat_output     (beat_output),
    .beat_even_row   (beat_even_row),
    .beat_first_line (beat_first_line)
  );

  ossipee_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_write   (config_write),
    .beat_data    (s_raw_tdata),
    .frame_start  (frame_start),
    .last_beat    (last_beat),
    .near_beat    (near_beat),
    .final_line   (final_line),
    .bayer        (bayer),
    .threshold    (threshold),
    .matrix       (matrix),
    .coefficients (coefficients)
  );

  // ---------------------------------------------------------------------------
  // Line buffer and window
  // ---------------------------------------------------------------------------
  ossipee_line_buffer u_line_buffer (
    .clk           (line_buffer_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stall         (stall),
    .beat_valid    (beat_valid),
    .beat_pixels   (beat_pixels),
    .beat_index    (beat_index),
    .beat_last     (beat_last),
    .beat_near_end (beat_near_end),
    .beat_flush    (beat_flush),
    .beat_second   (beat_second),
    .beat_line     (beat_line),
    .row_pair      (row_pair),
    .row_previous  (row_previous)
  );

  ossipee_window u_window (
    .clk              (window_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .beat_output      (beat_output),
    .beat_even_row    (beat_even_row),
    .beat_first_line  (beat_first_line),
    .row_pair         (row_pair),
    .row_previous     (row_previous),
    .window_valid     (window_valid),
    .window_pixels    (window_pixels),
    .window_first     (window_first),
    .window_last      (window_last),
    .window_even_line (window_even_line),
    .busy             (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------
  ossipee_direction u_direction (
    .clk           (luma_clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .window_valid  (window_valid),
    .window_pixels (window_pixels),
    .threshold     (threshold),
    .lane_set      (lane_set),
    .busy          (direction_busy)
  );

  ossipee_luma_filter #(
    .TAPS (TAPS)
  ) u_luma_filter (
    .clk           (luma_clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .window_valid  (window_valid),
    .window_pixels (window_pixels),
    .window_first  (window_first),
    .window_last   (window_last),
    .lane_set      (lane_set),
    .coefficients  (coefficients),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_first    (luma_first),
    .luma_last     (luma_last),
    .busy          (luma_busy)
  );

  ossipee_chroma u_chroma (
    .clk              (chroma_clk),
    .rst              (rst),
    .stall            (stall),
    .scan_en          (scan_en),
    .window_valid     (window_valid),
    .window_pixels    (window_pixels),
    .window_even_line (window_even_line),
    .window_first     (window_first),
    .window_last      (window_last),
    .bayer            (bayer),
    .matrix           (matrix),
    .chroma_valid     (chroma_valid),
    .chroma_data      (chroma_data),
    .chroma_first     (chroma_first),
    .chroma_last      (chroma_last),
    .busy             (chroma_busy)
  );

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  ossipee_output u_output (
    .clk             (core_clk),
    .region_clk      (output_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .luma_valid      (luma_valid),
    .luma_data       (luma_data),
    .luma_first      (luma_first),
    .luma_last       (luma_last),
    .chroma_valid    (chroma_valid),
    .chroma_data     (chroma_data),
    .chroma_first    (chroma_first),
    .chroma_last     (chroma_last),
    .m_luma_tdata    (m_luma_tdata),
    .m_luma_tuser    (m_luma_tuser),
    .m_luma_tlast    (m_luma_tlast),
    .m_luma_tvalid   (m_luma_tvalid),
    .m_luma_tready   (m_luma_tready),
    .m_chroma_tdata  (m_chroma_tdata),
    .m_chroma_tuser  (m_chroma_tuser),
    .m_chroma_tlast  (m_chroma_tlast),
    .m_chroma_tvalid (m_chroma_tvalid),
    .m_chroma_tready (m_chroma_tready),
    .stall           (stall),
    .stall_next      (stall_next),
    .busy            (output_busy)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
