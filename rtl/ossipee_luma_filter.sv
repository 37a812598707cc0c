// =============================================================================
// ossipee_luma_filter.sv    Two-lane luma filter with steered coefficients
// =============================================================================

module ossipee_luma_filter #(
  parameter int TAPS = 13
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      scan_en,
  input  logic                      window_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0][5:0][11:0]     window_pixels,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      window_first,
  input  logic                      window_last,
  input  logic [1:0][1:0]           lane_set,
  input  logic [2:0][TAPS-1:0][7:0] coefficients,
  output logic                      luma_valid,
  output logic [19:0]               luma_data,
  output logic                      luma_first,
  output logic                      luma_last,
  output logic                      busy
);

  // ===========================================================================
  // Tap positions
  // ===========================================================================
  localparam int TAP_DY [13] = '{0,  0, 0, -1, 1,  0, 0, -2, 2, -1, -1,  1, 1};
  localparam int TAP_DX [13] = '{0, -1, 1,  0, 0, -2, 2,  0, 0, -1,  1, -1, 1};
  localparam int GROUPS      = (TAPS + 2) / 3;

  // Lane 0 tap that reads the same pixel as the given lane 1 tap, or -1
  function automatic int even_match(logic [3:0] tap);
    for (int k = 0; k < TAPS; k++) begin
      if (TAP_DY[k] == TAP_DY[tap] && TAP_DX[k] == TAP_DX[tap] + 1) begin
        return k;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Valid and sideband, cycles 4 to 10
  // ===========================================================================
  logic        control_clk;
  logic [10:4] valid;
  logic [10:4] first;
  logic [10:4] last;
  logic [10:4] load;

  ossipee_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
      last  <= '0;
    end else begin
      valid <= {valid[9:4], window_valid};
      first <= {first[9:4], window_first};
      last  <= {last[9:4], window_last};
    end
  end

  // Bank enable of the data registers of each cycle
  assign load = ({valid[9:4], window_valid} & {7{~stall}}) | {7{rst}};

  assign luma_valid = valid[10];
  assign luma_first = first[10];
  assign luma_last  = last[10];
  assign busy       = |valid;

  // ===========================================================================
  // Pixel copy, cycle 4
  // ===========================================================================
  logic                  copy_clk;
  logic [TAPS-1:0][11:0] even_pixels;
  logic [11:0]           tap_pixels [2][TAPS];

  ossipee_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load[4]),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      even_pixels[tap] <= window_pixels[2 + TAP_DY[tap]][2 + TAP_DX[tap]];
    end
  end

  // Lane 1 keeps its own copy only of the pixels that lane 0 does not read
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_copy
    localparam int SHARED = even_match(tap);

    assign tap_pixels[0][tap] = even_pixels[tap];

    if (SHARED >= 0) begin : g_shared
      assign tap_pixels[1][tap] = even_pixels[SHARED];
    end else begin : g_held
      logic [11:0] odd_pixel;

      always_ff @(posedge copy_clk) begin
        odd_pixel <= window_pixels[2 + TAP_DY[tap]][3 + TAP_DX[tap]];
      end

      assign tap_pixels[1][tap] = odd_pixel;
    end
  end

  // ===========================================================================
  // Lanes, cycles 5 to 10
  // ===========================================================================
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [10:5]          stage_clk;
    logic [TAPS-1:0][7:0] selected;
    logic [11:0]          pixel_operand [TAPS];
    logic signed [7:0]    coefficient_operand [TAPS];
    logic signed [13:0]   low_products [TAPS];
    logic signed [13:0]   high_products [TAPS];
    logic signed [21:0]   group_next [GROUPS];
    logic signed [21:0]   group_sums [GROUPS];
    logic signed [23:0]   total;
    logic signed [15:0]   rounded;
    logic [9:0]           result;
    logic [9:0]           luma;

    for (genvar stage = 5; stage <= 10; stage++) begin : g_gate
      ossipee_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[stage]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[stage])
      );
    end

    // Coefficient set and multiplier operands, cycle 5
    always_comb begin
      case (lane_set[lane])
        2'd1:    selected = coefficients[1];
        2'd2:    selected = coefficients[2];
        default: selected = coefficients[0];
      endcase
    end

    always_ff @(posedge stage_clk[5]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        pixel_operand[tap]       <= tap_pixels[lane][tap];
        coefficient_operand[tap] <= selected[tap];
      end
    end

    // Partial products, cycle 6
    // A whole 12 x 8 product is too deep for one stage at the slow corner, so
    // each pixel is multiplied in two 6-bit halves that the sums put together.
    always_ff @(posedge stage_clk[6]) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        low_products[tap]  <= 14'($signed({1'b0, pixel_operand[tap][5:0]})
                                   * coefficient_operand[tap]);
        high_products[tap] <= 14'($signed({1'b0, pixel_operand[tap][11:6]})
                                   * coefficient_operand[tap]);
      end
    end

    // Sums of three taps, cycle 7
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_next[group] = '0;
      end
      for (int tap = 0; tap < TAPS; tap++) begin
        group_next[tap / 3] = group_next[tap / 3] + (22'(high_products[tap]) <<< 6)
                                                  + 22'(low_products[tap]);
      end
    end

    always_ff @(posedge stage_clk[7]) begin
      group_sums <= group_next;
    end

    // Total, rounded half up, cycle 8
    always_comb begin
      total = 24'sd128;
      for (int group = 0; group < GROUPS; group++) begin
        total = total + 24'(group_sums[group]);
      end
    end

    always_ff @(posedge stage_clk[8]) begin
      rounded <= 16'(total >>> 8);
    end

    // Saturation, cycle 9
    always_ff @(posedge stage_clk[9]) begin
      if (rounded < 0) begin
        result <= '0;
      end else if (rounded > 1023) begin
        result <= 10'd1023;
      end else begin
        result <= rounded[9:0];
      end
    end

    // Output register, cycle 10
    always_ff @(posedge stage_clk[10]) begin
      luma <= result;
    end

    assign luma_data[10 * lane +: 10] = luma;
  end

endmodule
