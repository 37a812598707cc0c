// =============================================================================
// ossipee_direction.sv    Gradient direction and luma set selection
// =============================================================================

module ossipee_direction (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,
  input  logic                   window_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0][5:0][11:0]  window_pixels,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]            threshold,
  output logic [1:0][1:0]        lane_set,
  output logic                   busy
);

  // Sum of |a - b| and |c - d|. Each absolute difference is taken as a ones'
  // complement and its missing one is added in the sum, so that only one carry
  // chain stands ahead of the sum.
  function automatic logic [12:0] gradient(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [11:0] c,
    input logic [11:0] d
  );
    logic [12:0] first;
    logic [12:0] second;
    first  = {1'b0, a} - {1'b0, b};
    second = {1'b0, c} - {1'b0, d};
    return 13'(first[11:0] ^ {12{first[12]}}) + 13'(second[11:0] ^ {12{second[12]}})
         + 13'(first[12]) + 13'(second[12]);
  endfunction

  // ===========================================================================
  // Clock gates
  // ===========================================================================
  logic control_load;
  logic gradient_load;
  logic control_clk;
  logic gradient_clk;

  assign control_load  = ~stall | rst;
  assign gradient_load = (window_valid & ~stall) | rst;

  ossipee_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  ossipee_clock_gate u_gradient_gate (
    .clk         (clk),
    .enable      (gradient_load),
    .test_enable (scan_en),
    .gated_clk   (gradient_clk)
  );

  // ===========================================================================
  // Gradients, cycle 4
  // ===========================================================================
  logic             gradient_valid;
  logic [1:0][12:0] horizontal;
  logic [1:0][12:0] vertical;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      gradient_valid <= 1'b0;
    end else begin
      gradient_valid <= window_valid;
    end
  end

  // Lane l is centred on window column 2 + l
  always_ff @(posedge gradient_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      horizontal[lane] <= gradient(window_pixels[2][lane],     window_pixels[2][lane + 4],
                                   window_pixels[2][lane + 1], window_pixels[2][lane + 3]);
      vertical[lane]   <= gradient(window_pixels[0][lane + 2], window_pixels[4][lane + 2],
                                   window_pixels[1][lane + 2], window_pixels[3][lane + 2]);
    end
  end

  assign busy = gradient_valid;

  // ===========================================================================
  // Set selection, cycle 4
  // ===========================================================================
  logic [1:0][13:0] horizontal_limit;
  logic [1:0][13:0] vertical_limit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      horizontal_limit[lane] = 14'(horizontal[lane]) + 14'(threshold);
      vertical_limit[lane]   = 14'(vertical[lane]) + 14'(threshold);

      if (14'(vertical[lane]) > horizontal_limit[lane]) begin
        lane_set[lane] = 2'd1;
      end else if (14'(horizontal[lane]) > vertical_limit[lane]) begin
        lane_set[lane] = 2'd2;
      end else begin
        lane_set[lane] = 2'd0;
      end
    end
  end

endmodule
