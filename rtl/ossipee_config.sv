// =============================================================================
// ossipee_config.sv    Shadow and active configuration registers
// =============================================================================

module ossipee_config #(
  parameter int TAPS = 13
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      beat_write,
  input  logic [23:0]               beat_data,
  input  logic                      frame_start,

  output logic [9:0]                last_beat,
  output logic [9:0]                near_beat,
  output logic [11:0]               final_line,
  output logic [1:0]                bayer,
  output logic [11:0]               threshold,
  output logic [3:0][7:0]           matrix,
  output logic [2:0][TAPS-1:0][7:0] coefficients
);

  // ---------------------------------------------------------------------------
  // Register map and reset values
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_WIDTH     = 8'h00;
  localparam logic [7:0]  ADDRESS_HEIGHT    = 8'h01;
  localparam logic [7:0]  ADDRESS_BAYER     = 8'h02;
  localparam logic [7:0]  ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0]  ADDRESS_MATRIX    = 8'h04;

  // The width and height are kept as the limits that the framing compares
  // against: the index of the last beat of a line, of the first beat that
  // prefetches the next line, and of the last line (1920 x 1080)
  localparam logic [9:0]  RESET_LAST_BEAT  = 10'd959;
  localparam logic [9:0]  RESET_NEAR_BEAT  = 10'd957;
  localparam logic [11:0] RESET_FINAL_LINE = 12'd1079;
  localparam logic [1:0]  RESET_BAYER      = 2'd0;
  localparam logic [11:0] RESET_THRESHOLD  = 12'd64;

  // Entries 3 to 0: CR_FROM_R, CR_FROM_B, CB_FROM_R, CB_FROM_B
  localparam logic [3:0][7:0] RESET_MATRIX = {8'd32, 8'hFD, 8'hF9, 8'd32};

  function automatic logic [7:0] luma_reset(input int set, input int tap);
    logic [7:0] value;
    value = 8'd0;
    case (tap)
      0:       value = 8'd16;
      1, 2:    value = (set == 0) ? 8'd8 : (set == 1) ? 8'd16 : 8'd0;
      3, 4:    value = (set == 0) ? 8'd8 : (set == 1) ? 8'd0  : 8'd16;
      5, 6:    value = (set == 0) ? 8'd4 : (set == 1) ? 8'd8  : 8'd0;
      7, 8:    value = (set == 0) ? 8'd4 : (set == 1) ? 8'd0  : 8'd8;
      default: value = 8'd0;
    endcase
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration beat and frame start registers
  // ---------------------------------------------------------------------------
  logic        request_clk;
  logic        beat_clk;
  logic        write_pending;
  logic        load_pending;
  logic [7:0]  write_address;
  logic [15:0] write_value;

  ossipee_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (beat_write | frame_start | write_pending | load_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  ossipee_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_write | rst),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      load_pending  <= 1'b0;
    end else begin
      write_pending <= beat_write;
      load_pending  <= frame_start;
    end
  end

  always_ff @(posedge beat_clk) begin
    write_address <= beat_data[23:16];
    write_value   <= beat_data[15:0];
  end

  // ---------------------------------------------------------------------------
  // Address decode and range checks
  // ---------------------------------------------------------------------------
  logic                      value_even;
  logic                      width_in_range;
  logic                      height_in_range;
  logic                      hit_width;
  logic                      hit_height;
  logic                      hit_bayer;
  logic                      hit_threshold;
  logic [3:0]                hit_matrix;
  logic [2:0][TAPS-1:0]      hit_luma;

  assign value_even      = ~write_value[0];
  assign width_in_range  = value_even & (write_value >= 16'd16) & (write_value <= 16'd2048);
  assign height_in_range = value_even & (write_value >= 16'd4) & (write_value <= 16'd4094);

  assign hit_width     = write_pending & (write_address == ADDRESS_WIDTH) & width_in_range;
  assign hit_height    = write_pending & (write_address == ADDRESS_HEIGHT) & height_in_range;
  assign hit_bayer     = write_pending & (write_address == ADDRESS_BAYER);
  assign hit_threshold = write_pending & (write_address == ADDRESS_THRESHOLD);

  for (genvar entry = 0; entry < 4; entry++) begin : g_matrix_hit
    assign hit_matrix[entry] = write_pending & (write_address == ADDRESS_MATRIX + 8'(entry));
  end

  for (genvar set = 0; set < 3; set++) begin : g_luma_hit
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign hit_luma[set][tap] = write_pending & (write_address == 8'(16 * (set + 1) + tap));
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------
  logic                      shadow_clk;
  logic [9:0]                shadow_last_beat;
  logic [9:0]                shadow_near_beat;
  logic [11:0]               shadow_final_line;
  logic [1:0]                shadow_bayer;
  logic [11:0]               shadow_threshold;
  logic [3:0][7:0]           shadow_matrix;
  logic [2:0][TAPS-1:0][7:0] shadow_luma;

  ossipee_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (write_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_last_beat  <= RESET_LAST_BEAT;
      shadow_near_beat  <= RESET_NEAR_BEAT;
      shadow_final_line <= RESET_FINAL_LINE;
      shadow_bayer      <= RESET_BAYER;
      shadow_threshold  <= RESET_THRESHOLD;
      shadow_matrix     <= RESET_MATRIX;
      for (int set = 0; set < 3; set++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          shadow_luma[set][tap] <= luma_reset(set, tap);
        end
      end
    end else begin
      if (hit_width) begin
        shadow_last_beat <= write_value[10:1] - 10'd1;
        shadow_near_beat <= write_value[10:1] - 10'd3;
      end
      if (hit_height) begin
        shadow_final_line <= write_value[11:0] - 12'd1;
      end
      if (hit_bayer) begin
        shadow_bayer <= write_value[1:0];
      end
      if (hit_threshold) begin
        shadow_threshold <= write_value[11:0];
      end
      for (int entry = 0; entry < 4; entry++) begin
        if (hit_matrix[entry]) begin
          shadow_matrix[entry] <= write_value[7:0];
        end
      end
      for (int set = 0; set < 3; set++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (hit_luma[set][tap]) begin
            shadow_luma[set][tap] <= write_value[7:0];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Active registers
  // ---------------------------------------------------------------------------
  logic active_clk;

  // The gate is the load enable, so every active register takes its shadow
  // at each gated edge
  ossipee_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      last_beat    <= RESET_LAST_BEAT;
      near_beat    <= RESET_NEAR_BEAT;
      final_line   <= RESET_FINAL_LINE;
      bayer        <= RESET_BAYER;
      threshold    <= RESET_THRESHOLD;
      matrix       <= RESET_MATRIX;
      for (int set = 0; set < 3; set++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          coefficients[set][tap] <= luma_reset(set, tap);
        end
      end
    end else begin
      last_beat    <= shadow_last_beat;
      near_beat    <= shadow_near_beat;
      final_line   <= shadow_final_line;
      bayer        <= shadow_bayer;
      threshold    <= shadow_threshold;
      matrix       <= shadow_matrix;
      coefficients <= shadow_luma;
    end
  end

endmodule
