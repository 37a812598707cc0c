// =============================================================================
// ossipee_line_ram.sv    One raw line store, 512 x 64 single-port SRAM
// =============================================================================

module ossipee_line_ram (
  input  logic        ram_clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data
);

  logic [63:0] dout;

  // Bits [63:48] are unused: written as zero with their mask bits low
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (ram_clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       ({16'h0000, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16'h0000, {48{1'b1}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'h000),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  assign read_data = dout[47:0];

endmodule
