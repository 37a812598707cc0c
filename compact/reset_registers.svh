// =============================================================================
// reset_registers.svh    Chroma order bits of the compact release
// =============================================================================
localparam int    REGISTERS = 2;
localparam string REGISTER_NAMES [REGISTERS] = '{"shadow chroma order", "active chroma order"};
wire [REGISTERS-1:0] registers = {dut.\u_config.chroma_order$_SDFFE_PP0P_ .Q,
                                  dut.\u_config.shadow_order$_SDFFE_PP0P_ .Q};
