// =============================================================================
// ossipee_window.sv    5 x 6 pixel window with column reflection
// =============================================================================

module ossipee_window (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  stall,

  input  logic                  beat_valid,
  input  logic [9:0]            beat_index,
  input  logic                  beat_last,
  input  logic                  beat_output,
  input  logic                  beat_even_row,
  input  logic                  beat_first_line,
  input  logic [4:0][23:0]      row_pair,
  input  logic [4:0][23:0]      row_previous,

  output logic                  window_valid,
  output logic [4:0][5:0][11:0] window_pixels,
  output logic                  window_first,
  output logic                  window_last,
  output logic                  window_even_line,
  output logic                  busy
);

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  // Beat 1 of a line fills the whole window, reflected at column 0. Later
  // beats shift one pair in. After the last beat the window steps once more
  // on its own, reflected at column W-1, whether or not a beat is waiting.
  logic step;
  logic first_step;
  logic shift_step;
  logic end_step;
  logic end_pending;
  logic load;

  assign step       = beat_valid & ~stall & beat_output;
  assign first_step = step & (beat_index == 10'd1);
  assign shift_step = step & (beat_index[9:1] != 9'd0);
  assign end_step   = end_pending & ~stall;
  assign load       = first_step | shift_step | end_step;

  assign busy = window_valid | end_pending;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  logic pixel_clk;
  logic control_clk;

  ossipee_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  ossipee_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((~stall & (beat_valid | busy)) | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Window register
  // ---------------------------------------------------------------------------
  always_ff @(posedge pixel_clk) begin
    for (int row = 0; row < 5; row++) begin
      if (first_step) begin
        window_pixels[row][0] <= row_pair[row][11:0];
        window_pixels[row][1] <= row_previous[row][23:12];
        window_pixels[row][2] <= row_previous[row][11:0];
        window_pixels[row][3] <= row_previous[row][23:12];
        window_pixels[row][4] <= row_pair[row][11:0];
        window_pixels[row][5] <= row_pair[row][23:12];
      end else if (end_step) begin
        window_pixels[row][0] <= window_pixels[row][2];
        window_pixels[row][1] <= window_pixels[row][3];
        window_pixels[row][2] <= window_pixels[row][4];
        window_pixels[row][3] <= window_pixels[row][5];
        window_pixels[row][4] <= window_pixels[row][4];
        window_pixels[row][5] <= window_pixels[row][3];
      end else begin
        window_pixels[row][0] <= window_pixels[row][2];
        window_pixels[row][1] <= window_pixels[row][3];
        window_pixels[row][2] <= window_pixels[row][4];
        window_pixels[row][3] <= window_pixels[row][5];
        window_pixels[row][4] <= row_pair[row][11:0];
        window_pixels[row][5] <= row_pair[row][23:12];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Valid and position flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (rst) begin
      window_valid     <= 1'b0;
      window_first     <= 1'b0;
      window_last      <= 1'b0;
      window_even_line <= 1'b0;
      end_pending      <= 1'b0;
    end else if (!stall) begin
      window_valid <= load;
      window_first <= first_step & beat_first_line;
      window_last  <= end_step;
      end_pending  <= step & beat_last;
      if (first_step | shift_step) begin
        window_even_line <= beat_even_row;
      end
    end
  end

endmodule
