// =============================================================================
// ossipee_chroma.sv    Quad colour differences and Cb Cr matrix
// =============================================================================

module ossipee_chroma (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,
  input  logic                   window_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0][5:0][11:0]  window_pixels,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   window_even_line,
  input  logic                   window_first,
  input  logic                   window_last,
  input  logic [1:0]             bayer,
  input  logic [3:0][7:0]        matrix,
  output logic                   chroma_valid,
  output logic [19:0]            chroma_data,
  output logic                   chroma_first,
  output logic                   chroma_last,
  output logic                   busy
);

  localparam int CB_FROM_B = 0;
  localparam int CB_FROM_R = 1;
  localparam int CR_FROM_B = 2;
  localparam int CR_FROM_R = 3;
  localparam int BLUE      = 0;
  localparam int RED       = 1;

  // ===========================================================================
  // Valid and sideband, cycles 4 to 10
  // ===========================================================================
  logic        quad_valid;
  logic        control_clk;
  logic [10:4] stage_clk;
  logic [10:4] valid;
  logic [10:4] first;
  logic [10:4] last;
  logic [10:4] load;

  // Odd lines never enter the pipeline
  assign quad_valid = window_valid & window_even_line;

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
      valid <= {valid[9:4], quad_valid};
      first <= {first[9:4], window_first};
      last  <= {last[9:4], window_last};
    end
  end

  // Bank enable of the data registers of each cycle
  assign load = ({valid[9:4], quad_valid} & {7{~stall}}) | {7{rst}};

  for (genvar stage = 4; stage <= 10; stage++) begin : g_gate
    ossipee_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign chroma_valid = valid[10];
  assign chroma_first = first[10];
  assign chroma_last  = last[10];
  assign busy         = |valid;

  // ===========================================================================
  // Quad copy by colour, cycle 4
  // ===========================================================================
  logic [11:0]      red_next;
  logic [11:0]      blue_next;
  logic [1:0][11:0] green_next;
  logic [11:0]      red;
  logic [11:0]      blue;
  logic [1:0][11:0] green;

  // Quad (0,0) (0,1) (1,0) (1,1) is window [2][2] [2][3] [3][2] [3][3]
  always_comb begin
    case (bayer)
      2'd0: begin
        red_next   = window_pixels[2][2];
        blue_next  = window_pixels[3][3];
        green_next = {window_pixels[3][2], window_pixels[2][3]};
      end
      2'd1: begin
        red_next   = window_pixels[2][3];
        blue_next  = window_pixels[3][2];
        green_next = {window_pixels[3][3], window_pixels[2][2]};
      end
      2'd2: begin
        red_next   = window_pixels[3][2];
        blue_next  = window_pixels[2][3];
        green_next = {window_pixels[3][3], window_pixels[2][2]};
      end
      default: begin
        red_next   = window_pixels[3][3];
        blue_next  = window_pixels[2][2];
        green_next = {window_pixels[3][2], window_pixels[2][3]};
      end
    endcase
  end

  always_ff @(posedge stage_clk[4]) begin
    red   <= red_next;
    blue  <= blue_next;
    green <= green_next;
  end

  // ===========================================================================
  // Colour differences and matrix operands, cycle 5
  // ===========================================================================
  logic signed [13:0] difference_operand [2];
  logic [3:0][7:0]    matrix_operand;

  always_ff @(posedge stage_clk[5]) begin
    difference_operand[BLUE] <= $signed({1'b0, blue, 1'b0} - {2'b00, green[0]} - {2'b00, green[1]});
    difference_operand[RED]  <= $signed({1'b0, red, 1'b0} - {2'b00, green[0]} - {2'b00, green[1]});
    matrix_operand           <= matrix;
  end

  // ===========================================================================
  // Partial products, cycle 6
  // ===========================================================================
  // A whole 14 x 8 product is too deep for one stage at the slow corner, so
  // each difference is multiplied in two 7-bit halves that the sums put
  // together. Even matrix entries weigh the blue difference, odd ones the red.
  logic signed [14:0] low_products [4];
  logic signed [14:0] high_products [4];

  always_ff @(posedge stage_clk[6]) begin
    for (int entry = 0; entry < 4; entry++) begin
      low_products[entry]  <= 15'($signed({1'b0, difference_operand[entry % 2][6:0]})
                                  * $signed(matrix_operand[entry]));
      high_products[entry] <= 15'($signed(difference_operand[entry % 2][13:7])
                                  * $signed(matrix_operand[entry]));
    end
  end

  // ===========================================================================
  // Sums, rounded half up, cycle 7
  // ===========================================================================
  logic signed [21:0] cb_sum;
  logic signed [21:0] cr_sum;
  logic signed [12:0] cb_rounded;
  logic signed [12:0] cr_rounded;

  assign cb_sum = (22'(high_products[CB_FROM_B]) <<< 7) + 22'(low_products[CB_FROM_B])
                + (22'(high_products[CB_FROM_R]) <<< 7) + 22'(low_products[CB_FROM_R]) + 22'sd256;
  assign cr_sum = (22'(high_products[CR_FROM_B]) <<< 7) + 22'(low_products[CR_FROM_B])
                + (22'(high_products[CR_FROM_R]) <<< 7) + 22'(low_products[CR_FROM_R]) + 22'sd256;

  always_ff @(posedge stage_clk[7]) begin
    cb_rounded <= 13'(cb_sum >>> 9);
    cr_rounded <= 13'(cr_sum >>> 9);
  end

  // ===========================================================================
  // Offset and saturation, cycle 8
  // ===========================================================================
  logic signed [13:0] cb_offset;
  logic signed [13:0] cr_offset;
  logic [9:0]         cb;
  logic [9:0]         cr;

  assign cb_offset = 14'(cb_rounded) + 14'sd512;
  assign cr_offset = 14'(cr_rounded) + 14'sd512;

  always_ff @(posedge stage_clk[8]) begin
    if (cb_offset < 0) begin
      cb <= '0;
    end else if (cb_offset > 1023) begin
      cb <= 10'd1023;
    end else begin
      cb <= cb_offset[9:0];
    end

    if (cr_offset < 0) begin
      cr <= '0;
    end else if (cr_offset > 1023) begin
      cr <= 10'd1023;
    end else begin
      cr <= cr_offset[9:0];
    end
  end

  // ===========================================================================
  // Output alignment, cycles 9 and 10
  // ===========================================================================
  // Two plain register stages give the luma filter's depth, so that both
  // streams leave in cycle 10.
  logic [19:0] aligned;

  always_ff @(posedge stage_clk[9]) begin
    aligned <= {cr, cb};
  end

  always_ff @(posedge stage_clk[10]) begin
    chroma_data <= aligned;
  end

endmodule
